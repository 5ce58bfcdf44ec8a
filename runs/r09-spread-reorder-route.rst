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
