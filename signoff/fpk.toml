include = "signoff/fpk.limits.toml"
design = "design.json"
patience = 4

[vars]
database = "build/flow/6_final.odb"
stream = "build/flow/6_final.gds"
netlist = "build/flow/1_synth.v"
power_test = "workload"

[files]
synth = "$netlist"
odb = "$database"
gds = "$stream"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into 16 chains after global placement"

# POWER
[power]
mode = "func"
workload = "test=$power_test"
# Each replay SRAM's Liberty power at the workload was 3.15 mW in run r08's power run, under the 4 mW that the
# IR budget takes for it, so 0.9 mW is added to each; the register files' Liberty power (6.2 mW each) already
# exceeds their 1.5 mW.
macro_mw.fakeram7_256x256 = 0.9
# The SoC reaches the block through its flip-chip bumps, 43.2 um apart in both directions with VDD and VSS
# alternating, each landing on one M9 strap of its rail.
sources.VDD = [["M9", 9.36, 24.5], ["M9", 52.56, 24.5], ["M9", 95.76, 24.5], ["M9", 138.96, 24.5], ["M9", 9.36, 67.7], ["M9", 52.56, 67.7], ["M9", 95.76, 67.7], ["M9", 138.96, 67.7], ["M9", 9.36, 110.9], ["M9", 52.56, 110.9], ["M9", 95.76, 110.9], ["M9", 138.96, 110.9], ["M9", 9.36, 154.1], ["M9", 52.56, 154.1], ["M9", 95.76, 154.1], ["M9", 138.96, 154.1], ["M9", 9.36, 197.3], ["M9", 52.56, 197.3], ["M9", 95.76, 197.3], ["M9", 138.96, 197.3], ["M9", 9.36, 240.5], ["M9", 52.56, 240.5], ["M9", 95.76, 240.5], ["M9", 138.96, 240.5]]
sources.VSS = [["M9", 27.76, 46.1], ["M9", 70.96, 46.1], ["M9", 114.16, 46.1], ["M9", 157.36, 46.1], ["M9", 27.76, 89.3], ["M9", 70.96, 89.3], ["M9", 114.16, 89.3], ["M9", 157.36, 89.3], ["M9", 27.76, 132.5], ["M9", 70.96, 132.5], ["M9", 114.16, 132.5], ["M9", 157.36, 132.5], ["M9", 27.76, 175.7], ["M9", 70.96, 175.7], ["M9", 114.16, 175.7], ["M9", 157.36, 175.7], ["M9", 27.76, 218.9], ["M9", 70.96, 218.9], ["M9", 114.16, 218.9], ["M9", 157.36, 218.9]]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["lrst_n", "rrst_n", "arst_n"]
modes = ["func"]
reason = "each reset input is asserted asynchronously at the clear pins of its reset synchronizers and released through them"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "rrst_n", "arst_n"]
modes = ["capture"]
reason = "a capture pattern holds the resets released, so the synchronizers see them as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_ctl.standby", "u_link_ctl.status_ack_toggle", "u_rx_front.status_toggle", "u_rx_ebuf.read_gray", "u_rx_ebuf.write_gray", "u_clock_reset.u_rclk_reset_sync.u_sync_stage_3"]
reason = "standby into rclk, the status handshake toggles both ways, the Gray slot pointers of the elastic buffer, and the receive link reset into lclk for fab_link_up"

[[crossing]]
scheme = "qualified"
from = ["u_rx_front.status"]
to = ["u_link_ctl.held"]
reason = "the receive status is held steady in rclk from the toggle until its acknowledgment returns, and lclk samples it only after the synchronized toggle changes"

[[crossing]]
scheme = "static"
from = ["test_lclk_pulses", "test_rclk_pulses"]
reason = "the tester sets the pulse counts before scan_en falls and holds them through the capture"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fab_tx_header[0]", "fab_tx_header[1]", "fab_tx_header[2]", "fab_tx_header[3]", "fab_tx_header[4]"]
reason = "header bits 4:0 are replaced by the link's slot tag (kind, class, has_data) on transmit"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "protection types are not checked and registers are word aligned"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable field lies in bits 15:0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "responses are OKAY or SLVERR only, and these bits of the upper half-word are zero in the ID value and in every other register"
