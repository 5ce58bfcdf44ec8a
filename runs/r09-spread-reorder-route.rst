r09: west-half spread, idle counter without a gate, scan reorder, and a second route
=====================================================================================

The RTL and flow of commit 17dd748, from synthesis to GDS, with 8 threads a stage (14 for detailed route).
It answers r08's three findings: the overflow on the west edge, the clock-gating check on the idle counter, and
the 10,747 hold buffers.

Idle counter
------------

``u_link_ctl.idle_count`` now takes a value on every cycle (zero is held by an explicit write), so synthesis no
longer infers a clock gate for it; the netlist has 39 inferred ICGx1 gates against 40. The function checks pass
on the new RTL (``signoff run --only lock,design,bench,coverage,mutants``: 5 passed, mutants 547 s). Setup at SS
after the tree and repair:

.. code-block:: text

   r08  after repair, slow: setup -167.5 ps, hold -90.9 ps
   r09  after repair, slow: setup -47.3 ps, hold -52.6 ps

Placement
---------

r08's placement left the overflow where its 40% cap ended, 42 um below the replay pair, and the placed design's
congestion estimate (3 iterations) put 35,000 of 44,067 in the west half between 80 and 160 um. The cells there
were at 45% density, so the demand came from the packer's wiring rather than from crowding. Two variants were
placed from the same scanned netlist and estimated the same way:

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow, 3 iterations
     - Placed WNS (ps)
   * - r08: 40% cap from 42 um below the pair
     - 44,067
     - -51
   * - A: 40% cap from just above the elastic buffer to the north edge
     - 6,291
     - -28
   * - B: A, and the elastic buffer's lane channels capped at 30%
     - 2,714
     - -66

B is the flow now (flow/global_place.tcl). Its placement in the flow reproduced the trial exactly (2,714).
Placed area 21,475 um2 with macros (55%).

Scan order and hold
-------------------

After the tree, flow/scan_reorder.tcl orders each chain so that flops of one leaf net follow each other; a
chain keeps its domain, stripe, head and tail. Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67,
which the platform's ``*xp*`` pattern bars) for that step only. A trial on r08's tree, then this run:

.. code-block:: text

   r08 tree, delay cells only          9,628 cells added (HB4xp67 9,593), hold -39.7 SS / -85.0 FF
   r08 tree, reorder and delay cells   4,108 cells added, hold 11.0 SS / -75.9 FF
   r09  scan reorder: 14681 flops, 1911 links between leaves, 26 unloaded buffers removed
   r09  HB4xp67 3,945 (402.6 um2); after repair, slow: hold -52.6 ps; fast: hold -123.6 ps

