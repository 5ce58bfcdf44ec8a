# PLACEMENT IN THE ECO SESSIONS (eco.tcl, close_edit.tcl, close_hold.tcl): footprints, legalization with the
# unchanged cells locked, and the cells whose wires must be routed again.

# The kit's L, R and SL cells share one layout and differ only in implant, so a change of flavour alone keeps a
# cell's place and wires.
proc footprint {master} {
  regsub {_(L|R|SL)$} $master {} base
  return $base
}

# Every instance's master, place and orientation, keyed by name.
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Legalizes with every placed cell locked for which the command prefix `lock` (called with the instance) returns
# 1, so that only the others move, and sets the locked cells back to PLACED.
proc legalize_unlocked {lock} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [{*}$lock $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Against a placement_state taken before the edits: returns the count of cells that changed flavour only and the
# list of cells that are new, resized or moved.
proc placement_changes {before} {
  set swapped 0
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {$was eq $now} continue
      if {[footprint [lindex $was 0]] eq [footprint [lindex $now 0]] && [lrange $was 1 2] eq [lrange $now 1 2]} {
        incr swapped
        continue
      }
    }
    lappend changed $inst
  }
  return [list $swapped $changed]
}

# Adds the signal nets on an instance's pins to the dict named `var` in the caller.
proc touch_nets {inst var} {
  upvar 1 $var touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
