# CLOSING ECO, HOLD PROBE: one corner and one mode in a session of its own on the edited database (eco_probe.tcl
# gives the reason). Nets that the edits changed get the placement estimate, the others their extracted
# parasitics. Writes every endpoint whose hold slack is below CLOSE_HOLD_MARGIN ps, with its slack in ps.
set input $::env(CLOSE_INPUT)
set corners [list $::env(CLOSE_CORNER)]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(CLOSE_MODE).sdc
set_propagated_clock [all_clocks]
source flow/layers.tcl
estimate_parasitics -placement
read_spef $::env(CLOSE_SPEF)
set out [open $::env(CLOSE_OUT).new w]
set ends 0
foreach path [sta::find_timing_paths -path_delay min -slack_max $::env(CLOSE_HOLD_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1] {
  puts $out [format "%s\t%.2f" [get_full_name [[$path vertex] pin]] [expr {[$path slack] * 1e12}]]
  incr ends
}
close $out
file rename -force $::env(CLOSE_OUT).new $::env(CLOSE_OUT)
puts [format "close_probe: %s %s, worst hold %.1f ps, %d endpoints below %s ps" $::env(CLOSE_CORNER) \
  $::env(CLOSE_MODE) [worst_slack -min] $ends $::env(CLOSE_HOLD_MARGIN)]
