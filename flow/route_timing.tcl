# TIMING ON GLOBAL ROUTES
# Worst setup and hold at each corner of the session, then the totals and the worst paths of each group, on the
# global routes' parasitics. Shared by global_route.tcl and route_repair.tcl.
proc report_route_timing {label} {
  estimate_parasitics -global_routing
  foreach corner $::corners {
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_tns -max
  report_tns -min
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full
  report_checks -path_delay min -group_path_count 3 -format full
}
