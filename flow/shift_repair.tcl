set input 8_repair.odb
set sdc constraints/shift.sdc
source flow/route_session.tcl
source flow/trunk_rule.tcl
trunk_rule_clear

# REPAIR IN SHIFT MODE
# Every earlier stage times the functional SDC, which holds scan_in, scan_en and test_mode constant. Sign-off
# times shift mode as well, and on run r09 it found what no stage had repaired: hold -124 ps from scan_in into the
# chains' first flops, removal -115 ps from arst_n into the aclk reset synchronizer, and setup -86 ps from the
# rclk OCC's scan-enable synchronizer into its pulse register. This stage reads the shift SDC alone, in a session
# of its own (OpenSTA adds a second SDC to the first), repairs setup and hold against the global routes, and
# routes the design globally again. In shift mode (scan_en at 1) the scan flops' data inputs are not timed, so the
# repair reaches scan inputs, reset clear pins, the OCCs and the synchronizers' first stages, which are no scan
# flops; in functional mode those are crossings bounded at one period, which a few tens of picoseconds of padding
# leave met. On r09's database this stage padded 241 endpoints with 339 cells and took shift mode from -10.3 ps
# setup and -120.6 ps hold to +96.0 and +5.1 ps on the global routes.
report_worst "shift mode before repair"
report_checks -path_delay min -corner fast -group_path_count 3 -format full
report_checks -path_delay max -corner slow -group_path_count 3 -format full
repair_timing -setup -setup_margin 5
repair_hold_with_delay_cells 2
detailed_placement
check_placement -verbose
# The repaired design is routed globally again in full. With the capacity of layers.tcl, the incremental
# route's end stopped on r16's repair with GRT-0228 (an edge's usage read 65535 against a limit of 3300, a
# count taken below zero), after 20 minutes of repair; the full route takes about 16 minutes.
trunk_rule_apply
global_route -allow_congestion -congestion_iterations 8 -verbose -congestion_report_file $::env(FLOW_REPORT)
write_db $build/8_shift.odb

# TIMING
report_worst "shift mode after repair"
report_tns -max
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 3 -format full
report_design_area
