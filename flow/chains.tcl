set input 4_global_place.odb
source flow/setup.tcl
set block [ord::get_db_block]

# SCAN FLOPS
# The scan stage marked each swapped flop with its clock domain.
set counts [dict create lclk 0 rclk 0 aclk 0]
set scanned {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property ne "NULL"} {
    dict set domain [$inst getName] [$property getValue]
    dict incr counts [$property getValue]
    lappend scanned $inst
  }
}

# CHAINS
# Sixteen chains, shared among the domains by flop count. A domain's flops are cut into vertical stripes of equal
# count, one a chain, and each chain runs up the west half of its stripe and back down the east half,
# so it starts and ends near the south edge where the scan pins are.
set chain_total 16
source flow/scan_shares.tcl
set shares [scan_shares $counts $chain_total]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set stripes {}
dict for {name share} $shares {
  set members {}
  foreach inst $scanned {
    if {[dict get $domain [$inst getName]] eq $name} {
      lappend members [list {*}[centre $inst] $inst]
    }
  }
  set members [lsort -integer -index 0 $members]
  set size [expr {double([llength $members]) / $share}]
  for {set stripe 0} {$stripe < $share} {incr stripe} {
    set part [lrange $members [expr {int(round($stripe * $size))}] [expr {int(round(($stripe + 1) * $size)) - 1}]]
    set half [expr {[llength $part] / 2}]
    set up [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 2 }]
    lappend stripes [list [lindex [lindex $part $half] 0] $name $order]
  }
}
set stripes [lsort -integer -index 0 $stripes]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {g_scan_out\\?\[(\d+)\\?\]\.u_scan_out_gate$} [$inst getName] -> chain]} {
    dict set gates $chain $inst
  }
}
if {[dict size $gates] != $chain_total} {
  error "found [dict size $gates] scan output gates, expected $chain_total"
}

set chain 0
foreach stripe $stripes {
  lassign $stripe x name order
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate_input [[dict get $gates $chain] findITerm B]
  $gate_input disconnect
  $gate_input connect $previous
  puts "scan: chain $chain in $name, [llength $order] flops"
  incr chain
}

write_db $build/5_chains.odb
