r22: make signoff from a clean clone
=====================================

`make signoff FLOW_THREADS=12 ROUTE_THREADS=14` in a clean clone of the repository, with an empty build folder:
synthesis to GDS, then `signoff run signoff/fpk.toml` with every check, then the own scripts. The clone was made
at commit c3525ff and moved to commit c9a1bac while its first detailed route ran; c9a1bac changes only the ECO
stage's route (flow/eco_route.tcl, flow/strip_nets.tcl: the clock nets keep their wires), which the ECO stage
read after the move, so every stage ran as at c9a1bac. RTL 0a307fe. The build took 2 h 13 min (23:55 to 02:08,
beside r21's ECO stage and sign-off on the same machine).

Reproduction
------------

The rebuild repeats r18 through the clock tree: the same synthesized netlist (same checksum), the same HPWL change
in legalization and the same slack after the tree (setup -154.6 ps, hold -108.8 ps at SS) and after its repair
(-77.7 ps, +8.6 ps). From the global route on it differs, at the same thread counts: the global-route logs'
overflow is 1,899, 2,424 and 2,477 after the global route, the repair stage and the shift-mode stage, against
r18's 1,641, 2,343 and 2,458, and the first detailed route's passes end at 438 violations against r18's 540. The
global route and the repair on it are not repeatable run to run here (r17 and r18 differed the same way), so
r22 is a second sample of the flow from one placement rather than a copy of r18.

Flow figures
------------

.. code-block:: text

                                       r22                         r21 (on r18's route)
   ECO probes: hold endpoints listed   147 below 10 ps             238
   ECO: hold cells removed, added      143, 145 (2 kept for setup) 129, 220 (18 kept)
   ECO: repair_design                  970 slew, 15 cap.; 1,335    1,006 slew, 15 cap.; 1,371
                                       buffers in 963 nets         buffers in 1,001 nets
   ECO: delay cells below new buffers  39                          22
   ECO: after threshold swaps          -150.5 ps, 1,389            -134.5 ps, 1,561
   ECO global route                    overflow 703                759
   ECO route, passes 1 to 4            41,908, 4,360, 2,645, 245   40,581, 8,779, 7,755, 656
                                       (clock nets keep wires)     (every net routed anew)
   route repair                        one attempt: 243 to 0       one attempt: 635 to 0

Sign-off
--------

`signoff run signoff/fpk.toml` ran every item on r22's final database (the command's own extraction). The machine
stopped while the IR, sdc, constrained, exceptions and clocks items ran, before the own scripts, so r22 has no
verdict and no figures for those items; what had ended:

.. code-block:: text

   function group   bench, design, coverage, equiv, crossings, mutants, gatesim (22/22), size, structure,
                    rtl: pass
   layout           lvs, drc, grid, macros, placement, routing: pass; antenna and lock: not applicable in
                    the clone (the lock item compares the locked limits, which the clone's run did not see)
   power            pass
   setup            SS -241.8 ps on 1,824 endpoints (41.83 ns in all), TT -56.5 ps on 1, FF pass
   output setup     -24.6 ps on 2 (output_tag[4] to fab_rx_header[4])
   hold             SS -17.0 ps on 1, TT misses on 4, FF -15.9 ps on 12; shift mode alike;
                    worst u_rx_unpack.parsed_slot[10] to u_rx_unpack.tail[32]/SI
   slew             87 pins at SS, 59 at TT, 57 at FF (worst 0.584 ns at _077268_/E)

Diagnosis
---------

Setup: the worst paths are again the packer's plan registers into beat_data through the slot multiplexer's
select nets, at -241.8 ps after this route against -170.1 to -230.7 ps in r18 to r21; the sum of misses
(41.83 ns) is the lowest so far, so the route moved the worst path and not the mass.

Hold: the worst miss, parsed_slot[10] to tail[32]/SI, is a scan link. In r22's final netlist the launching
register's QN net drives only that SI pin and a buffer that the ECO's repair_design put in (load_slew16244),
which took the register's logic loads behind it. The ECO's hold check after the slew repair looked at the
register and macro inputs that a new buffer drives, not at the ones left on the net that the buffer splits, so
the scan link, now on a lightly loaded QN, kept no delay cell. r21's scan-link misses have the same form
(parsed_slot[46] to tail[70]/SI with wire16998, parsed_slot[19] to tail[14]/SI with wire17052,
u_tx_packer.entry_data[552] with load_slew17243), which corrects r21's record: there the cause was given as the
clock trees' new wires. The extraction is not the cause: the ECO's and the sign-off's parasitics agree net for
net (r21).

Slew: 87 pins at SS against r21's 153; the ECO's route that keeps the clock wires routed closer to its global
route (245 violations after four passes against 656).

Fix
---

Commit ef6e352: after the slew repair, the ECO's hold check also covers the register and macro inputs on the
input net of each new repair_design buffer. Run r24 (make signoff at that commit, from a clean clone on a new
machine) is its test.
