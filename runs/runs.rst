Runs
====

Every run of the flow that decided something. Timing is setup at the SS corner after detailed placement, from the
placement parasitic estimate with ideal clocks, in func mode (capture is within a few picoseconds of it). Hold,
overflow and DRC come from stages that these runs did not reach yet.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells placed
     - Standard-cell area (um2)
     - Record
   * - r01
     - working tree before commit 36b4c53, WINDOW 8
     - detailed placement
     - -311
     - -7.69
     - not run
     - not run
     - not run
     - 85,694
     - 13,540 (taps included)
     - r01-first-placement.rst
   * - r02
     - e6f63da, WINDOW 6
     - detailed placement
     - +3
     - 0.00
     - not run
     - not run
     - not run
     - 81,146
     - 12,929 (taps included)
     - r02-window-six.rst
   * - r04
     - e6f63da, WINDOW 6
     - clock tree without repair (trial)
     - -322
     - not measured
     - -644 SS, -867 FF
     - not run
     - not run
     - 81,146 before the tree
     - 12,929 before the tree
     - r04-clock-tree-trial.rst
   * - r05
     - e6f63da, WINDOW 6
     - global route of r02's placement, 3 iterations
     - not timed
     - not timed
     - not run
     - 65,001 (north-west)
     - not run
     - 81,146
     - 12,929
     - r05-congestion.rst
   * - r06
     - this record's commit, WINDOW 6
     - detailed placement, global route estimate
     - -3
     - 0.00
     - not run
     - 59,237 (north-west)
     - not run
     - 81,515
     - 13,052 (taps included)
     - r06-routability.rst
   * - r07
     - 4df0b02 (flow), RTL of d6424df
     - clock tree before repair (trial)
     - -51 placed
     - -0.43 placed
     - not run
     - 4,304 (3 iterations, global placement)
     - not run
     - 82,559 before the tree
     - not measured
     - r07-packer-spread-and-tree.rst
   * - r08
     - 9a52d6b and later (flow), RTL of d6424df
     - global route, then detailed route capped at two iterations
     - -167.5 after repair (placement estimate), -457.7 at global route
     - not measured
     - -90.9 SS, -128.2 FF
     - 38,557 (8 iterations)
     - 173,706 router violations, 713 LVS shorts
     - 82,559 + 10,747 hold buffers
     - 22,379 with macros (58%)
     - r08-first-route.rst
   * - r09
     - 17dd748 (RTL and flow), route cap 9e321ec
     - detailed route capped at two iterations, fill, GDS, sign-off
     - -47.3 after the tree and repair (placement estimate), -142.8 after the repair on global routes
     - -29.17 after the repair on global routes
     - -31.8 SS, -144.4 FF after the repair on global routes
     - 2,368 (8 iterations)
     - 82,705 router violations, 1,330 LVS shorts
     - 89,861 placed, 92,249 routed (fill and taps left out)
     - 22,713 with macros (58.4% routed)
     - r09-spread-reorder-route.rst
   * - r10
     - 1fc1bfa with a core of 164.16 x 246.24 um (branch, not adopted)
     - global route
     - -50 placed, -69.3 after the tree and repair, -138.4 at global route
     - not measured
     - -23.3 SS, -163.6 FF at global route
     - 1,032 (8 iterations)
     - not run
     - 90,093 placed
     - 22,541 with macros after the tree (56%)
     - r10-larger-core.rst
   * - r11
     - 0a307fe, flow of 4b944d7 (core 168.48 x 252.72 um, top mesh every 10.8 um, shift-mode repair)
     - GDS and sign-off
     - -24.5 placed, -37.0 after the tree and repair, -244.0 at global route, -53.1 after the repair on global
       routes
     - -1.53 after the repair on global routes
     - -7.3 SS, -115.8 FF after the repair on global routes; shift mode +15.1 SS, +5.0 FF after its repair
     - 1,319 (8 iterations)
     - 119,491 router violations after three passes, 1,036 LVS shorts; sign-off FAIL, 21 checks pass
     - 92,406 placed, 93,986 routed (fill and taps left out)
     - 22,781 with macros after the shift repair (53.5%)
     - r11-larger-core-grid-shift.rst
   * - r12
     - 0a307fe, flow of 9a914e4 (leaf-level clock balance, no improve_placement, hold margin 10 ps)
     - repair on global routes and in shift mode; the detailed route did not finish (machine replaced)
     - -17.1 placed, -70.6 after the tree and repair, -247.4 at global route, -75.6 after the repair on global
       routes
     - -16.5 after the tree and repair
     - 4.2 SS, -140.0 FF after the repair on global routes (the FF figure is the flow's two-corner aclk
       artefact); shift mode 19.9 SS, -4.9 FF
     - 1,246 (8 iterations)
     - not reached
     - 92,406 placed, 98,876 after the tree
     - 22,791 with macros after the shift repair (54%)
     - r12-leaf-balance-spread.rst
   * - r13
     - 0a307fe, flow of r12 with the packer's cap at 45% and a 15% blockage beside the west SRAM's corner
     - detailed route
     - -38.9 placed, -77.7 after the tree and repair, -214.6 at global route, -55.4 after the repair on global
       routes
     - -14.1 after the repair on global routes
     - -15.2 SS (fabric inputs), -128.3 FF (the flow's two-corner aclk artefact) after the repair on global
       routes; shift mode 2.9 SS, -6.9 FF
     - 640 (8 iterations; 115 in the congestion map)
     - 141,529, 70,129, 67,913 and 25,501 router violations after four passes
     - 92,255 placed
     - 22,673 with macros after the shift repair (53%)
     - r13-packer-cap.rst
   * - r14
     - 0a307fe, r13's route (four passes) and the timing ECO stage (flow of 3a98419)
     - ECO, four router iterations, final, GDS; partial sign-off
     - -449.6 SS extracted (571 endpoints; r13 -197.8, 2,380); TT -231.2, FF -105.1
     - -59.79 SS extracted (r13 -89.2)
     - -25.2 FF in func (33 endpoints, hold cells that the ECO's sizing turned into fast buffers); shift -29.1 FF;
       scan chain 15's miss mended
     - 342 (a full global route that routes only the 2,426 nets without wires)
     - 57,716, 24,811, 23,798 and 12,077 router violations; sign-off: 302 LVS shorts, routing 3 of 38 items
     - 93,726 routed
     - 22,675 with macros (53%); utilization 53.3%, SLVT 16.7%
     - r14-timing-eco.rst
   * - r15
     - 0a307fe, r13's route and the ECO stage with threshold swaps only (flow of 7357268)
     - ECO, four router iterations, final, GDS; partial sign-off
     - -513.6 SS extracted; TT -304.1, FF (capture) -177.1: packer nets detoured by the router's repair
     - -61.57 SS extracted (1,055 endpoints)
     - pass at SS and TT in every mode; -15.5 FF in every mode on two register-file inputs
     - 66 (the 444 nets without wires)
     - 34,010, 25,588, 25,147 and 17,521 router violations; sign-off: 385 LVS shorts
     - 93,726 routed
     - 22,651 with macros (53%); utilization 53.2%, SLVT 18.2%
     - r15-eco-threshold-swaps.rst
   * - r16
     - 0a307fe, r13's tree, global routing at the lower layers' real capacity, route repair stage (flow of 7872ec2)
     - global route, repairs, four passes, ECO, route repair, final, GDS; partial sign-off
     - -265.1 SS extracted (2,085 endpoints); TT -54.2, FF pass; shift -6.7
     - -61.05 SS extracted
     - pass at SS and TT; -10.0 FF in func (4 endpoints), -11.8 in shift (6), fabric inputs
     - 1,833 (8 iterations; M2 to M4 at 50, 55 and 70% of their tracks)
     - 36,343, 7,488, 6,657 and 571 router violations after four passes, 325 after the ECO, 0 after the route
       repair; sign-off: routing, lvs and drc pass
     - 93,769 routed
     - 22,654 with macros (53%); utilization 53.2%, SLVT 18.3%
     - r16-routing-capacity.rst

   * - r17
     - 0a307fe, rebuilt from synthesis with the ECO stage of d4163c4 (ties, slew repair, hold guard 60 ps)
     - global route, repairs, four passes, ECO; route repair stopped with DRT-1231; no final database or sign-off
     - ECO: -362.1 SS extracted before, -146.8 after (placement estimate on changed nets)
     - not measured
     - not measured
     - 1,879 (713 in the ECO's global route)
     - 37,008, 7,763, 6,943 and 752 after four passes; 48,825 and 3,913 after the ECO's iterations 0 and 1
     - 92,255 placed
     - not measured
     - r17-eco-slew-ties.rst

   * - r18
     - 0a307fe, rebuilt from synthesis; the ECO route takes every wire off and routes again (flow of d8b6951)
     - global route, repairs, four passes, ECO with full reroute, route repair, final, GDS; sign-off in groups
     - -199.2 SS extracted (2,097 endpoints); TT -12.0, FF pass; shift pass
     - -48.2 SS extracted
     - -28.7 SS, -29.6 TT, -34.6 FF in func (8, 7, 26 endpoints), fabric inputs
     - 1,056 (757 in the ECO's global route)
     - 35,946, 7,843, 7,069 and 540 after four passes; 41,013 to 750 in the ECO's four, 0 after the route repair;
       sign-off: routing, lvs and drc pass
     - 95,910 routed
     - 22,995 with macros (54%); utilization 54.0%, SLVT 16.6%
     - r18-eco-full-reroute.rst

   * - r19
     - 0a307fe, r18's detailed route; the ECO keeps hold cells above nets that its slew repair buffers (flow of 649135b)
     - ECO with full reroute, route repair, final, GDS; sign-off in groups
     - -170.1 SS extracted (2,146 endpoints); TT, FF and shift pass
     - -51.84 SS extracted
     - -5.0 SS, -8.4 TT, -14.9 FF in func (1, 1, 16 endpoints), fabric inputs
     - 1,056 (r18's; 749 in the ECO's global route)
     - 41,154 to 471 in the ECO's four passes, 0 after the route repair; sign-off: routing, lvs and drc pass
     - 95,923 routed
     - utilization 54.0%, SLVT 16.6%
     - r19-eco-slew-guard.rst

   * - r20
     - 0a307fe, r18's detailed route; delay cells below the slew repair's buffers where hold is short (flow of b90bab0)
     - ECO with full reroute, route repair (one DRT-1231 restart), final, GDS; sign-off in four groups
     - -230.7 SS extracted (2,174 endpoints); TT -50.0 (2); FF pass; one output -0.35
     - -51.85 SS extracted
     - pass at SS and TT; -9.1 FF in func (18 endpoints), -8.5 in shift (15)
     - 1,056 (r18's; 701 in the ECO's global route)
     - 40,900 to 492 in the ECO's four passes, 0 after the route repair; sign-off: routing, lvs and drc pass
     - 95,939 routed
     - utilization 54.0%, SLVT 16.6%
     - r20-eco-slew-hold.rst
   * - r21
     - 0a307fe, r18's detailed route; delay cells on endpoints within 10 ps of hold, guard 50 ps below the slew
       repair, test nets in the slew repair, critical nets first in the ECO's global route (flow of c3525ff)
     - ECO with full reroute, route repair, final, GDS; sign-off in five groups, idle power and clocks
     - -197.6 SS extracted (2,078 endpoints); TT -12.2 (1); FF pass; two outputs -4.4
     - -49.55 SS extracted
     - pass at SS and TT; -4.5 FF in func (9 endpoints), -3.9 in shift (8)
     - 1,056 (r18's; 759 in the ECO's global route)
     - 40,581 to 656 in the ECO's four passes, 0 after the route repair; sign-off: routing, lvs and drc pass
     - 96,170 routed
     - utilization 54.1%, SLVT 16.5%
     - r21-eco-hold-list.rst
   * - r22
     - 0a307fe, rebuilt from synthesis in a clean clone by make signoff (flow of c9a1bac)
     - synthesis to GDS, sign-off with every item; stopped with the machine before IR, the constraint checks,
       clocks and the own scripts
     - -241.8 SS extracted (1,824 endpoints); TT -56.5 (1); FF pass; two outputs -24.6
     - -41.83 SS extracted
     - -17.0 SS (1 endpoint), misses at TT (4), -15.9 FF (12); shift alike; a scan link split by the slew repair
     - 1,899 after global route, 2,424 and 2,477 after the repair stages (703 in the ECO's global route)
     - 41,908 to 245 in the ECO's four passes, 0 after the route repair; sign-off: routing, lvs and drc pass
     - not read
     - not measured
     - r22-make-signoff.rst
   * - r24
     - 0a307fe, rebuilt from synthesis by make signoff in a clean clone (flow of ef6e352)
     - detailed route; stopped there, superseded by r26
     - -38.9 at placement (beat_data); -80.3 after the tree's repair; -45.2 after the repair on the global route
     - -1.36 at placement
     - -99.9 SS after the tree's repair (two corners in one session)
     - not read
     - not reached
     - 92,255 placed
     - placed 50.4%, projected routed 57.3%
     - r25-plan-select-decode.rst
   * - r25
     - slot-multiplexer selects decoded ahead of the plan register (4b3f2db; SDC of b2a8e3a)
     - global route; stopped there, superseded by r26
     - -5.45 at placement (beat_data +10.4); -184.3 after the tree's repair (aclk, the gate's clone)
     - -0.005 at placement
     - -252.5 SS after the tree's repair (aclk between the clone's tree and the gate's)
     - not read
     - not reached
     - 93,385 placed
     - placed 51.5%, projected routed 58.6%
     - r25-plan-select-decode.rst
   * - r26
     - dd65e2b: selects decoded ahead of the plan register and held in four copies (flow of 6ee81af)
     - synthesis to GDS by make signoff in a clean clone; every sign-off check and the own scripts
     - -103.3 SS extracted (176 endpoints, the transmit CRC); TT, FF and shift pass; outputs pass
     - -5.39 SS extracted
     - pass at SS and TT; -17.6 FF (10 register-file inputs) in every mode
     - 424 after global route, 486 and 432 after the repair stages (2 in the ECO's global route)
     - 55 after the ECO's four passes, 0 after the route repair; sign-off: routing, lvs and drc pass
     - 93,755 routed
     - utilization 52.4%, SLVT 14.6%
     - r26-select-copies.rst
   * - r27
     - dd65e2b, r26's detailed route; macro data inputs below 30 ps listed for delay cells (flow of eb09f87)
     - ECO, route repair, final, GDS; sign-off of corners, parasitics, slack, electrical, lvs, equiv, routing
     - -78.9 SS extracted (131 endpoints, the transmit CRC); TT and FF pass
     - -2.23 SS extracted
     - pass at SS and TT; -20.1 FF (6 register-file inputs below new slew-repair buffers)
     - r26's (0 in the ECO's global route)
     - 73 after the ECO's four passes, 0 after the route repair; sign-off: routing and lvs pass
     - not read
     - not measured
     - r27-eco-macro-hold.rst
   * - r28
     - dd65e2b, r26's detailed route; two delay cells on macro inputs below the slew repair's buffers (flow of 74c53c3)
     - ECO, route repair, final, GDS; sign-off of corners, parasitics, slack, electrical, lvs, equiv
     - -80.2 SS extracted (131 endpoints, the transmit CRC); TT and FF pass
     - -2.24 SS extracted
     - pass at SS and TT; -17.6 FF (1 register-file input)
     - r26's (0 in the ECO's global route)
     - 33 after the ECO's four passes, 0 after the route repair; sign-off: lvs passes
     - not read
     - not measured
     - r28-eco-macro-guard.rst
   * - r29
     - 5c5b59b: the receive input register loads only on a valid beat (flow of 279c02b)
     - synthesis to GDS by make signoff in a clean clone; sign-off cut off when the machine was replaced
     - -98.7 SS extracted, partial sign-off (176 endpoints; fab_tx_data[55] to entry_data[1591])
     - -4.25 SS extracted, partial
     - not read
     - 453 after global route
     - 52 after four passes; the route repair's first attempt stopped with DRT-1231
     - not read
     - not measured
     - r29-idle-gate-leaf-moves.rst
   * - r30
     - 5c5b59b (flow of f7be390: M6 and M7 keep every track, the trunk rule stays on)
     - through the shift repair; cut off in the detailed route when the machine was replaced
     - -144.8 SS after global route (estimate)
     - not read
     - not read
     - 0 after global route, the rule kept on the trunks
     - not reached
     - not read
     - not measured
     - r30-m6-m7-trunk-rule.rst
   * - r31
     - 5c5b59b (flow of f7be390, r30's)
     - synthesis to GDS by make signoff in a clean clone; every sign-off check and the own scripts
     - -119.0 SS extracted (207 endpoints: 134 fabric inputs, 70 transmit CRC); TT, FF and shift pass
     - -4.41 SS extracted
     - pass at every corner and mode (+0.2 ps at FF)
     - 0 after global route and after the repair, trunk rule kept
     - 589 after four passes, 95 after the ECO's, 0 after the route repair; sign-off: lvs passes, drc and routing fail on the trunk rule's double width
     - 92,674 routed
     - utilization 52.2%, SLVT 17.6%
     - r31-first-full-pass.rst
   * - r32
     - 5c5b59b, r31's detailed route; the ECO repairs setup by sizing and buffering (flow of e5b6f37)
     - ECO, route repair, final, GDS; sign-off stopped after slack and electrical
     - -134.2 SS extracted (265 endpoints, the transmit CRC first)
     - -7.26 SS extracted
     - pass at every corner and mode (+0.7 ps at FF)
     - r31's (0)
     - 93 after the ECO's four passes, 0 after the route repair
     - not read
     - not measured
     - r32-eco-sizing.rst
   * - r33
     - 5c5b59b, r31's placement; the trunk rule at double spacing and minimum width (flow of c7e9ee1)
     - tree to GDS by make signoff in a clean clone; every sign-off check and the own scripts
     - -87.0 SS extracted (200 endpoints: 71 fabric data inputs, 81 transmit CRC)
     - -4.39 SS extracted
     - pass at every corner and mode (+2.3 ps at FF in shift)
     - 0 after global route, trunk rule kept
     - 95 after four passes, 58 after the ECO's, 0 after the route repair; sign-off: drc, routing and lvs pass
     - 92,598 routed
     - utilization 52.1%, SLVT 17.5%
     - r33-trunk-spacing-rule.rst
   * - r34
     - d2d998d (flow of 8ab6cde: the ECO's hold push-down added)
     - synthesis to GDS in a clean clone; every sign-off check (at b8b8566) and the own scripts
     - -121.5 SS extracted (117 endpoints: 98 transmit CRC and output stage, 16 fabric inputs); TT, FF and shift pass
     - -2.52 SS extracted
     - -9.9 ps at FF on 3 endpoints in every mode; SS and TT pass
     - 0 after global route, trunk rule kept on 738 nets
     - 96 after four passes, 94 after the ECO's, 7 after the route repair; sign-off: drc and lvs pass, routing fails on the 7
     - 92,792 routed
     - utilization 52.2%, SLVT 15.2%
     - r34-rtl-defects.rst
   * - r35
     - d2d998d, r34's routed database (closing ECO of 99e6b00 and 6d592bf, two rounds)
     - closing ECO to GDS; every sign-off check (at 6d592bf) and the own scripts
     - -45.0 SS extracted (49 endpoints: 32 transmit CRC and output stage, 17 fabric inputs); TT, FF and shift pass
     - -0.48 SS extracted
     - pass at every corner and mode (+6.3 ps at FF)
     - r34's (0)
     - 0 after each round's detailed route; sign-off: drc, routing and lvs pass
     - 92,433 routed
     - utilization 52.2%, SLVT 15.4%
     - r35-closing-eco.rst

Other records: r03-ci-rehearsal.rst (the CI run from a clean clone, and each own check failing on a bad input).
