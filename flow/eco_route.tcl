# ECO DETAILED ROUTE on the edited database (10_eco_edit.odb). The router keeps every routed net's wires: its
# first three iterations route only nets without wires, and the later ones repair violations where they are.
# On a routed database it can stop with DRT-1231 (a pin without access point) on a net that the edits did not
# touch; eco.sh then adds that net to ECO_STRIP and starts this session again, so that the net is routed anew.
set input $::env(ECO_EDIT)
set corners {slow}
source flow/corners.tcl
source flow/strip_nets.tcl
set stripped [strip_listed_nets $::env(ECO_STRIP) eco_route]
puts "eco_route: wires taken off $stripped nets after DRT-1231"
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -droute_end_iter $::env(ECO_DRT_END) \
  -output_drc $::env(ECO_DRC) -drc_report_iter_step 1 -verbose 1
check_antennas -verbose
report_design_area
write_db $::env(ECO_ROUTED)
