# RADOMIR-FPK

RADOMIR-FPK is the 256-byte flit packer and unpacker of one coherent-link controller. Transmit takes messages from
the fabric, packs them into flits of fifteen 16-byte slots, appends a 64-bit CRC, keeps the last 64 flits for replay
and hands four 64-byte beats per flit to the PHY. Receive checks CRC and sequence, crosses from the PHY's receive
clock through an elastic buffer of eight register files and rebuilds the messages for the fabric. An AXI4-Lite slave
holds configuration and error counters. The block is flat in ASAP7 with ten SRAM macros, clocked by lclk at
1.125 GHz at the SS corner (0.63 V, 100 C), with an on-chip clock controller on each fast clock and three modes
(func, shift, capture).

![Routed layout, run r35 (M2 to M7)](runs/r35-routed.png)

## Status

The design is not signed off. The figures here come from run r35 (runs/r35-closing-eco.rst): r34's layout of the
RTL of commit d2d998d (runs/r34-rtl-defects.rst), mended by the closing ECO stage (`make close`, commits 99e6b00
and 6d592bf) in two rounds, then every check of `signoff run signoff/fpk.toml` and the own scripts
(`make own-signoff`) at commit 6d592bf. Verdict SIGNOFF FAIL, 25 checks passing; failed slack (setup at SS), and
electrical, routing and record only against r34's pending rows and figures, which were then removed and renewed.

