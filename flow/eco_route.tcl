# ECO DETAILED ROUTE on the edited database (10_eco_edit.odb). With ECO_STRIP_ALL=1 (eco.sh's default) the wires
# of every signal net are taken off and the router routes them again along the guides of the ECO's global route,
# as the first detailed route did (flow/detail_route.tcl); since r22 the clock nets keep their wires (see
# strip_all_nets), and a net named after DRT-1231 (eco.sh) loses its wires too. An incremental route, which
# keeps the untouched nets' wires, stopped with DRT-1231 (a pin without access point) on a net that the edits
# had not touched, in three sessions on r16's and r17's databases, each time on another pin (runs/r17-eco-slew-ties.rst).
# With ECO_STRIP_ALL=0 the router keeps the wires, and eco.sh adds the net of each such pin to ECO_STRIP and
# starts this session again, so that the net is routed anew.
set input $::env(ECO_EDIT)
set corners {slow}
source flow/corners.tcl
source flow/strip_nets.tcl
if {$::env(ECO_STRIP_ALL)} {
  set stripped [strip_all_nets]
  set listed [strip_listed_nets $::env(ECO_STRIP) eco_route]
  puts "eco_route: wires taken off all $stripped routed signal nets and $listed listed nets, guides kept"
} else {
  set stripped [strip_listed_nets $::env(ECO_STRIP) eco_route]
  puts "eco_route: wires taken off $stripped nets after DRT-1231"
}
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -droute_end_iter $::env(ECO_DRT_END) \
  -output_drc $::env(ECO_DRC) -drc_report_iter_step 1 -verbose 1
check_antennas -verbose
report_design_area
write_db $::env(ECO_ROUTED)
