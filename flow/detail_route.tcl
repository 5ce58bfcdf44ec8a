set input 8_shift.odb
set corners {slow}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The global route's guides carry the layer ranges, so signals stay on M2 to M7 and the clock nets above the
# leaves on M6 and M7. r09's router, on a core 9.5% smaller, left 139,475 violations after its initial pass and
# 82,705 after one repair iteration (about 33 and 30 minutes at 14 threads). The router now stops after two
# repair iterations, which bounds the stage at about 100 minutes and carries the level through GDS and sign-off.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -droute_end_iter 2 \
  -output_drc $build/9_route.drc.rpt -drc_report_iter_step 1 -verbose 1

check_antennas -verbose
if {![grt::have_routes]} {
  error "no global routes"
}
report_design_area

write_db $build/9_route.odb
