r11: a larger core, a denser top grid, shift-mode repair and the idle fix
=========================================================================

The RTL of commit 0a307fe and the flow of commit 4b944d7, from synthesis to GDS with 8 threads a stage (14 for
detailed route). Every change answers a miss of run r09's sign-off.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - r09 miss
     - Change
   * - Idle power 24.0% against 15%
     - rx_front's input register loads zeros while ``phy_rx_valid`` is low (commit 0a307fe, with its reason). The
       function checks pass on it (``make function``: lock, design, bench, coverage, mutants).
   * - Utilization 58.4% routed, 82,705 router violations where the placement was densest
     - Core 168.48 x 252.72 um (+9.5%); the CI placement check holds the projected routed utilization.
   * - IR 8.79% VDD, 9.72% VSS
     - M8 and M9 straps every 10.8 um per rail (was 21.6); bumps fed over 16 um pads, two straps each
       (scripts/bump_sources.py).
   * - 32 scan ports without a port buffer
     - place.tcl buffers scan_in and scan_out by hand.
   * - Setup -199.7 ps on fabric inputs behind weak delay cells
     - flow/hold_cells.tcl moves every delay cell more than 20 um from its loads to their centre.
   * - Shift hold -124 ps, removal -115 ps, setup -86 ps
     - A new stage, 8_shift (flow/shift_repair.tcl), repairs in shift mode on the global routes.
   * - Router capped at two passes
     - Three passes.

Trials before the run
---------------------

The shift-mode stage on r09's 8_repair database (4 threads):

.. code-block:: text

   shift mode before repair, slow: setup -10.3 ps, hold -120.6 ps
   shift mode before repair, fast: setup 472.7 ps, hold -80.7 ps
   [INFO RSZ-0046] Found 241 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 339 hold buffers.
   shift mode after repair, slow: setup 96.0 ps, hold 11.6 ps
   shift mode after repair, fast: setup 483.5 ps, hold 5.1 ps

The worst shift-mode paths before it were ``arst_n`` and ``rrst_n`` into the reset synchronizers' clear pins
(-74 and -40 ps at FF), ``scan_in`` ports straight into a chain's first flop (-81 ps) and crossings into a
synchronizer's first stage, which is not a scan flop and so keeps its data arc in shift mode (-70 ps).

In r11's first attempt the register files had M6 straps of their own (2.7 um pitch). They replaced the core's M6
over the macros, and the two outer columns of the elastic buffer, which no M7 strap crosses, lost VDD: the CI
rehearsal of that commit failed in its grid check (``CHECK FAIL: VDD: PSM-0069`` on u_ebuf_ram_0, 3, 4 and 7),
and so did an IR trial. The M6 straps were taken out (commit 4b944d7) and the run restarted from the grid.

