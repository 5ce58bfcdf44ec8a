r20: a delay cell below the slew repair's buffers where hold is short
====================================================================

The ECO stage and the stages after it of commit b90bab0, on r18's detailed route again (as r19; RTL 0a307fe;
14 threads for the ECO's route and the route repair). Sign-off ran in four groups on the final layout: timing
(corners, parasitics, slack, electrical), lvs with equiv and structure, layout (placement, macros, grid,
routing, antenna) and drc. The constraint checks, power, IR, idle power, clocks and the own clock report were
not run on r20.

Cause and change
----------------

In r19 the ECO's repair_design buffered the port buffers' long nets of fabric inputs whose hold cells stayed,
and so took off wire delay that the hold probes had counted (hold -14.9 ps at FF; runs/r19-eco-slew-guard.rst).
flow/eco.tcl now times, after repair_design and at the slow corner, every register or macro input that a new
buffer drives directly, and puts a delay cell (HB2xp67) in front of each whose hold slack is under 25 ps and
whose setup slack is at least 40 ps.

Flow figures
------------

.. code-block:: text

                                       r20                       r19
   ECO: hold cells removed, added      129, 18                   129, 18
   ECO: delay cells below new buffers  16 (none kept for setup)  none
   ECO: after threshold swaps          -136.2 ps, 1,624 (placement estimate on changed nets)
   ECO global route                    overflow 701              749
   ECO route, passes 1 to 4            40,900, 8,690, 7,494, 492 41,154, 8,715, 7,454, 471
   route repair                        DRT-1231 in attempt 1 on u_tx_packer.entry_data[987]/SE (net7458);
                                       attempt 2 with that net stripped: 509, 469, 467, 189, 68, 39, 39, 0
                                       (11 min 49 s)

Sign-off
--------

.. code-block:: text

   check                   r20                                        r19
   setup SS, func/capture  -230.7 ps, 2,174 endpoints (51.85 ns)       -170.1 ps, 2,146 (51.84 ns)
   setup TT                -50.0 ps, 2 endpoints                      pass (+19.8 ps)
   setup FF                pass (+59.7 ps)                            pass (+103.2 ps)
   output setup SS         -0.35 ps, 1 (fab_rx_header[2])             pass
   hold SS / TT            pass (+6.8 / +0.03 ps)                     -5.0 / -8.4 ps
   hold FF, func/capture   -9.1 ps, 18 endpoints                      -14.9 ps, 16
   hold FF, shift          -8.5 ps, 15 endpoints                      -11.1 ps, 14
   slew pins over          151 SS, 119 TT, 132 FF (worst 1.067 ns)    132 SS, 103 TT, 104 FF
   routing, placement, macros, grid, lvs, equiv, structure, drc   pass  pass

Own checks: scan shift simulation PASS (16 chains, 14,681 flops), utilization 54.0% (aspect 1.500), SLVT 16.6%
of 95,939 cells.

The worst path of each mode, corner and check (slack in ns, from the sign-off's setup.rpt and hold.rpt):

.. code-block:: text

   func     SS  setup   -0.2307  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     SS  hold     0.0068  u_rx_unpack.parsed_slot[46]$_DFF_P_ -> u_rx_unpack.tail[70]$_DFF_P_
   func     TT  setup   -0.0500  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     TT  hold     0.0000  u_tx_packer.entry_data[552]$_DFF_P_ -> u_tx_packer.entry_data[2728]$_DFF_P_
   func     FF  setup    0.0597  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     FF  hold    -0.0091  fab_tx_data[470] (input port clocked by lclk) -> u_tx_packer.entry_data[1494]$_DFF_P_
   shift    SS  setup    0.1292  u_clock_reset.u_occ_rclk.u_scan_en_sync.g_bit[0].u_sync_1 -> u_clock_reset.u_occ_rclk.u_sync_pulse
   shift    SS  hold     0.0068  u_rx_unpack.parsed_slot[46]$_DFF_P_ -> u_rx_unpack.tail[70]$_DFF_P_
   shift    TT  setup    0.3225  u_clock_reset.u_occ_rclk.u_scan_en_sync.g_bit[0].u_sync_1 -> u_clock_reset.u_occ_rclk.u_sync_pulse
   shift    TT  hold     0.0000  u_tx_packer.entry_data[552]$_DFF_P_ -> u_tx_packer.entry_data[2728]$_DFF_P_
   shift    FF  setup    0.4323  u_clock_reset.u_occ_rclk.u_scan_en_sync.g_bit[0].u_sync_1 -> u_clock_reset.u_occ_rclk.u_sync_pulse
   shift    FF  hold    -0.0085  u_tx_packer.entry_data[552]$_DFF_P_ -> u_tx_packer.entry_data[2728]$_DFF_P_
   capture  SS  setup   -0.2307  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  SS  hold     0.0068  u_rx_unpack.parsed_slot[46]$_DFF_P_ -> u_rx_unpack.tail[70]$_DFF_P_
   capture  TT  setup   -0.0500  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  TT  hold     0.0000  u_tx_packer.entry_data[552]$_DFF_P_ -> u_tx_packer.entry_data[2728]$_DFF_P_
   capture  FF  setup    0.0597  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  FF  hold    -0.0091  fab_tx_data[470] (input port clocked by lclk) -> u_tx_packer.entry_data[1494]$_DFF_P_

Diagnosis
---------

Hold passes at SS and TT for the first time since r16, and the worst miss at FF falls from 14.9 to 9.1 ps;
it is still on fabric inputs (fab_tx_data[470] into u_tx_packer.entry_data[1494]) and, in shift mode, on a scan
link inside the entry registers (entry_data[552] to entry_data[2728]/SI). The guard of 25 ps at SS does not
cover the FF corner on these paths, and the scan link has no new buffer above it. Setup moved the other way on
paths that the change did not touch: the worst path is the packer's plan_kind[3] into beat_data[158] at -230.7
ps (r19: -170.1 ps on the same pair of registers), and the sum of misses is the same (51.85 against 51.84 ns).
The ECO's full reroute gives these nets another route each time, and r18, r19 and r20 read -199.2, -170.1 and
-230.7 ps on the same placement with nearly the same edits; that spread, about 60 ps, is larger than any change to the ECO so far, so the
setup miss can only be judged over the route's variation until the packer's nets get a fixed preference in the
global route.
