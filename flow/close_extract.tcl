# CLOSING ECO PARASITICS: the route-repaired database extracted with the platform's OpenRCX rules and the via
# resistances of the kit's setRC.tcl, which the technology LEF lacks. The timing ECO's extraction (eco_extract.tcl)
# leaves the cuts at zero ohms; on r34 its estimate read -16.8 ps at SS where sign-off, which counts the cuts,
# read -121.5 ps.
set input $::env(CLOSE_INPUT)
set corners {slow}
source flow/corners.tcl
set handle [open $platform/setRC.tcl]
set cuts 0
while {[gets $handle line] >= 0} {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance ([0-9.eE+-]+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts < 7} {
  error "close_extract: only $cuts via resistances found in $platform/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CLOSE_SPEF).new
file rename -force $::env(CLOSE_SPEF).new $::env(CLOSE_SPEF)
