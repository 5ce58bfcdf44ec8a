r29: the receive input register's load enable, scan-flop sizing, leaf moves and capped leaf pads
================================================================================================

Reason
------

r26 missed idle power (15.1% of full load against 15%; 0.753 mW of its 12.07 mW idle figure at TT was
u_rx_front.input_data loading every cycle), the clock slew at TT on aclk registers (151 ps against 60:
clkbuf_4_7_0_net1211_regs sat 63.5 um from the centroid of the pins it drives), and setup at SS in the transmit
CRC, where a leaf pad buffer (+45 ps) delayed the launching stage_data register against crc_state.

Changes
-------

- Commit 5c5b59b (RTL): u_rx_front.input_data loads only on a valid beat, the edge after one, and in reset;
  synthesis infers a clock gate for it on rclk (1_synth.v of this run: ICG _136316_, ENA _000559_). The
  function checks (lock, design, bench, coverage, mutants), the OCC and four-state simulations pass on it.
- Commit 279c02b (flow): scan flops may be sized (dont_use SDFL* in place of SDF*); the clock-tree stage moves
  each leaf buffer that stands more than 20 um from the centroid of its pins onto it; clock_balance.tcl caps
  each leaf pad step by the launched paths' setup slack, leaving 20 ps. A trial tree on r28's placement moved
  5 leaf buffers and capped 67 pads.

Run
---

`make signoff FLOW_THREADS=12 ROUTE_THREADS=14` in a clean clone at commit 279c02b. The machine that ran it was
replaced while sign-off was running, so the run has stage figures and a partial sign-off reading, and no
verdict, own-script figures or layout picture.

.. code-block:: text

                                        r29                       r26
   setup at SS after placement          -23 ps                    +6.3 ps
   setup at SS after the tree's repair  -126.3 ps                 -59.5 ps
   setup at SS after global route       -158.6 ps                 (not kept)
   global route overflow                453                       424
   setup at SS after 8_repair           -135.1 ps
   detailed route, 4 passes             25,137, 3,429, 2,414, 52
   ECO: setup at SS before / after      -162.1 / -95.6 ps
   ECO delay cells                      741 + 44 below new buffers
   route repair, attempt 1              stopped with DRT-1231 (staged_data[8]/SE)
   sign-off setup/capture SS (partial)  -98.7 ps, 176 endpoints,  -103.3 ps, 176, 5.39 ns
                                        4.25 ns in all

The worst sign-off path read before the machine stopped: fab_tx_data[55] to u_tx_packer.entry_data[1591].

Diagnosis
---------

The capped pads kept the CRC's launch nearer its capture, but the launching stage_data registers still see
their clock 42 ps after crc_state's, since they hang behind the inferred gate of the accept enable and crc_state
is on the ungated branch; the CRC path read -135 ps at 8_repair. The CRC cannot take a pipeline stage: the
transmit latency that the bench measures is 8 cycles, the specification's bound. The input-to-stage_data
paths keep only about 50 ps, so moving part of the XOR tree ahead of the stage register is not open either.
The global route's 453 overflows lay over the east replay SRAM on M6 and M7 (x 138 to 146 um, y 170 to 225 um,
where the strip of tx_phy_out runs), as in r26; r30 answers that.
