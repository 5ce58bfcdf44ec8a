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

# Takes the wires off every net that is not a supply net, keeping the global route's guides, so that the detailed
# router routes the whole level anew. Returns the count of nets whose wires were taken off; fails when the
# database holds no guides, since the router would then have nothing to follow.
proc strip_all_nets {} {
  set block [ord::get_db_block]
  set stripped 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  if {$guided == 0} {
    error "strip_all_nets: the database holds no global-route guides"
  }
  puts "strip_all_nets: $guided nets have guides"
  return $stripped
}
