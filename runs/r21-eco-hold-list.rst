r21: delay cells on every endpoint within 10 ps of hold, test nets in the slew repair
=====================================================================================

The ECO stage and the stages after it of commit c3525ff, on r18's detailed route again (as r19 and r20; RTL
0a307fe; 14 threads for the ECO's route and the route repair). Sign-off ran in five groups on the final layout:
timing (corners, parasitics, slack, electrical, sdc, constrained, exceptions), lvs with equiv, structure and
frozen, layout (placement, macros, grid, routing, antenna), drc, and power with ir; then the idle power run and
the clocks item, whose result this record does not hold yet.

Cause and change
----------------

r20 missed hold at FF by 9.1 ps (18 endpoints) and slew on 151 pins at SS (runs/r20-eco-slew-hold.rst). Three
causes were read from its reports and the ECO's logs:

- eco_select.py listed for a delay cell only endpoints below 0 ps at some corner, and the misses at FF were
  endpoints that the probes had read at +0.3 ps (u_tx_packer.entry_data[1494]) or above 3 ps, the probes'
  listing limit. The probes now list endpoints below 10 ps and eco_select.py passes them all to the ECO
  (HOLD_LIST_PS), which puts an HB2 in front of each whose setup slack at SS is at least 60 ps.
- The hold guard below the slew repair's new buffers was 25 ps at SS, and entry_data[1494] had 35.7 ps at SS and
  -9.1 ps at FF: on these fabric inputs hold at FF lies about 45 ps below SS. The guard is now 50 ps.
- The worst slew pins (up to 1.07 ns) were the OCCs' and root gates' test-enable pins, the OCCs' shift selects
  and synchronizer inputs. The functional SDC holds test_mode, scan_en and the scan inputs by case analysis, and
  repair_design leaves a constant net alone, while sign-off checks slew in every mode. eco.tcl now lifts that
  case analysis while repair_design runs, as place.tcl did for scan_en.

The ECO's global route also routes the worst 3% of nets by setup slack first (-critical_nets_percentage 3).

Flow figures
------------

.. code-block:: text

                                       r21                       r20
   ECO probes: hold endpoints listed   238 below 10 ps            (below 3 ps only)
   ECO: hold cells removed, added      129, 220 (18 kept for      129, 18
                                       setup below 60 ps)
   ECO: repair_design, misses found    1,006 slew, 15 cap.        993 slew, 13 cap.
   ECO: repair_design, buffers         1,371 in 1,001 nets        1,348 in 988 nets
   ECO: delay cells below new buffers  22 (none kept for setup)   16
   ECO: after threshold swaps          -134.5 ps, 1,561           -136.2 ps, 1,624 (placement estimate on
                                                                  changed nets)
   ECO global route                    overflow 759               701
   ECO route, passes 1 to 4            40,581, 8,779, 7,755, 656  40,900, 8,690, 7,494, 492
   route repair                        one attempt: 635 to 0      DRT-1231 once, then 0

Sign-off
--------

.. code-block:: text

   check                   r21                                        r20
   setup SS, func/capture  -197.6 ps, 2,078 endpoints (49.55 ns)       -230.7 ps, 2,174 (51.85 ns)
   setup TT                -12.2 ps, 1 endpoint                       -50.0 ps, 2
   setup FF                pass (+96.0 ps)                            pass (+59.7 ps)
   output setup SS         -4.4 ps, 2 (fab_rx_header[2])              -0.35 ps, 1
   hold SS / TT            pass (+7.1 / +2.3 ps)                      pass (+6.8 / +0.03 ps)
   hold FF, func/capture   -4.5 ps, 9 endpoints (15.9 ps in all)      -9.1 ps, 18
   hold FF, shift          -3.9 ps, 8 endpoints                       -8.5 ps, 15
   slew pins over          153 SS, 124 TT, 117 FF (worst 0.662 ns)    151 SS, 119 TT, 132 FF (worst 1.067 ns)
   routing, placement, macros, grid, lvs, equiv, structure, drc   pass  pass
   power, IR               143.8 mW; 2.18% (15.2 mV)                  not run (r19: 143.8 mW, 2.18%)
   sdc, constrained, exceptions   pass                                not run (r19: pass)
   idle power (own script)  14.2%: 12.22 mW idle, 86.00 mW full load  not run (r18: 14.2%)

Own checks: scan shift simulation PASS (16 chains, 14,681 flops, final routed netlist), utilization 54.1%
(aspect 1.500), SLVT 16.5% of 96,170 cells. scripts/clock_report.tcl on the sign-off's parasitics:

.. code-block:: text

   clock  corner  skew (ps)  insertion (ps)   r19 skew / insertion
   lclk   SS      180        715              170 / 705
   lclk   TT      155        556              146 / 547
   lclk   FF      144        469              136 / 461
   rclk   SS       51        401               48 / 401
   rclk   TT       46        301               43 / 300
   rclk   FF       44        247               42 / 246
   aclk   SS       69        695               69 / 690
   aclk   TT       58        529               58 / 524
   aclk   FF       53        439               53 / 435

