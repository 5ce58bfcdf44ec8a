# HOLD CELLS NEXT TO THEIR LOADS
# repair_timing -hold puts its delay cell beside the driver. Where the load is far away, the weak HB cell then
# drives the long wire: on run r09's routed layout 522 of 5,381 HB cells drove nets longer than 25 um (up to 78 um,
# mostly fabric inputs padded at their port buffers), and each cost 170 to 210 ps at SS, the worst setup paths of
# the level. Each delay cell whose loads lie more than min_um away is moved to their centre, so that the stronger
# driver takes the wire; run twice, a string of delay cells follows its last load. The caller legalizes.
proc move_hold_cells_to_loads {min_um} {
  set block [ord::get_db_block]
  set limit [expr {$min_um * [$block getDbUnitsPerMicron]}]
  set moved {}
  foreach pass {1 2} {
    foreach inst [$block getInsts] {
      if {![string match HB* [[$inst getMaster] getName]]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [llength [set position [$load getAvgXY]]] == 3 && [lindex $position 0]} {
            incr sum_x [lindex $position 1]
            incr sum_y [lindex $position 2]
            incr loads
          }
        }
      }
      if {!$loads} {
        continue
      }
      set x [expr {$sum_x / $loads}]
      set y [expr {$sum_y / $loads}]
      lassign [$inst getLocation] inst_x inst_y
      if {abs($x - $inst_x) + abs($y - $inst_y) > $limit} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set moved [$inst getName] 1
      }
    }
  }
  puts "hold cells moved next to their loads: [dict size $moved]"
}
