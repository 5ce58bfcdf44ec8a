set input 8_shift.odb
set corners {slow}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The global route's guides carry the layer ranges, so signals stay on M2 to M7 and the clock nets above the
# leaves on M6 and M7. r11's router left 165,265 violations after its initial pass, 118,317 after the first
# repair iteration and 119,491 after the second (45, 35 and 35 minutes at 14 threads), and stopped there. The
# first two repair iterations rip up with small offsets only; the schedule's later iterations raise the cost of
# each marker, so the router now runs one more (four passes, about 2.5 hours at 14 threads).
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -droute_end_iter 3 \
  -output_drc $build/9_route.drc.rpt -drc_report_iter_step 1 -verbose 1

check_antennas -verbose
if {![grt::have_routes]} {
  error "no global routes"
}
report_design_area

write_db $build/9_route.odb
