# TIMING ECO ON THE ROUTED DATABASE
# The flow repaired hold on global routes with the slow and the fast corner in one session. There aclk's latency
# mixes the corners, and each port budget's reference register and its capture registers moved between that
# estimate and the routed wires, so some hold cells now sit on paths that miss setup at the slow corner: r13's
# sign-off found -197.8 ps on fabric inputs into the transmit packer's entry registers (three HB4 cells) and
# -171 ps on AXI inputs (two). eco_select.py chose, from one-corner sessions of eco_probe.tcl at every corner
# and in every mode, the hold cells that setup-critical paths can lose while hold keeps its margin, or once the
# endpoints below them that need the delay get delay cells of their own. This session removes them, puts those
# delay cells in, puts a delay cell in front of each hold miss, gives every load of a constant its own tie
# cell, buffers the nets over the slew and capacitance limits, swaps the threshold flavour of cells on the rest
# of the setup misses at the slow corner on extracted parasitics, lets only new and resized cells move, strips
# the wires of every net whose pins changed and routes those nets globally around the kept wires. eco_route.tcl then hands
# the whole database to the detailed router, which reroutes the stripped nets and goes on repairing the
# violations that the first route left.
set input $::env(ECO_INPUT)
set corners {slow}
source flow/corners.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/trunk_rule.tcl
trunk_rule_clear
set_routing_layers -signal M2-M7 -clock M6-M7
source flow/layers.tcl
# New and changed nets get the placement estimate, every other net keeps its extracted parasitics: the estimate
# sets the resizer's source for the nets that it changes, and the second read puts the extracted values back
# (r16's database: -330.5 ps on the extraction, -228.5 ps on the estimate, -330.5 ps after the second read).
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
puts [format "eco: before, slow setup %.1f ps, %d endpoints below zero" [worst_slack -max] \
  [sta::endpoint_violation_count max]]

# Every instance's master and place, to find what the edits moved.
source flow/eco_place.tcl
set before [placement_state]

# REMOVAL
set names {}
set handle [open $::env(ECO_LIST)]
while {[gets $handle line] >= 0} {
  if {$line ne ""} { lappend names $line }
}
close $handle
set touched [dict create]
set removed {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  lappend removed $name
}
# remove_buffers with no argument strips every buffer, the clock tree too.
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
puts "eco: removed [llength $removed] hold cells"

# MOVED-DOWN HOLD: delay cells in front of the endpoints that eco_select.py found would miss hold once the shared
# hold cells above them are gone. Their setup was checked there.
set handle [open $::env(ECO_PADS)]
set pads 0
unset_dont_use HB2xp67_ASAP7_75t_R
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name count
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    error "eco: endpoint $name matches [llength $pin] pins"
  }
  dict set touched [get_full_name [get_nets -of_objects $pin]] 1
  for {set n 0} {$n < $count} {incr n} {
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_push_$pads \
      -net_name eco_push_net_$pads
    incr pads
  }
}
close $handle
set_dont_use HB2xp67_ASAP7_75t_R
puts "eco: $pads delay cells moved down to endpoints"

# HOLD: a delay cell in front of each endpoint that a one-corner session found below 10 ps (eco_select.py's
# HOLD_LIST_PS; r13: the first flop of scan chain 15 in shift mode, -9.3 ps at SS). Up to r20 only endpoints
# below zero were listed, and the full reroute moved hold at FF by up to 10 ps (runs/r20-eco-slew-hold.rst).
# HB2 gives about 40 ps at the slow corner and 15 at the fast one. An endpoint whose setup slack here is under
# 60 ps is left as it is and reported: the cell costs 40 ps of it at the slow corner. In r16 a guard of 150 ps
# kept six fabric-input misses of up to -20.4 ps at FF whose setup slack was 87 to 134 ps, and sign-off found
# four of them at -10.0 ps (runs/r17-eco-slew-ties.rst).
set handle [open $::env(ECO_HOLD)]
set inserted 0
unset_dont_use HB2xp67_ASAP7_75t_R
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name slack
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    error "eco: hold endpoint $name matches [llength $pin] pins"
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 60} {
    puts "eco: hold miss at $name ($slack ps) kept, setup slack $setup ps"
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set touched [get_full_name $net] 1
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold_$inserted \
    -net_name eco_hold_net_$inserted
  incr inserted
}
close $handle
set_dont_use HB2xp67_ASAP7_75t_R
puts "eco: $inserted delay cells for hold"

