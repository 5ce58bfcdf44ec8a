r15: the timing ECO with threshold swaps only
============================================

The RTL of commit 0a307fe and r13's databases up to its four-pass detailed route (9_route.odb), as in r14,
followed by the ECO stage of commit 7357268 and the final stages. The stage's probe tables and its choice of
cells to remove are r14's: they come from the same database and scripts. The route started with the scan-enable
net net7458 on its strip list, which the stage's first attempt adds on every run so far (DRT-1231 at the same
pin), so its second attempt ran directly.

Change from r14
---------------

flow/eco.tcl sets the kept hold cells dont_touch during the repair and limits it to threshold swaps
(``repair_timing -sequence vt_swap``). The kit's L, R and SL cells share one layout, so a swap keeps the wires.

Edit
----

The repair made 2,400 threshold swaps and 85 size changes (r14: 1,622 and 1,121); 2,347 cells changed flavour
only, and the wires came off 443 nets on 83 new, resized or moved cells (r14: 2,425 on 1,038).

The repair's own table ended at -108.7 ps on 995 endpoints (r14: -64.1 ps on 23), as the edit session sees it
with the edited nets unextracted. The full global route routed the 444 nets without wires, with an overflow of 66
(r14: 342 on 2,426).

Detailed route
--------------

Four iterations at 14 threads, as in r14: 34,010, 25,588, 25,147 and 17,521 violations (r14: 57,716, 24,811,
23,798 and 12,077). With fewer nets to reroute the router starts lower, but its fourth iteration takes less off
than r14's. The violations lie in the same squares (6,859 at x 60 to 80 um, y 100 to 120 um; 1,631 at x 80 to
100 um, y 60 to 80 um). check_antennas found no violation. Fill, GDS and the routed picture (runs/r15-routed.png)
followed; utilization 53.2% (aspect 1.500), SLVT share 18.2% of 93,726 cells (r14: 16.7%).

Sign-off
--------

``signoff run signoff/fpk.toml --only parasitics,slack`` and ``--only lvs``, each in its own folder.

.. code-block:: text

                       r15                             r14                          r13
   lvs shorts          385                             302                          (r11: 1,036)
   setup SS            -513.6 ps, 1,055 endpoints,     -449.6 ps, 571, 59.79 ns     -197.8 ps, 2,380, 89.2 ns
                       61.57 ns in all
   setup TT            -304.1 ps, 85                   -231.2 ps, 92                pass
   setup FF            -177.1 ps, 12                   -105.1 ps, 17                pass
   hold SS, TT         pass (func +16.6, +10.5 ps)     -17.1, -21.3 ps              pass (shift -9.3 ps)
   hold FF             -15.5 ps, 2 endpoints           -25.2 ps, 33 (shift 68)      pass
   shift setup         pass                            pass                         pass
   capture             as func in every figure

Own checks on r15's layout: scan shift simulation PASS (16 chains, 14,681 flops), utilization 53.2%, SLVT 18.2%.

Leaving the hold cells alone mended the fabric header hold misses of r14, and shift mode now passes at SS. The
remaining hold miss at FF is on two register-file data inputs of the elastic buffer
(u_rx_front.beat_data[136] into u_rx_ebuf.u_ebuf_ram_2, -15.5 ps), which passed in r13 and r14; whether this
run's threshold swaps or its rerouting made them faster was not traced.

Setup is worse than r14's, with only 83 cells resized or moved. The worst path again runs from the packer's plan
registers into beat_data, through a buffer of 349 ps (_085790_, BUFx4f SLVT, 27.9 fF) and an OAI22x1 of 462 ps
(slew 283 ps): long wires in the congested squares. So the nets that lose time are not only those that the edits
stripped: the router's repair iterations rip up and reroute every net around a violation, and in those squares
they give packer nets long detours. The timing ECO and the route repair in the congested squares therefore work
against each other, and neither settles the block: the placement of the packer's side has to change first
(cell padding, and a lower density there), after which a short route repair leaves little to reroute.
