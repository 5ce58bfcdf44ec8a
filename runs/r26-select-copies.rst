r26: four copies of each slot-multiplexer select register
=========================================================

Reason
------

After r25's change (runs/r25-plan-select-decode.rst) the worst beat_data path at placement starts on a select
register, and five buffers carry that select to its 128 AND-OR loads: 482 ps of the path's 788 ps
(u_tx_packer.plan_data_select[81] to beat_data[504], +10.4 ps). The change holds each select in four copies,
one per 32-bit group of a slot (COPIES = 4 in rtl/tx_packer.sv), each driving its group's multiplexer: 480 select
flops in place of 120. Synthesis would fold equal registers into one, so flow/synth.tcl sets keep on the
registers named *_copy before the coarse synthesis (its log: "register copies kept"); the synthesized netlist
holds all 384 data and 96 header copies.

Placement trial
---------------

`make place FLOW_THREADS=3` on flow commit b2a8e3a with the changed RTL and synthesis script, against r25's
placement (`make signoff FLOW_THREADS=12` at commit b2a8e3a; r25's and its 4-thread trial's placements gave the
same repair figures, so placement does not depend on the thread count). Parasitics estimated from placement,
ideal clocks, func mode, read by an own report on 6_place.odb:

.. code-block:: text

                                        r25 (decoded selects)    r26 trial (four copies)
   worst setup, func, placement         -5.45 ps                 +6.27 ps
   TNS                                  -0.005 ns                0
   worst beat_data path                 +10.4 ps                 +254.7 ps
   worst plan-register input            +125.6 ps                +13.4 ps
   repair_design at placement           +7.4% area, 5,695        +1.7% area, 1,757
                                        buffers in 2,311 nets    buffers in 677 nets
   cells placed, sequential             93,385, 14,815           90,615, 15,175
   placed utilization                   51.5%                    49.2%
   projected routed utilization         58.6% (fails 54 +/- 4%)  55.9% (pass)

The worst path now ends on the copies' inputs: the planner's logic (entry_has_data[2] through 16 cells) and
then three buffers of wire (173 ps) that take the decoded select to the four copies, which sit apart, each by
its own loads. The function checks pass on the changed RTL (`make function`: lock, design, bench 16 of 16,
coverage, mutants).

Rebuild
-------

`make signoff FLOW_THREADS=12 ROUTE_THREADS=14` in a clean clone at commit 6ee81af (the RTL and synthesis
script of dd65e2b, and the aclk gate held FIRM in the tree stage), synthesis to GDS in 1 h 27 min (04:04 to
05:31). The placement repeats the trial's figures. The tree builder made no clone of the aclk gate (the tree
stage's own count: 0).

.. code-block:: text

                                        r26                       r22 (RTL 0a307fe, same thread counts)
   after the tree's repair, SS          setup -61.8 ps (28),      setup -77.7 ps, hold +8.6 ps
                                        hold -154.4 ps (aclk, two corners in one session)
   global-route overflow                424                       1,899
   after the repair stage               486; setup -34.3 ps       2,424
                                        (232 endpoints,
                                        u_link_ctl.idle_count[8])
   after the shift-mode stage           432                       2,477
   first detailed route, 4 passes       25,550, 3,580, 2,372, 60  438 after the fourth
   ECO probes: hold endpoints listed    439 below 10 ps           147
   ECO: hold cells removed, added       13, 439                   143, 145
   ECO: ties, repair_design             540 ties; 358 slew, 481   970 slew, 15 cap.; 1,335
                                        buffers in 357 nets       buffers in 963 nets
   ECO: setup at SS, its own parasitics before -148.5 ps (396),   after swaps -150.5 ps
                                        after repair_design
                                        -103.4 ps (342), after
                                        threshold swaps -30.6 ps
                                        (25)
   ECO: delay cells below new buffers   11                        39
   ECO route, 4 passes                  26,376, 2,309, 1,154, 55  41,908, 4,360, 2,645, 245
   route repair                         three attempts (DRT-1231  one attempt: 243 to 0
                                        twice, on net4145 and
                                        net4076): 0
   routed utilization, SLVT share       52.4%; 14.6% of 93,755    not measured
                                        cells

Sign-off
--------

`signoff run signoff/fpk.toml` on r26's final layout, every check (05:31 to 06:14), then the own scripts
(`make own-signoff`, to 06:27). Verdict: SIGNOFF FAIL: 24 passed; failed: slack, record; open: clocks,
electrical; not applicable: lock (the clone has no locked files beside it), frozen, antenna, rebuilt, levels,
faults.

