# Takes the wires off every net named in a file, one name a line, so that the detailed router routes those nets
# anew. The ECO's route (eco_route.tcl) and the route repair (route_fix.tcl) use it after DRT-1231, a pin without
# access point on a routed database. Returns the count of nets whose wires were taken off; an unknown net fails.
proc strip_listed_nets {path tag} {
  set block [ord::get_db_block]
  set stripped 0
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  while {[gets $handle name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $handle
      error "$tag: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  close $handle
  return $stripped
}
