set input 8_groute.odb
set sdc constraints/func.sdc
source flow/route_session.tcl
source flow/trunk_rule.tcl
trunk_rule_clear

# REPAIR ON GLOBAL ROUTES
# Setup and hold are repaired against the global routes' parasitics, and the design is then routed globally
# again. r08's repair, then inside the global-route stage, began with repair_design, which had not
# printed its first line after 10 minutes on 100,400 nets; slew is left to the placement and tree stages' repair
# here, and setup repair alone took r09 from -195.8 to -80.9 ps in five minutes.
report_worst "before repair"
repair_timing -setup -setup_margin 5 -repair_tns 10
# Hold cells up to 5% of the instances.
repair_hold_with_delay_cells 5
detailed_placement
check_placement -verbose
# The repaired design is routed globally again in full. With the capacity of layers.tcl, the incremental
# route's end stopped on r16's repair with GRT-0228 (an edge's usage read 65535 against a limit of 3300, a
# count taken below zero), after 20 minutes of repair; the full route takes about 16 minutes.
trunk_rule_apply
global_route -allow_congestion -congestion_iterations 8 -verbose -congestion_report_file $::env(FLOW_REPORT)
check_antennas -verbose
write_db $build/8_repair.odb

# TIMING
source flow/route_timing.tcl
report_route_timing "after repair"
report_design_area
