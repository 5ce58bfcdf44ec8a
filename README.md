# RADOMIR-FPK

RADOMIR-FPK is the 256-byte flit packer and unpacker of one coherent-link controller. Transmit takes messages from
the fabric, packs them into flits of fifteen 16-byte slots, appends a 64-bit CRC, keeps the last 64 flits for replay
and hands four 64-byte beats per flit to the PHY. Receive checks CRC and sequence, crosses from the PHY's receive
clock through an elastic buffer of eight register files and rebuilds the messages for the fabric. An AXI4-Lite slave
holds configuration and error counters. The block is flat in ASAP7 with ten SRAM macros, clocked by lclk at
1.125 GHz at the SS corner (0.63 V, 100 C), with an on-chip clock controller on each fast clock and three modes
(func, shift, capture).

![Routed layout, run r15 (M2 to M7, 17,521 router violations left)](runs/r15-routed.png)

The design is not signed off. The RTL is frozen at commit 17dd748; one change since, with its reason, is commit
0a307fe (the receive input register loads zeros while the PHY's valid is low, for idle power). The flow runs from
RTL through scan, the clock tree, global routing, repair stages on the global routes in functional and shift mode,
a detailed route of four passes, a timing ECO on the routed database (`make eco`, since r14), fill and GDS. The
last full sign-off, `make signoff SIGNOFF_FLAGS=--record`, ran on run r11's GDS (RTL 0a307fe, flow 4b944d7;
runs/signoff.csv holds its figures): SIGNOFF FAIL, 21 checks passing. Routing, DRC, LVS, clocks and electrical
are open under their pending rows; ir and slack failed only because three pending rows (IR, shift removal, shift setup) no longer had a
miss under them, and those rows are removed. What misses: the detailed route ends with 119,491 violations (so LVS
shorts, DRC and a shorted reset net's slew), setup at SS on fabric inputs by 194.7 ps, hold at FF by 4.9 ps on five
register-file inputs, and lclk's skew, insertion and port skew. Static IR drop (2.10% and 2.13%), utilization
(53.5%), idle power (14.2%), shift-mode timing and the port buffers now pass. Every miss is listed in
signoff/pending with its figure and cause; runs/r11-larger-core-grid-shift.rst has the diagnosis and the next run's
changes.

Four runs followed on the same RTL. r12 (flow 9a914e4: leaf-level clock balance, no improve_placement) reached the
repair stages on global routes; its detailed route did not finish, because the machine that ran it was replaced, so
it has no router or sign-off figures. r13 (flow 41d64cc) found the cause of the global route's overflow at
placement: the packer's 40% cap pushed its slot multiplexer against the cap's edge. With the cap at 45% and a 15%
blockage beside the west replay SRAM's corner, the global route's overflow fell from 1,246 (r12) to 640, and its
four-pass detailed route ended at 25,501 violations (r11: 119,491 after three); its sign-off missed setup at SS by
197.8 ps on 2,380 endpoints, on fabric and AXI inputs that the flow's two-corner hold repair had padded
(runs/r13-packer-cap.rst).

r14 (flow 3a98419) adds a timing ECO stage on r13's routed database (runs/r14-timing-eco.rst): one-corner probes
of the 4,906 hold cells, removal of the 244 that setup-critical paths can lose with 15 ps of hold left at every
corner and mode, a delay cell on the shift-mode hold miss, sizing at SS, and four more router iterations. Its
partial sign-off (corners, parasitics, slack; routing, lvs, equiv): the router's violations fell to 12,077 and
LVS shorts to 302 (r11: 1,036); the function is unchanged (equiv passes); the fabric-data and AXI inputs and the
scan-chain hold miss are mended and setup misses on 571 endpoints instead of 2,380, but the worst setup is
-449.6 ps at SS (and now misses at TT and FF), because the sizing rerouted nets through the congested squares,
and hold misses by up to 29.1 ps on fabric header inputs whose hold cells the sizing turned into fast buffers.

r15 (flow 7357268) ran the stage again with threshold swaps only and the hold cells left alone
(runs/r15-eco-threshold-swaps.rst): hold passes at SS and TT in every mode, with one miss of 15.5 ps at FF on two
register-file inputs; but setup is -513.6 ps at SS, again on the packer's plan registers into
beat_data, through nets that the router's repair iterations detoured in the congested squares, and the router
ends at 17,521 violations (385 LVS shorts). The route repair and the timing in those squares work against each
other: the placement of the packer's side is the next change, not more ECO or router iterations. HEAD's flow is
r15's.

## Targets

Figures marked r11 come from run r11 (RTL of commit 0a307fe, flow of commit 4b944d7), SS corner unless stated;
bench, coverage and mutant figures are from the same RTL. Figures marked r13 come from run r13 (same RTL, flow of
commit 41d64cc), which ran only a partial sign-off (corners, parasitics, slack, clocks). Figures marked r14 come
from run r14 (same RTL, r13's route and the ECO stage of commit 3a98419), with a partial sign-off (corners,
parasitics, slack, routing, lvs, equiv); figures marked r15 from run r15 (the ECO stage of commit 7357268), with a
partial sign-off (parasitics, slack, lvs). Rows without a mark are unchanged from run r09.

| Target | Limit | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Setup, extracted, all modes and corners | 0 ps | r15: func and capture -513.6 / -304.1 / -177.1 ps at SS / TT / FF (1,055 / 85 / 12 endpoints; the packer's plan registers into beat_data through detoured nets); shift passes (r14: -449.6 ps SS on 571 endpoints; r13: -197.8 ps SS on 2,380, TT and FF passing) | `signoff` slack | open |
| Hold, extracted | 0 ps | r15: pass at SS and TT in every mode, -15.5 ps at FF in every mode on two register-file inputs (r14: down to -29.1 ps on fabric header inputs; r13: shift -9.3 ps on scan_in[15], mended since r14) | `signoff` slack | open |
| Recovery and removal | 0 ps | r11: pass in every mode and corner (r09: -115 ps in shift) | `signoff` slack | met |
| Transmit throughput | 4.0 cycles per flit | r11: 4.000 | bench run workload | met |
| Receive throughput | 4.0 cycles per flit | r11: 4.000 | bench run workload | met |
| Header latency, fabric to PHY | 8 cycles | r11: 8 | bench run latency | met |
| Receive latency, PHY to fabric | 13 cycles | r11: 10 | bench run latency | met |
| Cells as placed | about 50,000 | r11: 92,406 with taps and port buffers (93,986 routed, fill and taps left out) | run r11 | open |
| Utilization | 54% | r15: 53.2% routed (cells and macros over the core; r14: 53.3%) | scripts/utilization.py | met |
| Core aspect (height / width) | about 1.5 | r11: 1.500 (core 168.48 x 252.72 um) | scripts/utilization.py | met |
| SLVT share | at most 28% of cells | r15: 18.2% of 93,726 cells (r14: 16.7%, r13: 15.7%) | scripts/slvt_share.py | met |
| Skew within a domain | 80 ps | r13: lclk 80 / 60 / 52 ps at SS / TT / FF (r11: 197 / 160 / 139); rclk 38 / 29 / 26; aclk 54 / 45 / 40 | scripts/clock_report.tcl on extracted parasitics | open (lclk at SS: 80 ps as printed, rounded, at the limit) |
| Insertion delay | 350 ps lclk and rclk, 420 ps aclk | r13: lclk 613 / 459 / 376 ps at SS / TT / FF; rclk 385 / 283 / 228; aclk 600 / 450 / 368 | scripts/clock_report.tcl | open (SS; lclk at TT and FF; aclk at TT) |
| Global-route overflow | none | r13: 640 after 8 iterations (M6 347, M7 250, M2 to M5 43; r12: 1,246, r11: 1,319) | run r13 | open |
| Detailed route | no violation | r15: 17,521 after r13's four passes (25,501) and the ECO stage's four iterations (r14: 12,077); sign-off's routing check on r14: 12,114, 35 of 38 items fail | runs r13, r14, r15 | open |
| LVS | no open or short | r15: 385 shorts (r14: 302, r11: 1,036) | `signoff` lvs | open |
| DRC | no marker beyond a stock block's | r11: 16 of 19 items fail, most around (78 to 85, 79 to 86) um | `signoff` drc | open |
| Slew and load, port buffers | Liberty's and the SDC's limits, a buffer at every port | r11: 1,883 slew pins at SS (worst 22.9 ns on a reset net the route left shorted); port buffers and loads pass | `signoff` electrical | open |
| Function and logic on the final netlist | pass | r11: design, bench, coverage, mutants, gatesim (22 items), size, equiv, rtl, structure, crossings pass; r14: equiv passes after the ECO | `signoff` | met |
| Idle standard-cell power | at most 15% of full load | r11: 14.2%: 11.69 mW idle against 82.19 mW at full load, TT (r09: 24.0%) | `signoff` power on the bench runs `idle` and `workload` | met |
| Static IR drop | 3% per rail | r11: VDD 2.10% (14.7 mV), VSS 2.13% (14.9 mV) at 140 mW, worst at register file u_ebuf_ram_5 (r09: 8.79% and 9.72%) | `signoff` ir, fed at 24 + 24 bumps on 16 um pads | met |
| Clock quality at the ports | port registers within 5% of the period of the mean arrival, clock slew 60 ps | r11: lclk port skew 86.1 ps at SS (16 of 5,111 port registers over; r09: 139); clock slew 126 ps at TT on 12 pins | `signoff` clocks | open |
| Constraints | no easier than the specification, nothing unconstrained, every exception with a reason | r11: pass | `signoff` sdc, constrained, exceptions | met |
| Macro power in the IR run | 4 mW per replay SRAM, 1.5 mW per register file | r11: 4.05 mW and 6.2 mW | scripts/macro_power.py | met |
| OCC pulses and aclk | exactly the programmed full-width pulses | r11 RTL: pass | scripts/occ_sim.sh | met |
| No unknown control output after reset | none | r11 RTL: pass | scripts/four_state.sh | met |
| Scan shift through every chain | whole pattern out | r15 and r14: pass, 16 chains, 14,681 flops, routed netlist after the ECO | scripts/scan_shift.sh | met |
| Coverage, lines and branches | 90% | r11: 99.8% and 99.6% (mutants 29 of 30, control 19 of 20) | `signoff` coverage | met |

## What is closed and what is open

Closed: the specification (doc/), the protocol models (`make model`), the RTL of every unit, frozen at commit
17dd748 with one change since (0a307fe, its reason in the commit; since the freeze an RTL change needs a reason
from a report, a review or a failing test), the testbench with eleven runs that all pass (coverage 99.8% of lines
and 99.6% of branches, mutants 29 of 30 and 19 of 20), the constraints for the three modes, 16 scan chains that
shift whole on the routed netlist, and the flow stages from synthesis to GDS with the hand-off views
(`make views`). On run r11's layout these targets are met: static IR drop (2.10% and 2.13%), utilization (53.5%),
idle power (14.2%), SLVT share, macro power, recovery and removal, setup at TT and FF and in shift mode, port
buffers, constraints, and the function and logic checks on the final netlist. The OCC and four-state simulations
pass on the RTL of 0a307fe.

Open (each sign-off and own-check miss has its row in signoff/pending):
- a detailed route without violations, and with it LVS (r15: 385 shorts), DRC, the routing check and the slew on
  a shorted reset net. r13's placement took the global route's overflow column away (640, all but 43 on M6 and
  M7); r13's four passes left 25,501 violations and the ECO stage 12,077 (r14) and 17,521 (r15), almost all in
  a few 20 um squares on the packer's side (x 60 to 100 um, y 60 to 120 um; 6,859 in one in r15), at 59 to 68% local density, mostly repair
  and tree buffers, where more router iterations gain little: the placement there has to change (cell padding on
  the packer's side is the change to judge first; a placement trial legalizes at 0.4 um average displacement);
- setup (r15: -513.6 ps at SS, -304.1 at TT, the packer's plan registers into beat_data through nets that the
  router's repair iterations detoured in the congested squares) and hold (r15: -15.5 ps at FF on two register-file
  inputs; r14's fabric header misses are gone since the ECO leaves hold cells alone);
- the flow's repair stages on global routes still time lclk into aclk with both corners in one session, where
  aclk's latency mixes them, and pad paths for hold misses that sign-off, one corner at a time, does not see; the
  ECO stage takes such padding off afterwards where hold allows, but the repair itself is unchanged;
- every domain's insertion at SS, lclk's at TT and FF and aclk's at TT (r13: 613, 459 and 376 ps for lclk);
  lclk's skew came down from 197 to 80 ps at SS in r13 with the leaf-level balance; lclk's port skew (86 ps in
  r11) and clock slew at TT are still r11's figures, as are DRC and the electrical check, which were not run on
  the layouts of r13 and r14;
- without a check of their own: the cell count (94,000 routed against the planned 50,000) and the trunks'
  non-default rule (DR-10), which the global router still cannot keep.

No figure here is from a clean route: timing, power and IR are on the parasitics that the sign-off command
extracted from routed layouts that still have violations (r11 for power and IR, r15 for slack). The `signoff`
command is used as installed; no item is pending against the tool itself.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

- `signoff run signoff/fpk.toml --only lock,design,bench,coverage,mutants`
- the own checks: the OCC simulation, the four-state simulation and the reference model's tests
- the flow through global placement and scan stitching, with checks for unconstrained endpoints, constraints that
  match nothing, illegal macros and unconnected supplies in all three modes
- `signoff run signoff/fpk.toml --early` on that database
- `scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan targets

Other targets, outside CI: `make model` (Murphi models), `make place` (through detailed placement, with timing
reports), `make scan-shift` (a pattern through every chain of the placed netlist), `make place-pictures` (density
picture and a global-route congestion estimate), `make cts`, `make groute`, `make route` (the repair stages on the
global routes, functional then shift mode, then the detailed route), `make eco` (the timing ECO on the routed
database: one-corner probes, hold-cell removal, sizing and an incremental detailed route), `make final` and `make gds` (the stages after placement), `make views` (GDS, LEF, netlists, SPEF, Liberty per corner and SDC per
mode), `make pin-order` (regenerates doc/pin_order.rst), `make bump-sources` (regenerates the supply bumps in
signoff/fpk.toml from the power grid) and `make signoff`. The last builds the level to GDS, runs
`signoff run signoff/fpk.toml` (with `SIGNOFF_FLAGS=--record` it renews runs/signoff.csv) and then the own scripts on the routed layout: skew and insertion per domain at SS,
TT and FF (scripts/clock_report.tcl, on the sign-off run's extracted parasitics of each corner), utilization and aspect
(scripts/utilization.py), SLVT share, the scan shift simulation, the OCC and four-state simulations, the idle power
ratio from a second `signoff` power run on the bench run `idle` (scripts/idle_power.py) and each macro's power in
the IR run (scripts/macro_power.py). It runs every step and fails if any failed.

## Tools

`signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, GNU make, and Rumur for `make model`. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog of every unit, one module per file |
| sim/ | simulation models of the two macros |
| tb/ | self-checking testbench |
| tests/ | own checks (OCC, four-state) and the cases written by the reference model |
| model/ | Murphi models and the Python reference model |
| constraints/ | SDC for func, shift and capture |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their make rules |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
