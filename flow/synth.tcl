yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# LIBRARIES
# LVT comes first, so flops, ties and buffers are LVT. ABC picks among all three flavours.
set flavours {L LVT R RVT SL SLVT}
set cell_libs {}
foreach {tag vt} $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib]

# DFFHQx4 has no scan twin. Everything else is the kit's usual exclusion list.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --top fpk {*}$::env(FLOW_RTL)
hierarchy -check -top fpk

# REGISTER COPIES
# Registers named *_copy hold the same value on purpose, each near its own share of the loads (the packer's
# slot-multiplexer selects). Keep stops opt_merge from folding them into one.
yosys proc
yosys flatten
yosys setattr -set keep 1 w:*_copy %ci1 t:\$dff %i
log "register copies kept: [tee -q -s result.string select -count w:*_copy %ci1 t:\$dff %i]"

# COARSE SYNTHESIS
synth -flatten -top fpk -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# CLOCK GATES
# Inferred gates take scan_en as their test enable, so every register shifts.
set fixed_gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size 4
yosys cd fpk
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  if {$gate ni $fixed_gates} {
    connect -port [lindex [split $gate /] end] SE scan_en
  }
}
yosys cd

# REGISTER NAMES
# Registers keep the names of the signals they drive, which equivalence checking matches.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 889

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
