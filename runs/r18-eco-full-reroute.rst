r18: the ECO route takes every wire off and routes the level again
===================================================================

A rebuild from synthesis with the flow of commit d8b6951 (RTL 0a307fe; 12 threads up to the shift-mode repair,
14 for the detailed route, the ECO's route and the route repair) on a new machine. It is the first run since r16
with a final database, GDS and sign-off, and the first with the ECO stage of r17 (tie cells, slew repair, hold
guard of 60 ps) on the sign-off layout. Sign-off ran in groups, each with its own folder: timing (corners,
parasitics, slack, electrical, sdc, constrained, exceptions), lvs with equiv and structure, layout (placement,
macros, grid; its routing check was killed by the machine's memory limit while six groups ran side by side and
ran again alone), drc, power with ir, the idle power run, and clocks.

Cause
-----

r17's ECO route kept the wires of every net that the edits had not touched and routed the rest incrementally.
In every attempt, on r16's and on r17's databases, the router stopped with DRT-1231 (a pin without access point)
on a net that the edits had not touched, 3 to 4 um from a changed cell, each time on another pin, so that the
restarts with that pin's net stripped did not converge (runs/r17-eco-slew-ties.rst).

Change (flow/eco_route.tcl, flow/strip_nets.tcl, flow/eco.sh)
-------------------------------------------------------------

The ECO's route takes the wires off every signal and clock net (93,406 nets; 97,166 nets have guides) and
routes the level again along the guides of the ECO's global route, with the first detailed route's four passes
(ECO_DRT_END=3). The route repair stage runs the later iterations as before. The restart on DRT-1231 stays in
both stages, and was not needed.

Flow figures
------------

.. code-block:: text

                                       r18                       r17
   global route, slow setup / hold     -348.4 / -37.5 ps         -195.7 / -23.6 ps
   global route, fast hold             -105.0 ps
   global route overflow               1,056                     1,879
   repair stage, slow setup / hold     -224.7 / -22.4 ps         -218.5 / 8.1 ps
   repair stage, fast hold             -139.2 ps                 -133.0 ps
   shift repair, slow setup / hold     47.7 / 13.5 ps            17.6 / 10.3 ps
   shift repair, fast hold             -11.5 ps                  -12.8 ps
   detailed route, passes 1 to 4       35,946, 7,843, 7,069, 540 37,008, 7,763, 6,943, 752
   ECO: setup SS before (extracted)    -247.9 ps, 3,085          -362.1 ps, 3,032
   ECO: hold cells removed, added      142, 18 (of 5,108)        182, 19
   ECO: ties                           521 TIEHI, 19 TIELO       521 TIEHI, 19 TIELO
   ECO: repair_design                  993 slew, 13 cap; 266 resized, 1,348 buffers in 988 nets
   ECO: after ties and repair_design   -187.2 ps, 2,630          -362.1 ps, 2,233
   ECO: after threshold swaps          -136.2 ps, 1,624 (placement estimate on changed nets)
   ECO: changed cells                  953 flavour only, 2,443 new, resized or moved; 1,854 nets changed
   ECO global route                    overflow 757 (3,760 nets routed)
   ECO route, all nets, passes 1 to 4  41,013, 8,704, 7,444, 750 (20 min 18 s at 14 threads)
   route repair, iterations 0 to 10    727, 727, 727, 387, 177, 49, 4, 3, 3, 0 (10 min 36 s), no DRT-1231
   final                               22,995 um2 of cells and macros, 54% of the core

Placement and synthesis repeat r17's stages with the same flow, yet the global route's figures differ from r17's
(setup -348.4 against -195.7 ps, overflow 1,056 against 1,879); the cause was not traced.

Sign-off on r18's layout
------------------------

``signoff run signoff/fpk.toml --only ...`` in seven groups on 6_final (commit d8b6951's flow):

.. code-block:: text

   check                   r18                                        r16
   setup SS, func/capture  -199.2 ps, 2,097 endpoints (48.2 ns)        -265.1 ps, 2,085 (61.05 ns)
   setup TT                -12.0 ps, 1 endpoint                       -54.2 ps, 8
   setup FF                pass (+97.4 ps)                            pass (+69.7 ps)
   shift setup SS          pass (+138.2 ps)                           -6.7 ps, 1
   output setup SS         pass                                       -7.1 ps, 1
   hold SS / TT / FF, func -28.7 / -29.6 / -34.6 ps on 8 / 7 / 26     pass / pass / -10.0 ps on 4
   hold SS / TT / FF, shift -25.1 / -26.2 / -30.0 ps on 4 / 5 / 20    pass / pass / -11.8 ps on 6
   slew pins over          135 SS, 87 TT, 83 FF (worst 1.081 ns)      2,977 SS (worst 17.55 ns)
   capacitance             pass                                       4 pins over
   sdc, constrained, exceptions  pass (95,400 timed endpoints, 25 exceptions on 464 endpoints)
   parasitics, corners     pass
   routing                 pass (wire 1.6406 m)                       pass
   lvs, equiv, structure   pass                                       pass (lvs, equiv)
   drc                     pass (94 of 468 windows)                   pass
   placement, macros, grid pass
   power, ir               143.7 mW at TT; VDD 2.17%, VSS 2.18%       143.0 mW; 2.20%, 2.17%
   clocks                  open, ended in 3,676 s: lclk port skew     did not end within the time-out
                           56.5 / 54.8 / 54.3 ps at SS / TT / FF
                           against 44.4 (117 / 105 / 90 of 5,111
                           port registers over, latest
                           u_tx_packer.entry_data[1333]); clock
                           slew 101.8 ps at TT on 22 pins against 60

The routing group first ended with ``openroad exited with -9``: the kernel's out-of-memory killer had stopped
its session while six groups ran side by side on 47 GB. Run again alone (``--only routing,antenna``), it passed.

Own checks on the same layout: scan shift simulation PASS (16 chains, 14,681 flops), utilization 54.0% (aspect
1.500), SLVT 16.6% of 95,910 cells, idle power 14.2% (12.21 mW of standard cells idle against 85.92 mW at full
load), macro power PASS (4.05 mW per replay SRAM, 6.21 mW per register file). scripts/clock_report.tcl on the
sign-off's parasitics:

.. code-block:: text

   corner   lclk skew / insertion   rclk skew / insertion   aclk skew / insertion
   SS       169 / 703 ps            49 / 403 ps             67 / 688 ps
   TT       145 / 546 ps            44 / 302 ps             56 / 523 ps
   FF       135 / 460 ps            43 / 247 ps             52 / 434 ps

The same report on the detailed route before the ECO (9_route.odb with the ECO's extraction) gives lclk 170 /
705 ps at SS and 134 / 459 ps at FF: rerouting the clock nets in the ECO did not move the tree.

The worst path of each mode, corner and check (slack in ns, from the sign-off's setup.rpt and hold.rpt):

.. code-block:: text

   func     SS  setup   -0.1992  u_tx_packer.plan_kind[2]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     SS  hold    -0.0287  fab_tx_data[423] (input port clocked by lclk) -> u_tx_packer.entry_data[1447]$_DFF_P_
   func     TT  setup   -0.0120  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     TT  hold    -0.0296  fab_tx_data[423] (input port clocked by lclk) -> u_tx_packer.entry_data[1447]$_DFF_P_
   func     FF  setup    0.0974  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     FF  hold    -0.0346  fab_tx_data[423] (input port clocked by lclk) -> u_tx_packer.entry_data[1447]$_DFF_P_
   shift    SS  setup    0.1382  u_clock_reset.u_occ_rclk.u_scan_en_sync.g_bit[0].u_sync_1 -> u_clock_reset.u_occ_rclk.u_sync_pulse
   shift    SS  hold    -0.0251  fab_tx_data[423] (input port clocked by scan_clk) -> u_tx_packer.entry_data[1447]$_DFF_P_
   shift    TT  setup    0.3309  u_clock_reset.u_occ_rclk.u_scan_en_sync.g_bit[0].u_sync_1 -> u_clock_reset.u_occ_rclk.u_sync_pulse
   shift    TT  hold    -0.0262  fab_tx_data[423] (input port clocked by scan_clk) -> u_tx_packer.entry_data[1447]$_DFF_P_
   shift    FF  setup    0.4401  u_clock_reset.u_occ_rclk.u_scan_en_sync.g_bit[0].u_sync_1 -> u_clock_reset.u_occ_rclk.u_sync_pulse
   shift    FF  hold    -0.0300  fab_tx_data[423] (input port clocked by scan_clk) -> u_tx_packer.entry_data[1447]$_DFF_P_
   capture  SS  setup   -0.1992  u_tx_packer.plan_kind[2]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  SS  hold    -0.0287  fab_tx_data[423] (input port clocked by lclk) -> u_tx_packer.entry_data[1447]$_DFF_P_
   capture  TT  setup   -0.0120  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  TT  hold    -0.0296  fab_tx_data[423] (input port clocked by lclk) -> u_tx_packer.entry_data[1447]$_DFF_P_
   capture  FF  setup    0.0974  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  FF  hold    -0.0346  fab_tx_data[423] (input port clocked by lclk) -> u_tx_packer.entry_data[1447]$_DFF_P_

Diagnosis of the hold misses
----------------------------

Every hold miss is on fabric inputs of the packer's entry registers (fab_tx_data[423], [498], [420]) and, by a
few ps at FF, on four receive beats into the register files. At 9_route, fab_tx_data[423] passed a hold cell
(hold10545, HB4xp67) ahead of its port buffer, whose net of 77.5 fF reached the entry registers with 662 ps of
slew and 200 ps of wire delay; the probe found 164 ps of hold slack at FF. eco_select.py removed the hold cell
(its setup slack at SS was -180.2 ps in func and capture, and 201 ps of hold slack at SS less its 87 to 110 ps
of delay left more than the 15 ps margin), and repair_design then
buffered the port buffer's net (wire17294, BUFx16f), which took the wire delay off: sign-off reads -34.6 ps at FF
and -28.7 ps at SS. The entry registers are also the latest of lclk's sinks (u_tx_packer.entry_data[1333], 56 ps
after the mean arrival that the port budgets count from). Commit 649135b keeps a hold cell when a net at or
below it in its buffer tree has a load over 288 ps of slew at SS, and is run as r19.

The 135 slew pins at SS are led by the test-enable pins of the OCCs' and root gates' clock-gate cells
(u_clock_reset.*.u_gate_cell/SE, 0.54 to 1.08 ns, driven by _134479_) and 16 entry-register D pins of the packer
(0.44 to 0.45 ns); why the ECO's repair_design left them was not traced.