An IR trial on the placed database (6_place, r11's grid and bump sources), with the power per instance of r09's
IR run (names that synthesis kept; 113 mW of r09's 138 mW found an instance), drew 2.07% (VDD) and 2.09% (VSS),
the worst at the inner register files ``u_ebuf_ram_5`` and ``_1``, against r09's 8.79% and 9.72%. The sign-off run
below is the figure.

Placement and tree
------------------

.. code-block:: text

   global placement   Design area 20074 um^2 47% utilization.
   detailed placement ports buffered by hand: 34
                      worst slack max -24.48, tns max -248.76
                      Design area 21596 um^2 51% utilization.
   scan reorder: 14681 flops, 1876 links between leaves, 29 unloaded buffers removed
   after the tree, slow: setup -182.0 ps, hold -249.6 ps
   after the tree, fast: setup 153.8 ps, hold -172.6 ps
   hold repair: HB4xp67 3,636 in the database; hold cells moved next to their loads: 312
   after repair, slow: setup -37.0 ps, hold -16.4 ps
   after repair, fast: setup 173.7 ps, hold -122.4 ps
   Design area 22611 um^2 53% utilization.

The stitched placement reads 47.1% placed and 53.4% projected in the CI check. Global placement ended its
routability loop at once (weighted congestion 0.996 against a target of 1.01). The hold misses left at FF are
again lclk into the aclk counters of ``u_csr_axi``, whose generated clock takes the slow corner's latency when
both corners share a session.

Global route
------------

.. code-block:: text

   M2              938186        444290           47.36%             4 /  0 / 163
   M3             1273939        789453           61.97%             1 /  4 / 36
   M4              981290        409437           41.72%             3 /  0 / 265
   M5             1015451        489798           48.23%             1 /  4 / 33
   M6              722979        290754           40.22%             4 /  1 / 509
   M7              729563        197516           27.07%             1 /  2 / 313
   Total          5661408       2621248           46.30%            14 / 11 / 1319
   congestion map, overflow per region of 42.1 x 42.1 um, total 784
     y 212.8:      0      0      3     14
     y 170.6:      1    175      0     51
     y 128.5:      5    162      0      0
     y  86.4:      0    150      0      0
     y  44.3:      0    138     13      0
     y   2.2:      0     43     29      0
   after global route, slow: setup -244.0 ps, hold -22.2 ps
   after global route, fast: setup 127.9 ps, hold -122.9 ps

The overflow fell from 2,368 (r09) to 1,319, at most 4 in a gcell, but not to r10's 1,032 on a smaller core:
it now lies in one column 42 to 84 um from the west edge over the whole height, largely on M6 and M7, where
the clock nets route. The worst setup path is inside the packer (``plan_quarter`` into ``beat_data``, -244 ps).

Repair on global routes
-----------------------

.. code-block:: text

   before repair, slow: setup -244.0 ps, hold -22.2 ps
   before repair, fast: setup 127.9 ps, hold -122.9 ps
       final |  6 | 1263 | 176 |  1 | 72 | +0.1% | -51.597 | -48553.7 | -234.1 | 68 | fab_rx_header[4]
   [INFO RSZ-0046] Found 690 endpoints with hold violations.
       final |  3 |    1 |   0 | +0.2% | -116.953 | -6227.974 | u_csr_axi.counter[37]$_SDFF_PP0_/D
   hold cells moved next to their loads: 458
   after repair, slow: setup -53.1 ps, hold -7.3 ps
   after repair, fast: setup 183.5 ps, hold -115.8 ps
   tns max -1534.07
   Design area 22682 um^2 53% utilization.

Against r09 (-142.8 ps after this stage) the hold step no longer gives the setup repair back: with each delay cell
beside its loads, the worst setup paths after the stage are lclk into the aclk counters and read data of
``u_csr_axi`` (-53.1, -52.4 and -49.6 ps), not fabric inputs.

Repair in shift mode
--------------------

.. code-block:: text

   shift mode before repair, slow: setup 12.2 ps, hold -182.6 ps
   shift mode before repair, fast: setup 482.5 ps, hold -139.8 ps
   shift mode after repair, slow: setup 12.2 ps, hold 15.1 ps
   shift mode after repair, fast: setup 482.5 ps, hold 5.0 ps
   tns max 0.00, tns min 0.00
   Design area 22781 um^2 54% utilization.

Where lclk's insertion comes from
---------------------------------

On the tree stage's database (7_cts, SS, placement parasitics, one corner in the session), the latest lclk
register is on the ungated branch, and the earliest at 360.6 ps:

.. code-block:: text

   360.62         network latency u_link_ctl.refresh_count[9]$_DFF_P_/CLK
           642.40 network latency u_link_ctl.idle_count[6]$_DFF_P_/CLK
        22.88  911.78 ^ lclk (in)
        32.27  990.29 ^ u_clock_reset.u_occ_lclk.u_pulse_gate.u_gate_cell/GCLK (ICGx4_ASAP7_75t_L)
        41.40 1031.69 ^ u_clock_reset.u_occ_lclk.u_clock_mux.u_mux_cell/Y (AO22x2_ASAP7_75t_L)
        23.47 1055.16 ^ delaybuf_65_lclk/Y (BUFx16f_ASAP7_75t_L)
        ...   (delaybuf_66 to delaybuf_76, 17.4 ps each)
        17.60 1264.24 ^ clkbuf_regs_1_lclk/Y (BUFx16f_ASAP7_75t_L)
        89.35 1438.20 ^ clkbuf_leaf_23_lclk_free_regs/Y (BUFx16f_ASAP7_75t_L)

The tree builder delays the ungated registers by twelve buffers (about 210 ps) so that they meet the gated
branches, which pass the root gate, an inferred gate and their own subtrees. lclk's insertion is therefore set
by the depth of the gated branches, and cutting the delay chain alone would only move the skew. The next tree
should give the gated branches fewer levels (root gates nearer their sinks' centre, the inferred gates merged
into the root gates where they share an enable) before the delay chain can shrink.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 165265.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   4558      0   2315      0    346      0    198      0
   EOL                  0   5928      0   5859      0   2400      0    712      0    110      0     19
   Metal Spacing      735   4161      0   9506      0   1936      0    720      0    219      0     28
   Short                0  20655   2132  19334    336   6356    241   2360     59    862     11     81
   eolKeepOut           0  25941      0  19353      0  14515      0   4232      0    608      0     63
   [INFO DRT-0267] cpu time = 08:01:31, elapsed time = 00:44:47, memory = 18672.14 (MB), peak = 20298.16 (MB)

The initial pass left more violations than r09's (165,265 against 139,475) on a core 9.5% larger and at 53%
utilization instead of 58%, so the density of the placement is not what the router trips on. The violations sit
on M2 and M3 (shorts and end-of-line keep-outs, 40,000 and 45,000) and M4, where the global router was told
that 75% of each layer's tracks are usable (``set_global_routing_layer_adjustment M2-M7 0.25``): its guides
ask the lower layers for more than the detailed router can give beside the cells' pins. The next run should
derate M2 and M3 more than the layers above (``signoff help closing`` reports that adjustments of 0.6 and 0.45
on the two lowest routing layers halved detailed routing on other kits) and judge the change at global route, by overflow and by the guides'
use of M2 and M3, before routing in detail.

The two repair passes that followed did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 165265.
   [INFO DRT-0199]   Number of violations = 118317.
   [INFO DRT-0199]   Number of violations = 119491.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   3629      0   3213      0    409      0    303      0
   EOL                  0   3284      0   4368      0   2463      0   1185      0    282      0     65
   Metal Spacing      571   2363      0   7041      0   1762      0   1057      0    317      0     65
   Short                0  10871   1216  11300    259   6787    320   2712     76   1122     55    118
   eolKeepOut           0  13485      0  14208      0  15758      0   6574      0   1590      0    213
   [INFO DRT-0267] cpu time = 22:36:10, elapsed time = 01:58:08, memory = 19532.52 (MB), peak = 22748.07 (MB)
   Total wire length = 1493221 um.
   Total number of vias = 1508409.

After the first repair pass the router's DRC report puts the violations in one column, x 20 to 80 um from
y 100 to 220 um (up to 7,700 in a 20 um square at x 60 to 80, y 100 to 120), the same column in which the global
route overflowed, and around the elastic buffer's inner columns (x 60 to 100, y 60 to 80). r09 had its worst
squares further east, along the replay pair (x 80 to 100 and 140 to 160, y 140 to 200). The third pass left
as many violations as the second (119,491 against 118,317), so more passes of this router on these guides would
not have cleared the route; the guides themselves have to change first.

Fill, GDS and picture
---------------------

Fill, GDS and the picture as in r09; the router left no antenna violation (``Found 0 net violations``).

.. image:: r11-routed.png

Next run
--------

- Global route: derate M2 and M3 more than the upper layers, and judge the change by the overflow and the
  guides' use of M2 and M3 at global route before any detailed route.
- Placement: the worst 20 um square of the router's report (x 60 to 80, y 100 to 120 um) holds 1,592 cells at
  67% density on the routed layout against 54% over the core: the packer's slot multiplexers (OAI22, OA33,
  OA22, OR4, AND4) and 502 buffers that repair added there. A square of the same size at x 120 to 140 holds
  46%. The packer's multiplexer cells need padding or a lower target density of their own, so that repair's
  buffers do not fill the gaps that global placement left.
- Clock tree: fewer levels on lclk's gated branches, so that the ungated branch needs fewer delay buffers.
- Hold: the lclk-to-aclk hold misses at FF in the flow come from two corners in one session; time that crossing
  with one corner loaded.

Why the fabric inputs still miss setup
--------------------------------------

Sign-off's worst setup path at SS is again a fabric input, now with its three delay cells beside their loads
(wires of 2 to 4 fF), so the cells' own delay is the cost:

.. code-block:: text

   0.4450    0.9684 v input external delay
   0.0037    0.9720 v fab_tx_data[382] (in)
   0.1224    1.0945 v hold14821/Y (HB4xp67_ASAP7_75t_R)
   0.1438    1.2383 v hold9628/Y (HB4xp67_ASAP7_75t_R)
   0.0588    1.2971 v input322/Y (BUFx4_ASAP7_75t_L)
   0.1647    1.4637 v hold13305/Y (HB4xp67_ASAP7_75t_R)
             -0.19465 ns slack at SS

The same path at FF, one corner in the session, on sign-off's FF parasitics: the port's budget counts from the
reference register ``u_tx_packer.fresh_entry[0]`` (239 ps), while the entry registers that this port feeds are
clocked up to 82 ps later (``entry_data[894]`` at 321.6 ps). The first two delay cells (92 ps at FF) are what
keep hold there (+44 ps); at SS the same cells take 266 ps. The padding follows lclk's skew among the packer's
entry registers, and the delay cells' SS-to-FF ratio (about 2.7) turns it into setup loss. The cure is the skew,
not the choice of cell (DR-16, own:clock_lclk).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the routed layout (started after the detailed route, about 03:54).

.. code-block:: text

   FAIL  slack        61 of 68 items passed, 2424 s
        fail setup/func/SS: -0.19465 ns (at least 0), fab_tx_data[382] to u_tx_packer.entry_data[2430]$_DFF_P_/D;
             1188 of 30582 endpoints miss, by 36.53 ns in all
        fail hold/func/FF: -0.004881 ns (at least 0), u_rx_front.beat_data[14]$_DFF_P_/QN to
             u_rx_ebuf.u_ebuf_ram_0.u_macro/wdata_in[14]; 5 of 30484 endpoints miss, by 0.01036 ns in all
   FAIL  ir           2 of 3 items passed, 5676 s
        fail pending/*: nothing fails under the pending row fpk:ir: remove the row
   Percentage drop  : 2.10 %   (VDD, 140 mW)
   Percentage drop  : 2.13 %   (VSS)

Setup at TT and FF, shift-mode setup and removal now pass (r09: -11.5 ps at TT, -86 ps and -115 ps in shift),
and hold misses by 4.9 ps on five endpoints instead of 124 ps. The static drop meets 3% on both rails (r09:
8.79% and 9.72%); its pending row is removed. The shift-mode pending rows for removal and setup are removed too.

The rest of the run, as far as it had reported (the routing check was still going through its tiles):

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 924 s
        fail shorts: 1036 shorts: VDD to VSS to _000949_ to _001075_, _022628_ to fab_rx_credit[3], ...
   OPEN  drc          3 of 19 items passed, 1412 s
        fail rule/M4.S.2: 2652 of 'Min. horizontal spacing between M4 : 40nm' at (83.72, 85.16) in fpk, ...
        fail rule/M5.S.2: 1283 ...   fail rule/M4.AUX.3: 718 ...   fail rule/M4.S.1: 598 ...
   OPEN  electrical   10 of 19 items passed, 2417 s
        fail slew/func/SS: 1883 pins over; worst u_clock_reset.u_aclk_reset_sync.u_sync_clear_1/RESETN 22.92 ns
   OPEN  clocks       18 of 27 items passed, 8532 s
        fail port_skew/func/SS/lclk: 0.086146 ns (at most 0.044445), u_link_ctl.idle_count[11]$_DFF_P_/CLK at
             0.5686, mean 0.4824; 16 of 5111 port registers over
        fail slew/func/TT: 126.36 ps (at most 60), u_link_ctl.refresh_due$_SDFFE_PP0P_/CLK; 12 of 14731 pins over
   PASS  grid, macros, corners, parasitics, power, sdc, constrained, exceptions, placement, and every function
         and logic check (design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings)

Own checks on the routed layout (scripts run by hand with the sign-off run's parasitics while it finished):

.. code-block:: text

   utilization PASS 53.5% within 54 +/- 3 points, aspect 1.500 within 1.4 to 1.6
   slvt_share PASS 15.1% of 93986 cells (SLVT 14176, LVT 24311, RVT 55499), limit 28%
   scan_shift PASS chains 16 flops 14681
   macro_power PASS 10 macros at or above their figures   (replay SRAMs 4.054 mW, register files 6.2 mW)
   clock_lclk FAIL skew 197 ps insertion 611 ps   (slow corner; latest u_link_ctl.idle_count[11])
   clock_rclk FAIL skew 63 ps insertion 395 ps    (slow)
   clock_aclk FAIL skew 48 ps insertion 565 ps    (slow)
   clock_lclk FAIL skew 139 ps insertion 385 ps   (fast)
   clock_rclk PASS skew 38 ps insertion 242 ps    (fast)
   clock_aclk PASS skew 32 ps insertion 335 ps    (fast)

The typical corner's clock report came with ``make own-signoff`` after the sign-off run, with the OCC and
four-state simulations:

.. code-block:: text

   clock_lclk FAIL skew 160 ps insertion 466 ps   (typical)
   clock_rclk PASS skew 46 ps insertion 296 ps    (typical)
   clock_aclk PASS skew 38 ps insertion 417 ps    (typical)
   occ_pulses PASS captures 11 aclk_out_min_period_ps 1777.80
   four_state PASS unknown_samples 0 of 920, axi_responses 7, messages 8, beats 32, delivered 8

The routing check and the verdict came last:

.. code-block:: text

   OPEN  routing      3 of 42 items passed, 10612 s
        rules/Short/M2 6913, rules/Short/M3 7234, rules/Lef58EolKeepOut/M2 5819, /M3 5871, /M4 5013,
        rules/Lef58CutSpacingTable/V3 3629, /V4 3213, rules/Cut_Short/V2 1216, ... shorts: 30,325 pairs
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fpk (not signed off): 21 passed; failed: ir, slack; open: routing, drc, lvs, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

ir and slack fail only on three pending rows under which nothing failed any more (IR, shift removal, shift
setup); the rows are removed, and every other miss is open under its row. runs/signoff.csv now holds this run's
figures (setup -0.194651 ns, hold -0.004881 ns, power 140.244 mW, core 42,578.3 um2, wire 1.49322 m).

Idle power, from a ``signoff --only power -D power_test=idle`` run on the same layout and the sign-off run's
workload power (scripts/idle_power.py):

.. code-block:: text

   idle_power_ratio_pct 14.2
   idle_power PASS standard cells 11.691 mW idle against 82.190 mW at full load (totals with macros 25.974 and
        140.244 mW), limit 15%

r09 read 24.0% (19.27 mW idle): loading zeros into rx_front's input register while ``phy_rx_valid`` is low
removed most of the standby switching behind it.
