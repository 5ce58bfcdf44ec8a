# CLOCK LEAF BALANCE
# The tree builder balances gated against free branches coarsely. On r11's tree the lclk registers arrived at the
# slow corner between 404 and 642 ps on placement parasitics, while 98% of them lay between 496 and 563 ps: the
# late tail is the free branch behind a chain of twelve delay buffers (538 to 642 ps), the early one a few small
# gated branches (404 ps). This step works per leaf net, that is per net from a clock buffer, inverter or gate to
# register or macro clock pins:
#   1. A chain of the builder's delay buffers whose subtree holds only one clock's pins loses as many buffers as
#      bring its latest pin (its median pin, above 1,000 pins) to the clock's median pin arrival.
#   2. Each leaf whose mean arrival lies more than half a step before the median gets that many buffers in series
#      ahead of its driver, placed beside the driver, so that the leaf's own wiring stays as it was.
#   3. Step 2 runs a second time on the new arrivals, which corrects the estimate of a buffer's delay.
# A leaf later than the median with no chain above it to shorten is only reported.
# Arrivals are the slow corner's, on placement parasitics. Needs clock_pin_arrival (clock_align.tcl).

set balance_cell BUFx4_ASAP7_75t_L

proc balance_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc balance_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set name [[$iterm getMTerm] getName]
      if {[string match ICG* [[$inst getMaster] getName]] && $name ne "CLK"} {
        continue
      }
      return $iterm
    }
  }
  return NULL
}

proc balance_is_tree_cell {inst} {
  regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

# Leaf nets: for every clock of the list, a dict from the driving instance's name to the arrivals of its pins.
proc balance_leaves {clocks} {
  set leaves [dict create]
  # Clock pins only: registers' clock pins as the timer sees them, and the macros' clock pins.
  set clock_pins [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    dict set clock_pins $pin 1
  }
  foreach inst [$::block getInsts] {
    if {![balance_is_tree_cell $inst]} {
      continue
    }
    set net [balance_output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set times {}
    set pins {}
    set mixed 0
    set first_location {}
    set clock_of ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[balance_is_tree_cell [$iterm getInst]]} {
        set mixed 1
        continue
      }
      if {[$master isBlock]} {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
          continue
        }
      } elseif {![$master isSequential]} {
        continue
      }
      set pin [sta::find_pin [$iterm getName /]]
      if {![$master isBlock] && ![dict exists $clock_pins $pin]} {
        continue
      }
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      foreach clock $clocks {
        set time [clock_pin_arrival $pin $clock]
        if {$time ne ""} {
          lappend times $time
          lappend pins [$iterm getName /]
          if {![llength $first_location]} {
            set first_location [[$iterm getInst] getLocation]
          }
          set clock_of $clock
          break
        }
      }
    }
    if {[llength $times]} {
      dict set leaves [$inst getName] [list $clock_of $times $mixed $pins $first_location]
    }
  }
  return $leaves
}

proc balance_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Median leaf arrival of each clock, over pins (each pin counts once).
proc balance_medians {leaves} {
  set per_clock [dict create]
  dict for {name entry} $leaves {
    lassign $entry clock times
    dict lappend per_clock $clock {*}$times
  }
  set medians [dict create]
  dict for {clock times} $per_clock {
    set sorted [lsort -real $times]
    dict set medians $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  return $medians
}

proc balance_spread {label clocks} {
  sta::worst_slack_cmd max
  foreach clock $clocks {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
      set time [clock_pin_arrival $pin $clock]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set sorted [lsort -real $times]
    set count [llength $sorted]
    if {!$count} {
      error "clock balance, $label: no register of $clock has a clock arrival"
    }
    puts [format "clock balance, %s, %s: %d pins, earliest %.0f ps, 1%% %.0f, median %.0f, 99%% %.0f, latest %.0f" \
      $label $clock $count [sta::time_sta_ui [lindex $sorted 0]] \
      [sta::time_sta_ui [lindex $sorted [expr {$count / 100}]]] [sta::time_sta_ui [lindex $sorted [expr {$count / 2}]]] \
      [sta::time_sta_ui [lindex $sorted [expr {$count * 99 / 100}]]] [sta::time_sta_ui [lindex $sorted end]]]
  }
}

# Step 1: delay chains. A chain is a run of delaybuf* cells, each the only load of the one before. All chains are
# found before any is shortened, and each is cut by the distance of its subtree's median pin from the clock's.
proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc balance_trim_chains {clocks step} {
  set leaves [balance_leaves $clocks]
  set medians [balance_medians $leaves]
  set chains {}
  foreach inst [$::block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set input [balance_clock_input $inst]
    if {$input eq "NULL"} {
      continue
    }
    set driver [balance_driver [$input getNet]]
    if {$driver ne "NULL" && [string match delaybuf* [$driver getName]]} {
      continue
    }
    set chain [list [$inst getName]]
    set tail $inst
    while {1} {
      set loads {}
      foreach iterm [[balance_output_net $tail] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match delaybuf* [[lindex $loads 0] getName]]} {
        break
      }
      set tail [lindex $loads 0]
      lappend chain [$tail getName]
    }
    # Pins below the chain's tail, through the tree.
    set times {}
    set clock_set {}
    set pending [list $tail]
    while {[llength $pending]} {
      set cell [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $leaves [$cell getName]]} {
        lassign [dict get $leaves [$cell getName]] clock pin_times
        if {$clock ni $clock_set} {
          lappend clock_set $clock
        }
        lappend times {*}$pin_times
      }
      set out [balance_output_net $cell]
      if {$out eq "NULL"} {
        continue
      }
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [balance_is_tree_cell [$iterm getInst]]} {
          lappend pending [$iterm getInst]
        }
      }
    }
    if {[llength $clock_set] != 1 || [lindex $clock_set 0] ni $clocks} {
      continue
    }
    # A subtree of up to 1,000 pins is cut by its latest pin, and its earlier leaves are padded in step 2; a larger
    # one by its median pin, since padding it would take hundreds of buffers.
    set sorted [lsort -real $times]
    set middle [lindex $sorted [expr {[llength $sorted] <= 1000 ? [llength $sorted] - 1 : [llength $sorted] / 2}]]
    set median [dict get $medians [lindex $clock_set 0]]
    set count [expr {min([llength $chain], int(round(($middle - $median) / $step)))}]
    if {$count > 0} {
      lappend chains [list [lrange $chain 0 [expr {$count - 1}]] [llength $chain] [llength $sorted] $middle $median]
    }
  }
  set removed 0
  foreach entry $chains {
    lassign $entry names length pins middle median
    remove_buffers {*}$names
    incr removed [llength $names]
    puts [format "clock balance: %d of %d delay buffers out of the chain at %s (%d pins, reference pin %.0f ps against %.0f)" \
      [llength $names] $length [lindex $names 0] $pins [sta::time_sta_ui $middle] [sta::time_sta_ui $median]]
  }
  return $removed
}

