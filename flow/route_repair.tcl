set input 8_groute.odb
set corners {slow fast}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# REPAIR ON GLOBAL ROUTES
# Setup and hold are repaired against the global routes' parasitics, and only the nets that the repair touched
# are routed again. r08's repair, then inside the global-route stage, began with repair_design, which had not
# printed its first line after 10 minutes on 100,400 nets; slew is left to the placement and tree stages' repair
# here, and setup repair alone took r09 from -195.8 to -80.9 ps in five minutes.
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "before repair, %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 10
# Delay cells for hold, as in cts.tcl; the cap keeps the added cells to 5% of the instances.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 8 -verbose \
  -congestion_report_file $::env(FLOW_REPORT)
check_antennas -verbose
write_db $build/8_repair.odb

# TIMING
source flow/route_timing.tcl
report_route_timing "after repair"
report_design_area
