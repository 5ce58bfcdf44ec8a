r31: synthesis to sign-off on the flow of r30 (trunk rule kept, M6 and M7 at full capacity)
==========================================================================================

Run
---

`make signoff FLOW_THREADS=12 ROUTE_THREADS=14` in a clean clone at commit f7be390 (RTL of 5c5b59b, the flow of
r30, whose machine was replaced in the detailed route). Synthesis to GDS took 1 h 56 min; sign-off and the own
scripts ran after it, beside two other runs, for 3 h 18 min in all.

.. code-block:: text

                                        r31                        r26
   setup at SS after placement          -23.1 ps                   +6.3 ps
   after the tree's repair (SS / FF)    -126.3 / hold -160.7 ps    -59.5 ps
                                        (two-corner session)
   after global route                   -144.8 ps, 0 overflow,     424 overflow
                                        rule on 773 trunk nets
   after the repair on global routes    -102.1 ps                  (486 overflow)
   detailed route, four passes          31,748, 5,574, 3,995, 589  60 after the last
   ECO: before / after repair_design /  -165.9 / -124.2 / -106.4   
        after the threshold swaps       ps at SS (estimate)
   ECO: hold cells removed, delay cells 36 removed, 677 + 31 added
   ECO route, four passes               29,050, 2,653, 1,506, 95   55
   route repair                         one attempt, 0             0
   cells placed (sign-off)              92,674                     93,755
   synthesized cells                    79,565                     80,188

Sign-off: SIGNOFF FAIL, 22 checks passing; failed routing, drc, slack and record; open clocks and electrical.

