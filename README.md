# RADOMIR-FPK

RADOMIR-FPK is the 256-byte flit packer and unpacker of one coherent-link controller. Transmit takes messages from
the fabric, packs them into flits of fifteen 16-byte slots, appends a 64-bit CRC, keeps the last 64 flits for replay
and hands four 64-byte beats per flit to the PHY. Receive checks CRC and sequence, crosses from the PHY's receive
clock through an elastic buffer of eight register files and rebuilds the messages for the fabric. An AXI4-Lite slave
holds configuration and error counters. The block is flat in ASAP7 with ten SRAM macros, clocked by lclk at
1.125 GHz at the SS corner (0.63 V, 100 C), with an on-chip clock controller on each fast clock and three modes
(func, shift, capture).

![Routed layout, run r16 (M2 to M7, no router violation)](runs/r16-routed.png)

The design is not signed off. The RTL is frozen at commit 17dd748; one change since, with its reason, is commit
0a307fe (the receive input register loads zeros while the PHY's valid is low, for idle power). The flow runs from
RTL through scan, the clock tree, global routing, repair stages on the global routes in functional and shift mode,
a detailed route of four passes, a timing ECO on the routed database (`make eco`, since r14), a route repair
(`make fix`, since r16), fill and GDS. The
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
(runs/r15-eco-threshold-swaps.rst): hold passed at SS and TT, but setup was -513.6 ps at SS on packer nets that
the router's repair iterations detoured in a few congested squares, and the router ended at 17,521 violations.

r16 (flow of commit 7872ec2 from r13's tree; runs/r16-routing-capacity.rst) found the cause of those violations
in the global route's capacity: it kept 75% of every layer's tracks and filled M2 and M3 with wiring that the
detailed router could not realize next to the cells' pin access. With M2 to M4 at 50, 55 and 70% of their
tracks (flow/layers.tcl) the global route's overflow map matches the router's failures, the first detailed
pass leaves 36,343 violations instead of 141,529, the four passes end at 571, the ECO stage at 325, and a new
route repair stage (`make fix`) at 0. On that layout LVS, DRC, the routing check and equivalence pass. Setup
misses by 265.1 ps at SS on 2,085 endpoints (r15: 513.6 ps) and by 54.2 ps at TT, FF passes; hold misses by up
to 11.8 ps at FF on fabric inputs; the shift-mode setup of the rclk OCC (-6.7 ps) and one fabric output
(-7.1 ps) miss; slew misses on 2,977 pins, led by a single tie cell that drives 522 pins.

r17 (flow of commit d4163c4, rebuilt from synthesis; runs/r17-eco-slew-ties.rst) adds to the ECO stage a tie
cell for every constant load, repair_design on the slew and capacitance misses, and a hold guard of 60 ps
instead of 150. Its ECO put 540 tie cells and 1,342 buffers in and took setup at SS from -362.1 to -146.8 ps on
the placement estimate of the changed nets, but its route repair stage stopped with DRT-1231 (a pin without
access point) on a net that the ECO had not touched, so r17 has no final database and no sign-off run yet. The
route repair stage now restarts with that pin's net stripped (flow/route_fix.sh), as the ECO's route already did;
that restart was not seen to the end. Every sign-off figure below is still r16's, and HEAD's flow is r17's.

## Targets

Figures marked r11 come from run r11 (RTL of commit 0a307fe, flow of commit 4b944d7), SS corner unless stated;
bench, coverage and mutant figures are from the same RTL. Figures marked r13 come from run r13 (same RTL, flow of
commit 41d64cc), which ran only a partial sign-off (corners, parasitics, slack, clocks). Figures marked r14 come
from run r14 (same RTL, r13's route and the ECO stage of commit 3a98419), with a partial sign-off (corners,
parasitics, slack, routing, lvs, equiv); figures marked r15 from run r15 (the ECO stage of commit 7357268), with a
partial sign-off (parasitics, slack, lvs); figures marked r16 from run r16 (same RTL, flow of commit 7872ec2 from
r13's tree), on its repaired route, with a partial sign-off (parasitics, slack, electrical, lvs, equiv, routing,
antenna, drc). Rows without a mark are unchanged from run r09.

| Target | Limit | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Setup, extracted, all modes and corners | 0 ps | r16: func and capture -265.1 / -54.2 ps at SS / TT (2,085 / 8 endpoints; the packer's plan registers into beat_data), FF passes; shift -6.7 ps at SS on the rclk OCC's pulse register; one fabric output -7.1 ps at SS (r15: -513.6 / -304.1 / -177.1 ps) | `signoff` slack | open |
| Hold, extracted | 0 ps | r16: pass at SS and TT in every mode; at FF -10.0 ps in func and capture (4 endpoints), -11.8 ps in shift (6), on fabric data inputs of the packer (r15: -15.5 ps on two register-file inputs) | `signoff` slack | open |
| Recovery and removal | 0 ps | r16: pass in every mode and corner (r09: -115 ps in shift) | `signoff` slack | met |
| Transmit throughput | 4.0 cycles per flit | r11: 4.000 | bench run workload | met |
| Receive throughput | 4.0 cycles per flit | r11: 4.000 | bench run workload | met |
| Header latency, fabric to PHY | 8 cycles | r11: 8 | bench run latency | met |
| Receive latency, PHY to fabric | 13 cycles | r11: 10 | bench run latency | met |
| Cells as placed | about 50,000 | r11: 92,406 with taps and port buffers (93,986 routed, fill and taps left out) | run r11 | open |
| Utilization | 54% | r16: 53.2% routed (cells and macros over the core; r15: 53.2%) | scripts/utilization.py | met |
| Core aspect (height / width) | about 1.5 | r11: 1.500 (core 168.48 x 252.72 um) | scripts/utilization.py | met |
| SLVT share | at most 28% of cells | r16: 18.3% of 93,769 cells (r15: 18.2%, r13: 15.7%) | scripts/slvt_share.py | met |
| Skew within a domain | 80 ps | r16: lclk 143 / 124 / 117 ps at SS / TT / FF (r13, same tree: 80 / 60 / 52); rclk 50 / 45 / 44; aclk 56 / 46 / 40 | scripts/clock_report.tcl on extracted parasitics | open (lclk) |
| Insertion delay | 350 ps lclk and rclk, 420 ps aclk | r16: lclk 678 / 524 / 441 ps at SS / TT / FF; rclk 401 / 302 / 247; aclk 649 / 488 / 401 (r13: lclk 613 / 459 / 376) | scripts/clock_report.tcl | open (SS; lclk at TT and FF; aclk at TT) |
| Global-route overflow | none | r16: 1,833 after 8 iterations at the lower layers' real capacity (M2 to M4 at 50, 55 and 70% of their tracks), 442 in one square of the packer's side (r13: 640 at 75% of every layer) | run r16 | open |
| Detailed route | no violation | r16: 0 after four passes (571), the ECO stage (325) and the route repair stage; sign-off's routing check passes, no open net (r15: 17,521) | run r16, `signoff` routing | met |
| LVS | no open or short | r16: pass (r15: 385 shorts) | `signoff` lvs | met |
| DRC | no marker beyond a stock block's | r16: pass, on 94 of 468 windows with the default seed and 94 more with seed 2 (r11: 16 of 19 items fail) | `signoff` drc | met |
| Slew and load, port buffers | Liberty's and the SDC's limits, a buffer at every port | r16: slew over 320 ps on 2,977 pins at SS, worst 17.55 ns on tie nets (one TIEHIx1 drives 522 pins); capacitance over on 4 pins; port buffers pass | `signoff` electrical | open |
| Function and logic on the final netlist | pass | r11: design, bench, coverage, mutants, gatesim (22 items), size, equiv, rtl, structure, crossings pass; r16: equiv passes after the ECO and route repair | `signoff` | met |
| Idle standard-cell power | at most 15% of full load | r16: 14.2%: 12.10 mW idle against 85.20 mW at full load, TT (r11: 14.2%, 11.69 against 82.19 mW) | `signoff` power on the bench runs `idle` and `workload` | met |
| Static IR drop | 3% per rail | r16: VDD 2.20% (15.4 mV), VSS 2.17% (15.2 mV) at 143.0 mW (r11: 2.10% and 2.13% at 140 mW) | `signoff` ir, fed at 24 + 24 bumps on 16 um pads | met |
| Clock quality at the ports | port registers within 5% of the period of the mean arrival, clock slew 60 ps | r11: lclk port skew 86.1 ps at SS (16 of 5,111 port registers over; r09: 139); clock slew 126 ps at TT on 12 pins | `signoff` clocks | open |
| Constraints | no easier than the specification, nothing unconstrained, every exception with a reason | r11: pass | `signoff` sdc, constrained, exceptions | met |
| Macro power in the IR run | 4 mW per replay SRAM, 1.5 mW per register file | r16: 4.05 mW per replay SRAM, 6.2 mW per register file (r11: 4.05 mW and 6.2 mW) | scripts/macro_power.py | met |
| OCC pulses and aclk | exactly the programmed full-width pulses | r11 RTL: pass | scripts/occ_sim.sh | met |
| No unknown control output after reset | none | r11 RTL: pass | scripts/four_state.sh | met |
| Scan shift through every chain | whole pattern out | r16: pass, 16 chains, 14,681 flops, routed netlist after the route repair (r15, r14: pass) | scripts/scan_shift.sh | met |
| Coverage, lines and branches | 90% | r11: 99.8% and 99.6% (mutants 29 of 30, control 19 of 20) | `signoff` coverage | met |

## What is closed and what is open

Closed: the specification (doc/), the protocol models (`make model`), the RTL of every unit, frozen at commit
17dd748 with one change since (0a307fe, its reason in the commit; since the freeze an RTL change needs a reason
from a report, a review or a failing test), the testbench with eleven runs that all pass (coverage 99.8% of lines
and 99.6% of branches, mutants 29 of 30 and 19 of 20), the constraints for the three modes, 16 scan chains that
shift whole on the routed netlist, and the flow stages from synthesis to GDS with the hand-off views
(`make views`). On run r16's layout the detailed route is clean, and LVS, DRC, the routing check,
equivalence, static IR drop (2.20% and 2.17%), idle power (14.2%), macro power, utilization (53.2%), SLVT share
(18.3%), recovery and removal and the scan shift simulation pass. On run r11's layout the constraint checks
were met; they were not run again on r16's. The OCC and four-state simulations pass on the RTL of 0a307fe.

Open (each sign-off and own-check miss has its row in signoff/pending):
- setup: -265.1 ps at SS on 2,085 endpoints and -54.2 ps at TT (r16), on the packer's plan registers into
  beat_data. The repair stages now route the repaired design globally in full (their incremental route stops
  with GRT-0228 at the new capacity), and that route gives the packer's critical nets no preference in the
  squares that still overflow (1,833 in the global route); the shift-mode setup of the rclk OCC (-6.7 ps) and
  one fabric output (-7.1 ps) miss on rerouted nets;
- hold at FF: -10.0 ps in func and capture, -11.8 ps in shift, on fabric data inputs of the packer (r16);
- slew on 2,977 pins at SS (r16): one tie cell drives 522 pins (synthesis maps every constant to one tie cell
  and no stage splits them), and about 2,960 logic pins reach 0.33 to 1.08 ns on long routes (r17's ECO stage splits the ties
  and buffers those nets, not yet measured at sign-off);
- r17's route repair stage: stopped with DRT-1231; its restart with the pin's net stripped was not run to the end;
- the flow's repair stages on global routes still time lclk into aclk with both corners in one session, where
  aclk's latency mixes them, and pad paths for hold misses that sign-off, one corner at a time, does not see; the
  ECO stage takes such padding off afterwards where hold allows, but the repair itself is unchanged;
- every domain's insertion at SS, lclk's at TT and FF and aclk's at TT (r16: 678, 524 and 441 ps for lclk);
  lclk's skew came down from 197 to 80 ps at SS in r13 with the leaf-level balance and is 143 ps on r16's
  routes of the same tree; lclk's port skew (86 ps in r11) and clock slew at TT are still r11's figures, since
  the clocks item was not run on r13 to r16;
- the clocks item on a clean route: not run on r16;
- without a check of their own: the cell count (94,000 routed against the planned 50,000) and the trunks'
  non-default rule (DR-10), which the global router still cannot keep.

Timing, power and IR figures are from r16's clean route (the sign-off command's own extraction). The `signoff` command is used as installed; no item is pending against the tool
itself.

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
database: one-corner probes, hold-cell removal, tie cells, slew repair, sizing and an incremental detailed route), `make fix` (the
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
