# RADOMIR-FPK

RADOMIR-FPK is the 256-byte flit packer and unpacker of one coherent-link controller. Transmit takes messages from
the fabric, packs them into flits of fifteen 16-byte slots, appends a 64-bit CRC, keeps the last 64 flits for replay
and hands four 64-byte beats per flit to the PHY. Receive checks CRC and sequence, crosses from the PHY's receive
clock through an elastic buffer of eight register files and rebuilds the messages for the fabric. An AXI4-Lite slave
holds configuration and error counters. The block is flat in ASAP7 with ten SRAM macros, clocked by lclk at
1.125 GHz at the SS corner (0.63 V, 100 C), with an on-chip clock controller on each fast clock and three modes
(func, shift, capture).

![Routed layout, run r33 (M2 to M7)](runs/r33-routed.png)

## Status

The design is not signed off. Two full runs stand behind the figures here:

- r31: `make signoff` in a clean clone at commit f7be390 (RTL of 5c5b59b), synthesis to GDS in 1 h 56 min, then
  every check of `signoff run signoff/fpk.toml` and the own scripts (runs/r31-first-full-pass.rst). Verdict
  SIGNOFF FAIL, 22 checks passing; failed routing, drc, slack and record, open clocks and electrical.
- r33: the same from r31's placement at commit c7e9ee1, which makes the clock trunk rule double spacing at the
  minimum width, since r31's DRC and router check failed on the double width (runs/r33-trunk-spacing-rule.rst).
  Verdict SIGNOFF FAIL, 24 checks passing; failed slack (setup at SS, and three hold rows that its checkout's
  pending list still held, since removed) and record (hold and power against r26's figures); open clocks and
  electrical. DRC, the routing check and LVS pass; of the own scripts only the clock report misses.

Figures marked r33 are r33's; all others are r31's, from the sign-off command's own extraction. HEAD's flow is
r33's without commit e5b6f37's ECO repair, which r32 showed to cost setup (runs/r32-eco-sizing.rst) and which
commit 0de6d00 takes out again.

What misses:
- setup at SS by 87.0 ps on 200 endpoints, 4.39 ns in all (r33; r31: -119.0 ps on 207); TT, FF and shift mode
  pass. 114 are fabric inputs into the packer and link control whose hold cells sit at the root of each port's
  fanout, 81 the transmit CRC;
- lclk's port skew at SS, 44.56 ps against 44.44 on one of 5,111 port registers (r33; r31: 46.1 ps on 22, at
  every corner);
- slew over 320 ps on 6 pins at SS and 17 at FF (r33; r31: 12 and 20);
- the own clock report: lclk's skew (r33: 106 ps at SS against 80) and insertion delay in every domain at SS.

