# CLOSING ECO, EDIT SESSION: a routed database at the slow corner in functional mode, on wires extracted as
# sign-off extracts them (close_extract.tcl). Unlike the timing ECO (eco.tcl), which routes the whole level again,
# this stage changes few cells, and the detailed router keeps every wire that it does not touch.
#   1. slew: repair_design, then the driver of each net still over the limit less 8% takes the next drive
#      strength of its kind, or a buffer goes in by its loads;
#   2. setup: repair_timing at the slow corner with the moves and margin that close.sh gives the round;
#   3. clock insertion: the buffers of the rclk and aclk trees that lead to their latest registers go to SLVT;
#   4. launch clock: the clock buffers above the worst path's launching register go to SLVT while that helps;
#   5. constant ties: one TIEHI for each group of 16 write-mask pins of a register file, in place of one a pin.
# Moved and resized cells are legalized with every other cell locked. close_hold.tcl then adds the delay cells
# that the one-corner hold probes ask for, strips the touched nets and plans their routes.
set input $::env(CLOSE_INPUT)
set corners {slow}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/trunk_rule.tcl
trunk_rule_clear
# No routing layers are set here: with the global router's callbacks live, the resizer's first resize crashed
# (GlobalRouter::addDirtyNet, signal 11). close_hold.tcl plans the routes.
# New and changed nets get the placement estimate, every other net its extracted parasitics (as in eco.tcl).
estimate_parasitics -placement
read_spef $::env(CLOSE_SPEF)
proc close_report {tag} {
  puts [format "close: %s, slow setup %.1f ps, %d endpoints below zero, %.1f ps in all" $tag [worst_slack -max] \
    [sta::endpoint_violation_count max] [total_negative_slack -max]]
}
close_report before

source flow/eco_place.tcl
set before [placement_state]
set touched [dict create]

# 1. SLEW: each pin over the limit less 8%, in every mode (scan_en and test_mode free). The net's driver takes the
# next drive strength of its kind and flavour; where there is none, a BUFx4f goes in beside the worst load and
# drives the loads over the limit.
proc drive_family {master} {
  if {![regexp {^(.*?x)([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> stem drive suffix flavor]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet "*/${stem}*${suffix}_ASAP7_75t_$flavor"] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)${suffix}_ASAP7_75t_$flavor\$" $name -> d]} {
      lappend sizes [list $d $name]
    }
  }
  return [lsort -integer -index 0 -unique $sizes]
}
set test_ports [get_ports {test_mode scan_en scan_in*}]
unset_case_analysis $test_ports
# 320 ps is the Liberty's max_transition on the kit's cell inputs, the limit that sign-off's electrical check holds.
set slew_limit 320.0
set slew_target [expr {$slew_limit * 0.92}]
set upsized 0
set buffered 0
proc slew_pass {tag} {
  global slew_target upsized buffered touched block
  foreach round {1 2} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical *] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew eq "INF" || $slew <= $slew_target} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      dict lappend nets [get_full_name $net] [list $slew $pin $net]
    }
    if {[dict size $nets] == 0} break
    dict for {net_name loads} $nets {
      set net [lindex $loads 0 2]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set next {}
      foreach size [drive_family $master] {
        if {[lindex $size 1] eq $master} {
          set next found
        } elseif {$next eq "found"} {
          set next [lindex $size 1]
          break
        }
      }
      if {$round == 1 && $next ne "" && $next ne "found" && ![string match hold* [get_name $cell]]} {
        replace_cell $cell $next
        incr upsized
        puts "close: slew on $net_name, [get_name $cell] $master -> $next"
        continue
      }
      if {$round == 2} {
        set pins {}
        foreach load [lsort -real -decreasing -index 0 $loads] {
          set pin [lindex $load 1]
          if {[get_property $pin direction] eq "input"} { lappend pins $pin }
        }
        if {![llength $pins]} continue
        set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects [lindex $pins 0]]]]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        dict set touched $net_name 1
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
          -buffer_name close_slew_$buffered -net_name close_slew_net_$buffered
        incr buffered
        puts "close: slew on $net_name, buffer close_slew_$buffered by [get_full_name [lindex $pins 0]]"
      }
    }
  }
}
# repair_design first, with no wire-length limit (on r34's database it put 26 buffers on long nets that were
# within every limit): it also readies the resizer, whose first resize otherwise crashed in this session
# (GlobalRouter::addDirtyNet, signal 11).
# A hold cell that it resizes gets its master back, as in eco.tcl (dont_touch on them stops it with RSZ-3006).
set hold_cells [get_cells -quiet {hold* eco_hold_* eco_push_* eco_slew_hold_*}]
set hold_masters [dict create]
foreach cell $hold_cells {
  dict set hold_masters [get_name $cell] [get_property $cell ref_name]
}
repair_design -max_wire_length 5000 -slew_margin 8 -cap_margin 8
dict for {name master} $hold_masters {
  set cell [get_cells $name]
  if {[get_property $cell ref_name] ne $master} {
    replace_cell $cell $master
    puts "close: hold cell $name given its master $master back"
  }
}
slew_pass "repair_design"
set_case_analysis 0 $test_ports
puts "close: slew, $upsized drivers sized up, $buffered buffers"
close_report "after the slew repair"

