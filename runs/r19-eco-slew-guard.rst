r19: hold cells above nets that the ECO's slew repair buffers stay
==================================================================

The ECO stage and the stages after it of commit 649135b, on r18's detailed route (9_route.odb of r18, copied;
RTL 0a307fe; 14 threads for the ECO's route and the route repair). Sign-off ran in groups on the final layout,
each with its own folder: timing (corners, parasitics, slack, electrical, sdc, constrained, exceptions), lvs with
equiv and structure, layout (placement, macros, grid, routing, antenna), drc, and power with ir. The idle power
run and the clocks item were not run on r19; their figures stay r18's.

Cause
-----

r18's hold misses (runs/r18-eco-full-reroute.rst): eco_select.py removed the hold cell ahead of
fab_tx_data[423]'s port buffer on 164 ps of probed hold slack at FF, 200 ps of it the wire delay of the port
buffer's 77.5 fF net, which the ECO's repair_design then buffered.

Change (flow/eco_probe.tcl, flow/eco_select.py)
-----------------------------------------------

The probe writes, at the slow corner, the worst slew at each buffer's loads; the selection keeps a hold cell
when a net at or below it in its buffer tree has a load over 288 ps (the SDC's 320 ps less repair_design's 10%
margin). tests/test_eco_select.py has two new cases for it.

Flow figures
------------

.. code-block:: text

                                       r19                       r18
   ECO: hold cells removed             129 (13 kept for slew)    142
   ECO: delay cells for hold           18                        18
   ECO: after threshold swaps          -136.2 ps, 1,624 (placement estimate on changed nets)
   ECO: changed cells                  908 flavour only, 2,488 new, resized or moved; 1,925 nets changed
   ECO global route                    overflow 749              757
   ECO route, passes 1 to 4            41,154, 8,715, 7,454, 471 41,013, 8,704, 7,444, 750
   route repair, iterations 0 to 8     456, 456, 456, 300, 79, 56, 44, 44, 0 (16 min 5 s), no DRT-1231

Sign-off
--------

.. code-block:: text

   check                   r19                                        r18
   setup SS, func/capture  -170.1 ps, 2,146 endpoints (51.84 ns)       -199.2 ps, 2,097 (48.2 ns)
   setup TT                pass (+19.8 ps)                            -12.0 ps, 1
   setup FF                pass (+103.2 ps)                           pass
   shift setup, outputs    pass                                       pass
   hold SS / TT / FF, func -5.0 / -8.4 / -14.9 ps on 1 / 1 / 16        -28.7 / -29.6 / -34.6 ps on 8 / 7 / 26
   hold SS / TT / FF, shift -1.1 / -4.8 / -11.1 ps on 1 / 1 / 14       -25.1 / -26.2 / -30.0 ps on 4 / 5 / 20
   slew pins over          132 SS, 103 TT, 104 FF (worst 1.087 ns)    135 SS, 87 TT, 83 FF
   capacitance             pass                                       pass
   routing, placement, macros, grid   pass                            pass
   lvs, equiv, structure   pass                                       pass
   drc                     pass (94 of 468 windows)                   pass
   power, ir               143.8 mW at TT; VDD 2.18%, VSS 2.18%       143.7 mW; 2.17%, 2.18%
   sdc, constrained, exceptions  pass (about 62 minutes)              pass

Own checks: scan shift simulation PASS (16 chains, 14,681 flops), utilization 54.0% (aspect 1.500), SLVT 16.6%
of 95,923 cells, macro power PASS (10 macros). scripts/clock_report.tcl on the sign-off's parasitics: lclk skew
170 / 146 / 136 ps and insertion 705 / 547 / 461 ps at SS / TT / FF; rclk 48 / 43 / 42 and 401 / 300 / 246;
aclk 69 / 58 / 53 and 690 / 524 / 435.

The worst path of each mode, corner and check (slack in ns, from the sign-off's setup.rpt and hold.rpt):

.. code-block:: text

   func     SS  setup   -0.1701  u_tx_packer.plan_kind[2]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     SS  hold    -0.0050  fab_tx_data[420] (input port clocked by lclk) -> u_tx_packer.entry_data[420]$_DFF_P_
   func     TT  setup    0.0198  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     TT  hold    -0.0084  fab_tx_data[420] (input port clocked by lclk) -> u_tx_packer.entry_data[420]$_DFF_P_
   func     FF  setup    0.1032  fab_tx_data[414] (input port clocked by lclk) -> u_tx_packer.entry_data[2974]$_DFF_P_
   func     FF  hold    -0.0149  fab_tx_data[420] (input port clocked by lclk) -> u_tx_packer.entry_data[420]$_DFF_P_
   shift    SS  setup    0.1371  u_clock_reset.u_occ_rclk.u_scan_en_sync.g_bit[0].u_sync_1 -> u_clock_reset.u_occ_rclk.u_sync_pulse
   shift    SS  hold    -0.0011  fab_tx_data[420] (input port clocked by scan_clk) -> u_tx_packer.entry_data[420]$_DFF_P_
   shift    TT  setup    0.3276  u_clock_reset.u_occ_rclk.u_scan_en_sync.g_bit[0].u_sync_1 -> u_clock_reset.u_occ_rclk.u_sync_pulse
   shift    TT  hold    -0.0048  fab_tx_data[420] (input port clocked by scan_clk) -> u_tx_packer.entry_data[420]$_DFF_P_
   shift    FF  setup    0.4356  u_clock_reset.u_occ_rclk.u_scan_en_sync.g_bit[0].u_sync_1 -> u_clock_reset.u_occ_rclk.u_sync_pulse
   shift    FF  hold    -0.0111  fab_tx_data[420] (input port clocked by scan_clk) -> u_tx_packer.entry_data[420]$_DFF_P_
   capture  SS  setup   -0.1701  u_tx_packer.plan_kind[2]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  SS  hold    -0.0050  fab_tx_data[420] (input port clocked by lclk) -> u_tx_packer.entry_data[420]$_DFF_P_
   capture  TT  setup    0.0198  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  TT  hold    -0.0084  fab_tx_data[420] (input port clocked by lclk) -> u_tx_packer.entry_data[420]$_DFF_P_
   capture  FF  setup    0.1032  fab_tx_data[414] (input port clocked by lclk) -> u_tx_packer.entry_data[2974]$_DFF_P_
   capture  FF  hold    -0.0149  fab_tx_data[420] (input port clocked by lclk) -> u_tx_packer.entry_data[420]$_DFF_P_

Diagnosis
---------

The worst hold miss, fab_tx_data[420] into u_tx_packer.entry_data[420], kept its hold cell (hold10558,
BUFx4_ASAP7_75t_SL), but the ECO's repair_design buffered the port buffer's net (wire17295, BUFx16f) as in r18,
and the wire delay that the probes had counted went with it. Keeping the hold cells is therefore not enough:
the paths below every net that repair_design buffers need their hold timed again after the repair, at the fast
corner, and a delay cell where it then misses. The worst setup path is unchanged (the packer's plan registers
into beat_data[158]); 49 more endpoints miss at SS than in r18, by 3.6 ns more in all, and TT now passes.