# Worst setup slack (seconds) at the outputs of the registers whose clock pins are listed, or "" if none is
# timed.
proc balance_launch_slack {pins} {
  set worst ""
  foreach name $pins {
    set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
      error "clock balance: no instance for pin $name"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$iterm getName /]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      set slack [sta::time_ui_sta $slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Step 2: pad early leaves.
proc balance_pad_leaves {clocks step round} {
  set leaves [balance_leaves $clocks]
  set medians [balance_medians $leaves]
  set inserted 0
  set late 0
  # Slacks are read for every early leaf before the first buffer goes in, so that no edit retimes the design
  # between two reads.
  set launch_slacks [dict create]
  dict for {name entry} $leaves {
    lassign $entry clock times
    if {$clock ni $clocks} {
      continue
    }
    if {[dict get $medians $clock] - [balance_mean $times] >= $step / 2} {
      dict set launch_slacks $name [balance_launch_slack [lindex $entry 3]]
    }
  }
  dict for {name entry} $leaves {
    lassign $entry clock times
    if {$clock ni $clocks} {
      continue
    }
    set median [dict get $medians $clock]
    set mean [balance_mean $times]
    set count [expr {int(round(($median - $mean) / $step))}]
    if {$mean - $median > $step} {
      incr late
    }
    if {$count <= 0} {
      continue
    }
    # A pad delays the paths that the leaf's registers launch as much as it helps those they capture. In r26 a
    # pad on the leaf of u_tx_phy_out.stage_data put its launch 57 ps after the capturing crc_state's clock,
    # and that path was the worst at SS (-103.3 ps). A leaf gets only as many steps as its registers' worst
    # launched setup slack allows with 20 ps left.
    set launch [expr {[dict exists $launch_slacks $name] ? [dict get $launch_slacks $name] : [balance_launch_slack [lindex $entry 3]]}]
    if {$launch ne ""} {
      set allowed [expr {int(floor(($launch - 20e-12) / $step))}]
      if {$allowed < $count} {
        incr ::balance_capped
        puts [format "clock balance: %s keeps %d of %d steps, launched setup slack %.1f ps" $name \
          [expr {max($allowed, 0)}] $count [sta::time_sta_ui $launch]]
        set count $allowed
      }
      if {$count <= 0} {
        continue
      }
    }
    set driver [$::block findInst $name]
    lassign [$driver getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lassign $entry clock times mixed pins first_location
    if {$mixed} {
      # The driver also feeds the tree below it: only its register pins are delayed, by buffers beside the first.
      lassign $first_location x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set net [[balance_output_net $driver] getName]
      for {set index 0} {$index < $count} {incr index} {
        set buffer_name clockpad_${round}_[incr ::balance_serial]
        insert_buffer -buffer_cell $::balance_cell -net $net -load_pins $pins \
          -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
        incr inserted
      }
      puts [format "clock balance: %d buffers ahead of %d pins on %s, which also feeds the tree" $count [llength $pins] $name]
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set input [balance_clock_input $driver]
      set buffer_name clockpad_${round}_[incr ::balance_serial]
      insert_buffer -buffer_cell $::balance_cell -net [[$input getNet] getName] -load_pins [list [$input getName /]] \
        -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
      set driver [balance_driver [$input getNet]]
      incr inserted
    }
  }
  puts "clock balance, round $round: $inserted buffers ahead of early leaves, $late leaves more than a step late"
  return $inserted
}

proc balance_clocks {clocks} {
  set ::balance_serial 0
  set ::balance_capped 0
  set step [expr {22e-12}]
  sta::worst_slack_cmd max
  balance_spread "before" $clocks
  set removed [balance_trim_chains $clocks $step]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  balance_spread "after trimming $removed delay buffers" $clocks
  foreach round {1 2} {
    balance_pad_leaves $clocks $step $round
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    balance_spread "after round $round" $clocks
  }
  puts "clock balance: $::balance_capped leaf pads capped by launched setup slack"
}
