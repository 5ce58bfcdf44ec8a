r33: the clock trunk rule at double spacing and minimum width
=============================================================

Reason
------

r31's sign-off failed DRC on 627 markers (M6.W.3 509, M7.W.3 30, M6.AUX.3 88) and the router check on 701
(spacing on M6 and M7, Rect_Only on M6), all on clock trunk nets: the rule clock_trunk gave them double width,
an even multiple of the minimum, which the deck bars (runs/r31-first-full-pass.rst).

Change and run
--------------

Commit c7e9ee1: create_ndr -name clock_trunk -spacing {M6:M7 *2}, the width left at the layers' minimum. Run:
`make signoff FLOW_THREADS=12 ROUTE_THREADS=14` in a clean clone at that commit, from r31's placement (r31's build
copied up to 6_place; the tree stage and all later ones ran again). It carries commit e5b6f37's ECO repair,
which r32 showed to cost setup and commit 0de6d00 takes out again. The tree stage started at 13:43 and the GDS
was written at 16:10, beside r31's sign-off and r32.

.. code-block:: text

                                        r33                        r31
   tree: setup at SS after repair       -126.3 ps (as r31)         -126.3 ps
   global route                         0 overflow, -143.3 ps,     0 overflow, -144.8 ps,
                                        rule on 773 nets (13 off)  rule on 773 nets (12 off)
   after the repair on global routes    -179.9 ps                  -102.1 ps
   detailed route, four passes          28,068, 4,056, 3,047, 95   31,748, 5,574, 3,995, 589
   ECO estimate: before / after swaps   -146.9 / -90.7 ps          -165.9 / -106.4 ps
   ECO hold cells removed / delay cells 40 / 511 + 42             36 / 677 + 31
   ECO route, four passes               28,654, 2,650, 1,506, 58   29,050, 2,653, 1,506, 95
   route repair                         one attempt, 0             one attempt, 0

Sign-off: SIGNOFF FAIL, 24 checks passing; failed slack and record, open clocks and electrical. The slack
check also failed three hold rows of its checkout's signoff/pending under which nothing fails any more (removed
since), and record compared against r26's hold and power figures (power 137.42 against 140.24 mW).

.. code-block:: text

   drc                  pass (r31: 627 markers on trunk nets)
   routing              pass (r31: 701 markers on trunk nets)
   setup/func, capture  SS   -87.0 ps on 200 endpoints, 4.39 ns in all (r31: -119.0 ps on 207, 4.41 ns);
                        TT +58.2, FF +115.8 ps
   hold, every mode     pass: +24.1 ps SS, +16.1 TT, +4.2 FF in func and capture, +2.3 FF in shift
                        (r31: +0.2 at FF)
   electrical           slew over 320 ps on 6 pins at SS and 17 at FF (r31: 12 and 20); worst 0.348 ns
                        at SS (_084269_/Y), 0.333 ns at FF (u_rx_front.crc_state[8]/SE)
   clocks               lclk port skew 44.56 ps at SS against 44.44 on one port register
                        (u_link_ctl.short_wake, early), TT and FF pass (r31: 46.1 ps on 22); clock slew passes
   ir                   VDD 2.14% (15.0 mV), VSS 2.18%
   sdc, constrained, exceptions: pass
   lvs, equiv, gatesim, bench, design, coverage, mutants, crossings, size, structure, rtl, placement,
   grid, power, corners, parasitics, macros: pass

Own scripts on the routed layout and signoff's parasitics:

.. code-block:: text

   clock_lclk  skew 106 / 92 / 85 ps at SS / TT / FF (limit 80), insertion 572 / 436 / 363 ps (350)
   clock_rclk  skew 48 / 38 / 37 ps, insertion 398 / 295 / 241 ps (350)
   clock_aclk  skew 13 / 11 / 10 ps, insertion 557 / 413 / 333 ps (420)
   utilization 52.1%, aspect 1.500; SLVT 17.5% of 92,598 cells
   idle power  13.8%: 11.001 mW idle against 79.690 mW at full load, TT
   scan shift  16 chains, 15,125 flops; OCC 11 captures; four-state 0 of 920 unknown; macro power passes

Setup at SS by endpoint group (sta.tsv of func/SS):

.. code-block:: text

    71  -87.0 ps  fab_tx_data -> u_tx_packer.entry_data
    35  -59.5 ps  u_tx_phy_out.stage_data -> crc_state
    35  -50.2 ps  u_tx_phy_out.stage_data -> phy_tx_data
    11  -29.0 ps  u_tx_phy_out.stage_data -> skid_data
    43  up to -52.5 ps: fab_tx_valid -> idle_count, short_wake, window_free, write_target, entry_valid, older
     5  -13.4 ps  fab_tx_header -> entry_header
     1   -4.9 ps  s_axi_awaddr -> u_csr_axi.counter

Worst path per mode and corner (sta.tsv, ns):

.. code-block:: text

   func     SS max  -0.0870  fab_tx_data[167] -> u_tx_packer.entry_data[167]/D
   func     SS min   0.0241  u_tx_packer.entry_data[1730]/QN -> u_rx_unpack.header_queue[1][1]/SI
   func     TT max   0.0582  fab_tx_valid -> u_link_ctl.idle_count[15]/D
   func     TT min   0.0161  u_rx_unpack.header_read[1]/QN -> u_rx_unpack.header_read[2]/SI
   func     FF max   0.1158  fab_tx_valid -> u_link_ctl.idle_count[15]/D
   func     FF min   0.0042  fab_tx_data[113] -> u_tx_packer.entry_data[1137]/D
   shift    SS max   0.2245  u_clock_reset.u_occ_lclk.u_sync_pulse/QN -> u_occ_lclk.u_pulse_gate.u_gate_cell/ENA
   shift    FF min   0.0023  fab_tx_data[113] -> u_tx_packer.entry_data[1137]/D
   capture  as func at every corner

Diagnosis
---------

The minimum-width rule routes clean against the deck. The global route's estimate after the repair read worse
than r31's (-179.9 against -102.1 ps), but the detailed route and ECO came out better (-87.0 against -119.0 ps
at sign-off), with one global route each; how much of the gain is the rule and how much the route's spread
between runs was not separated. The misses are the same two families as r31's: fabric inputs behind shared
root hold cells, and the transmit CRC.
