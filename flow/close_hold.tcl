# CLOSING ECO, HOLD AND ROUTE PLAN: on the edited database (close_edit.tcl), at the slow corner in functional
# mode, a delay cell goes in front of each endpoint that a one-corner probe (close_probe.tcl) found below the
# margin, as many as the worst slack asks for, unless the endpoint's setup slack here cannot pay for them. Then
# the new cells are legalized with every other cell locked, the wires of every touched net come off, as do those
# of the nets that the route repair left with markers (11_fix.drc.rpt), and the level is routed globally so that
# the detailed router finds guides for them.
set input $::env(CLOSE_EDIT)
set corners {slow}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/trunk_rule.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
source flow/layers.tcl
estimate_parasitics -placement
read_spef $::env(CLOSE_SPEF)

set touched [dict create]
set handle [open $::env(CLOSE_TOUCHED)]
while {[gets $handle name] >= 0} {
  if {$name ne ""} { dict set touched $name 1 }
}
close $handle

# HOLD: the worst slack of each listed endpoint over the probes' corners and modes. An HB2 delay cell gives about
# 15 ps at FF and 40 at SS (eco.tcl), so an endpoint gets one for each 12 ps that it lies below the margin, and
# keeps its miss when its setup slack at SS is under 45 ps a cell.
set margin $::env(CLOSE_HOLD_MARGIN)
set worst [dict create]
foreach path [glob -nocomplain $::env(CLOSE_PROBES)/*.hold] {
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name slack
    if {$name eq ""} continue
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  close $handle
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set inserted 0
set kept 0
unset_dont_use HB2xp67_ASAP7_75t_R
dict for {name slack} $worst {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "close_hold: endpoint $name matches [llength $pin] pins"
  }
  if {[get_property $pin direction] eq "output"} {
    puts "close_hold: hold $slack ps at output port $name kept"
    incr kept
    continue
  }
  set cells [expr {int(ceil(($margin - $slack) / 12.0))}]
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 45 * $cells} {
    puts [format "close_hold: hold %.1f ps at %s kept, setup slack %.1f ps for %d cells" $slack $name $setup $cells]
    incr kept
    continue
  }
  for {set n 0} {$n < $cells} {incr n} {
    set net [get_nets -of_objects $pin]
    dict set touched [get_full_name $net] 1
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name close_hold_$inserted \
      -net_name close_hold_net_$inserted
    dict set touched close_hold_net_$inserted 1
    incr inserted
  }
  puts [format "close_hold: %d delay cells at %s, hold %.1f ps, setup %.1f ps" $cells $name $slack $setup]
}
set_dont_use HB2xp67_ASAP7_75t_R
puts "close_hold: [dict size $worst] endpoints below $margin ps, $inserted delay cells, $kept kept"

# LEGALIZATION: only the new cells move.
source flow/eco_place.tcl
legalize_unlocked [list apply {{before inst} {dict exists $before [$inst getName]}} $before]
puts [format "close_hold: slow setup %.1f ps, %d endpoints below zero" [worst_slack -max] \
  [sta::endpoint_violation_count max]]

# MARKERS: the nets that the input's route left with violations are routed anew too (r34's route repair: three
# nets at u_tx_replay.u_replay_ram_1's pins, seven M4 spacing markers).
set markers 0
if {[file exists $::env(CLOSE_MARKERS)]} {
  set handle [open $::env(CLOSE_MARKERS)]
  while {[gets $handle line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name in {VDD VSS}} continue
      if {![dict exists $touched $name]} { incr markers }
      dict set touched $name 1
    }
  }
  close $handle
}
puts "close_hold: $markers nets named by the route repair's markers"

set stripped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "close_hold: wires taken off $stripped nets"
set handle [open $::env(CLOSE_STRIP_LIST) w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# GUIDES: a full global route, as in eco.tcl (its incremental mode stops on a routed database with GRT-0703).
trunk_rule_apply
global_route -allow_congestion -congestion_iterations 8 -critical_nets_percentage 3 -verbose
write_db $::env(CLOSE_PLAN)
