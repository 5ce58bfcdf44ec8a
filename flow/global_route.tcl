set input 7_cts.odb
set corners {slow fast}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M5 M6}

# TRUNK RULE: kept on the trunk nets (flow/trunk_rule.tcl), which must carry it here.
source flow/trunk_rule.tcl
set kept [llength [lsearch -all -not [lmap net [trunk_nets] {$net getNonDefaultRule}] NULL]]
if {$kept == 0} {
  error "no trunk net carries the clock_trunk rule"
}
puts "trunk nets on the double-spacing rule: $kept"

# LAYERS
# Clock nets above the leaves take M6 and M7 only, the leaves route with the signals.
set_routing_layers -signal M2-M7 -clock M6-M7
source flow/layers.tcl

# GLOBAL ROUTE
# Each extra congestion iteration takes about 1.7 minutes at this size, and the stock 50 would take over an hour.
global_route -allow_congestion -congestion_iterations 8 -verbose -congestion_report_file $::env(FLOW_REPORT)

# CONGESTION MAP
# Overflow left in the congestion report, summed over a grid of 4 columns by 6 rows of the core,
# printed north row first.
set core [[ord::get_db_block] getCoreArea]
set columns 4
set rows 6
set width [expr {[ord::dbu_to_microns [$core dx]] / $columns}]
set height [expr {[ord::dbu_to_microns [$core dy]] / $rows}]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set overflow [dict create]
set total 0
if {[file exists $::env(FLOW_REPORT)]} {
  set report [open $::env(FLOW_REPORT)]
  set amount 0
  while {[gets $report line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      set column [expr {min($columns - 1, max(0, int((($x1 + $x2) / 2 - $left) / $width)))}]
      set row [expr {min($rows - 1, max(0, int((($y1 + $y2) / 2 - $bottom) / $height)))}]
      dict incr overflow $column,$row $amount
      incr total $amount
    }
  }
  close $report
}
puts "congestion map, overflow per region of [format %.1f $width] x [format %.1f $height] um, total $total"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "  y %5.1f:" [expr {$bottom + $row * $height}]]
  for {set column 0} {$column < $columns} {incr column} {
    append line [format " %6d" [expr {[dict exists $overflow $column,$row] ? [dict get $overflow $column,$row] : 0}]]
  }
  puts $line
}

# Repair on the global routes is a stage of its own (route_repair.tcl).

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check only confirms that. repair_antennas is left out,
# since even with nothing to repair it dropped the routes that the timing below needs (EST-0005).
check_antennas -verbose
write_db $build/8_groute.odb

# TIMING
source flow/route_timing.tcl
report_route_timing "after global route"
report_clock_latency -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