.. code-block:: text

   slack      fail pending/output_setup/func/* and capture/*: nothing fails under the pending row: remove the row
              setup/func/SS    -103.31 ps  u_tx_phy_out.stage_data[181] to u_tx_phy_out.crc_state[18];
                               176 of 31,469 endpoints miss, by 5.39 ns in all (capture alike)
              hold/func/FF     -17.61 ps   u_rx_front.beat_data[67] to u_rx_ebuf.u_ebuf_ram_1 wdata_in[3];
                               10 of 31,371 endpoints, 0.069 ns in all (shift and capture alike)
              setup at TT and FF, hold at SS and TT, shift-mode setup: pass
   electrical slew over 320 ps: 54 pins at SS, 39 at TT, 37 at FF; worst u_rx_front.beat_data[269]/SE 0.390 ns
   clocks     clock slew at TT 150.99 ps on 40 of 15,175 pins (u_csr_axi.counter[29]/CLK); port skew passes:
              lclk 42.0 ps at SS against 44.4 (r18: 56.5), aclk 29.1 against 88.9, rclk 8.6
   record     cell area, setup slack, synthesized cells, timed endpoints and wire length off runs/signoff.csv,
              which held run r11's figures
   pass       size, structure, bench, design, coverage, crossings, equiv, mutants, gatesim, grid, placement,
              drc, lvs, power (137.6 mW), macros, parasitics, corners, rtl, constrained, exceptions, sdc,
              ir (VDD 2.15%, VSS 2.18%), routing, goals

Worst path per mode and corner (the sign-off's sta.tsv, setup "max", hold "min", in ns):

.. code-block:: text

   func     SS  max  -0.1033  u_tx_phy_out.stage_data[181]/QN -> u_tx_phy_out.crc_state[18]/D
   func     SS  min   0.0156  fab_tx_header[71] -> u_tx_packer.entry_header[189]/D
   func     TT  max   0.0850  fab_tx_valid -> u_link_ctl.idle_count[8]/D
   func     TT  min   0.0131  u_rx_front.beat_data[67]/QN -> u_rx_ebuf.u_ebuf_ram_1.u_macro/wdata_in[3]
   func     FF  max   0.1384  fab_tx_valid -> u_link_ctl.idle_count[8]/D
   func     FF  min  -0.0176  u_rx_front.beat_data[67]/QN -> u_rx_ebuf.u_ebuf_ram_1.u_macro/wdata_in[3]
   shift    SS  max   0.2268  u_clock_reset.u_occ_lclk.u_sync_pulse/QN -> u_occ_lclk.u_pulse_gate.u_gate_cell/ENA
   shift    SS  min   0.0111  fab_tx_header[71] -> u_tx_packer.entry_header[189]/D
   shift    TT  max   0.3958  (the same path as shift SS)
   shift    TT  min   0.0118  fab_tx_header[71] -> u_tx_packer.entry_header[189]/D
   shift    FF  max   0.4883  (the same path as shift SS)
   shift    FF  min  -0.0176  u_rx_front.beat_data[67]/QN -> u_rx_ebuf.u_ebuf_ram_1.u_macro/wdata_in[3]
   capture  as func at every corner

Own scripts:

.. code-block:: text

   clock_lclk  skew 76 / 58 / 49 ps, insertion 591 / 440 / 357 ps at SS / TT / FF   (r21: 180 / 155 / 144, 715 / 556 / 469)
   clock_rclk  skew 42 / 25 / 23 ps, insertion 401 / 294 / 238 ps
   clock_aclk  skew 50 / 50 / 50 ps, insertion 604 / 458 / 379 ps
   utilization PASS 52.4%, aspect 1.500
   slvt_share  PASS 14.6% of 93,755 cells
   scan_shift  PASS 16 chains, 15,125 flops
   occ_pulses  PASS 11 captures; four_state PASS 0 of 920 samples unknown
   idle_power  FAIL 12.071 mW idle against 79.839 mW at full load (15.1%, limit 15%)
   macro_power PASS 4.054 mW per replay SRAM, 6.197 to 6.209 mW per register file

Diagnosis
---------

Setup: the packer's plan-to-beat paths, the worst of every run up to r22, are gone from the misses. Of the 176
endpoints, 156 are the transmit CRC of tx_phy_out. On the worst, the launch clock reaches
u_tx_phy_out.stage_data[181] at 536 ps, through an inferred clock gate, a leaf buffer and a pad buffer
(clockpad_1_294269), and the capture clock reaches crc_state[18] at 479 ps on the ungated tx leaf: 57 ps of the
miss; the register's QN drives 19.6 fF from an SDFHx1 (168 ps, 252 ps of slew), and nine XOR levels follow. The
ECO's own timing of its edit read -30.6 ps at SS on 25 endpoints before its route; what its route and the
extraction changed was not traced. The rest: 12 u_link_ctl.idle_count endpoints from fab_tx_valid (-15.2 ps), 6
fabric inputs into the packer's entry registers (-24.7 ps), one u_rx_front endpoint and one clock-gate enable.

Hold: all ten misses are register-file data inputs from u_rx_front.beat_data at FF. On the worst the ECO's slew
repair buffered the net (wire12596, a new BUFx6f) and upsized its inverter; the probe on the first route had read
+25.4 ps, above the 10 ps listing margin, and the hold check after the repair guards 50 ps at SS, where these
paths pass. The register files' hold time comes from a typical-only view, so FF lies furthest below SS on their
inputs. Commit eb09f87 probes every macro data input below 40 ps and puts a delay cell on those below 30 ps
(run r27).

Slew: 54 pins at SS against r22's 87; 34 are scan-enable pins (30 u_csr_axi.counter, 4 u_rx_front.beat_data),
the rest buffer, hold-cell and logic pins; not traced further.

Idle power: the full-load standard-cell power fell from 86.0 mW (r21) to 79.8 mW with the select copies' smaller
buffer trees; the idle figure, clock trees and leakage, stayed at 12.1 mW, so the ratio rose past 15%.

Record
------

The record check failed because runs/signoff.csv held r11's figures. It was renewed by
`signoff run signoff/fpk.toml --only size,placement,routing,slack,constrained,record --record` on r26's layout,
with the output-setup pending rows removed.
