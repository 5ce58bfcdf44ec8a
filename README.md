# RADOMIR-FPK

RADOMIR-FPK is the 256-byte flit packer and unpacker of one coherent-link controller. Transmit takes messages from
the fabric, packs them into flits of fifteen 16-byte slots, appends a 64-bit CRC, keeps the last 64 flits for replay
and hands four 64-byte beats per flit to the PHY. Receive checks CRC and sequence, crosses from the PHY's receive
clock through an elastic buffer of eight register files and rebuilds the messages for the fabric. An AXI4-Lite slave
holds configuration and error counters. The block is flat in ASAP7 with ten SRAM macros, clocked by lclk at
1.125 GHz at the SS corner (0.63 V, 100 C), with an on-chip clock controller on each fast clock and three modes
(func, shift, capture).

![Routed layout, run r21 (M2 to M7, no router violation)](runs/r21-routed.png)

The design is not signed off. The RTL is frozen at commit 17dd748; two changes since, each with its reason, are commit
0a307fe (the receive input register loads zeros while the PHY's valid is low, for idle power) and the two commits that
decode the packer's slot-multiplexer selects ahead of the plan register and hold each select in four copies,
one per 32-bit group of a slot (setup at SS missed on the plan-to-beat paths in every routed run from r13 to
r22; runs/r25-plan-select-decode.rst, runs/r26-select-copies.rst). The flow runs from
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
that restart was not seen to the end, and r17 has no sign-off figures.

r18 (flow of commit d8b6951, rebuilt from synthesis; runs/r18-eco-full-reroute.rst) has the ECO's route take the
wires off every net and route the level again along the ECO's global-route guides: its four passes end at 750
violations, the route repair stage at 0, with no DRT-1231. Its sign-off, in groups: routing, LVS, DRC,
equivalence, structure, placement, macros, grid, power, IR, sdc, constrained and exceptions pass; setup misses by
199.2 ps at SS on 2,097 endpoints and by 12.0 ps at TT on one, FF and shift mode pass, and the fabric output
passes; slew misses on 135 pins instead of 2,977 and capacitance passes; but hold now misses at every corner,
by up to 34.6 ps at FF, on fabric inputs whose hold cell the ECO removed ahead of a net that its repair_design
then buffered. The clocks item ended for the first time since r11 (3,676 s): lclk's port skew is 56.5 ps at SS
against 44.4.

r19 (flow of commit 649135b on r18's detailed route; runs/r19-eco-slew-guard.rst) keeps a hold cell above any
net that the ECO's repair_design will buffer. Its sign-off, in groups: hold misses by at most 14.9 ps at FF (16
endpoints) instead of 34.6, setup by 170.1 ps at SS on 2,146 endpoints and passes at TT and FF; routing, LVS, DRC,
equivalence, IR and power pass. The remaining hold misses come from the same repair_design buffering below
hold cells that stay. 

r20 (flow of commit b90bab0, HEAD's flow, on r18's detailed route; runs/r20-eco-slew-hold.rst) puts a delay cell
in front of each register or macro input that a new buffer of repair_design drives with under 25 ps of hold at
SS. Hold then passes at SS and TT and misses by 9.1 ps at FF (18 endpoints; 8.5 ps in shift mode), but setup
reads -230.7 ps at SS and -50.0 ps at TT on the packer's plan registers into beat_data, paths that the change
did not touch: r18, r19 and r20 read -199.2, -170.1 and -230.7 ps there after three full reroutes of one
placement, and one fabric output misses by 0.35 ps.

r21 (flow of commit c3525ff on r18's detailed route; runs/r21-eco-hold-list.rst) puts a delay cell on every
endpoint that some one-corner probe reads within 10 ps of hold (r20: below 0 ps), raises the guard below the slew
repair's buffers to 50 ps at SS, lets repair_design see the test nets that the functional SDC holds constant, and
routes the worst 3% of nets by setup slack first in the ECO's global route. Its sign-off in groups: hold misses
only at FF, by 4.5 ps on 9 endpoints (3.9 ps on 8 in shift mode); the clock and reset unit's test-enable pins
leave the slew list, but 153 pins on the packer's logic nets remain over it; setup misses by 197.6 ps at SS on
2,078 endpoints and by 12.2 ps at TT on one, in the range of r18 to r20, and two fabric outputs by 4.4 ps; routing,
LVS, DRC, equivalence, structure, placement, macros, grid, power, IR and the constraint checks pass. The
remaining hold misses at FF are scan links and register-file inputs whose launching register's output net the
ECO's slew repair split, leaving them alone on the lightly loaded part (first put down to the clock trees' new
wires; corrected by r22).

r22 (`make signoff` from a clean clone, flow of commit c9a1bac; runs/r22-make-signoff.rst) rebuilt the level from
synthesis: the same netlist and slack as r18 through the clock tree, a different global route from there on. Its
sign-off ended the function group, LVS, DRC, routing, placement, macros, grid and power with a pass; setup missed
by 241.8 ps at SS (1,824 endpoints, 41.83 ns) and hold by 17.0 ps at SS and 15.9 ps at FF, on a scan link that
the slew repair had split off, which commit ef6e352 now checks. The machine stopped before IR, the constraint
checks, clocks and the own scripts, so r22 has no verdict. The table gives r21's figures, with earlier runs' beside
them.

## Targets

Figures marked r11 come from run r11 (RTL of commit 0a307fe, flow of commit 4b944d7), SS corner unless stated;
bench, coverage and mutant figures are from the same RTL. Figures marked r13 come from run r13 (same RTL, flow of
commit 41d64cc), which ran only a partial sign-off (corners, parasitics, slack, clocks). Figures marked r14 come
from run r14 (same RTL, r13's route and the ECO stage of commit 3a98419), with a partial sign-off (corners,
parasitics, slack, routing, lvs, equiv); figures marked r15 from run r15 (the ECO stage of commit 7357268), with a
partial sign-off (parasitics, slack, lvs); figures marked r16 from run r16 (same RTL, flow of commit 7872ec2 from
r13's tree), on its repaired route, with a partial sign-off (parasitics, slack, electrical, lvs, equiv, routing,
antenna, drc). Figures marked r18 come from run r18 (same RTL, flow of commit d8b6951 rebuilt from synthesis),
with sign-off in groups on its final layout (every block check but lock, the function group, crossings, gatesim,
rtl, size, frozen and the project group). Figures marked r19 come from run r19 (the ECO and later stages of
commit 649135b on r18's detailed route), with sign-off in the same groups but for clocks and the idle power run.
Figures marked r21 come from run r21 (the ECO and later stages of commit c3525ff on r18's detailed route), with
sign-off in the same groups as r18.
Rows without a mark are unchanged from run r09.

| Target | Limit | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Setup, extracted, all modes and corners | 0 ps | r21: func and capture -197.6 ps at SS (2,078 endpoints, 49.55 ns in all; the packer's plan registers into beat_data), -12.2 ps at TT (1), FF and shift mode pass; fabric outputs -4.4 ps at SS (2) (r20: -230.7 / -50.0 ps; r19: -170.1 ps, TT passes; r18: -199.2 / -12.0 ps) | `signoff` slack | open |
| Hold, extracted | 0 ps | r21: SS and TT pass; FF -4.5 ps in func and capture (9 endpoints), -3.9 ps in shift (8), on scan links and register-file inputs whose clock arrivals the ECO's reroute of the clock trees moved, and one fabric input kept for setup (r20: -9.1 ps at FF; r19: -14.9 ps at FF and -5.0 ps at SS; r18: -34.6 ps) | `signoff` slack | open |
| Recovery and removal | 0 ps | r19: pass in every mode and corner (r09: -115 ps in shift) | `signoff` slack | met |
| Transmit throughput | 4.0 cycles per flit | r11: 4.000 | bench run workload | met |
| Receive throughput | 4.0 cycles per flit | r11: 4.000 | bench run workload | met |
| Header latency, fabric to PHY | 8 cycles | r11: 8 | bench run latency | met |
| Receive latency, PHY to fabric | 13 cycles | r11: 10 | bench run latency | met |
| Cells as placed | about 50,000 | r11: 92,406 with taps and port buffers (93,986 routed, fill and taps left out) | run r11 | open |
| Utilization | 54% | r21: 54.1% routed (cells and macros over the core; r19: 54.0%, r16: 53.2%) | scripts/utilization.py | met |
| Core aspect (height / width) | about 1.5 | r11: 1.500 (core 168.48 x 252.72 um) | scripts/utilization.py | met |
| SLVT share | at most 28% of cells | r21: 16.5% of 96,170 cells (r19: 16.6%; r16: 18.3%) | scripts/slvt_share.py | met |
| Skew within a domain | 80 ps | r21: lclk 180 / 155 / 144 ps at SS / TT / FF (r19: 170 / 146 / 136; r16: 143 / 124 / 117); rclk 51 / 46 / 44; aclk 69 / 58 / 53 | scripts/clock_report.tcl on extracted parasitics | open (lclk) |
| Insertion delay | 350 ps lclk and rclk, 420 ps aclk | r21: lclk 715 / 556 / 469 ps at SS / TT / FF; rclk 401 / 301 / 247; aclk 695 / 529 / 439 (r19: lclk 705 / 547 / 461) | scripts/clock_report.tcl | open (SS; lclk and aclk at every corner) |
| Global-route overflow | none | r18 to r21: 1,056 (749, 701 and 759 in the ECO's global route of r19 to r21); r16: 1,833 after 8 iterations at the lower layers' real capacity (M2 to M4 at 50, 55 and 70% of their tracks), 442 in one square of the packer's side (r13: 640 at 75% of every layer) | run r16 | open |
| Detailed route | no violation | r21: 0 after the ECO's full reroute (656 after four passes) and the route repair stage; sign-off's routing check passes, no open net (r19, r18, r16: 0) | run r21, `signoff` routing | met |
| LVS | no open or short | r21: pass (r19, r18, r16: pass; r15: 385 shorts) | `signoff` lvs | met |
| DRC | no marker beyond a stock block's | r21, r19 and r18: pass on 94 of 468 windows (default seed); r16: pass with the default seed and seed 2 | `signoff` drc | met |
| Slew and load, port buffers | Liberty's and the SDC's limits, a buffer at every port | r21: slew over 320 ps on 153 pins at SS (124 TT, 117 FF), worst 0.662 ns at the far loads of a packer select net whose final route is longer than the one that the ECO timed; the test-enable pins of r19 and r20 (up to 1.087 ns) pass; capacitance and port buffers pass (r19: 132 pins; r16: 2,977 pins) | `signoff` electrical | open |
| Function and logic on the final netlist | pass | r11: design, bench, coverage, mutants, gatesim (22 items), size, equiv, rtl, structure, crossings pass; r21: equiv and structure pass after the ECO and route repair | `signoff` | met |
| Idle standard-cell power | at most 15% of full load | r21: 14.2%: 12.22 mW idle against 86.00 mW at full load, TT (r18: 14.2%, 12.21 against 85.92 mW) | `signoff` power on the bench runs `idle` and `workload` | met |
| Static IR drop | 3% per rail | r21: VDD 2.18% (15.2 mV), VSS 2.18% at 143.8 mW (r19: 2.18% at 143.8 mW; r18: 2.17% and 2.18%) | `signoff` ir, fed at 24 + 24 bumps on 16 um pads | met |
| Clock quality at the ports | port registers within 5% of the period of the mean arrival, clock slew 60 ps | r18: lclk port skew 56.5 / 54.8 / 54.3 ps at SS / TT / FF against 44.4 (117 of 5,111 port registers over at SS); clock slew 101.8 ps at TT on 22 pins (r11: 86.1 ps, 126 ps) | `signoff` clocks | open |
| Constraints | no easier than the specification, nothing unconstrained, every exception with a reason | r21 and r19: pass (25 exceptions; r18: pass, 95,400 timed endpoints) | `signoff` sdc, constrained, exceptions | met |
| Macro power in the IR run | 4 mW per replay SRAM, 1.5 mW per register file | r21: 4.05 mW per replay SRAM, 6.21 mW per register file, every macro at or above its figure (r19, r18: the same) | scripts/macro_power.py | met |
| OCC pulses and aclk | exactly the programmed full-width pulses | r11 RTL: pass | scripts/occ_sim.sh | met |
| No unknown control output after reset | none | r11 RTL: pass | scripts/four_state.sh | met |
| Scan shift through every chain | whole pattern out | r21: pass, 16 chains, 14,681 flops, final routed netlist (r19, r18, r16: pass) | scripts/scan_shift.sh | met |
| Coverage, lines and branches | 90% | r11: 99.8% and 99.6% (mutants 29 of 30, control 19 of 20) | `signoff` coverage | met |

## What is closed and what is open

Closed: the specification (doc/), the protocol models (`make model`), the RTL of every unit, frozen at commit
17dd748 with one change since (0a307fe, its reason in the commit; since the freeze an RTL change needs a reason
from a report, a review or a failing test), the testbench with eleven runs that all pass (coverage 99.8% of lines
and 99.6% of branches, mutants 29 of 30 and 19 of 20), the constraints for the three modes, 16 scan chains that
shift whole on the routed netlist, and the flow stages from synthesis to GDS with the hand-off views
(`make views`). On run r21's layout the detailed route is clean, and LVS, DRC, the routing check,
equivalence, structure, placement, macros, grid, the constraint checks (sdc, constrained, exceptions),
capacitance and the port buffers, static IR drop (2.18% on each rail), macro power, utilization (54.1%), SLVT
share (16.5%), recovery and removal, hold at SS and TT, setup at FF, shift-mode setup, and the scan shift
simulation pass, and so does idle power (14.2%). The OCC and four-state simulations pass on the RTL of
0a307fe.

Open (each sign-off and own-check miss has its row in signoff/pending):
- setup at SS: -197.6 ps on 2,078 endpoints and -12.2 ps at TT on one (r21; r18 to r20: -199.2, -170.1 and
  -230.7 ps), on the packer's plan registers into beat_data through the slot multiplexer's select nets, and
  two fabric outputs at -4.4 ps; each full reroute of the ECO moves it by tens of ps, and routing the worst 3%
  of nets first in the ECO's global route (r21) did not take it out of that range. The repair
  stages route the repaired design globally in full (their incremental route stops with GRT-0228 at the lower
  layers' real capacity), and that route gives the packer's critical nets no preference in the squares that
  still overflow (1,056 in r18's global route);
- hold at FF: -4.5 ps on 9 endpoints in func and capture and -3.9 ps on 8 in shift (r21; r20: -9.1 ps; r22, a
  different route: -17.0 ps at SS, -15.9 ps at FF), on scan links and register-file inputs whose launching
  register's output net the ECO's slew repair split, and on one fabric input whose delay cell the ECO left out
  for setup; the ECO's hold check covers split nets since commit ef6e352, which no layout has yet been signed off
  with;
- slew on 153 pins at SS (r21), on the packer's logic nets whose wire the ECO's full reroute lengthened after
  repair_design had timed the first route (one select net from 48 to 73 fF, 0.66 ns at its far loads);
- the flow's repair stages on global routes still time lclk into aclk with both corners in one session, where
  aclk's latency mixes them, and pad paths for hold misses that sign-off, one corner at a time, does not see; the
  ECO stage takes such padding off afterwards where hold allows, but the repair itself is unchanged;
- clocks: every domain's insertion at SS and lclk's and aclk's at every corner (r21: lclk 715, 556 and 469 ps),
  lclk's skew (180 ps at SS), lclk's port skew (r18: 56.5 ps against 44.4) and clock slew at TT (r18: 101.8 ps
  on 22 pins); the earliest lclk sinks are the OCC's own five registers, about 65 ps ahead of the rest, the
  latest the packer's entry registers; the OCC's pulse gate sits at the clock port and its multiplexer 90 um
  away at the tree's root, so that one ICGx4 drives the wire between them (157 ps at the multiplexer at SS in
  r20); not yet changed;
- without a check of their own: the cell count (96,170 routed against the planned 50,000) and the trunks'
  non-default rule (DR-10), which the global router still cannot keep;
- the global route's figures differ between r17 and r18, which ran the same flow and RTL at the same thread
  counts (overflow 1,879 and 1,056); the cause was not traced.

Timing, power, IR, constraint and own-check figures are from r21's clean route (the sign-off command's own
extraction), flow of commit c3525ff; HEAD's flow (c9a1bac) differs from it only in the ECO's route, which keeps
the clock nets' wires. Clocks-item figures are from r18's (flow of d8b6951). The
`signoff` command is used as installed; no item is pending against the tool itself.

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