The worst hold paths left at FF run from lclk registers in ``u_link_ctl`` to the counters in ``u_csr_axi`` on
aclk, whose generated clock carries the slow corner's latency up to its divider when both corners share one
session (aclk at 546 ps against lclk at 289 ps at FF in the flow's report). The sign-off timing, one corner at a
time, is the judge of those.

Scan shift
----------

scripts/scan_shift.sh now gives every flop and latch model a 20 ps clock-to-output in a run-time copy of the
kit's models. With it the routed netlist of r08, which lost bits on four chains in the zero-delay run, shifts
whole through all 16 chains (``scan_shift PASS chains 16 flops 14681``): r08's miss was the simulation's race,
not the chains.

Global route
------------

.. code-block:: text

   M2              828357        412153           49.76%             4 /  1 / 147
   M3             1147806        748176           65.18%             0 /  3 / 235
   M4              877958        391041           44.54%             4 /  0 / 537
   M5              920988        472577           51.31%             0 /  4 / 171
   M6              662199        290156           43.82%             5 /  1 / 828
   M7              670339        192029           28.65%             1 /  3 / 450
   Total          5107647       2506132           49.07%            14 / 12 / 2368
   congestion map, overflow per region of 40.2 x 40.3 um, total 1838
     y 203.8:      0    118    122      9
     y 163.4:      0    185    233    444
     y 123.1:      0    151    129      0
     y  82.8:      0     43      0      0
     y  42.5:      0    119     31      0
     y   2.2:      0     36    218      0
   after global route, slow: setup -195.8 ps, hold -85.2 ps
   after global route, fast: setup 113.5 ps, hold -132.4 ps

Overflow fell from 38,557 to 2,368, thinly spread (at most 118 in a 10 um square) along the replay pair's pin
edges and the PHY gap east of it. The worst setup paths are the packer's beat registers and the AXI read data,
whose wires the spread made longer.

Repair on global routes
-----------------------

r08's repair inside the global-route stage began with ``repair_design`` and had not printed a line after 10
minutes. The new stage flow/route_repair.tcl repairs setup, then hold (delay cells allowed, at most 5% more
cells), then routes the touched nets again, and writes 8_repair.odb:

.. code-block:: text

   before repair, slow: setup -195.8 ps, hold -85.2 ps
   before repair, fast: setup 113.5 ps, hold -132.4 ps
       final |  10 | 1012 |  187 |  0 |  62 | +0.1% | -80.928 | -48347.6 | -216.8 | 20 | fab_rx_header[4]
   [INFO RSZ-0046] Found 2355 endpoints with hold violations.
       final |  38 |    1 |    0 | +0.7% | -123.516 | -9212.428 | u_csr_axi.counter[117]$_SDFF_PP0_/D
   after repair, slow: setup -142.8 ps, hold -31.8 ps
   after repair, fast: setup 125.5 ps, hold -144.4 ps
   Design area 22713 um^2 58% utilization.

Setup repair reached -80.9 ps, and the hold step that followed gave most of it back. The worst path after the
stage is a fabric input whose hold padding became a long wire:

.. code-block:: text

                         509.21  509.21   clock network delay (propagated)
                         445.00  954.21 v input external delay
      1    2.83   20.28    6.20  960.40 v fab_tx_data[366] (in)
      1    7.31  137.32  171.10 1131.50 v hold9206/Y (HB4xp67_ASAP7_75t_R)
      4   13.91   48.58   79.59 1211.09 v input304/Y (BUFx4_ASAP7_75t_L)
      3   10.53  194.74  209.49 1420.58 v hold12420/Y (HB4xp67_ASAP7_75t_R)
                 196.99   12.55 1433.14 v u_tx_packer.entry_data[1902]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         464.64 1353.54   clock network delay (propagated)
                                -142.77   slack (VIOLATED)

The fabric inputs have a 0 ps minimum input delay (DR-16), so they need hold padding, and with the delay cells
allowed the repairer chose HB4xp67, a weak cell, for it; where the cell drives the wire to the packer's entry
registers, which the spread has moved away from the west edge, its delay reaches 170 to 210 ps. The delay cells
belong on the short scan links only: the next run should pad the fabric inputs with buffers (hold repair with the
delay cells barred first, on the input paths) or repair setup once more after hold.

Detailed route
--------------

A first start with up to twelve iterations was stopped after its initial pass, which took 32 minutes on 14
threads and left 139,475 violations: at that rate the run would not have ended within the session. The stage
was capped again at the initial pass and one repair iteration, as in r08, and repeated the initial pass exactly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 139475.
   [INFO DRT-0199]   Number of violations = 82705.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2602      0   2065      0    223      0    125      0
   EOL                  0   2388      0   3286      0   1718      0    737      0    109      0     36
   Metal Spacing      829   1796      0   6135      0   1371      0    617      0    128      0     37
   Short                0   7393    747   7773    147   4140    163   1515     26    442      6     30
   eolKeepOut           0  10269      0  10433      0  10051      0   3966      0    639      0    111
   [INFO DRT-0267] cpu time = 06:43:00, elapsed time = 00:35:04, memory = 18971.15 (MB), peak = 21283.52 (MB)
   Total wire length = 1441355 um.
   Total number of vias = 1434986.

Against r08 (192,175 and 173,706) the violations halved, and the wire is 8% shorter (1.44 against 1.57 m).
Most of what is left lies on M2 to M4, end-of-line keep-outs, shorts and spacing where the cells' pins crowd,
so more router iterations alone are unlikely to clear it: the placement is still too dense there for this kit's
lower metals at 58% utilization.

Fill, GDS and own checks on the routed layout
---------------------------------------------

Fill, GDS (1,508,474 vias of 19 kinds) and the picture as before.

.. image:: r09-routed.png

.. code-block:: text

   utilization_pct 58.4
   utilization FAIL utilization 58.4% outside 54 +/- 3 points        aspect_ratio 1.505
   slvt_share PASS 15.3% of 92249 cells (SLVT 14117, LVT 23631, RVT 54501), limit 28%
   scan_shift PASS chains 16 flops 14681
   occ_pulses PASS captures 11 aclk_out_min_period_ps 1777.80
   four_state PASS unknown_samples 0 of 920, axi_responses 7, messages 8, beats 32, delivered 8

Skew and insertion (scripts/clock_report.tcl, one corner a session, on the sign-off run's extracted parasitics
of that corner; every register and macro clock pin of a domain):

.. list-table::
   :header-rows: 1

   * - Domain
     - SS skew / insertion (ps)
     - TT
     - FF
     - Limit
   * - lclk
     - 157 / 615
     - 133 / 471
     - 121 / 393
     - 80 / 350
   * - rclk
     - 46 / 384
     - 41 / 288
     - 39 / 236
     - 80 / 350
   * - aclk
     - 24 / 563
     - 24 / 419
     - 25 / 341
     - 80 / 420

The same script on r08's routed layout at SS gave lclk 251 / 675, rclk 38 / 382 and aclk 44 / 580. The leaf
reorder of the chains and the smaller hold padding took a third off the lclk skew; insertion is still set by the
path through the OCC, the root gate, the inferred gate and up to ten buffer levels, the latest sinks being the
packer's entry registers in the far north-west.

Sign-off on this layout
-----------------------

``signoff run signoff/fpk.toml -j 12 --record`` on the filled database and its GDS. Function and logic pass on the
final netlist: size, structure, design, bench, placement, coverage, grid, equiv, crossings, mutants, gatesim
(22 items), rtl, power, macros, parasitics and corners; antenna is not applicable on this kit. The misses:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1017 s
           fail shorts: 1330 shorts: VDD to VSS to _000563_ to _000567_, _064621_ to phy_rx_data[254], ...
   FAIL  drc          3 of 20 items passed, 1828 s
           fail rule/M4.S.2: 1500 of 'Min. horizontal spacing between M4 : 40nm' at (86.82, 87.52) in fpk, ...
           fail rule/M5.S.2: 720 of 'Min. vertical spacing between M5 : 40nm' at (82.67, 84.66) in fpk, ...
   FAIL  electrical   0 of 19 items passed, 2083 s
           fail slew/func/SS: 1368 pins over; worst u_clock_reset.u_rclk_reset_sync.u_sync_clear_1/RESETN 6.552 ns
           fail capacitance/func/SS: 5 pins over; worst hold8405/Y 32.8 fF (at most 23.04)
   FAIL  slack        49 of 66 items passed, 2088 s
           fail setup/func/SS: -0.19967 ns, fab_tx_data[366] to u_tx_packer.entry_data[1902]$_DFF_P_/D;
                1792 of 30581 endpoints miss
           fail hold/func/SS: -0.030777 ns, u_tx_packer.entry_header[380]$_DFF_P_/QN to
                u_tx_packer.entry_header[11]$_DFF_P_/SI; 2 of 30483 endpoints miss
           fail setup/func/TT: -0.011545 ns, 2 endpoints
           fail hold/func/FF: -0.051117 ns, 56 of 30483 endpoints miss
           fail setup/shift/SS: -0.086327 ns, u_clock_reset.u_occ_rclk.u_scan_en_sync... to ...u_sync_pulse/D
           fail removal/shift/SS: -0.11518 ns, arst_n to u_clock_reset.u_aclk_reset_sync.u_sync_clear_1/SETN
           fail hold/shift/SS: -0.12376 ns, scan_in[0] to u_rx_unpack.skid_data[221]$_DFF_P_/SI; 133 endpoints

Against r08 on the same checks: setup at SS -728 -> -200 ps (1,282 -> 1,792 endpoints, now spread over the
fabric inputs rather than deep in the packer), hold at FF -132 -> -51 ps (4,092 -> 56 endpoints), slew pins
9,146 -> 1,368, LVS shorts 713 -> 1,330. The 6.55 ns slew sits on the clear pins of both reset synchronizers,
a reset net that the capped route left shorted, as r08's 17.86 ns did on a tie net.

Static IR drop on VDD is 8.79% (61.5 mV of 0.7 V at 138 mW), worst at the elastic buffer's register files in
the south (u_ebuf_ram_6 at 86.7, 16.1 um, 0.638 V): the eight of them draw 6.2 mW each by Liberty, 50 mW in a
73 x 56 um block, fed from the first row of bumps. The IR run gave each replay SRAM 4.05 mW (3.15 mW from
Liberty and 0.9 mW added), so scripts/macro_power.py, which now reads the power list of the IR run itself,
passes; read from power/instances.tsv, as before, it had seen only Liberty's 3.15 mW.

Idle power: the second power run on the bench run ``idle`` gave 33.55 mW in all, 19.27 mW of it in standard
cells, against 80.21 mW of standard cells at full load (TT), 24.0% against the 15% limit; the plan's estimate
was about 5%. Summed by kind from the two runs' power/instances.tsv:

.. code-block:: text

   kind                          idle (mW)   workload (mW)
   XNOR2 cells (CRC terms)         5.257        12.180
   clock tree buffers              4.100        13.395
   u_rx_front flops                2.012         3.535
   BUFx2 cells                     1.547         7.918
   port buffers                    0.835         3.678

The receive front end is nearly as busy in standby as under load. Its input register loads ``phy_rx_data`` on
every rclk edge whether ``phy_rx_valid`` is high or not (rtl/rx_front.sv), and the bench's PHY model drives
random data while valid is low (tb/link_channel.sv), so the CRC cone switches at full rate. Loading zeros while
``phy_rx_valid`` is low stops it without a clock gate (whose enable would come straight from a port); that RTL
change has its reason here and is left for the next run, so that the layout's figures keep to one RTL.

Next run
--------

- Grow the core by about 4% (164.16 x 246.24 um), since r09's cells and macros fill 58.4% of today's core and
  the router's violations sit where the placement is densest; the CI's placement check then needs a window that
  allows for the tree and repair cells added after global placement (51.5% there against 58.4% routed).
- Pad the fabric inputs for hold with buffers, and keep the delay cells for the scan links; repair hold against
  the shift-mode constraints too (scan_in into the first flop, arst_n removal).
- More IR feed points and straps over the elastic buffer.
- The receive input register loads zeros while ``phy_rx_valid`` is low (idle power).

The timing-audit, clock and IR checks reported last:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 5098 s
           fail drop/VDD: 8.7914 % (at most 3), 61.5 mV at u_rx_ebuf.u_ebuf_ram_6.u_macro (86.692, 16.08)
           fail drop/VSS: 9.7211 % (at most 3), 68 mV at u_rx_ebuf.u_ebuf_ram_6.u_macro (86.692, 16.08)
   PASS  exceptions   3 of 3 items passed, 5111 s
   FAIL  clocks       18 of 27 items passed, 5112 s
           fail port_skew/func/SS/lclk: 0.07768 ns (at most 0.044445), u_tx_packer.entry_data[965]$_DFF_P_/CLK
                at 0.5694, mean 0.4917; 139 of 5111 port registers over
           fail slew/func/TT: 130.29 ps (at most 60), u_tx_packer.plan_beat[0]$_SDFFE_PN0P_/CLK; 11 of 14731 pins over
   PASS  constrained  26 of 26 items passed, 5112 s
   PASS  sdc          31 of 31 items passed, 5119 s

.. code-block:: text

   FAIL  routing      3 of 41 items passed, 6456 s
   SIGNOFF FAIL fpk (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check ended last, after 108 minutes; the run wrote runs/signoff.csv (``--record``). The electrical
check also lists the 32 scan ports, which meet logic with no port buffer.
