set input 10_eco.odb
set corners {slow}
source flow/corners.tcl

# ROUTE REPAIR
# The router's iterations after the third rip up wider regions at a higher cost for each marker. On the ECO's
# database every net has its wires, so the first three iterations change nothing and the later ones work only
# where violations are left (r16: 325 after the third, then 186, 65, 37, 19, 18, 18 and 0 after the tenth).
# A pin without access point (DRT-1231) stops the router on a routed database, also on nets that the ECO did not
# touch (r17: u_csr_axi.counter[52]/SE after the first pass). route_fix.sh then lists the pin's net in FIX_STRIP
# and starts this session again, with that net's wires taken off so that it is routed anew.
source flow/strip_nets.tcl
set stripped [expr {[info exists ::env(FIX_STRIP)] ? [strip_listed_nets $::env(FIX_STRIP) route_fix] : 0}]
puts "route_fix: wires taken off $stripped nets after DRT-1231"
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -droute_end_iter 10 \
  -output_drc $build/11_fix.drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas -verbose
report_design_area

write_db $build/11_fix.odb