Since r26 (the full run before) hold passes at every corner in every mode, DRC passes with the trunk rule on the
routes (r33), idle power passes (13.8% of full load, r26: 15.1%), the clock slew at TT passes (r26: 151 ps on
aclk registers) and the global route has no overflow (r26: 424), with the trunk rule kept on 773 trunk nets.
LVS, equivalence, the function group (design, bench, coverage, mutants, gatesim, size, rtl, structure,
crossings), placement, macros, grid, power, IR (2.18%), corners, parasitics and the constraint checks pass; so do
utilization (52.2%), SLVT share (17.6%), the scan shift through all 16 chains, macro power, and the OCC and
four-state simulations. runs/signoff.csv holds r33's slack and power figures (`signoff run signoff/fpk.toml --only
power,slack --record` on r33's layout), so the record check compares against r33.

The RTL is frozen at commit 17dd748. Four changes since, each with its reason in its commit: 0a307fe and 5c5b59b
(the receive input register's loads, for idle power), 4b3f2db and dd65e2b (the packer's select decode and select
copies, for setup at SS on the plan-to-beat paths; runs/r25-plan-select-decode.rst, runs/r26-select-copies.rst).
The flow runs from RTL through scan, the clock tree, global routing, repair stages on the global routes in
functional and shift mode, a detailed route of four passes, a timing ECO on the routed database (`make eco`), a
route repair (`make fix`), fill and GDS. The history of every run is in runs/runs.rst.

## Targets

| Target | Limit | Measured (r31 unless r33 is named) | Source | State |
| --- | --- | --- | --- | --- |
| Setup, extracted, all modes and corners | 0 ps | r33: func and capture -87.0 ps at SS (200 endpoints, 4.39 ns); TT +58.2, FF +115.8 ps; shift +224.5 ps at SS (r31: -119.0 ps on 207; r26: -103.3 ps on 176) | `signoff` slack | open |
| Hold, extracted | 0 ps | r33: pass, +24.1 / +16.1 / +2.3 ps at SS / TT / FF, the last in shift mode (r31: +0.2 ps at FF; r26: -17.6 ps at FF) | `signoff` slack | met |
| Recovery and removal | 0 ps | pass in every mode and corner | `signoff` slack | met |
| Transmit throughput | 4.0 cycles per flit | 4.000 | bench run workload | met |
| Receive throughput | 4.0 cycles per flit | 4.000 | bench run workload | met |
| Header latency, fabric to PHY | 8 cycles | 8 | bench run latency | met |
| Receive latency, PHY to fabric | 13 cycles | 13, the worst over a lone message in each slot 0 to 14, with the link active and in standby (counted from the edge that samples the last beat to the edge at which the fabric takes the message) | bench run latency | met |
| Cells as placed | about 50,000 | r33: 92,598 routed with taps and port buffers (79,565 synthesized; r26: 93,755) | `signoff` size and placement | open |
| Utilization | 54% | r33: 52.1% routed (cells and macros over the core; r31: 52.2%) | scripts/utilization.py | met |
| Core aspect (height / width) | about 1.5 | 1.500 (core 168.48 x 252.72 um, die 172.80 x 257.04 um) | scripts/utilization.py | met |
| SLVT share | at most 28% of cells | r33: 17.5% of 92,598 cells (r31: 17.6%) | scripts/slvt_share.py | met |
| Skew within a domain | 80 ps | r33: lclk 106 / 92 / 85 ps at SS / TT / FF (r31: 115 / 100 / 93; r26: 76 / 58 / 49); rclk 48 / 38 / 37; aclk 13 / 11 / 10 | scripts/clock_report.tcl on extracted parasitics | open (lclk) |
| Insertion delay | 350 ps lclk and rclk, 420 ps aclk | r33: lclk 572 / 436 / 363 ps at SS / TT / FF; rclk 398 / 295 / 241; aclk 557 / 413 / 333 (r31: lclk 582 / 445 / 371) | scripts/clock_report.tcl | open (every domain at SS, lclk at TT and FF) |
| Global-route overflow | none | 0 after the global route, with the trunk rule on 773 nets (r26: 424) | run r31, flow/global_route.tcl | met |
| Detailed route | no violation | r33: 0 after the route repair (58 after the ECO's four passes), sign-off's routing check passes (r31: 701 spacing and Rect_Only markers on the double-width trunk nets) | run r33, `signoff` routing | met |
| LVS | no open or short | pass | `signoff` lvs | met |
| DRC | no marker beyond a stock block's | r33: pass (r31: 627 markers in M6.W.3, M7.W.3 and M6.AUX.3 on the double-width trunk nets) | `signoff` drc | met |
| Slew and load, port buffers | Liberty's and the SDC's limits, a buffer at every port | r33: slew over 320 ps on 6 pins at SS and 17 at FF, worst 0.348 ns (r31: 12 and 20); capacitance and port buffers pass | `signoff` electrical | open |
| Function and logic on the final netlist | pass | design, bench, coverage, mutants, gatesim (22 items), size, equiv, rtl, structure, crossings pass | `signoff` | met |
| Idle standard-cell power | at most 15% of full load | r33: 13.8%: 11.00 mW idle against 79.69 mW at full load, TT (r31: 13.8%; r26: 15.1%) | `signoff` power on the bench runs `idle` and `workload` | met |
| Static IR drop | 3% per rail | 2.18% (15.2 mV) at 137.5 mW | `signoff` ir, fed at 24 + 24 bumps on 16 um pads | met |
| Clock quality at the ports | port registers within 5% of the period of the mean arrival, clock slew 60 ps | r33: lclk port skew 44.56 ps at SS against 44.44 on one port register (u_link_ctl.short_wake), TT and FF pass (r31: 46.1 / 45.8 / 46.5 ps); clock slew passes (r26: 151 ps at TT) | `signoff` clocks | open |
| Constraints | no easier than the specification, nothing unconstrained, every exception with a reason | pass | `signoff` sdc, constrained, exceptions | met |
| Macro power in the IR run | 4 mW per replay SRAM, 1.5 mW per register file | 4.05 mW per replay SRAM, 6.20 to 6.21 mW per register file | scripts/macro_power.py | met |
| OCC pulses and aclk | exactly the programmed full-width pulses | pass, 11 captures | scripts/occ_sim.sh | met |
| No unknown control output after reset | none | pass, 0 of 920 samples unknown | scripts/four_state.sh | met |
| Scan shift through every chain | whole pattern out | pass, 16 chains, 15,125 flops, final routed netlist | scripts/scan_shift.sh | met |
| Coverage, lines and branches | 90% | 99.8% and 99.6% (mutants 29 of 30, control 19 of 20) | `signoff` coverage | met |

## What is closed and what is open

Closed: the specification (doc/), the protocol models (`make model`), the RTL of every unit (frozen, above), the
testbench with twelve runs that all pass, the constraints for the three modes, 16 scan chains that shift whole on
the routed netlist, the flow stages from synthesis to GDS with the hand-off views (`make views`), and on r31's and
r33's layouts every target marked met in the table.

Open (each sign-off and own-check miss has its row in signoff/pending):
- setup at SS, -87.0 ps (r33). The fabric inputs' hold cells sit at the root of each port's fanout, where the tightest
  load's hold at FF (52.7 ps on entry_data[1846] for fab_tx_data[310]) keeps 405 ps of delay at SS in front of
  loads that have 106.7 ps of hold to spare; moving the padding onto the branches that need it is the next ECO
  step, not yet written. The transmit CRC (r33: -59.5 ps) starts at SDFHx1 outputs that fan out over the east strip;
  it cannot take a pipeline stage, since the transmit latency is at its bound of 8 cycles;
- lclk's skew and port skew: the leaf pads that clock_balance.tcl caps by setup slack (since 279c02b) left the
  u_link_ctl.counter_add leaf early, whose paths into u_csr_axi.counter miss setup on the tree;
- insertion delay at SS in every domain, set by the gated branches' depth (port buffer, OCC, root gate, inferred
  gate and four to five tree levels);
- slew over 320 ps on 6 pins at SS and 17 at FF (r33): in r31 a CRC XNOR's 77 um net and a 68-load scan-enable
  buffer, which the ECO's slew repair left for reasons not traced;
- without a check of their own: the cell count (92,674 routed against the planned 50,000), and the flow's repair
  stages on global routes, which time lclk into aclk with both corners in one session and pad paths that sign-off,
  one corner at a time, does not need padded (the ECO removes such padding where hold allows).

The `signoff` command is used as installed; no item is pending against the tool itself.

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
database: one-corner probes, hold-cell removal, tie cells, slew repair, sizing and a detailed route of the whole level along the ECO's guides), `make fix` (the
route repair stage), `make final` and `make gds` (the stages after placement), `make views` (GDS, LEF, netlists, SPEF, Liberty per corner and SDC per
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
