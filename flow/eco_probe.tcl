# ECO PROBE: one corner and one mode in a session of its own, since with several corners loaded a generated
# clock's latency mixes them (aclk's latency at the fast corner then carries slow-corner delay up to its gate,
# and a hold repair in such a session pads paths that one corner at a time passes).
# Writes, for each delay or buffer cell that the flow's hold repair inserted (named hold*), its worst setup
# and hold slack through its output and its input and output arrivals, in ps; in the slow functional session
# also the driver of each buffer's input net, so that eco_select.py can follow buffer trees; at the slow corner
# the worst slew at each buffer's loads; and every endpoint whose hold slack is below 10 ps (eco_select.py's
# HOLD_LIST_PS).
source flow/eco_session.tcl

set out [open $::env(ECO_OUT).new w]
puts $out "# inst\tmaster\tsetup_ps\thold_ps\tin_min_rise_ps\tout_min_rise_ps\tin_min_fall_ps\tout_min_fall_ps\tdriver\tout_slew_ps"
set count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(BUF|HB)} $master]} continue
  set name [get_name $inst]
  set hold_cell [string match hold* $name]
  if {!$hold_cell && $::env(ECO_CORNER) ne "slow"} continue
  set y [get_pins -of_objects $inst -filter "direction == output"]
  set a [get_pins -of_objects $inst -filter "direction == input"]
  if {[llength $y] != 1 || [llength $a] != 1} {
    error "buffer $name has [llength $a] inputs and [llength $y] outputs"
  }
  set driver -
  set net [get_nets -of_objects $a]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_name [get_cells -of_objects $pin]]
    }
    if {$driver eq "-"} {
      foreach port [get_ports -quiet -of_objects $net] { set driver port:[get_name $port] }
    }
  }
  if {$hold_cell} {
    set values [list [get_property $y slack_max] [get_property $y slack_min] \
      [get_property $a arrival_min_rise] [get_property $y arrival_min_rise] \
      [get_property $a arrival_min_fall] [get_property $y arrival_min_fall]]
  } else {
    set values {- - - - - -}
  }
  # At the slow corner, the worst slew at the loads of the cell's output net: the ECO's repair_design buffers a
  # net over the slew limit and so takes wire delay off the paths through it (eco_select.py).
  set slew -
  if {$::env(ECO_CORNER) eq "slow"} {
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $y] -filter "direction == input"] {
      set value [get_property $pin slew_max]
      if {$value > $slew} { set slew $value }
    }
  }
  puts $out [join [concat [list $name $master] $values [list $driver $slew]] \t]
  incr count
}

# Hold endpoints below 10 ps, with their worst slack, as "endpoint" rows.
set ends 0
foreach path [sta::find_timing_paths -path_delay min -slack_max 10 -group_path_count 10000 -endpoint_path_count 1] {
  set pin [[$path vertex] pin]
  puts $out [join [list endpoint:[get_full_name $pin] - - [expr {[$path slack] * 1e12}] - - - - - -] \t]
  incr ends
}

# Macro data inputs below 40 ps, marked "macro" (eco_select.py lists them below its MACRO_HOLD_LIST_PS). The
# register files' hold time comes from a typical-only view, and r26's sign-off found ten of their data inputs
# up to 17.6 ps below hold at FF, none of which the probes had read below 10 ps.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
if {![llength $macro_pins]} {
  error "eco_probe: no macro input pin found"
}
set macro_ends 0
foreach path [sta::find_timing_paths -path_delay min -to $macro_pins -slack_max 40 -group_path_count 10000 \
    -endpoint_path_count 1] {
  set pin [[$path vertex] pin]
  puts $out [join [list endpoint:[get_full_name $pin] macro - [expr {[$path slack] * 1e12}] - - - - - -] \t]
  incr macro_ends
}
close $out
file rename -force $::env(ECO_OUT).new $::env(ECO_OUT)
puts "eco_probe: $count buffers, $ends hold endpoints below 10 ps, $macro_ends macro inputs below 40 ps\
  ([llength $macro_pins] timed), corner $::env(ECO_CORNER), mode $mode"