The earliest lclk sinks are the OCC's own five registers (u_clock_reset.u_occ_lclk.u_scan_en_sync and the pulse
counter, 535 ps at SS in r20's layout), about 65 ps ahead of the next; the latest are the packer's entry
registers (entry_data, 314 sinks at 680 ps or later in r20's layout, against a mean of 643 ps).

The worst path of each mode, corner and check (slack in ns, from the sign-off's sta.tsv):

.. code-block:: text

   func     SS  setup    -0.1976  u_tx_packer.plan_kind[2]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     SS  hold      0.0071  u_rx_unpack.parsed_slot[46]$_DFF_P_ -> u_rx_unpack.tail[70]$_DFF_P_
   func     TT  setup    -0.0122  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     TT  hold      0.0023  u_rx_unpack.parsed_slot[46]$_DFF_P_ -> u_rx_unpack.tail[70]$_DFF_P_
   func     FF  setup     0.0960  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   func     FF  hold     -0.0045  fab_tx_data[168] -> u_tx_packer.entry_data[1192]$_DFF_P_
   shift    SS  setup     0.2492  u_clock_reset.u_occ_lclk.u_sync_pulse -> u_clock_reset.u_occ_lclk.u_pulse_gate.u_gate_cell
   shift    SS  hold      0.0071  u_rx_unpack.parsed_slot[46]$_DFF_P_ -> u_rx_unpack.tail[70]$_DFF_P_
   shift    TT  setup     0.4127  u_clock_reset.u_occ_lclk.u_sync_pulse -> u_clock_reset.u_occ_lclk.u_pulse_gate.u_gate_cell
   shift    TT  hold      0.0023  u_rx_unpack.parsed_slot[46]$_DFF_P_ -> u_rx_unpack.tail[70]$_DFF_P_
   shift    FF  setup     0.5018  u_clock_reset.u_occ_lclk.u_sync_pulse -> u_clock_reset.u_occ_lclk.u_pulse_gate.u_gate_cell
   shift    FF  hold     -0.0039  u_tx_packer.entry_data[552]$_DFF_P_ -> u_tx_packer.entry_data[2728]$_DFF_P_
   capture  SS  setup    -0.1976  u_tx_packer.plan_kind[2]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  SS  hold      0.0071  u_rx_unpack.parsed_slot[46]$_DFF_P_ -> u_rx_unpack.tail[70]$_DFF_P_
   capture  TT  setup    -0.0122  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  TT  hold      0.0023  u_rx_unpack.parsed_slot[46]$_DFF_P_ -> u_rx_unpack.tail[70]$_DFF_P_
   capture  FF  setup     0.0960  u_tx_packer.plan_kind[3]$_SDFFE_PN0P_ -> u_tx_packer.beat_data[158]$_DFF_P_
   capture  FF  hold     -0.0045  fab_tx_data[168] -> u_tx_packer.entry_data[1192]$_DFF_P_

Diagnosis
---------

Slew: the clock and reset unit's pins are gone from the list (r20's worst five), so lifting the case analysis
served. What is left are logic nets of the packer whose final route is longer than the route that the ECO timed:
the select net _049468_ (one BUFx4f, ten OAI22 loads over 60 x 60 um) had 48 fF of wire in r18's detailed route,
on whose extraction repair_design saw no miss, and 73 fF after r20's full reroute, 0.61 to 0.66 ns at its far
loads in r20 and r21. Its driver's own slew is 0.20 ns; the far loads see the wire's RC.

Hold: the misses at FF halved (9.1 to 4.5 ps, 18 to 9 endpoints). Of the nine, one is a fabric input that the
ECO kept for setup (entry_data[1192], 8.3 ps at the probe and 31.9 ps of setup slack, under the 60 ps guard).
The rest (the scan links entry_data[552] to entry_data[2728]/SI and parsed_slot[46] to tail[70]/SI, and
register-file inputs u_rx_ebuf.u_ebuf_ram_4 and _5 wdata_in from u_rx_front.beat_data) had 10 ps of hold or
more at the probes, and read nearly the same in r20 and r21 (tail[70]/SI -1.36 ps in both). The sign-off's
extraction of r21's final layout and the ECO's own extraction (flow/eco_extract.tcl on the same database) agree
net for net (same total capacitance and resistance on all 97,426 nets), so the gap is not the extraction. The
path of tail[70]/SI has no cell between the two registers (33 ps at FF) and depends on the skew between a gated
and an ungated leaf of lclk: the launch clock arrives at 349 ps and the capture clock at 405 ps at FF. Since r18
the ECO's route took the wires off every net, the clock trees too, and routed them anew; their new wires were
taken to move these arrivals, and commit c9a1bac keeps the clock nets' wires in the ECO's route (run r22).

Correction (from run r22, runs/r22-make-signoff.rst): the clock wires are not the cause. In r21's final netlist
each of these scan links starts on a register whose QN net the ECO's repair_design split: a new buffer took the
register's logic loads (parsed_slot[46] with wire16998, parsed_slot[19] with wire17052, entry_data[552] with
load_slew17243), and the SI pin was left alone on a lightly loaded QN, faster than the ECO's probes had timed it.
The hold check after the slew repair looked only at the inputs that a new buffer drives. Commit ef6e352 extends
it to the inputs left on the split net.

Setup: -197.6 ps at SS on the same packer paths (plan_kind into beat_data), in the range of r18 to r20 (-170.1 to
-230.7 ps); the sum of misses is 49.55 ns against 51.8 ns. Routing the worst 3% of nets first in the ECO's global
route did not move the worst path out of that range.
