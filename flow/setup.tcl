set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
suppress_message STA 1212
# The SEQ libraries are read from copies whose clock gates pass a rising edge while held open (see flow.mk).
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $build/lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
if {[file extension $input] eq ".v"} {
  read_verilog $build/$input
  link_design fpk
} else {
  read_db $build/$input
}

# CELL CHOICE
# The scan flops may change drive (SDFHx1 to SDFHx4) and flavour. Up to r28 every SDF* cell was barred here as in
# synthesis, so no repair could size a scan flop: r26's worst setup path at SS started at an SDFHx1 whose QN
# drove 16.9 fF in 157 ps (u_tx_phy_out.stage_data[181] into the transmit CRC). SDFL, ICG and DFFHQx4 stay barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# PARASITICS
source $platform/setRC.tcl
