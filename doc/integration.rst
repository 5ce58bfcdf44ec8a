Integration notes
=================

RADOMIR-FPK is one flat ASAP7 block per link controller, placed with its east edge abutted to the PHY and its west
edge facing the fabric across a channel. The AXI4-Lite and test ports are on the south edge. The ports and their
rules are in the document "RADOMIR-FPK interface specification", and the outline, pins and clocking in the block
specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 28 14 44

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``lclk``
     - SoC PLL
     - 1.125 GHz
     - Enters on the west edge at mid-height. Runs the packer, replay, unpacker, fabric ports and PHY transmit
   * - ``rclk``
     - PHY receive side
     - 1.125 GHz nominal
     - Asynchronous to ``lclk``. Enters on the east edge in the receive part
   * - aclk
     - ``lclk`` divided by two on the block
     - 562.5 MHz
     - Synchronous to ``lclk``, forwarded on ``aclk_out``
   * - ``scan_clk``
     - Test controller
     - 100 MHz
     - Shift only

Both fast clocks pass an OCC near the port, and their insertion (up to 350 ps) is inside the block. The chip balances
its own ``lclk`` tree to the block's port and takes the block's insertion from its timing model.

aclk_out
~~~~~~~~

The SoC's AXI4-Lite master runs on ``aclk_out``, which is the block's aclk brought to a south pin. The budgets on
``s_axi_*`` (980 ps) are referred to aclk at the block's port registers. The chip defines ``aclk_out`` as a clock
generated from ``lclk`` with edges 1, 2 and 5, adds the delay from the block's aclk to the pin that the timing model
gives, and then the master's own tree.

- ``aclk_out`` is high for 444.4 ps and low for 1333.3 ps. The master's flops must meet their minimum pulse width at
  444.4 ps.
- It keeps running at 562.5 MHz while a link reset is held. One period may be longer when a link reset ends, and
  none is ever shorter.
- It stops when ``lclk`` stops.
- In shift it carries ``scan_clk``, and in capture it pulses with its phase. The master's registers see those
  clocks in test.

Resets
------

``lrst_n``, ``rrst_n`` and ``arst_n`` are active low and may be asserted asynchronously. The block synchronizes each
into every domain that it resets, and both assertion and release take effect on a clock edge. The effect of each reset
alone is in the interface specification, section "Resets".

- At power-up, hold all three low with ``lclk`` and ``rclk`` running. They may be released in any order.
  ``fab_link_up`` rises once both link resets are out.
- Each synchronizer needs its clock. Its output changes on the second edge of the destination clock after a reset is
  asserted, and the registers and ports take their reset values on the third. The reset ends on the fourth (or fifth)
  edge after it is released.
- ``rclk`` must run while a link reset is held, for at least two rclk edges, and for four rclk edges after it ends.
  Otherwise the receive logic keeps its old state and ``fab_link_up`` can rise over it. A PHY that stops ``rclk``
  when the link is down must start it again before the link reset ends.
- ``lrst_n`` and ``arst_n`` both reset the register block. An AXI transfer in flight at that moment gets no response,
  so the SoC resets or quiesces its AXI master with them.

Link partner
------------

The block at the far end of the link follows the same flit format and link rules. The chip must reset the partner's
link layer whenever it resets ours (link down), and the reverse, because both ends start at sequence number 0 with
all credit totals at 0. Messages that were taken but not acknowledged when a link reset came are lost, and the layers
above recover them.

The replay buffer covers a round trip of 256 lclk cycles. The two blocks use about 31 of them. The two PHYs and the
channel, both ways together, should stay within about 225 cycles (200 ns). A longer round trip still works, but
transmit then stops at 64 unacknowledged flits and throughput falls, and ``REPLAY_TIMEOUT`` must be raised above a full
replay of 256 cycles plus the round trip.

Port budgets
------------

Budgets are referred to the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 20 28

   * - Ports
     - Clock
     - Input delay min / max
     - Output delay min / max
     - Modes
   * - ``phy_tx_*``
     - lclk
     - 40 / 310 ps
     - 40 / 310 ps
     - func, capture
   * - ``phy_rx_*``
     - rclk
     - 40 / 310 ps
     - 40 / 310 ps
     - func, capture
   * - ``fab_*``
     - lclk
     - 0 / 445 ps
     - 0 / 445 ps
     - func, capture
   * - ``s_axi_*``
     - aclk
     - 0 / 980 ps
     - 0 / 980 ps
     - func, capture
   * - ``scan_*``, ``test_*``
     - scan_clk
     - 0 / 4 ns
     - 0 / 4 ns
     - shift, capture
   * - every other port
     - scan_clk
     - 0 / 4 ns
     - 0 / 4 ns
     - shift

Every input is assumed to be driven by BUFx4_ASAP7_75t_R. Output loads are 4 fF at the abutted PHY, 10 fF across the
fabric channel and 6 fF on the south edge. The pin order, with bits in byte-lane order along each edge, is delivered
with the outline at RTL freeze, and the PHY's pins must line up with it.

Scan and test
-------------

- Sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``, each within one clock domain and without lock-up
  latches. ``scan_out`` is gated by ``scan_en`` and stays low in functional mode and in capture.
- In shift every register runs on ``scan_clk`` through the OCCs and the aclk gate. The chain lengths are recorded with
  the scan run in runs/.
- In capture each OCC gives the number of ``lclk`` or ``rclk`` pulses set on ``test_lclk_pulses`` or
  ``test_rclk_pulses`` after the fall of ``scan_en``. A pattern pulses one fast clock only, which is why the lclk and
  rclk crossings are not timed as synchronous paths in capture. ``lclk`` and ``rclk`` must run during capture, since
  the OCC counters run on them. The PHY therefore provides ``rclk`` in test.
- ``test_mode`` is low in functional operation. In test it holds the block's root clock gates open.
- The OCC synchronizers and counters are not on a chain.

The modes and their clocks are tabled in the block specification, section "Modes".

Power and IR drop
-----------------

The supply pins are on the M8 and M9 mesh, and signals use M1 to M7 only. The block's IR-drop limit is 3% per rail
(18.9 mV at 0.63 V), from its supply pins to its cells. Our run feeds the mesh at points that stand for the SoC's
connections, and the chip must connect at least as densely (the feed points are recorded with the IR run). Drops at
the two levels add, so the block's 3% is its share, and the chip holds its own drop to the block's pins within what
remains of the chip's limit at the cells.

The macro power in the block's IR run is the kit's Liberty power, which is above the specified 4 mW per replay macro and
1.5 mW per register file. The chip's power analysis should take the same figures, or the block's power from the
workload run.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the flow's final database (``6_final.odb``, or the
database named by ``VIEWS_DB``). Each file is a make target of its own, so it is built again only when its database,
script or constraints change. A tool run that fails, or a view that comes out missing or empty, stops the build. The
outline and pin order are delivered at RTL freeze, ahead of these views.

.. list-table::
   :header-rows: 1
   :widths: 17 35 32 16

   * - File
     - Content
     - Made by
     - Corner
   * - ``fpk.gds``
     - Routed layout. The kit has no layout for the macros, so they are empty cells
     - Copy of the flow's GDS, which KLayout streams from the final DEF
     - none
   * - ``fpk.lef``
     - Abstract with the outline, the signal pins, VDD and VSS on M9, and every layer that the block uses
       obstructed over its whole area
     - ``write_abstract_lef -bloat_occupied_layers``
     - none
   * - ``fpk.v``
     - Netlist after routing, with the scan chains stitched, without supply pins and without the cells that
       have supply pins only (taps and fillers)
     - ``write_verilog``
     - none
   * - ``fpk_pg.v``
     - The same netlist with VDD and VSS on every cell, taps and fillers included
     - ``write_verilog -include_pwr_gnd``
     - none
   * - ``fpk_slow.spef``
     - Parasitics of every routed net
     - ``extract_parasitics`` with the kit's extraction rules
     - slow
   * - ``fpk_fast.spef``
     - The same parasitics as ``fpk_slow.spef``
     - Copy of ``fpk_slow.spef``
     - fast
   * - ``fpk_slow.lib``
     - Timing model of the ports in functional mode
     - ``write_timing_model`` with ``fpk_slow.spef`` and propagated clocks
     - SS, 0.63 V, 100 C
   * - ``fpk_fast.lib``
     - Timing model of the ports in functional mode
     - ``write_timing_model`` with ``fpk_fast.spef`` and propagated clocks
     - FF, 0.77 V, 0 C
   * - ``fpk_func.sdc``, ``fpk_shift.sdc``, ``fpk_capture.sdc``
     - Constraints of each mode, with propagated clocks and the port budgets referred to the register nearest
       the mean clock arrival
     - ``write_sdc`` after the mode's SDC is read on the final database with both SPEF files
     - both

The SPEF and the Liberty models come from OpenROAD's extraction with the kit's rules (``rcx_patterns.rules`` of the
ASAP7 platform).

- The rules hold a single RC model, so both SPEF files carry the same parasitics, and the two corners differ only
  in their cell libraries.
- The SRAM and register-file views in the kit are typical-only and are read at both corners. Every arc through a
  macro in the Liberty models, and any figure that rests on one, is an estimate.

Notes on the timing models:

- Each model is written in an OpenROAD session that reads its own corner only. With both corners loaded, the fast
  model took the slow clock-to-output delay, which would hide hold misses at the chip.
- The models are written without the input drivers of ``constraints/environment.sdc``, because the tool adds the
  clock port's driver to every arc. The chip applies its own drivers, loads and derates.
- A model can refer its arcs only to clocks at the block's ports, and aclk is made inside the block. The arcs of
  ``s_axi_*`` and ``aclk_out`` are therefore referred to ``lclk``. Only every other rising edge of ``lclk`` is an
  aclk edge, so a chip that times ``s_axi_*`` with the model checks setup one ``lclk`` period earlier than aclk
  captures, unless it declares a two-cycle path for them.
- The test ports are held by case analysis in functional mode and have no arcs. Shift and capture are timed with
  their SDC and the netlist.
