# ECO PARASITICS: the routed wires extracted with the platform's OpenRCX rules, for eco_probe.tcl and eco.tcl.
set input $::env(ECO_INPUT)
set corners {slow}
source flow/corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF).new
file rename -force $::env(ECO_SPEF).new $::env(ECO_SPEF)