What misses (r35; r33's figure, the layout of the RTL before d2d998d, beside it). r35 is better than r33 on each:
- setup at SS by 45.0 ps on 49 endpoints, 0.48 ns in all (r33: -87.0 ps on 200, 4.39 ns); TT, FF and shift mode
  pass. 32 are the transmit CRC and output stage, 17 fabric inputs into the packer;
- the own clock report: lclk's skew at SS (98 ps against 80; r33: 106) and insertion delay at SS in every domain and
  at TT for lclk (lclk 552 / 407 ps, rclk 371, aclk 538; r33: 572 / 436, 398, 557);
- the cell count, 92,433 routed against about 50,000 (r33: 92,598).

Hold, slew and capacitance at every corner, the router check, DRC, LVS, IR, idle power, equivalence, the function
group (design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings), placement, macros, grid, power,
corners, parasitics, clocks and the constraint checks pass; so do utilization (52.2%), SLVT share (15.4%) and the
other own scripts (below). runs/signoff.csv holds r35's slack, power and bench figures (`signoff run
signoff/fpk.toml --only bench,power,slack --record` on r35's layout).

The RTL is frozen at commit 17dd748. Five changes since, each with its reason in its commit: 0a307fe and 5c5b59b
(the receive input register's loads, for idle power), 4b3f2db and dd65e2b (the packer's select decode and select
copies, for setup at SS on the plan-to-beat paths; runs/r25-plan-select-decode.rst, runs/r26-select-copies.rst)
and d2d998d (replay hand-back, control flits across a restart, receive latency in standby, the wake by a bad or
duplicate flit and configuration writes to running counts). The flow runs from RTL through scan, the clock tree,
global routing, repair stages on the global routes in functional and shift mode, a detailed route of four passes, a
timing ECO on the routed database (`make eco`), a route repair (`make fix`), the closing ECO (`make close`), fill and
GDS. The history of every run is in runs/runs.rst.

## Targets

| Target | Limit | Measured (r35 unless another run is named) | Source | State |
| --- | --- | --- | --- | --- |
| Setup, extracted, all modes and corners | 0 ps | func and capture -45.0 ps at SS (49 endpoints, 0.48 ns); TT +101.2, FF +157.1 ps; shift +231.6 ps at SS (r34: -121.5 ps on 117; r33: -87.0 ps on 200, 4.39 ns) | `signoff` slack | open |
| Hold, extracted | 0 ps | pass in every mode and corner, worst +6.3 ps at FF (r34: -9.9 ps on 3; r33: +2.3 ps) | `signoff` slack | met |
| Recovery and removal | 0 ps | pass in every mode and corner | `signoff` slack | met |
| Transmit throughput | 4.0 cycles per flit | 4.000 | bench run workload | met |
| Receive throughput | 4.0 cycles per flit | 4.000 | bench run workload | met |
| Header latency, fabric to PHY | 8 cycles | 8 | bench run latency | met |
| Receive latency, PHY to fabric | 13 cycles | 13, the worst over a lone message in each slot 0 to 14, with the link active and in standby (counted from the edge that samples the last beat to the edge at which the fabric takes the message) | bench run latency | met |
| Cells as placed | about 50,000 | 92,433 routed with taps and port buffers (79,587 synthesized; r34: 92,792; r33: 92,598) | `signoff` size and placement | open |
| Utilization | 54% | 52.2% routed (cells and macros over the core; r33: 52.1%) | scripts/utilization.py | met |
| Core aspect (height / width) | about 1.5 | 1.500 (core 168.48 x 252.72 um, die 172.80 x 257.04 um) | scripts/utilization.py | met |
| SLVT share | at most 28% of cells | 15.4% of 92,433 cells (r34: 15.2%) | scripts/slvt_share.py | met |
| Skew within a domain | 80 ps | lclk 98 / 72 / 61 ps at SS / TT / FF (r33: 106 / 92 / 85); rclk 24 / 27 / 31; aclk 8 / 8 / 12 | scripts/clock_report.tcl on extracted parasitics | open (lclk at SS) |
| Insertion delay | 350 ps lclk and rclk, 420 ps aclk | lclk 552 / 407 / 329 ps at SS / TT / FF; rclk 371 / 281 / 234; aclk 538 / 403 / 329 (r33: lclk 572 / 436 / 363, rclk 398 / 295 / 241, aclk 557 / 413 / 333) | scripts/clock_report.tcl | open (every domain at SS, lclk at TT) |
| Global-route overflow | none | 0 after the global route, with the trunk rule on 738 nets | run r34, flow/global_route.tcl | met |
| Detailed route | no violation | 0 after the closing ECO's two rounds (r34: 7 markers after the route repair) | run r35, `signoff` routing | met |
| LVS | no open or short | pass | `signoff` lvs | met |
| DRC | no marker beyond a stock block's | pass (r31: 627 markers on the double-width trunk nets) | `signoff` drc | met |
| Slew and load, port buffers | Liberty's and the SDC's limits, a buffer at every port | pass at every corner (r34: 15 pins at SS and 1 at TT; r33: 6 at SS and 17 at FF) | `signoff` electrical | met |
| Function and logic on the final netlist | pass | design, bench (12 runs), coverage, mutants, gatesim (24 items), size, equiv, rtl, structure, crossings pass | `signoff` | met |
| Idle standard-cell power | at most 15% of full load | 13.6%: 10.80 mW idle against 79.18 mW at full load, TT | `signoff` power on the bench runs `idle` and `workload` | met |
| Static IR drop | 3% per rail | 2.17% (15.2 mV) at 136.96 mW | `signoff` ir, fed at 24 + 24 bumps on 16 um pads | met |
| Clock quality at the ports | port registers within 5% of the period of the mean arrival, clock slew 60 ps | pass at every corner (r33: 44.56 ps on one register) | `signoff` clocks | met |
| Constraints | no easier than the specification, nothing unconstrained, every exception with a reason | pass | `signoff` sdc, constrained, exceptions | met |
| Macro power in the IR run | 4 mW per replay SRAM, 1.5 mW per register file | 4.05 mW per replay SRAM, 6.20 to 6.23 mW per register file | scripts/macro_power.py | met |
| OCC pulses and aclk | exactly the programmed full-width pulses | pass, 11 captures | scripts/occ_sim.sh | met |
| No unknown control output after reset | none | pass, 0 of 920 samples unknown | scripts/four_state.sh | met |
| Scan shift through every chain | whole pattern out | pass, 16 chains, 15,125 flops, final routed netlist | scripts/scan_shift.sh | met |
| Coverage, lines and branches | 90% | 99.8% and 99.6% (mutants 29 of 30, control 19 of 20) | `signoff` coverage | met |

## What is closed and what is open

Closed: the specification (doc/), the protocol models (`make model`), the RTL of every unit (frozen, above), the
testbench with twelve runs that all pass, the constraints for the three modes, 16 scan chains that shift whole on
the routed netlist, the flow stages from synthesis to GDS with the hand-off views (`make views`), and on r35's
layout every target marked met in the table.

Open (each sign-off and own-check miss has its row in signoff/pending):
- setup at SS, -45.0 ps (r35) on the transmit CRC and output stage and on fabric inputs into the packer. The CRC
  cannot take a pipeline stage, since the transmit latency is at its bound of 8 cycles. A third round of the
  closing ECO was not run;
- lclk's skew at SS and insertion delay at SS in every domain and at TT for lclk, set by the gated branches' depth
  (port buffer, OCC, root gate, inferred gate and four to five tree levels);
- without a check of their own: the cell count (92,433 routed against the planned 50,000), and the flow's repair
  stages on global routes, which time lclk into aclk with both corners in one session and pad paths that sign-off,
  one corner at a time, does not need padded (the ECO removes such padding where hold allows).
- r35's stages ran outside `make` (runs/r35-closing-eco.rst gives the commands); a clean `make signoff` with the
  procedures shared in 6d592bf has not been run.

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
database: one-corner probes, hold-cell removal, with the delay moved onto the endpoints that need it where their setup allows, tie cells, slew repair, threshold swaps and a detailed route of the whole level along the ECO's guides), `make fix` (the
route repair stage), `make close` (the closing ECO: two rounds of sizing, slew, hold and clock-buffer edits on the
repaired database, with a detailed route that keeps every untouched wire), `make final` and `make gds` (the stages after placement), `make views` (GDS, LEF, netlists, SPEF, Liberty per corner and SDC per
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
