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

# Takes the wires off every net that is neither a supply nor a clock net, keeping the global route's guides, so
# that the detailed router routes the rest of the level anew around the clock trees' wires. Returns the count of
# nets whose wires were taken off; fails when the database holds no guides, since the router would then have
# nothing to follow, or when it holds no clock net with wires.
# Up to r21 the clock nets were routed anew too. Their new wires moved the trees' arrivals, at FF by up to 15 ps
# on scan links and register-file inputs that the ECO's probes had timed on the first route with 10 ps of hold
# or more (u_rx_unpack.parsed_slot[46] into tail[70]/SI: -1.4 ps at FF in r20 and in r21), and no later stage
# times them again.
proc strip_all_nets {} {
  set block [ord::get_db_block]
  set stripped 0
  set guided 0
  set clocks 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      if {[$net getWire] ne "NULL"} {
        incr clocks
      }
      continue
    }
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
  if {$clocks == 0} {
    error "strip_all_nets: the database holds no routed clock net"
  }
  puts "strip_all_nets: $guided nets have guides, $clocks clock nets keep their wires"
  return $stripped
}
