set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# The macros have a typical view only, which both corners read.
set corner_process [dict create slow SS typical TT fast FF]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $build/lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x256 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
read_db [expr {[string match */* $input] ? $input : "$build/$input"}]

# CELL CHOICE
# The scan flops may change drive (SDFHx1 to SDFHx4) and flavour. Up to r28 every SDF* cell was barred here as in
# synthesis, so no repair could size a scan flop: r26's worst setup path at SS started at an SDFHx1 whose QN
# drove 16.9 fF in 157 ps (u_tx_phy_out.stage_data[181] into the transmit CRC). SDFL, ICG and DFFHQx4 stay barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# PARASITICS
source $platform/setRC.tcl
