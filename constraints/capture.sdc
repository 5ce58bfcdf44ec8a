# CLOCKS
create_clock -name lclk -period 888.9 [get_ports lclk]
create_clock -name rclk -period 888.9 [get_ports rclk]

# The aclk gate opens on every other lclk cycle, so aclk rises with lclk edge 1 and then edge 5. The tree
# builder may clone the gate (clone_1_u_clock_reset.u_aclk_gate.u_gate_cell in run r25): aclk is defined on every
# copy, and aclk_out takes the original's output as its source, which needs a single pin.
create_generated_clock -name aclk -source [get_ports lclk] -master_clock lclk -edges {1 2 5} \
  [get_pins *u_aclk_gate*/GCLK]
create_generated_clock -name aclk_out -source [get_pins u_clock_reset*u_aclk_gate*/GCLK] -master_clock aclk \
  -divide_by 1 [get_ports aclk_out]

set_clock_uncertainty -setup 30 [get_clocks {lclk rclk}]
set_clock_uncertainty -setup 55 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks {lclk rclk aclk}]

# The test controller's clock reaches no register in capture. It times the test ports.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# At-speed capture: an OCC gives one or two fast pulses, the root gates stay open and the scan flops take D.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# PHY TRANSMIT
set lclk_ports [at_mean_arrival lclk]
set_input_delay {*}$lclk_ports -max 310 [get_ports phy_tx_ready]
set_input_delay {*}$lclk_ports -min 40 [get_ports phy_tx_ready]
set_output_delay {*}$lclk_ports -max 310 [get_ports {phy_tx_valid phy_tx_first phy_tx_data*}]
set_output_delay {*}$lclk_ports -min 40 [get_ports {phy_tx_valid phy_tx_first phy_tx_data*}]

# PHY RECEIVE
set rclk_ports [at_mean_arrival rclk]
set_input_delay {*}$rclk_ports -max 310 [get_ports {phy_rx_valid phy_rx_first phy_rx_data*}]
set_input_delay {*}$rclk_ports -min 40 [get_ports {phy_rx_valid phy_rx_first phy_rx_data*}]

# FABRIC
set_input_delay {*}$lclk_ports -max 445 [get_ports -filter "direction == input" fab_*]
set_input_delay {*}$lclk_ports -min 0 [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$lclk_ports -max 445 [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$lclk_ports -min 0 [get_ports -filter "direction == output" fab_*]

# AXI4-LITE
set aclk_ports [at_mean_arrival aclk]
set_input_delay {*}$aclk_ports -max 980 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$aclk_ports -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$aclk_ports -max 980 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$aclk_ports -min 0 [get_ports -filter "direction == output" s_axi_*]

# RESETS
# Each reset is asserted asynchronously and released through a two-flop synchronizer in its domain,
# so it gets one lclk period as a bound and no hold check.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports {lrst_n rrst_n arst_n}]
set_false_path -hold -from [get_ports {lrst_n rrst_n arst_n}]

# TEST
set scan_ports [at_mean_arrival scan_clk]
set_input_delay {*}$scan_ports -max 4000 [get_ports {scan_in* scan_en test_mode test_lclk_pulses* test_rclk_pulses*}]
set_input_delay {*}$scan_ports -min 0 [get_ports {scan_in* scan_en test_mode test_lclk_pulses* test_rclk_pulses*}]
set_output_delay {*}$scan_ports -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_ports -min 0 [get_ports scan_out*]

# The OCC pulse counts are set by the test controller and held for at least one scan_clk period before the
# OCC reads them on its fast clock, so they get that period as a bound.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {test_lclk_pulses* test_rclk_pulses*}]
set_false_path -hold -from [get_ports {test_lclk_pulses* test_rclk_pulses*}]

# SCAN INPUTS
# scan_in reaches only the scan input of the first flop in each chain, which scan_en low deselects in capture.
# The path from the tester's clock to a fast clock gets one scan_clk period as a bound.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# CLOCK CROSSINGS
# A capture pattern pulses one fast domain only, so lclk (with aclk) to rclk paths are not timed as synchronous.
# They keep the functional bound of one destination period, since each ends in a synchronizer or qualified data.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks {lclk aclk}] -to [get_clocks rclk]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks rclk] -to [get_clocks {lclk aclk}]
set_false_path -hold -from [get_clocks {lclk aclk}] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks {lclk aclk}]