# 2. SETUP: the moves of CLOSE_SEQUENCE (round 1 sizing and threshold swaps, round 2 buffering too), hold cells
# untouched. Pin swaps are left out, since they change a net's pins without moving a cell, so that its wires would
# not be routed again. The nets that a move changes get the placement estimate here; the routed wires of those
# nets can be much longer (r35 round 1: -8.0 ps here, -92.2 ps on its routed result, from other registers of the
# same CRC input), which the next round sees.
set_dont_touch $hold_cells
set buffering [expr {$::env(CLOSE_BUFFERING) ? {} : {-skip_buffering}}]
repair_timing -setup -setup_margin $::env(CLOSE_SETUP_MARGIN) -sequence $::env(CLOSE_SEQUENCE) {*}$buffering \
  -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -max_passes 20
unset_dont_touch $hold_cells
close_report "after sizing"
unset_case_analysis $test_ports
slew_pass "sizing"
set_case_analysis 0 $test_ports
puts "close: slew, $upsized drivers sized up, $buffered buffers"

# 3. CLOCK INSERTION: rclk's and aclk's insertion at SS was 398 and 559 ps in r34. Up to CLOSE_CLOCK_SWAPS times
# per clock, the latest register of the clock is found and the first clock buffer above it that is not SLVT takes
# the SLVT flavour of its own cell (same layout, so the clock wires stay). Leaves go first, so each swap moves
# about twenty registers, and the clock's skew falls with its insertion.
proc latest_sink {clock} {
  # The path iterator reads the arrivals as they stand: bring the timing up to date after the swaps first.
  sta::worst_slack_cmd max
  set latest {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> tag_clock]} continue
      if {$tag_clock ne $clock} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time $pin]
      }
    }
    $paths finish
  }
  return $latest
}
proc clock_buffer_above {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master]} { return "" }
    if {![string match *_SL $master]} { return $cell }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set swaps_limit $::env(CLOSE_CLOCK_SWAPS)
foreach clock {rclk aclk} {
  set start [latest_sink $clock]
  set swaps 0
  while {$swaps < $swaps_limit} {
    set latest [latest_sink $clock]
    set cell [clock_buffer_above [lindex $latest 1]]
    if {$cell eq ""} break
    regsub {_(L|R)$} [get_property $cell ref_name] {_SL} fast
    replace_cell $cell $fast
    incr swaps
  }
  set end [latest_sink $clock]
  puts [format "close: %s latest register %.1f -> %.1f ps at SS (%s), %d buffers to SLVT" $clock \
    [expr {[lindex $start 0] * 1e12}] [expr {[lindex $end 0] * 1e12}] [get_full_name [lindex $end 1]] $swaps]
}
close_report "after the clock swaps"