# TIES: synthesis maps every constant to one tie cell (hilomap -singleton), so in r16 one TIEHIx1 drove 522 pins
# at a slew of 17.55 ns at SS. Each load gets a tie cell of its own beside it.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  if {[llength [get_lib_cells -quiet [lindex [split $port /] 0]]] != 1} {
    error "eco: no library cell for $port"
  }
  repair_tie_fanout -separation 0.3 $port
}

# SLEW AND CAPACITANCE: r16's sign-off found 2,977 pins over the 320 ps slew limit at SS, about 2,960 of them on
# long logic nets of the packer and unpacker and on the OCCs' scan-enable nets, and 4 over their capacitance
# limit. repair_design buffers them on the extracted parasitics, 10% inside both limits for the nets that the
# detailed router will route again. It may resize a driver; a hold cell that it resizes gets its master back.
# repair_design leaves a net alone that the case analysis holds constant, and the functional SDC holds test_mode,
# scan_en and the scan inputs: in r20 one INVx1 drove the OCCs' two test-enable pins 250 um apart (1.07 ns of slew
# at SS), the test_mode port drove the root gates' test enables (0.66 ns), and the OCCs' shift selects and
# synchronizer inputs were over the limit too. Sign-off checks slew in every mode, so the case analysis is lifted
# while repair_design runs, as in place.tcl for scan_en.
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(hold|eco_hold_|eco_push_)} [$inst getName]]} {
    dict set hold_masters [$inst getName] [[$inst getMaster] getName]
  }
}
set test_ports [get_ports {test_mode scan_en scan_in*}]
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports
set restored 0
dict for {name master} $hold_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    replace_cell [get_cells $name] $master
    incr restored
  }
}
puts "eco: $restored hold cells given their master back after repair_design"
puts [format "eco: after the ties and repair_design, slow setup %.1f ps, %d endpoints below zero" \
  [worst_slack -max] [sta::endpoint_violation_count max]]

# HOLD AFTER THE SLEW REPAIR: a buffer that repair_design puts on a long net takes off wire delay that the hold
# probes counted. In r19 the port buffers' nets of fabric inputs were buffered so (wire17295 and others), and
# sign-off found -5.0 ps at SS and -14.9 ps at FF on their entry registers, about 10 ps worse at FF than at SS
# (runs/r19-eco-slew-guard.rst). Each register or macro input that a new buffer drives directly gets a delay
# cell in front when its hold slack here, at the slow corner, is under 50 ps, unless its setup slack is under
# 40 ps, the delay cell's cost at the slow corner. r20 used 25 ps and sign-off found -9.1 ps at FF on
# entry_data[1494] from fab_tx_data[470], whose hold slack at SS was 35.7 ps: on these fabric inputs hold at FF
# lies about 45 ps below hold at SS (runs/r20-eco-slew-hold.rst).
# The loads that stay on the net that a new buffer splits are checked too: repair_design moves a register's
# logic loads behind a buffer and leaves its scan link on the register's output, which then drives almost no
# load. In r22 u_rx_unpack.parsed_slot[10] so kept only tail[32]/SI and the buffer load_slew16244, and that link
# missed hold by 17 ps at SS and 16 ps at FF; r21's scan-link misses (parsed_slot[46] to tail[70]/SI,
# parsed_slot[19] to tail[14]/SI) came from the same split (runs/r22-make-signoff.rst).
set slew_hold 0
set slew_hold_kept 0
unset_dont_use HB2xp67_ASAP7_75t_R
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ni {OUTPUT INPUT} || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] ne "INPUT" || [$load getInst] eq $inst} continue
      set master [[[$load getInst] getMaster] getName]
      if {![regexp {^(SDF|DFF|fake)} $master]} continue
      set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      # OpenSTA names the pin without odb's escapes; a name that it reads as a pattern is tried as it stands.
      set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet $pin_name]
      }
      if {[llength $pin] != 1} {
        error "eco: new buffer $name drives $pin_name, which matches [llength $pin] pins"
      }
      # A macro data input gets a guard of 110 ps and two delay cells (about 30 ps at FF, 80 at SS): the register
      # files' hold time comes from a typical-only view, and on r27's misses hold at FF lay 80 ps below hold at SS
      # (u_rx_ebuf.u_ebuf_ram_1 wdata_in[1]: +60.3 ps at SS, -20.1 ps at FF, below the new buffer wire12915).
      set macro_pin [string match fake* $master]
      set guard [expr {$macro_pin ? 110 : 50}]
      set cells [expr {$macro_pin ? 2 : 1}]
      set hold [get_property $pin slack_min]
      if {$hold eq "INF" || $hold >= $guard} continue
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < 40 * $cells} {
        puts [format "eco: hold %.1f ps at %s below new buffer %s kept, setup slack %.1f ps" $hold $pin_name \
          $name $setup]
        incr slew_hold_kept
        continue
      }
      dict set touched [get_full_name [get_nets -of_objects $pin]] 1
      for {set n 0} {$n < $cells} {incr n} {
        insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_slew_hold_$slew_hold \
          -net_name eco_slew_hold_net_$slew_hold
        incr slew_hold
      }
    }
  }
}
set_dont_use HB2xp67_ASAP7_75t_R
puts "eco: $slew_hold delay cells for hold below new buffers, $slew_hold_kept kept for setup"

