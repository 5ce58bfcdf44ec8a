# RADOMIR-FPK

RADOMIR-FPK is the 256-byte flit packer and unpacker of one coherent-link controller. Transmit takes messages from
the fabric, packs them into flits of fifteen 16-byte slots, appends a 64-bit CRC, keeps the last 64 flits for replay
and hands four 64-byte beats per flit to the PHY. Receive checks CRC and sequence, crosses from the PHY's receive
clock through an elastic buffer of eight register files and rebuilds the messages for the fabric. An AXI4-Lite slave
holds configuration and error counters. The block is flat in ASAP7 with ten SRAM macros, clocked by lclk at
1.125 GHz at the SS corner (0.63 V, 100 C), with an on-chip clock controller on each fast clock and three modes
(func, shift, capture).

![Routed layout, run r26 (M2 to M7, no router violation)](runs/r26-routed.png)

The design is not signed off. The RTL is frozen at commit 17dd748; three changes since, each with its reason in
its commit: 0a307fe (the receive input register loads zeros while the PHY's valid is low, for idle power), 4b3f2db
(the packer's slot-multiplexer selects are decoded ahead of the plan register) and dd65e2b (each select is held in
four copies, one per 32-bit group of a slot); the last two because setup at SS missed on the plan-to-beat paths in
every routed run from r13 to r22 (runs/r25-plan-select-decode.rst, runs/r26-select-copies.rst). The flow runs from
RTL through scan, the clock tree, global routing, repair stages on the global routes in functional and shift mode,
a detailed route of four passes, a timing ECO on the routed database (`make eco`, since r14), a route repair
(`make fix`, since r16), fill and GDS.

The latest full run is r26: `make signoff` in a clean clone at commit 6ee81af, synthesis to GDS in 1 h 27 min,
then `signoff run signoff/fpk.toml` with every check and the own scripts (runs/r26-select-copies.rst). Its verdict
is SIGNOFF FAIL, with clocks and electrical open. Slack and record fail on bookkeeping alone: slack because two
pending rows (a fabric output's setup) had no miss under them any more, its real misses all being under pending
rows, and record because runs/signoff.csv still held r11's figures; the rows are removed and the file renewed
since (see r26's record). What misses, each under its pending row: setup
at SS by 103.3 ps on 176 endpoints (5.39 ns in all; r22: -241.8 ps on 1,824), 156 of them in the transmit CRC of
tx_phy_out, with TT and FF passing; hold at FF by 17.6 ps on ten register-file data inputs, SS and TT passing;
slew over 320 ps on 54 pins at SS, mostly scan-enable pins; clock slew at TT on 40 aclk register pins (151 ps
against 60); and the insertion delay of every domain at SS. Everything else passes: the function group (design,
bench, coverage, mutants, gatesim, size, equivalence, rtl, structure, crossings), LVS, DRC, routing, placement,
macros, grid, power, IR (2.18%), corners, parasitics, the constraint checks and lclk's port skew (42.0 ps at SS
against 44.4, r18: 56.5). The own scripts: utilization 52.4%, SLVT share 14.6%, the skew of every domain (lclk 76 ps at
SS; r21: 180), scan shift through all 16 chains, macro power, and the OCC and four-state simulations pass; idle
power misses, at 15.1% of full load against 15%, and so does every domain's insertion delay at SS. Two ECO-only
runs on r26's detailed route with the ECO changes since (r27, r28; HEAD's flow is r28's) took hold at FF to one
register-file input at -17.6 ps and setup to -80.2 ps at SS, on a sign-off of timing, LVS and equivalence only.

Run r11's full sign-off, `make signoff SIGNOFF_FLAGS=--record`, ran on its GDS (RTL 0a307fe, flow 4b944d7;
runs/signoff.csv held its figures until r26): SIGNOFF FAIL, 21 checks passing. Routing, DRC, LVS, clocks and electrical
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
checks, clocks and the own scripts, so r22 has no verdict.

r24 (`make signoff` at commit ef6e352 on a new machine) repeated r22's rebuild and was stopped in its first
detailed route once the RTL changes below were ready; its placement showed the plan-to-beat path at -38.9 ps
already there, 221 ps of it in the decoded selects' buffer trees. r25 (commit 4b3f2db) decodes the selects ahead
of the plan register: at placement the beat_data paths pass (+10.4 ps), but its tree stage cloned the aclk gate,
which split aclk into two unbalanced trees (hold -252.5 ps at SS after the tree), so commits b2a8e3a and 6ee81af
make the SDC name the original gate and hold that gate FIRM while the tree is built
(runs/r25-plan-select-decode.rst). r26 (commit 6ee81af) holds each select in four copies: at placement the
beat_data paths have 254.7 ps to spare, the global route's overflow falls from 1,899 to 424, and the sign-off
reads the figures above (runs/r26-select-copies.rst). r27 (the ECO and later stages of commit eb09f87 on r26's detailed route, with a
sign-off of timing, LVS and equivalence) puts a delay cell on every macro data input that the probes read below
30 ps: r26's worst register-file input passes, but six others that the ECO's slew repair buffered after the
probes miss by up to 20.1 ps at FF, their hold at SS being 80 ps higher (runs/r27-eco-macro-hold.rst); setup
reads -78.9 ps at SS on 131 endpoints. r28 (commit 74c53c3, the same way, with a sign-off of timing, LVS and equivalence) gives macro
data inputs below the slew repair's new buffers two delay cells under 110 ps at SS: hold then misses on one
register-file input, by 17.6 ps at FF, and setup reads -80.2 ps at SS on 131 endpoints
(runs/r28-eco-macro-guard.rst). The table gives r21's figures, with earlier runs' beside
them.

## Targets

Figures marked r26 come from run r26 (RTL of commit dd65e2b, flow of commit 6ee81af, rebuilt from synthesis by
`make signoff` in a clean clone, with every check of `signoff run signoff/fpk.toml` and the own scripts on its
final layout), SS corner unless stated. The figures of earlier runs in brackets are for comparison: figures
marked r11 come from run r11 (RTL of commit 0a307fe, flow of commit 4b944d7), SS corner unless stated;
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
sign-off in the same groups as r18. Figures marked r22 come from run r22 (RTL 0a307fe, flow of commit c9a1bac,
`make signoff` from a clean clone, stopped with the machine before IR, the constraint checks, clocks and the own
scripts).

| Target | Limit | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Setup, extracted, all modes and corners | 0 ps | r26: func and capture -103.3 ps at SS (176 endpoints, 5.39 ns in all; 156 in the transmit CRC of tx_phy_out), TT, FF and shift mode pass, fabric outputs pass (r22: -241.8 ps at SS on 1,824 endpoints, the packer's plan-to-beat paths; r21: -197.6 ps) | `signoff` slack | open |
| Hold, extracted | 0 ps | r26: SS and TT pass; FF -17.6 ps on 10 register-file data inputs in every mode (r22: -17.0 ps at SS, -15.9 ps at FF on a scan link; r21: -4.5 ps at FF) | `signoff` slack | open |
| Recovery and removal | 0 ps | r26: pass in every mode and corner (r09: -115 ps in shift) | `signoff` slack | met |
| Transmit throughput | 4.0 cycles per flit | r26: 4.000 | bench run workload | met |
| Receive throughput | 4.0 cycles per flit | r26: 4.000 | bench run workload | met |
| Header latency, fabric to PHY | 8 cycles | r26: 8 | bench run latency | met |
| Receive latency, PHY to fabric | 13 cycles | r26: 10 | bench run latency | met |
| Cells as placed | about 50,000 | r26: 93,755 routed with taps and port buffers (80,188 synthesized; r21: 96,170 routed) | `signoff` size and placement | open |
| Utilization | 54% | r26: 52.4% routed (cells and macros over the core; r21: 54.1%) | scripts/utilization.py | met |
| Core aspect (height / width) | about 1.5 | r26: 1.500 (core 168.48 x 252.72 um) | scripts/utilization.py | met |
| SLVT share | at most 28% of cells | r26: 14.6% of 93,755 cells (r21: 16.5% of 96,170) | scripts/slvt_share.py | met |
| Skew within a domain | 80 ps | r26: lclk 76 / 58 / 49 ps at SS / TT / FF (r21: 180 / 155 / 144); rclk 42 / 25 / 23; aclk 50 / 50 / 50 | scripts/clock_report.tcl on extracted parasitics | met |
| Insertion delay | 350 ps lclk and rclk, 420 ps aclk | r26: lclk 591 / 440 / 357 ps at SS / TT / FF; rclk 401 / 294 / 238; aclk 604 / 458 / 379 (r21: lclk 715 / 556 / 469) | scripts/clock_report.tcl | open (every domain at SS, lclk and aclk at TT, lclk at FF) |
| Global-route overflow | none | r26: 424 after the global route, 486 and 432 after the repair stages, 2 in the ECO's global route (r22: 1,899, 2,424 and 2,477; r18 to r21: 1,056) | run r26 | open |
| Detailed route | no violation | r26: 0 after the route repair stage (55 after the ECO's four passes, 60 after the first detailed route's); sign-off's routing check passes, no open net (r21, r19, r18: 0) | run r26, `signoff` routing | met |
| LVS | no open or short | r26: pass (r21, r19, r18, r16: pass; r15: 385 shorts) | `signoff` lvs | met |
| DRC | no marker beyond a stock block's | r26: pass, 258 rules (r21, r19 and r18: pass) | `signoff` drc | met |
| Slew and load, port buffers | Liberty's and the SDC's limits, a buffer at every port | r26: slew over 320 ps on 54 pins at SS (39 TT, 37 FF), worst 0.390 ns, mostly scan-enable pins of u_csr_axi.counter and u_rx_front.beat_data; capacitance and port buffers pass (r22: 87 pins; r21: 153) | `signoff` electrical | open |
| Function and logic on the final netlist | pass | r26: design, bench, coverage, mutants, gatesim (22 items), size, equiv, rtl, structure, crossings pass | `signoff` | met |
| Idle standard-cell power | at most 15% of full load | r26: 15.1%: 12.07 mW idle against 79.84 mW at full load, TT (r21: 14.2%, 12.22 against 86.00 mW) | `signoff` power on the bench runs `idle` and `workload` | open |
| Static IR drop | 3% per rail | r26: VDD 2.15% (15.0 mV), VSS 2.18% (15.3 mV) at 137.6 mW (r21: 2.18% at 143.8 mW) | `signoff` ir, fed at 24 + 24 bumps on 16 um pads | met |
| Clock quality at the ports | port registers within 5% of the period of the mean arrival, clock slew 60 ps | r26: lclk port skew 42.0 / 32.3 ps at SS / TT against 44.4, no port register over (r18: 56.5 ps); clock slew 151.0 ps at TT on 40 aclk register clock pins (u_csr_axi.counter) | `signoff` clocks | open |
| Constraints | no easier than the specification, nothing unconstrained, every exception with a reason | r26: pass (25 exceptions, 98,061 timed endpoints) | `signoff` sdc, constrained, exceptions | met |
| Macro power in the IR run | 4 mW per replay SRAM, 1.5 mW per register file | r26: 4.05 mW per replay SRAM, 6.20 to 6.21 mW per register file, every macro at or above its figure | scripts/macro_power.py | met |
| OCC pulses and aclk | exactly the programmed full-width pulses | r26 (RTL dd65e2b): pass, 11 captures | scripts/occ_sim.sh | met |
| No unknown control output after reset | none | r26 (RTL dd65e2b): pass, 0 of 920 samples unknown | scripts/four_state.sh | met |
| Scan shift through every chain | whole pattern out | r26: pass, 16 chains, 15,125 flops, final routed netlist | scripts/scan_shift.sh | met |
| Coverage, lines and branches | 90% | r26: 99.8% and 99.6% (mutants 29 of 30, control 19 of 20) | `signoff` coverage | met |

## What is closed and what is open

Closed: the specification (doc/), the protocol models (`make model`), the RTL of every unit, frozen at commit
17dd748 with three changes since (0a307fe, 4b3f2db and dd65e2b, each with its reason in the commit; since the
freeze an RTL change needs a reason from a report, a review or a failing test), the testbench with eleven runs
that all pass (coverage 99.8% of lines and 99.6% of branches, mutants 29 of 30 and 19 of 20), the constraints for
the three modes, 16 scan chains that shift whole on the routed netlist, and the flow stages from synthesis to GDS
with the hand-off views (`make views`). On run r26's layout the detailed route is clean, and LVS, DRC, the routing
check, equivalence, rtl, structure, crossings, gatesim, placement, macros, grid, the constraint checks (sdc,
constrained, exceptions), corners, parasitics, capacitance and the port buffers, static IR drop (2.15% and
2.18%), macro power, utilization (52.4%), SLVT share (14.6%), recovery and removal, setup at TT and FF, shift-mode
setup, hold at SS and TT, the skew of every domain, lclk's port skew and the scan shift, OCC and four-state
simulations pass.

Open (each sign-off and own-check miss has its row in signoff/pending):
- setup at SS: -103.3 ps on 176 endpoints (r26; r22: -241.8 ps on 1,824). 156 are the transmit CRC in
  tx_phy_out (stage_data into crc_state): the launching register's clock comes 57 ps after the capturing one's,
  its QN drives 19.6 fF from an SDFHx1, and nine XOR levels follow. The ECO's own timing of its edit read
  -30.6 ps there before its route; the gap to sign-off was not traced. The packer's plan-to-beat paths, the
  worst in every run up to r22, pass since the select copies;
- hold at FF: -17.6 ps on ten register-file data inputs in every mode (r26): the ECO's slew repair buffered their
  nets after its probes had read them at up to +25.4 ps, and the check after that repair guards only at SS; since
  commit eb09f87 the ECO puts a delay cell on every macro data input below 30 ps at some corner, which r27 showed
  to leave six inputs that the repair buffered (-20.1 ps at FF, +60.3 ps at SS); since commit 74c53c3 those get
  two delay cells below 110 ps at SS, and r28's partial sign-off leaves one input at -17.6 ps at FF
  (u_rx_ebuf.u_ebuf_ram_7 wdata_in[6], with no new buffer on it; not traced);
- slew over 320 ps on 54 pins at SS (r26), mostly scan-enable pins of u_csr_axi.counter and u_rx_front.beat_data;
  not traced further;
- clock slew at TT: 151.0 ps on 40 aclk register clock pins (u_csr_axi.counter) against 60 ps (r26);
- insertion delay: every domain at SS, lclk and aclk at TT, lclk at FF (r26: lclk 591, 440 and 357 ps against
  350); the earliest lclk sinks are the OCC's own registers and u_tx_packer.fresh_entry, the latest
  u_tx_phy_out.phy_tx_data; the OCC's pulse gate sits at the clock port and its multiplexer at the tree's root;
  not yet changed;
- idle power: 15.1% of full load against 15% (r26: 12.07 against 79.84 mW at TT; r21: 14.2%): the select copies
  took 6.2 mW off the full load, and the idle power, clock trees and leakage, stayed;
- the flow's repair stages on global routes still time lclk into aclk with both corners in one session, where
  aclk's latency mixes them, and pad paths for hold misses that sign-off, one corner at a time, does not see; the
  ECO stage takes such padding off afterwards where hold allows, but the repair itself is unchanged;
- without a check of their own: the cell count (93,755 routed against the planned 50,000), the global route's
  overflow (424 in r26) and the trunks' non-default rule (DR-10), which the global router still cannot keep;
- the global route's figures differ between runs of one flow and RTL at the same thread counts (r17 and r18,
  r18 and r22); the cause was not traced. Placement repeats exactly, at 3, 4 and 12 threads alike (r25, r26).

Figures in this README are from run r26 (`make signoff` from a clean clone at commit 6ee81af, RTL of dd65e2b),
the sign-off command's own extraction, unless marked with another run. HEAD's flow differs from r26's only in
the ECO stage: the macro-input hold listing (commit eb09f87, run r27 on r26's detailed route) and the guard of
110 ps with two delay cells on macro inputs below the slew repair's new buffers (commit 74c53c3, run r28 on r26's detailed route, with
a sign-off of timing, LVS and equivalence only). The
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
