set input 8_repair.odb
set corners {slow}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The global route's guides carry the layer ranges, so signals stay on M2 to M7 and the clock nets above the
# leaves on M6 and M7. r08 stopped the router after two iterations (about 40 minutes each) on a global route
# that still overflowed. Twelve iterations leave room for the repair passes once the global route is clean;
# a run that ends with violations keeps them in the database and in 9_route.drc.rpt.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -droute_end_iter 12 \
  -output_drc $build/9_route.drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -verbose
if {![grt::have_routes]} {
  error "no global routes"
}
report_design_area

write_db $build/9_route.odb
