# One corner and one mode on the routed database with its extracted parasitics.
set input $::env(ECO_INPUT)
set corners [list $::env(ECO_CORNER)]
source flow/corners.tcl
set mode $::env(ECO_MODE)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
