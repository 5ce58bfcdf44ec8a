r30: M6 and M7 keep every track at global route; the clock trunk rule stays on
==============================================================================

Reason
------

r26 and r29 ended global routing with 424 and 453 overflows over the east replay SRAM on M6 and M7, and the
clock trunks' non-default rule (double width and spacing, DR-10) could not be kept there: with the old layer
adjustment the global router disabled the rule net by net, round after round (GRT-0273), without ending.

Global-route trials on r29's 7_cts database
-------------------------------------------

One thread each, the settings of flow/global_route.tcl otherwise:

.. code-block:: text

   trial                                          overflow   trunk rule
   r29's settings (M5 to M7 adjustment 0.15)      453        taken off
   same, rule kept                                does not end (GRT-0273 each round)
   M6 and M7 at 0.0, M5 at 0.15, rule kept        0          kept on 773 nets
   M5 to M7 at 0.0, rule kept                     0          kept
   east replay SRAM mirrored                      701        rejected
   a region adjustment over the SRAM              no better  rejected

Changes
-------

Commit f7be390: flow/layers.tcl gives M6 and M7 an adjustment of 0.0 (M5 stays at 0.15); flow/trunk_rule.tcl
names the trunk nets and applies or clears their rule; the clock-tree stage applies it; global_route.tcl keeps it
and stops if no net has it; the route repair, shift repair and ECO stages clear the rule before their repair and
apply it again before their own global route.

Run
---

`make signoff FLOW_THREADS=12 ROUTE_THREADS=14` in a clean clone at commit f7be390. The clock tree came out as
r29's (-126.3 ps at SS after its repair); the global route ended with 0 overflows and -144.8 ps at SS, the rule
kept on the trunks (the router disabled it on 12 nets during global route and on 16 during the repair's route).
The shift repair ended; the machine that ran it was replaced during the detailed route, so the run has no
detailed-route, sign-off or own-script figures. r31 repeats it.
