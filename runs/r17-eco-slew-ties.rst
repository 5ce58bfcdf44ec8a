r17: tie cells, slew repair and a lower hold guard in the ECO stage
===================================================================

Two runs of the ECO stage of commit d4163c4. The first (trial) ran on r16's routed database; the machine that
ran it was replaced before its route repair ended, so its figures below are those that its log had printed by
then. The second (r17) rebuilt the level from synthesis with the flow of d4163c4 (RTL 0a307fe; 12 threads up
to the shift-mode repair, 14 for the routes and the ECO route). It reached the route repair stage, which stopped
with DRT-1231; flow/route_fix.sh (this record's commit) restarts that stage with the pin's net stripped. r17 has
no final database, GDS or sign-off run: the sign-off figures of the README stay r16's.

Cause
-----

r16's sign-off (runs/r16-routing-capacity.rst) found slew over the 320 ps limit on 2,977 pins at SS. The worst,
17.55 ns, is on one TIEHIx1 that drives 522 pins: synthesis maps every constant to one tie cell and no stage
splits them. Most of the rest (about 2,960 pins, 0.33 to 1.08 ns) are long logic nets of the packer and unpacker,
and four pins on the rclk OCC's synchronizer outputs are over their capacitance limit. Hold missed by 10.0 ps at
FF on four fabric inputs that the ECO stage had left alone: its guard kept any hold miss whose setup slack was
under 150 ps, and the six misses of up to -20.4 ps that the probes found had 87 to 134 ps.

Change (flow/eco.tcl, flow/eco.sh)
----------------------------------

- Every load of a constant gets its own tie cell beside it (repair_tie_fanout, 0.3 um away).
- repair_design buffers and sizes the nets over the slew and capacitance limits, 10% inside both; a hold cell
  that it resizes gets its master back.
- The hold guard is 60 ps of setup slack instead of 150 (the HB2 delay cell costs about 40 ps at SS).
- Changed nets get the placement estimate and every other net its extracted parasitics (estimate first, SPEF
  read again), so that the resizer times new nets at all.
- The ECO route runs router iterations 0 and 1 only; the route repair stage runs the rest.

Trial on r16's routed database
------------------------------

.. code-block:: text

   setup SS, extracted, before         -330.5 ps, 3,039 endpoints
   hold cells removed                  150; 15 delay cells for hold
   tie cells                           521 TIEHI, 19 TIELO
   repair_design                       957 slew, 8 capacitance violations; 250 resized, 1,317 buffers in 947 nets
   after ties and repair_design        -311.4 ps, 2,601 endpoints
   after threshold swaps               -146.5 ps, 1,650 endpoints (1,217 cells: 53 up, 1,164 flavour)
   wires off                           1,787 nets; ECO global route 3,659 nets, overflow 603
   ECO route, iterations 0 and 1       48,269 and 3,842 violations

A further repair with upsizing and buffering after the swaps reached -122.9 ps on the estimate for 397 buffers
and 648 larger cells, about 1,800 more nets to route again, and is left out. Iteration 2 of the ECO route stopped
with DRT-1231 in each of three attempts, each time on another pin of a net that the edits had not touched
(u_tx_packer.entry_data[734]/SE, entry_data[1386]/D, u_rx_front.input_data[251]/SE; the changed cells lie 3 to
4 um away), which is why the ECO route now ends at iteration 1.

r17: rebuild from synthesis
---------------------------

.. code-block:: text

                                       r17                       r16 (r13's tree)
   placed, setup SS (estimate)         -38.9 ps, 92,255 cells    (r13)
   global route, slow setup / hold     -195.7 / -23.6 ps         -115.3 ps setup
   global route overflow               1,879                     1,833
   repair stage, slow setup / hold     -218.5 / 8.1 ps           -290.8 ps setup
   repair stage, fast hold             -133.0 ps                 -139.1 ps
   shift repair, slow setup / hold     17.6 / 10.3 ps            53.6 / 6.2 ps
   shift repair, fast hold             -12.8 ps                  -18.3 ps
   detailed route, passes 1 to 4       37,008, 7,763, 6,943, 752 36,343, 7,488, 6,657, 571
   ECO: setup SS before (extracted)    -362.1 ps, 3,032          -330.5 ps, 3,039
   ECO: hold cells removed, added      182, 19                   150, 9
   ECO: ties                           521 TIEHI, 19 TIELO       none
   ECO: repair_design                  964 slew, 8 cap; 248 resized, 1,342 buffers in 959 nets
   ECO: after ties and repair_design   -362.1 ps, 2,233
   ECO: after threshold swaps          -146.8 ps, 1,276 (placement estimate on changed nets)
   ECO: wires off                      1,808 nets (ECO global route: overflow 713)
   ECO route, iterations 0 and 1       48,825 and 3,913          (r16: 8,488 to 325 in four)
   route repair stage                  stopped with DRT-1231 after its first pass (3,906 violations),
                                       on u_csr_axi.counter[52]/SE, a net that the ECO did not touch

One ECO hold miss was kept by the new guard (u_tx_packer.entry_data[1172], -0.4 ps, setup slack 48.7 ps). The
detailed route took 18.5 minutes on this machine at 14 threads (r16: 14.6 minutes for its first pass alone).

What is not known yet
---------------------

The ECO's figures after the threshold swaps are on the placement estimate for changed nets; without a final
database there is no extracted slack, slew count or LVS result for r17. route_fix.sh's restart, which takes
the pin's net's wires off as eco.sh does, was started on r17's ECO database: its first attempt stopped on
u_csr_axi.counter[52]/SE (net7373), its second, with that net stripped, on u_tx_packer.entry_data[1338]/D
(net247), each after the router's first pass, and its third was running when the session closed. As in the
trial, each restart meets another untouched pin, so the restart alone may not converge; stripping every net
within a few micrometres of the changed cells, or all wires with the guides kept, are the next things to try.
