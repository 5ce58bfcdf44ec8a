r10: a core 4% larger, judged at global route
==============================================

Run r09 filled 58.4% of the core with cells and macros, against 54 +/- 3, and its router violations sat where
the placement was densest. This run takes the flow of commit 1fc1bfa with one change, a core of
164.16 x 246.24 um (380 sites by 114 rows, aspect 1.50) instead of 160.704 x 241.92 um in flow/floorplan.tcl,
and runs it to global route with 8 threads a stage. The floorplan change is not in the flow yet: it was run on a
branch, and it ends at global route (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (160.7 x 241.9 um)
     - r10 (164.2 x 246.2 um)
   * - Placed area with macros, utilization
     - 21,475 um2, 55%
     - 21,494 um2, 53%
   * - Placed WNS at SS, placement estimate
     - -66 ps
     - -50 ps
   * - Congestion estimate on the placed design, 3 iterations
     - 2,714
     - 1,289
   * - Links between leaf groups after the scan reorder
     - 1,911
     - 1,949
   * - Hold cells after the tree (HB4xp67)
     - 3,945
     - 3,863
   * - After the tree and repair, SS: setup / hold
     - -47.3 / -52.6 ps
     - -69.3 / -13.7 ps
   * - After the tree and repair, FF: hold
     - -123.6 ps
     - -112.8 ps
   * - Area after the tree, utilization
     - 22,535 um2, 58%
     - 22,541 um2, 56%
   * - Global-route overflow, 8 iterations
     - 2,368
     - 1,032
   * - After global route, SS: setup / hold
     - -195.8 / -85.2 ps
     - -138.4 / -23.3 ps
   * - After global route, FF: hold
     - -132.4 ps
     - -163.6 ps

.. code-block:: text

   M2              871290        420203           48.23%             4 /  0 / 37
   M3             1201505        763498           63.55%             0 /  3 / 69
   M4              919261        387171           42.12%             3 /  1 / 212
   M5              960508        475266           49.48%             1 /  2 / 93
   M6              685908        281163           40.99%             3 /  1 / 362
   M7              694414        198133           28.53%             1 /  2 / 259
   Total          5332886       2525434           47.36%            12 /  9 / 1032
   congestion map, overflow per region of 41.0 x 41.0 um, total 660
     y 207.4:      0     26     45     33
     y 166.3:      0     33     78    209
     y 125.3:      0     45     23      2
     y  84.2:      0     19      0      0
     y  43.2:      0     76     17      0
     y   2.2:      0     24     30      0

The larger core halves the overflow, and M2 and M3, where r09's router left most of its violations, carry 106
overflow against 382. Setup at global route is 57 ps better; hold at FF is 31 ps worse on the lclk-to-aclk paths
whose latency the two-corner session mixes (see r09), which sign-off times one corner at a time. Utilization
after the tree is 56%, inside 54 +/- 3 with about 1 point left for the route's repair.

Not adopted yet: the CI's placement check (scripts/check_floorplan.py on the globally placed design) holds
utilization there to 54 +/- 4 and reads 49.6% on this outline, since the tree, hold and repair cells come only
after that stage (51.5% there against 58.4% routed in r09). Adopting the outline needs that window set against
the growth the flow adds, and a full run to GDS and sign-off, neither of which fitted in this session.
