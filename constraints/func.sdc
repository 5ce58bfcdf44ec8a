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

# MODE
# Functional mode: the OCCs pass the fast clocks and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_in low in functional mode. Without a value it would leave the first flop of each chain
# with an untimed scan input.
set_case_analysis 0 [get_ports scan_in*]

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

# CLOCK CROSSINGS
# lclk (with aclk) and rclk are asynchronous. Every path between them ends in a synchronizer or in data that a
# synchronized toggle or Gray pointer qualifies, so each is held to one period of the destination clock.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks {lclk aclk}] -to [get_clocks rclk]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks rclk] -to [get_clocks {lclk aclk}]
set_false_path -hold -from [get_clocks {lclk aclk}] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks {lclk aclk}]
