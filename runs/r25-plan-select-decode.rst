r25: slot-multiplexer selects decoded ahead of the plan register
================================================================

Reason
------

Every routed run from r13 to r22 missed setup at SS on the packer's plan registers into beat_data
(u_tx_packer.plan_kind[2] to beat_data[158]: -199.2, -170.1, -230.7, -197.6 and -241.8 ps in r18 to r22). At
placement, on commit ef6e352's rebuild (r24, `make signoff` at 12 threads; parasitics estimated from placement,
ideal clocks, func mode, read by an own report on 6_place.odb), the worst beat_data path runs:

.. code-block:: text

   plan_kind[7]/QN (SDFHx1)          57.7 ps
   rebuffer, INVx2, OR3x2            99.8 ps   kind and quarter decode, one per entry and quarter
   BUFx2, BUFx3, BUFx3              221.4 ps   the decoded select to its 128 AND-OR loads
   OAI22x1, OR3x1, 3 wire buffers   242.1 ps   the AND-OR over 30 sources, first levels
   OR4x1, OR4x1, 3 wire buffers     252.8 ps   its last levels and the wire to beat_data
   arrival 873.9 ps, required 835.0 ps: slack -38.9 ps; design: worst -38.9 ps, TNS -1.357 ns

The plan register held each position's kind, entry and quarter, and the multiplexer decoded them
(kind == data, entry i, quarter q) in front of every select net. The change registers the decoded selects
instead: for each of the 4 positions, 6 header selects, 24 data selects and one link-control flag (124 flops
in place of 40). The decode moves in front of the plan register, whose inputs had 80.1 ps of setup slack at the
same placement.

Placement trial
---------------

The same flow (commit ef6e352; 2566434 changed only records) with the changed RTL, `make place FLOW_THREADS=4` (the thread count differs
from r24's 12, so the two placements are not copies of one another):

.. code-block:: text

                                        r24 (RTL 0a307fe)        trial (changed RTL)
   worst setup, func, placement         -38.9 ps (beat_data)     -5.45 ps (rclk reset synchronizer)
   TNS                                  -1.357 ns                -0.005 ns
   worst beat_data path                 -38.9 ps                 +10.4 ps
   worst plan-register input            +80.1 ps                 +125.6 ps
   repair_timing at placement, end      -31.0 ps, 180 endpoints  +10.1 ps, 0 endpoints
   repair_design at placement           +5.6% area, 5,113        +7.4% area, 5,695
                                        buffers in 2,154 nets    buffers in 2,311 nets
   cells placed, sequential             92,255, 14,731           93,385, 14,815
   placed utilization                   50.4%                    51.5%
   projected routed utilization         57.3% (pass)             58.6% (fails the floorplan check's
                                                                 54 +/- 4% target)

The select nets now start on a register; their buffer trees (five buffers, 482 ps from the register to the
OAI22 on the worst path) are the largest part of what is left. The function checks pass on the changed RTL
(`make function`: lock, design, bench 16 of 16, coverage, mutants).

Rebuild
-------

`make signoff FLOW_THREADS=12 ROUTE_THREADS=14` from a clean clone at commit 4b3f2db gave the same placement as
the trial (the same repair figures to the last digit), so placement does not depend on the thread count. Its
tree stage then stopped on the functional SDC: `[ERROR STA-0128] master_pin must be a single port or pin` at
the aclk_out definition, whose -source wildcard (`*u_aclk_gate*/GCLK`) now named two pins, the aclk gate and a
clone of it that the tree builder had made (clone_1_u_clock_reset.u_aclk_gate.u_gate_cell, driving 59 of the
gate's 187 sinks). Commit b2a8e3a names the original gate as aclk_out's source and keeps aclk on every copy;
the rebuild went on from there and reached the global route. After the tree's repair, in the same flow
(slow and fast corners in one session):

.. code-block:: text

                                        r24 (RTL 0a307fe)        r25
   setup, end of the tree's repair      -80.3 ps (127 endpoints) -184.3 ps (69), u_csr_axi.s_axi_rdata[1]
   hold, end of the tree's repair       -99.9 ps                 -252.5 ps, u_csr_axi.counter[113]

The worst paths in both directions are now in aclk, between the registers of the clone's tree and the
original's: the tree builder does not balance a clone against the gate it came from. Commit 6ee81af holds the
aclk gate FIRM while the tree is built (the builder does not clone a fixed gate) and stops the stage if a clone
appears. The rebuild was stopped in the global route, since the next change (r26) was ready; r25 has no routed
figures.
