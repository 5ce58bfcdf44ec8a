r32: the ECO repairs setup by sizing and buffering (rejected)
=============================================================

Reason
------

r31's ECO ended its threshold swaps at -106.4 ps at SS (its estimate) on 138 endpoints; after the repair on
global routes, u_tx_phy_out.crc_state[22], an SDFHx1, drove 47.6 fF at 528 ps of slew into the CRC. The ECO
left out sizing and buffering since r14, whose resized cells' nets were rerouted through congested squares;
since r18 the ECO routes the whole level again and since r30 the global route has no overflow.

Change and run
--------------

Commit e5b6f37: repair_timing with sizing and buffering (no cloning, no buffer removal, hold cells untouched) at
the slow corner after repair_design and before the hold check below new buffers. Run: the ECO and later stages
of that commit on r31's detailed route (r31's build copied up to 9_route; `make signoff FLOW_THREADS=12
ROUTE_THREADS=14` in a clean clone). The sign-off was stopped after slack and electrical, since the rest would
repeat r31's layout checks.

.. code-block:: text

                                        r32                        r31
   ECO estimate after repair_design     -124.2 ps (476)            -124.2 ps (476)
   after sizing and buffering           -98.5 ps (136)             (not run)
   after the threshold swaps            -98.5 ps (136)             -106.4 ps (138)
   cells new, resized or moved          1,972, 1,454 nets stripped 1,793
   ECO route, 4 passes, last            93                         95
   sign-off setup/func/SS               -134.2 ps, 265 endpoints,  -119.0 ps, 207, 4.41 ns
                                        7.26 ns in all
   worst path                           u_tx_phy_out.stage_data[254] -> crc_state[39]
   hold, every mode and corner          pass (+0.7 ps at FF)       pass (+0.2 ps at FF)
   slew over 320 ps, SS / TT / FF       21 / 5 / 24 pins           12 / 0 / 20

Verdict
-------

The repair's estimate (placement parasitics on the nets it changed) gained 8 ps over the swaps alone, but the
routed result lost 15 ps and 58 endpoints: the new and resized cells' nets came out slower routed than
estimated. Commit 0de6d00 takes the repair out again. r33 was started before this result and carries it.
