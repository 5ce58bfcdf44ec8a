set input 8_repair.odb
set corners {slow}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The global route's guides carry the layer ranges, so signals stay on M2 to M7 and the clock nets above the
# leaves on M6 and M7. The router stops after its initial pass and one repair iteration (about 35 minutes each
# at this size on 14 threads), which carries the level through GDS and sign-off, however dirty. r09's initial
# pass left 139,475 violations, most of them end-of-line keep-outs, shorts and spacing on M2 and M3 where the
# cells' pins crowd; more iterations pay only once the global route is clean and the placement less dense.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -droute_end_iter 1 \
  -output_drc $build/9_route.drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -verbose
if {![grt::have_routes]} {
  error "no global routes"
}
report_design_area

write_db $build/9_route.odb