# 4. LAUNCH CLOCK: on r34's worst paths at SS the launching register's clock arrived about 50 ps after the
# capturing register's (u_tx_phy_out.stage_data into the CRC and the PHY stage, behind the gate of lclk_tx).
# Up to CLOSE_SKEW_SWAPS times, the first clock buffer above the worst path's launching register that is not SLVT
# takes the SLVT flavour, so that the register launches earlier; a swap that does not raise the worst slack is
# undone and ends the search. The hold probes then see the earlier launch.
set skew_swaps 0
for {set n 0} {$n < $::env(CLOSE_SKEW_SWAPS)} {incr n} {
  set worst [worst_slack -max]
  if {$worst >= 0} break
  set path [lindex [sta::find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set start [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {[llength $start] != 1} break
  set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
  if {[llength $clock_pin] != 1} break
  set cell [clock_buffer_above $clock_pin]
  if {$cell eq ""} break
  set master [get_property $cell ref_name]
  regsub {_(L|R)$} $master {_SL} fast
  replace_cell $cell $fast
  if {[worst_slack -max] <= $worst} {
    replace_cell $cell $master
    puts [format "close: launch clock of %s, %s to SLVT undone (%.1f ps)" [get_full_name $start] [get_name $cell] \
      [worst_slack -max]]
    break
  }
  incr skew_swaps
  puts [format "close: launch clock of %s, %s to SLVT: %.1f -> %.1f ps" [get_full_name $start] [get_name $cell] \
    $worst [worst_slack -max]]
}
close_report "after $skew_swaps launch-clock swaps"

# LEGALIZATION: only new and resized cells move.
legalize_unlocked [list apply {{before inst} {
  set name [$inst getName]
  expr {[dict exists $before $name] &&
    [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]}
}} $before]
lassign [placement_changes $before] swapped changed
set moved [llength $changed]
foreach inst $changed {
  touch_nets $inst touched
}
puts "close: $swapped cells changed flavour only; $moved new, resized or moved"
close_report "after legalization"

# 5. CONSTANT TIES, last, since the resizer's parasitics stop on nets deleted in odb (EST-0104); the
# cells only go, so nothing needs legalizing.
# The timing ECO gives every load of a constant its own tie cell (eco.tcl, since r17), and 512 of r34's 521 TIEHI
# cells each drive one write-mask pin of a register file: 64 pins 0.096 um apart on the macro's west edge, which
# the RTL holds at 1. Each group of 16 adjacent pins now shares the tie of its ninth pin (5 fF a pin, 80 fF with
# about 2 um of wire); the others go, with their nets.
set tie_master TIEHIx1_ASAP7_75t_L
set ties_removed 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} continue
  for {set group 0} {$group < 4} {incr group} {
    set pins {}
    for {set bit [expr {16 * $group}]} {$bit < 16 * ($group + 1)} {incr bit} {
      set iterm [$macro findITerm "wmask_in\[$bit\]"]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "close: [$macro getName] has no connected wmask_in\[$bit\]"
      }
      set net [$iterm getNet]
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $macro} { lappend others $other }
      }
      if {[llength $others] != 1 || [llength [$net getBTerms]] != 0 ||
          [[[[lindex $others 0] getInst] getMaster] getName] ne $tie_master} {
        error "close: [$macro getName]/wmask_in\[$bit\] is not driven by a tie cell alone"
      }
      lappend pins [list $iterm $net [[lindex $others 0] getInst]]
    }
    lassign [lindex $pins 8] keep_iterm keep_net keep_tie
    dict set touched [$keep_net getName] 1
    foreach entry $pins {
      lassign $entry iterm net tie
      if {$net eq $keep_net} continue
      $iterm disconnect
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      $iterm connect $keep_net
      incr ties_removed
    }
  }
}
puts "close: $ties_removed tie cells removed from the register files' write-mask pins"

set handle [open $::env(CLOSE_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
write_db $::env(CLOSE_EDIT)
