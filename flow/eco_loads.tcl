# ECO LOAD PROBE: one corner and the functional or capture mode in a session of its own, as in eco_probe.tcl
# (eco_select.py says why shift mode is left out). For each hold cell that
# eco_select.py could not remove for hold (ECO_CANDIDATES), writes every endpoint that its output reaches, with
# the worst hold slack through the cell and, at the slow corner, the endpoint's own worst setup slack, in ps.
# eco_select.py then weighs moving the cell's delay down onto the endpoints that need it.
source flow/eco_session.tcl

set macro_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}

set names {}
set handle [open $::env(ECO_CANDIDATES)]
while {[gets $handle line] >= 0} {
  if {$line ne ""} { lappend names $line }
}
close $handle

set out [open $::env(ECO_OUT).new w]
puts $out "# cell\tendpoint\thold_ps\tsetup_ps\tkind"
set rows 0
foreach name $names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "eco_loads: hold cell $name matches [llength $cell] cells"
  }
  set y [get_pins -of_objects $cell -filter "direction == output"]
  set paths [sta::find_timing_paths -path_delay min -through $y -slack_max 100000 -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    error "eco_loads: no hold path through $name"
  }
  # The path objects go stale at the next timing query, so the endpoints are read off them first.
  set found {}
  foreach path $paths {
    set pin [[$path vertex] pin]
    lappend found $pin [expr {[$path slack] * 1e12}]
  }
  foreach {pin slack} $found {
    set pin_name [get_full_name $pin]
    set kind reg
    if {[dict exists $macro_pins $pin_name]} {
      set kind macro
    } elseif {[$pin is_top_level_port]} {
      set kind port
    }
    set setup -
    if {$::env(ECO_CORNER) eq "slow"} {
      set value [get_property $pin slack_max]
      if {$value ne "INF"} { set setup $value }
    }
    puts $out [join [list $name $pin_name $slack $setup $kind] \t]
    incr rows
  }
}
close $out
file rename -force $::env(ECO_OUT).new $::env(ECO_OUT)
puts "eco_loads: [llength $names] hold cells, $rows endpoint rows, corner $::env(ECO_CORNER), mode $mode"