.. code-block:: text

   setup/func, capture  SS   -119.0 ps on 207 endpoints, 4.41 ns in all; TT +47.2, FF +110.0 ps
   setup/shift          pass at every corner (+223.7 ps at SS)
   hold, every mode     pass at every corner: +21.6 ps SS, +13.7 TT, +0.2 FF
                        (r26: -17.6 ps at FF on ten register-file inputs)
   drc                  M6.W.3 509, M7.W.3 30, M6.AUX.3 88: the trunk rule's double width
   routing              Metal_Spacing M6 194, M7 108, Rect_Only M6 399: trunk nets against
                        their neighbours, the same rule
   electrical           slew over 320 ps on 12 pins at SS and 20 at FF (r26: 54 and 37);
                        worst 0.355 ns at SS (_094527_/A), 0.338 ns at FF (u_rx_front.crc_state[8]/SE)
   clocks               clock slew passes (r26: 151 ps at TT on aclk registers); lclk port skew
                        46.1 ps at SS, 45.8 TT, 46.5 FF against 44.4 (u_tx_packer.entry_data[1334])
   record               hold recorded as -17.6 ps (r11's figures in runs/signoff.csv); now +0.2
   ir                   2.18% (15.2 mV) at 137.5 mW
   lvs, equiv, gatesim, bench, coverage, mutants, crossings, placement, grid, macros, power: pass

Own scripts on the routed layout and signoff's parasitics:

.. code-block:: text

   clock_lclk  skew 115 / 100 / 93 ps at SS / TT / FF (limit 80), insertion 582 / 445 / 371 ps (350)
   clock_rclk  skew 49 / 42 / 41 ps, insertion 401 / 301 / 246 ps (350)
   clock_aclk  skew 14 / 13 / 13 ps, insertion 560 / 415 / 335 ps (420)
   utilization 52.2%, aspect 1.500; SLVT 17.6% of 92,674 cells
   idle power  13.8%: 11.018 mW idle against 79.749 mW at full load, TT (r26: 15.1%)
   scan shift  16 chains, 15,125 flops; OCC 11 captures; four-state 0 of 920 unknown
   macro power each register file 6.20 mW, each replay SRAM 4.05 mW

Worst path per mode and corner (sta.tsv, ns):

.. code-block:: text

   func     SS max  -0.1190  fab_tx_data[310] -> u_tx_packer.entry_data[310]/D
   func     SS min   0.0216  u_tx_packer.entry_data[2379]/QN -> u_rx_unpack.header_queue[2][106]/SI
   func     TT max   0.0472  fab_tx_data[310] -> u_tx_packer.entry_data[310]/D
   func     TT min   0.0137  u_tx_phy_out.crc_state[52]/QN -> u_tx_phy_out.skid_data[422]/SI
   func     FF max   0.1100  fab_tx_valid -> u_link_ctl.idle_count[11]/D
   func     FF min   0.0002  u_tx_packer.beat_data[211]/QN -> u_tx_replay.u_replay_ram_0.u_macro/wd_in[211]
   shift    SS max   0.2237  u_clock_reset.u_occ_lclk.u_sync_pulse/QN -> u_occ_lclk.u_pulse_gate.u_gate_cell/ENA
   shift    SS min   0.0194  fab_tx_header[18] -> u_tx_packer.entry_header[259]/D
   shift    FF min   0.0002  (the path of func FF)
   capture  as func at every corner

Diagnosis
---------

Setup at SS, by endpoint group (sta.tsv of func/SS):

.. code-block:: text

   103  -119.0 ps  fab_tx_data -> u_tx_packer.entry_data
    33   -86.4 ps  u_tx_phy_out.stage_data -> crc_state
    29   -87.3 ps  u_tx_phy_out.stage_data -> phy_tx_data
     8   -67.6 ps  u_tx_phy_out.stage_data -> skid_data
    16   -62.3 ps  fab_tx_valid -> u_link_ctl.idle_count
    12   -36.6 ps  fab_tx_header -> u_tx_packer.entry_header
     6   up to -40.8 ps: fab_tx_valid -> window_free and short_wake, rx_front, tail

The fabric inputs carry their hold cells at the root of each port's fanout. fab_tx_data[310] passes hold9836 and
hold5347 (HB4xp67, shared by all six entry registers it loads), then its port buffer and hold5348 (shared by
three): 405 ps of its 443 ps at SS. Hold at FF is 52.7 ps on entry_data[1846], the tightest load, but 106.7 ps on
entry_data[310] and [822], the loads that miss setup; the ECO's probes read 48.5 ps through the shared cells and
69.4 ps through hold5348 (whose loads include entry_data[1334] at 73.4 ps in sign-off), so none could go with
15 ps of hold left. Delay on the branches that need it, in place of the shared root, would take about 100 ps
off the setup-critical loads; the ECO does not yet move hold cells.

The CRC paths start at stage_data and crc_state, whose SDFHx1 outputs fan out over the tx_phy_out strip on the
east edge: after the repair on global routes, u_tx_phy_out.crc_state[22]'s QN drove 47.6 fF (an XNOR 73 um
away) at 528 ps of slew, and the ECO's repair_design then buffered such nets.

Hold passes at every corner since the delay cells on listed macro inputs (eb09f87, 74c53c3); its 0.2 ps at FF is
on a replay SRAM input. The trunk rule's double width (cts.tcl since r29) breaks the deck's width and bend rules
and the router check's spacing on M6 and M7: commit c7e9ee1 makes it double spacing at the minimum width (r33).

lclk's skew rose from 76 ps (r26) to 115 ps at SS: its earliest register is u_link_ctl.counter_add[22] (467 ps),
whose paths into u_csr_axi.counter (aclk) missed setup on the tree (-75 ps after the repair on global routes), so
clock_balance.tcl's cap (since 279c02b) gave its leaf no pad; the latest is entry_data[1334] (582 ps), which is
also the register over lclk's port skew. Clock slew now passes, since the leaf buffers moved onto their pins
(clkbuf_4_7_0_net1209_regs by 59.4 um). Idle power passes since the receive input register's load enable
(5c5b59b). The route (1,271 mm of wire, 701 router markers in sign-off's own check, all on trunk nets) and the
function checks are otherwise clean.
