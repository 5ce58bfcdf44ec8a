set input 1_synth.v
source flow/setup.tcl
set block [ord::get_db_block]

# OUTLINE
# Core sizes are multiples of 0.432 um across (site and M5 pitch) and 2.16 um up (row and M4 pitch),
# so macros flush with the core edge land on the row and track grid.
set core_width 168.48
set core_height 252.72
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# Replay pair: flush with the north edge, pins facing each other across the control channel, east gap for the PHY stage
set replay [macros_of fakeram7_256x256]
if {[llength $replay] != 2} {
  error "expected two replay SRAMs, found [llength $replay]"
}
set ram_width 33.25
set ram_height 84.0
set replay_channel 20.0
set phy_gap 24.0
set east_ram_x [on_grid [expr {$core_right - $phy_gap - $ram_width}] 0.432]
set west_ram_x [on_grid [expr {$east_ram_x - $replay_channel - $ram_width}] 0.432]
set ram_y [expr {$core_top - $ram_height}]
place_macro -macro_name [lsearch -inline $replay *u_replay_ram_0*] -location [list $west_ram_x $ram_y] -orientation MY
place_macro -macro_name [lsearch -inline $replay *u_replay_ram_1*] -location [list $east_ram_x $ram_y] -orientation R0

# Elastic buffer: two face-to-face pairs of columns, two high, flush with the south edge.
# Lanes 0 to 3 sit in the upper row, nearer the PHY receive pins of the low byte lanes.
set lanes [macros_of fakeregfile_64x64]
if {[llength $lanes] != 8} {
  error "expected eight register files, found [llength $lanes]"
}
set file_width 8.36
set file_pitch 28.032
set lane_channel 20.0
set block_width [expr {4 * $file_width + 2 * $lane_channel}]
set ebuf_left [on_grid [expr {$core_left + ($core_width - $block_width) / 2}] 0.432]
set column_x [list $ebuf_left \
  [expr {$ebuf_left + $file_width + $lane_channel}] \
  [expr {$ebuf_left + 2 * $file_width + $lane_channel}] \
  [expr {$ebuf_left + 3 * $file_width + 2 * $lane_channel}]]
set column_orient {MY R0 MY R0}
foreach inst $lanes {
  set lane [lsearch -exact $lanes $inst]
  set column [expr {$lane % 4}]
  set row [expr {1 - $lane / 4}]
  place_macro -macro_name $inst \
    -location [list [lindex $column_x $column] [expr {$core_bottom + $row * $file_pitch}]] \
    -orientation [lindex $column_orient $column]
}
set ebuf_right [expr {[lindex $column_x 3] + $file_width}]

# KEEP-OUTS
# A hard blockage 2 um around each macro keeps global placement out of the halo that the rows leave free.
foreach inst [concat $replay $lanes] {
  set box [[$block findInst $inst] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  create_blockage -region [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
    [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
}

# ROWS AND TAPS
# Rows within 2 um of a macro are cut, and row pieces under 14 um wide are dropped since they get no tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 \
  -row_min_width 14

# PINS
# Interfaces keep byte-lane order along their edge. Each group starts at mid-height with its handshake
# pins and runs outward, so byte lane k of the PHY and fabric ports of one direction face each other.
set pin_pitch 0.144
set pin_length 0.192
set placed {}

proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend group $name
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# Places ports one pitch apart from start (um along the edge), in the given direction (1 or -1).
proc place_side {side start direction names} {
  set position $start
  foreach name $names {
    if {$name in $::placed} {
      error "$name is placed twice"
    }
    if {$side in {west east}} {
      set x [expr {$side eq "west" ? $::pin_length / 2 : $::die_width - $::pin_length / 2}]
      place_pin -pin_name $name -layer M4 -location [list $x $position] \
        -pin_size [list $::pin_length 0.024] -force_to_die_boundary
    } else {
      set y [expr {$side eq "south" ? $::pin_length / 2 : $::die_height - $::pin_length / 2}]
      place_pin -pin_name $name -layer M5 -location [list $position $y] \
        -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
    }
    lappend ::placed $name
    set position [expr {$position + $direction * $::pin_pitch}]
  }
}

set middle [expr {0.012 + 0.048 * round(($die_height / 2 - 0.012) / 0.048)}]
set above [expr {$middle + 4 * $pin_pitch}]
set below [expr {$middle - 4 * $pin_pitch}]

# West: fabric
place_side west $middle 1 [ports_like lclk]
place_side west $above 1 [ports_like {fab_tx_valid fab_tx_ready fab_tx_class* fab_tx_has_data fab_tx_credit*
  fab_tx_data* fab_tx_header*}]
place_side west $below -1 [ports_like {fab_link_up fab_rx_valid fab_rx_ready fab_rx_class* fab_rx_has_data fab_rx_credit*
  fab_rx_data* fab_rx_header*}]

# East: PHY, with the receive clock and reset at the middle of the receive lanes
place_side east $above 1 [ports_like {phy_tx_valid phy_tx_ready phy_tx_first phy_tx_data*}]
set receive [ports_like {phy_rx_valid phy_rx_first phy_rx_data*}]
set half [expr {[llength $receive] / 2}]
place_side east $below -1 [concat [lrange $receive 0 $half-1] [ports_like {rclk rrst_n}] [lrange $receive $half end]]

# South: AXI and test, west of the elastic buffer
set south [ports_like {aclk_out s_axi_* scan_clk lrst_n arst_n test_mode scan_en test_lclk_pulses* test_rclk_pulses*}]
foreach scan_input [ports_like scan_in*] scan_output [ports_like scan_out*] {
  lappend south $scan_input $scan_output
}
set start [expr {0.012 + 0.048 * ceil(($core_left + 2.0) / 0.048)}]
place_side south $start 1 $south
if {$start + [llength $south] * $pin_pitch > $ebuf_left - 2.0} {
  error "south pins run into the elastic buffer"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no side"
  }
}

report_design_area
write_db $build/1_floorplan.odb
