set input 12_close.odb
set corners {slow}
source flow/corners.tcl
set block [ord::get_db_block]

# FILL
# Filler cells carry only the rails, so they go in after routing without touching a wire. Decap cells
# have M1 shapes that can break spacing to routed wires, so they are left out here.
# Each threshold flavour has its own implant layer, so each gets fillers of its own flavour.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

# OUTPUTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
