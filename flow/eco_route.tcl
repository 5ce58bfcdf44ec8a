# ECO DETAILED ROUTE on the edited database (10_eco_edit.odb). The router keeps every routed net's wires: its
# first three iterations route only nets without wires, and the later ones repair violations where they are.
# On a routed database it can stop with DRT-1231 (a pin without access point) on a net that the edits did not
# touch; eco.sh then adds that net to ECO_STRIP and starts this session again, so that the net is routed anew.
set input $::env(ECO_EDIT)
set corners {slow}
source flow/corners.tcl
set block [ord::get_db_block]
set stripped 0
if {[file exists $::env(ECO_STRIP)]} {
  set handle [open $::env(ECO_STRIP)]
  while {[gets $handle name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  close $handle
}
puts "eco_route: wires taken off $stripped nets after DRT-1231"
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -droute_end_iter $::env(ECO_DRT_END) \
  -output_drc $::env(ECO_DRC) -drc_report_iter_step 1 -verbose 1
check_antennas -verbose
report_design_area
write_db $::env(ECO_ROUTED)
