r26: four copies of each slot-multiplexer select register
=========================================================

Reason
------

After r25's change (runs/r25-plan-select-decode.rst) the worst beat_data path at placement starts on a select
register, and five buffers carry that select to its 128 AND-OR loads: 482 ps of the path's 788 ps
(u_tx_packer.plan_data_select[81] to beat_data[504], +10.4 ps). The change holds each select in four copies,
one per 32-bit group of a slot (COPIES = 4 in rtl/tx_packer.sv), each driving its group's multiplexer: 480 select
flops in place of 120. Synthesis would fold equal registers into one, so flow/synth.tcl sets keep on the
registers named *_copy before the coarse synthesis (its log: "register copies kept"); the synthesized netlist
holds all 384 data and 96 header copies.

Placement trial
---------------

`make place FLOW_THREADS=3` on flow commit b2a8e3a with the changed RTL and synthesis script, against r25's
placement (`make signoff FLOW_THREADS=12` at commit b2a8e3a; r25's and its 4-thread trial's placements gave the
same repair figures, so placement does not depend on the thread count). Parasitics estimated from placement,
ideal clocks, func mode, read by an own report on 6_place.odb:

.. code-block:: text

                                        r25 (decoded selects)    r26 trial (four copies)
   worst setup, func, placement         -5.45 ps                 +6.27 ps
   TNS                                  -0.005 ns                0
   worst beat_data path                 +10.4 ps                 +254.7 ps
   worst plan-register input            +125.6 ps                +13.4 ps
   repair_design at placement           +7.4% area, 5,695        +1.7% area, 1,757
                                        buffers in 2,311 nets    buffers in 677 nets
   cells placed, sequential             93,385, 14,815           90,615, 15,175
   placed utilization                   51.5%                    49.2%
   projected routed utilization         58.6% (fails 54 +/- 4%)  55.9% (pass)

The worst path now ends on the copies' inputs: the planner's logic (entry_has_data[2] through 16 cells) and
then three buffers of wire (173 ps) that take the decoded select to the four copies, which sit apart, each by
its own loads. The function checks pass on the changed RTL (`make function`: lock, design, bench 16 of 16,
coverage, mutants).

Rebuild
-------

`make signoff FLOW_THREADS=12 ROUTE_THREADS=14` in a clean clone at commit 6ee81af (the RTL and synthesis
script of dd65e2b, and the aclk gate held FIRM in the tree stage), synthesis to GDS in 1 h 27 min (04:04 to
05:31). The placement repeats the trial's figures. The tree builder made no clone of the aclk gate (the tree
stage's own count: 0).

.. code-block:: text

                                        r26                       r22 (RTL 0a307fe, same thread counts)
   after the tree's repair, SS          setup -61.8 ps (28),      setup -77.7 ps, hold +8.6 ps
                                        hold -154.4 ps (aclk, two corners in one session)
   global-route overflow                424                       1,899
   after the repair stage               486; setup -34.3 ps       2,424
                                        (232 endpoints,
                                        u_link_ctl.idle_count[8])
   after the shift-mode stage           432                       2,477
   first detailed route, 4 passes       25,550, 3,580, 2,372, 60  ..., 438
   ECO probes: hold endpoints listed    439 below 10 ps           147
   ECO: hold cells removed, added       13, 439                   143, 145
   ECO: ties, repair_design             540 ties; 358 slew, 481   970 slew, 15 cap.; 1,335
                                        buffers in 357 nets       buffers in 963 nets
   ECO: setup at SS, its own parasitics before -148.5 ps (396),   after swaps -150.5 ps
                                        after repair_design
                                        -103.4 ps (342), after
                                        threshold swaps -30.6 ps
                                        (25)
   ECO: delay cells below new buffers   11                        39
   ECO route, 4 passes                  26,376, 2,309, 1,154, 55  41,908, 4,360, 2,645, 245
   route repair                         three attempts (DRT-1231  one attempt: 243 to 0
                                        twice, on net4145 and
                                        net4076): 0
   routed utilization, SLVT share       52.4%; 14.6% of 93,755    not measured
                                        cells
