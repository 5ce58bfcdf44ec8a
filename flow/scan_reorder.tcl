# SCAN REORDER AFTER THE TREE
# Sourced by cts.tcl once the tree is built. The chains of 5_chains run through each stripe by location only, so
# neighbours in a chain often hang on different leaves of the tree, up to 125 ps apart at SS, and r08's hold repair
# found 12,324 such scan-input links to pad (10,747 buffers). Each chain keeps its stripe, domain, head and tail;
# only the order inside it changes, so that the flops of one leaf net follow each other. A link then crosses
# leaves only where one leaf's group ends. Buffers that fed nothing but scan inputs are removed.

source flow/scan_shares.tcl

namespace eval scan_reorder {
  variable block [ord::get_db_block]
}

proc scan_reorder::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_reorder::is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc scan_reorder::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The net that a chain's first scan input hangs on: the scan_in port's net, followed through the port buffer
# and any repair buffers that feed only each other.
proc scan_reorder::head_net {chain} {
  variable block
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [output_net $inst]
  }
}

proc scan_reorder::run {} {
  variable block
  set chain_total 16

  # SCAN FLOPS, THEIR DOMAIN AND LEAF NET
  set scanned {}
  set counts [dict create]
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property eq "NULL"} {
      continue
    }
    set name [$property getValue]
    dict lappend members $name $inst
    dict incr counts $name
    lappend scanned $inst
  }

  # The same shares and stripes as chains.tcl, from today's locations.
  set shares [scan_shares $counts $chain_total]

  set stripes {}
  set crossings_before 0
  set crossings_after 0
  dict for {name share} $shares {
    set entries [lmap inst [dict get $members $name] {list {*}[centre $inst] $inst}]
    set entries [lsort -integer -index 0 $entries]
    set size [expr {double([llength $entries]) / $share}]
    for {set stripe 0} {$stripe < $share} {incr stripe} {
      set part [lrange $entries [expr {int(round($stripe * $size))}] [expr {int(round(($stripe + 1) * $size)) - 1}]]
      set middle [lindex [lindex $part [expr {[llength $part] / 2}]] 0]
      # Group by leaf net; a group runs up the stripe if its centroid lies west of the stripe's middle, down if east.
      set groups [dict create]
      foreach entry $part {
        set leaf [[[lindex $entry 2] findITerm CLK] getNet]
        dict lappend groups [$leaf getName] $entry
      }
      set up {}
      set down {}
      dict for {leaf group} $groups {
        set count [llength $group]
        set x [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 0}]] / double($count)}]
        set y [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 1}]] / double($count)}]
        if {$x < $middle} {
          lappend up [list $y [lsort -integer -index 1 $group]]
        } else {
          lappend down [list $y [lsort -integer -decreasing -index 1 $group]]
        }
      }
      set order {}
      foreach group [concat [lsort -real -index 0 $up] [lsort -real -decreasing -index 0 $down]] {
        foreach entry [lindex $group 1] {
          lappend order [lindex $entry 2]
        }
      }
      lappend stripes [list $middle $name $order]
    }
  }
  set stripes [lsort -integer -index 0 $stripes]

  # Heads and tails as they are now; the chain number follows the stripes from west to east, as in chains.tcl.
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {g_scan_out\\?\[(\d+)\\?\]\.u_scan_out_gate$} [$inst getName] -> chain]} {
      dict set gates $chain $inst
    }
  }
  if {[dict size $gates] != $chain_total || [llength $stripes] != $chain_total} {
    error "scan reorder: [dict size $gates] scan output gates and [llength $stripes] stripes, expected $chain_total"
  }
  set heads {}
  for {set chain 0} {$chain < $chain_total} {incr chain} {
    lappend heads [head_net $chain]
  }

  # Old scan-input nets, whose buffers may be left without a load.
  set old_nets {}
  foreach inst $scanned {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  for {set chain 0} {$chain < $chain_total} {incr chain} {
    set b [[dict get $gates $chain] findITerm B]
    lappend old_nets [$b getNet]
    $b disconnect
  }

  set chain 0
  foreach stripe $stripes {
    lassign $stripe middle name order
    set previous [lindex $heads $chain]
    set previous_leaf ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings_after
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
    }
    [[dict get $gates $chain] findITerm B] connect $previous
    puts "scan reorder: chain $chain in $name, [llength $order] flops"
    incr chain
  }

  # Buffers whose output now drives nothing go, with their nets, until none is left.
  set removed 0
  set pending $old_nets
  while {[llength $pending]} {
    set next {}
    foreach net [lsort -unique $pending] {
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      if {$loads || [llength $drivers] != 1 || ![is_buffer [lindex $drivers 0]]} {
        continue
      }
      set buffer [lindex $drivers 0]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
    set pending $next
  }
  puts "scan reorder: [llength $scanned] flops, $crossings_after links between leaves, $removed unloaded buffers removed"
}

scan_reorder::run
