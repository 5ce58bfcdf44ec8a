# CLOSING ECO, DETAILED ROUTE: the router keeps every wire on the database and routes the nets without wires
# along their guides, then repairs what is left, up to ten iterations as in route_fix.tcl. CLOSE_ROUTE_INPUT is
# the plan of close_hold.tcl or, in a later round, the routed result whose leftover markers' nets lost their wires
# here (CLOSE_STRIP, also the nets of pins that the router found without access point, DRT-1231).
set input $::env(CLOSE_ROUTE_INPUT)
set corners {slow}
source flow/corners.tcl
source flow/strip_nets.tcl
set stripped [strip_listed_nets $::env(CLOSE_STRIP) close_route]
puts "close_route: wires taken off $stripped listed nets"
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -droute_end_iter 10 -output_drc $::env(CLOSE_DRC) -drc_report_iter_step 1 -verbose 1
check_antennas -verbose
report_design_area
write_db $::env(CLOSE_ROUTED)
