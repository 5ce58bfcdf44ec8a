set input 6_place.odb
set corners {slow fast}
source flow/corners.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

# CLOCK WIRES
# The tree's upper nets are estimated on M5 and M6 instead of the platform's 51 ohm/um average, which
# would size the trunks for a wire three times as resistive as the one they get.
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement

# CLOCK CELLS
# Every clock path passes the OCC's multiplexer and up to three gates (pulse gate, root gate, inferred gate),
# so these take their LVT twins. The inferred gates also go from x1 to x2, since each drives a subtree.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ICGx1_ASAP7_75t_R"} {
    set twin ICGx2_ASAP7_75t_L
  } elseif {[regexp {^ICG.*_R$} $master] || [string match *u_clock_mux.* [$inst getName]]} {
    set twin [regsub {_R$} $master _L]
  } else {
    continue
  }
  $inst swapMaster [$db findMaster $twin]
  incr swapped
}
puts "clock cells on LVT: $swapped"

# MACRO AND PORT CLOCK PINS
# The tree builder puts every macro on a tree of its own, which clocks them well ahead of the registers
# that they talk to. Their clock pins are taken off before the tree and get a leaf buffer of their own after it.
# The aclk_out port buffer is treated alike, because the tree builder skips a clock net that already
# carries a buffer and would leave every aclk register on the gate's output.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend detached $iterm [[$iterm getNet] getName]
    }
  }
}
foreach iterm [[[$block findBTerm aclk_out] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend detached $input [[$input getNet] getName]
      }
    }
  }
}
foreach {iterm net} $detached {
  $iterm disconnect
}
puts "clock pins taken off: [expr {[llength $detached] / 2}]"

# CLOCK TREE
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The builder takes every clock gate for a macro and balances it against the registers with delay buffers
# (113 of them, 30 ahead of the aclk gate). Without them the lclk skew at SS rose from 125 to 439 ps, so they stay.
# The builder also clones a clock gate whose sinks lie in clusters far apart, and leaves the clone's tree
# unbalanced against the original's: r25 cloned the aclk gate (clone_1_u_clock_reset.u_aclk_gate.u_gate_cell,
# 59 of its 187 sinks), and hold in aclk read -252.5 ps at SS after the tree's repair (r24, same flow, no clone:
# -99.9 ps). A fixed gate is not cloned, so the aclk gate is FIRM while the tree is built.
set aclk_gate [$block findInst u_clock_reset.u_aclk_gate.u_gate_cell]
if {$aclk_gate eq "NULL"} {
  error "aclk gate u_clock_reset.u_aclk_gate.u_gate_cell not found"
}
$aclk_gate setPlacementStatus FIRM
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets
$aclk_gate setPlacementStatus PLACED
set clones [llength [lsearch -all [lmap inst [$block getInsts] {string match clone_*u_aclk_gate* [$inst getName]}] 1]]
puts "aclk gate clones: $clones"
if {$clones} {
  error "the tree builder cloned the aclk gate"
}

# Register leaves of one tree: the nets below its root through the tree's buffers and inverters that
# reach a register clock pin.
proc is_clock_cell {master} {
  regexp {^(BUF|INV)} [$master getName]
}

proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_cell [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A macro clock pin gets a twin of the nearest leaf buffer, fed from that buffer's input and placed beside the
# pin, so it sits at the same depth as the registers around it. The aclk_out buffer joins the nearest leaf.
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach {iterm root_name} $detached {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_leaf NULL
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [leaf_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_leaf $leaf
      set best_distance $distance
    }
  }
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] || ![is_clock_cell [$best getMaster]]} {
    $iterm connect $best_leaf
    puts [format "%s on %s, driver %.1f um away" [$inst getName] [$best_leaf getName] [expr {$best_distance / double($dbu)}]]
    continue
  }
  set feed NULL
  foreach input [$best getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }
  set name clock_macro_[incr macro_buffers]
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $feed
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  set macro_box [$inst getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  $buffer setLocation [expr {$edge + $side * 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, fed like %s %.1f um away" [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
# LEAF BUFFERS
# The tree builder can leave a leaf buffer far from the registers it drives. In r26 clkbuf_4_7_0_net1211_regs
# stood 63.5 um from the centroid of its ten aclk registers (u_csr_axi.counter), and sign-off read 151 ps of clock
# slew at TT on them against 60 ps; 4 more leaves stood 20 to 30 um away, the other 438 under 20. A leaf buffer
# (driving register clock pins only) more than 20 um from the centroid of its pins moves onto it; the
# legalization below places it.
set leaf_moves 0
set leaf_worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set pins {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 0
      }
      lappend pins $iterm
    }
  }
  if {!$leaf || $driver eq "NULL" || ![llength $pins] || ![is_clock_cell [$driver getMaster]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
  }
  set center_x [expr {$sum_x / [llength $pins]}]
  set center_y [expr {$sum_y / [llength $pins]}]
  lassign [$driver getLocation] x y
  set distance [expr {(abs($x - $center_x) + abs($y - $center_y)) / double($dbu)}]
  if {$distance > 20.0} {
    set leaf_worst [expr {max($leaf_worst, $distance)}]
    $driver setLocation $center_x $center_y
    $driver setPlacementStatus PLACED
    incr leaf_moves
    puts [format "leaf buffer %s moved %.1f um onto its %d pins" [$driver getName] $distance [llength $pins]]
  }
}
puts [format "leaf buffers moved: %d, the farthest %.1f um" $leaf_moves $leaf_worst]

# SCAN ORDER
# Each chain is reordered so that flops on one leaf net follow each other (see scan_reorder.tcl). On r08's tree
# 1,775 of the 14,681 links then crossed leaves, and hold repair needed 4,108 cells against 9,628 without it.
source flow/scan_reorder.tcl

global_connect
detailed_placement

write_db $build/7_tree.odb
if {[info exists ::env(FLOW_TREE_ONLY)]} {
  exit
}

# PROPAGATED CLOCKS
# Port budgets count from the mean register arrival once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_align.tcl
source flow/clock_balance.tcl
balance_clocks {lclk rclk}
detailed_placement
estimate_parasitics -placement
balance_spread "after legalization" {lclk rclk aclk}
report_clock_latency -include_internal_latency
report_checks -path_delay max -corner slow -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded
foreach corner $corners {
  puts [format "after the tree, %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# TIMING REPAIR
repair_timing -setup -setup_margin 10 -repair_tns 10
# Hold misses are mostly scan-input links between neighbouring flops on differently gated branches. The kit's
# delay cells (HB1xp67 to HB4xp67, barred by the platform's *xp* pattern) give each link its delay in one small
# cell where r08 strung buffers (10,747 of them, 4 points of utilization), so they are allowed for hold repair only.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
source flow/hold_cells.tcl
move_hold_cells_to_loads 20

# LEGALIZATION
# Without improve_placement, as in place.tcl.
detailed_placement
optimize_mirroring
check_placement -verbose

# TRUNK RULE (flow/trunk_rule.tcl)
source flow/trunk_rule.tcl
# Double spacing at the minimum width: r31's sign-off DRC found the double width against the deck on 509 M6
# and 30 M7 shapes (M6.W.3, M7.W.3: a width may not be an even multiple of the minimum) and 88 bends of wide
# M6 wire (M6.AUX.3), all on trunk routes; the layers' other widths are left to the router's default.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
trunk_rule_apply

# REPORTS
estimate_parasitics -placement
report_clock_latency -include_internal_latency
foreach corner $corners {
  puts [format "after repair, %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

write_db $build/7_cts.odb
