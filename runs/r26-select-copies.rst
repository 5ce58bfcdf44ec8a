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