# SIZING at the slow corner: threshold swaps only, which keep every wire (the kit's L, R and SL cells share one
# layout), no new buffers, no cloning, and the kept hold cells untouched. In r14 the repair also sized cells up,
# whose nets were then routed again through the congested squares (one net's capacitance doubled, -449.6 ps at
# SS), and turned kept HB4 hold cells into fast buffers (hold -25.2 ps at FF); runs/r14-timing-eco.rst. On r16's
# database a further repair with upsizing and buffering after the swaps took the estimate from -146.5 to
# -122.9 ps for 397 buffers and 648 larger cells, about 1,800 more nets to route again, and is left out. r32 ran
# that repair ahead of the hold check below new buffers on r31's detailed route (commit e5b6f37): the ECO's
# estimate went from -124.2 to -98.5 ps at SS, but sign-off read -134.2 ps on 265 endpoints (7.26 ns) against
# r31's -119.0 ps on 207 (4.41 ns), so it stays out (runs/r32-eco-sizing.rst).
set_dont_touch [get_cells -quiet {hold* eco_hold_* eco_push_* eco_slew_hold_*}]
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -max_passes 20
unset_dont_touch [get_cells -quiet {hold* eco_hold_* eco_push_* eco_slew_hold_*}]
puts [format "eco: after the threshold swaps, slow setup %.1f ps, %d endpoints below zero" [worst_slack -max] \
  [sta::endpoint_violation_count max]]

# LEGALIZATION: only cells whose master changed move.
legalize_unlocked [list apply {{before inst} {
  set name [$inst getName]
  expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}
}} $before]

# WIRES: every net on a removed, new, resized or moved cell loses its wires and is routed again. A change of
# threshold flavour alone keeps them (footprint in eco_place.tcl).
lassign [placement_changes $before] swapped changed
set moved [llength $changed]
foreach inst $changed {
  touch_nets $inst touched
}
set stripped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "eco: $swapped cells changed flavour only, $moved new, resized or moved, wires taken off $stripped nets"

# GUIDES: the global router's incremental mode stops on this database (GRT-0703, it finds no segment to a pin
# in the detailed wires), so the global route runs again in full with the settings of global_route.tcl. Its
# guides lead the stripped nets and any net that the detailed router later rips up; kept wires stay as they are.
# Since r21 the worst 3% of nets by setup slack at SS (this session's timing) are routed first and kept off
# detours: r18 to r20 read -199.2, -170.1 and -230.7 ps at SS on the packer's plan registers into beat_data
# after three full reroutes of one placement, and r20's final route gave a select net of that mux (_049468_)
# 73 fF of wire where r18's detailed route had 48 fF (runs/r20-eco-slew-hold.rst).
trunk_rule_apply
global_route -allow_congestion -congestion_iterations 8 -critical_nets_percentage 3 -verbose

write_db $build/10_eco_edit.odb
