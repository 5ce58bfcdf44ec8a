RADOMIR-FPK flit packer and unpacker
====================================

RADOMIR-FPK is the flit packer and unpacker of one coherent-link controller. The server processor carries eight of
these controllers, one per x8 link at 64 GT/s. On the transmit side the block takes messages from the fabric on its
west edge, packs them into 256-byte flits, appends a CRC, keeps a copy for replay and hands each flit to the PHY on
its east edge as four 64-byte beats. On the receive side it takes beats from the PHY, checks CRC and sequence,
crosses from the PHY receive clock into the link clock through an elastic buffer and rebuilds the messages for the
fabric. An AXI4-Lite slave on the south edge holds configuration and error counters.

The block is flat in ASAP7. There is one level, ``fpk``, and flat timing is the sign-off timing. What the block does
at its ports and registers is specified in the document "RADOMIR-FPK interface specification". This document keeps
the structure, the clocking, the floorplan and the sizes and margins behind them.

Units and data flow
-------------------

Every unit is one module in its own file. SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers
(``sram_256x256``, ``regfile_64x64``, ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Job
   * - ``tx_ingress``
     - lclk (tx)
     - Registered ``fab_tx_ready`` and the credit pulses on ``fab_tx_credit``
   * - ``tx_packer``
     - lclk (tx)
     - Candidate window, slot plan, slot data multiplexer and the beat register
   * - ``tx_replay``
     - lclk (replay)
     - Sequence numbers, replay SRAMs, replay on NAK or time-out, slot 0 of replayed flits
   * - ``tx_phy_out``
     - lclk (tx)
     - CRC insertion, output and skid registers, PHY transmit handshake
   * - ``crc64``
     - none
     - 512-bit CRC tree, one instance in transmit and one in receive
   * - ``rx_front``
     - rclk
     - Beat capture, CRC and sequence check, link-control extraction, elastic-buffer write
   * - ``rx_ebuf``
     - rclk and lclk
     - Eight register files, Gray pointers and their synchronizers
   * - ``rx_unpack``
     - lclk (rx)
     - Elastic-buffer read, slot parse, message rebuild, fabric receive port
   * - ``link_ctl``
     - lclk (free)
     - Ack, NAK and credit bookkeeping, link-control header, standby and root-gate enables
   * - ``csr_axi``
     - aclk
     - AXI4-Lite slave, configuration and error counters
   * - ``clock_reset``
     - all
     - OCCs, aclk gate, root gates, reset synchronizers, ``fab_link_up``

Transmit data flows west to east along the north part of the block. A message accepted on the fabric port is written
straight into a free entry of the candidate window. The slot plan picks headers for the four slots of the next beat
and carries only control (entry and quarter selects). The data multiplexer then builds the 512-bit beat from
registered selects. The CRC and output stage folds the beat into the running CRC, writes it to the replay SRAMs when
it is a new payload beat, and drives the PHY. During a replay the beats come from the replay SRAMs instead of the
packer and pass the same CRC stage.

Receive data flows east to west along the south part. The front end registers each beat on the free rclk, runs the
CRC and sequence check, and writes the beats into the elastic buffer. A flit becomes visible to the read side only
when it is committed, after its CRC and sequence number are found good. The link-control header of every good flit
goes straight to ``link_ctl`` through a handshake. Acks and credits therefore keep flowing when the fabric stalls the
unpacker. The unpacker reads one beat per lclk cycle, parses the slots as each beat arrives and presents one message
per cycle to the fabric.

.. list-table:: Memories
   :header-rows: 1
   :widths: 26 20 24 30

   * - Instance
     - Macro
     - Use
     - Organization
   * - ``u_replay_ram_0``, ``u_replay_ram_1``
     - fakeram7_256x256
     - Replay buffer, 64 flits
     - One beat per address across both macros, address {sequence[5:0], beat[1:0]}, bits 255:0 in ``_0``
   * - ``u_ebuf_ram_0`` to ``u_ebuf_ram_7``
     - fakeregfile_64x64
     - Elastic buffer, 16 flits
     - Macro i holds byte lane i (64 bits) of every beat, address {slot[3:0], beat[1:0]}

The replay SRAMs are single-port. They are written while new flits go out and read only during a replay, which
never happens in the same cycle. The register file's pin ``rclk`` is its read clock and takes lclk, while ``wclk``
takes rclk. The wrapper names them ``read_clock`` and ``write_clock`` to avoid wiring the block's rclk to the read
port. The kit's Verilog model of the register file has the wrong ports, so the project has its own. Both macro views are
typical-only, and any figure that rests on a macro's timing or power is an estimate.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 18 14 14

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Insertion limit
     - Skew limit
   * - lclk
     - Port ``lclk``, SoC PLL
     - 888.9 ps
     - 30 / 8 ps
     - 350 ps
     - 80 ps
   * - rclk
     - Port ``rclk``, PHY receive side, asynchronous to lclk
     - 888.9 ps
     - 30 / 8 ps
     - 350 ps
     - 80 ps
   * - aclk
     - ``u_aclk_gate`` output, lclk divided by two
     - 1777.8 ps
     - 55 / 8 ps
     - 420 ps
     - 80 ps
   * - scan_clk
     - Port ``scan_clk``, test controller
     - 10 ns
     - 200 / 8 ps
     - none
     - none

Insertion is measured from the clock port, through the OCC, to every register and macro clock pin of the domain, at
every corner. Skew is measured over the same pins.

On-chip clock controllers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each fast clock passes an OCC right after its port (``u_occ_lclk`` and ``u_occ_rclk``, both of module ``occ``). The
OCC is a clock mux and an integrated clock gate. With ``test_mode`` and ``scan_en`` both high the mux selects
``scan_clk``. Otherwise it selects the fast clock through the gate, whose enable is high in functional mode and
follows the pulse counter in test mode. The counter waits for the synchronized fall of ``scan_en``, opens the gate
for the programmed number of full fast-clock pulses (``test_lclk_pulses`` or ``test_rclk_pulses``, 0 to 2, with 3
taken as 2) and keeps it closed until ``scan_en`` rises. The two synchronizer flops and the counter run on the free
fast clock and are not on a scan chain.

aclk
~~~~

aclk is lclk divided by two with a clock gate, not with a divider flop. A phase register in lclk toggles every cycle
and enables ``u_aclk_gate``, which sits below the lclk OCC. The constraints create aclk on the gate output with
``-edges {1 2 5}``, so aclk is high for 444.4 ps of every 1777.8 ps. With ``scan_en`` as the gate's test enable, aclk
takes every ``scan_clk`` pulse in shift and pulses with its phase in capture. aclk leaves the block on ``aclk_out``
for the SoC's AXI4-Lite master.

The phase register has no reset. It keeps toggling while the lclk reset is held, so ``aclk_out`` never runs faster
than 562.5 MHz and ``csr_axi`` sees aclk edges during its synchronous reset. In the first cycle after the lclk reset
releases, the register is cleared once so that its phase is known. That can lengthen one aclk period and never
shortens one.

Root gates
~~~~~~~~~~

Clock gates at the roots below each OCC stop the idle branches in standby. Their test enable is ``test_mode``, so
they are open in shift and capture, and their enables reset to open.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Branch
     - Under
     - Sinks
   * - ``lclk_tx``
     - lclk OCC
     - ``tx_ingress``, ``tx_packer``, ``tx_phy_out``
   * - ``lclk_replay``
     - lclk OCC
     - ``tx_replay`` and the replay SRAMs
   * - ``lclk_rx``
     - lclk OCC
     - Elastic-buffer read side, ``rx_unpack``
   * - ``rclk_front``
     - rclk OCC
     - ``rx_front`` behind its input register, elastic-buffer write side

``link_ctl``, the reset synchronizers, the elastic buffer's write-pointer synchronizer and the aclk phase register
stay on the free lclk, and the front end's input register stays on the free rclk. The ``lclk_rx`` gate opens on
``link_ctl``'s enable or, in the same cycle, on a non-empty elastic buffer. The front end's gate enable is computed in rclk from the input register's valid,
a flit in progress, a pending handshake or the synchronized end of standby. The front end is therefore clocked on
the edge after a first beat arrives in standby and no beat is lost.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the registers
   * - func
     - 0
     - 0
     - lclk, rclk and aclk
   * - shift
     - 1
     - 1
     - ``scan_clk`` at every register, through both OCCs and the aclk gate
   * - capture
     - 1
     - 0
     - One or two lclk or rclk pulses from one OCC, as programmed, and aclk with its phase

A capture pattern pulses one fast domain only. That is the written reason the lclk and rclk crossings are not timed
as synchronous paths in capture. They keep the same maximum-delay bounds as in func. With two lclk pulses aclk pulses
at most once, and aclk-to-aclk paths get no at-speed capture.

Insertion budget
~~~~~~~~~~~~~~~~

The OCC and a root gate stand between each fast-clock port and its registers, and the limit of 350 ps leaves little
for the tree. Each clock port is placed next to its OCC near the centroid of its sinks (``lclk`` on the west edge at
mid-height, ``rclk`` on the east edge in the receive half). The trunks from the port through the OCC and the root
gates run on M6 and M7 with a non-default rule, and clock cells are LVT.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Share
     - lclk, rclk
     - aclk
   * - OCC (mux and gate)
     - 110 ps
     - 110 ps
   * - Root gate or aclk gate
     - 60 ps
     - 60 ps
   * - Trunk, port to leaf drivers
     - 110 ps
     - 110 ps
   * - Leaf
     - 70 ps
     - 70 ps
   * - Total
     - 350 ps (limit 350 ps)
     - 350 ps (limit 420 ps)

The fast clocks have no margin in this budget, and aclk keeps 70 ps. Skew counts across every register of a domain,
so the three lclk root gates and the free lclk branch are balanced against each other within 80 ps.

The clock-tree stage (flow/cts.tcl) works as follows:

- The place stage puts each OCC beside its clock port and each root gate and the aclk gate at the centroid of the
  registers below it, after global placement, which had pulled the OCCs to the scan and test pins in the south-west.
- The OCC cells, the root gates and the inferred gates take their LVT twins, the inferred gates at x2.
- The macro clock pins are taken off before the tree. Each then gets a copy of its nearest leaf buffer, fed from that
  buffer's input and placed beside the pin, so macros sit at the depth of the registers around them.
- A leaf buffer that the builder left more than 20 um from the centroid of its register clock pins moves onto it
  before legalization (run r26's tree left one aclk leaf 63.5 um away, and sign-off read 151 ps of clock slew on
  its ten registers at TT).
- The tree builder balances every clock gate against the registers with delay buffers. That overshoots ahead of the
  aclk gate, so flow/clock_align.tcl removes buffers from that chain until the mean aclk register arrival is within
  one buffer of the mean lclk arrival (25 of 28 removed in run r08).
- flow/clock_balance.tcl then balances lclk and rclk per leaf net (a net from a clock buffer, inverter or gate to
  register or macro clock pins), at SS on placement parasitics. A chain of the builder's delay buffers loses as many
  buffers as bring its subtree's latest pin (its median pin, above 1,000 pins) to the clock's median; each leaf
  that is then more than half a buffer early gets BUFx4 buffers in series ahead of its driver, in two rounds. On
  r11's tree this took the lclk pins from 443-669 ps to 527-582 ps (18 delay buffers out, 285 buffers in; rclk
  345-388 ps). A leaf that stays late with no chain above it is only reported. Since run r29 a leaf gets only as
  many buffers as the worst setup slack of the paths that its registers launch allows with 20 ps left: in r26 a
  pad on the leaf of ``u_tx_phy_out.stage_data`` delayed the launch of the worst setup path at SS by 45 ps.
- The SDC is read again with ``clock_tree_built`` set, and setup and hold are repaired at SS and FF together.

As built (runs r07 and r08) the lclk path is 14 stages, about 600 ps at SS, because the inferred gates below the
root gates add a gate and up to four subtree levels. Up to run r28 the double-width rule on the trunks was taken
off at global route, where the router kept disabling it net by net and starting its iterations again while
overflow was left. Since run r30 M6 and M7 keep all their tracks in the global router's capacity
(flow/layers.tcl), and the rule stays on the trunk nets through global and detailed routing
(flow/trunk_rule.tcl); the repair sessions take it off while they repair and set it again before they route.
Run r31's sign-off DRC found the double width against the kit's width rules on M6 and M7 (a width may not be an
even multiple of the minimum, M6.W.3 and M7.W.3, and wide M6 may not bend, M6.AUX.3): since run r33 the rule
is double spacing at the minimum width.

Crossings
~~~~~~~~~

Data crosses between lclk and rclk only through the elastic buffer's Gray pointers, the receive status handshake and
the forwarded resets, each through ``sync_cell`` flops. aclk is synchronous to lclk and its paths are timed normally.
The configuration in ``csr_axi`` reaches lclk logic directly and the error counts reach ``csr_axi`` as per-event
increments that ``link_ctl`` holds for two lclk cycles around each aclk edge.

Resets
------

The three reset inputs are active low and asserted asynchronously. Each destination reset is made by a
``reset_sync``: two flops with asynchronous clear, released on the destination clock, then two ordinary flops on the
destination clock. The unit logic uses the result synchronously and active high, because ASAP7's scan flops have no
asynchronous reset. The two ordinary flops make assertion synchronous as well as release, and every flop of a running
domain enters reset on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Reset
     - Asserted by
     - Logic
   * - ``lclk_reset``
     - ``lrst_n`` or ``rrst_n``
     - lclk link layer: window, packer, replay, unpacker, elastic-buffer read side, ``link_ctl``
   * - ``rclk_reset``
     - ``lrst_n`` or ``rrst_n``
     - rclk link layer: front end and elastic-buffer write side
   * - ``aclk_reset``
     - ``lrst_n`` or ``arst_n``
     - ``csr_axi``

The link layer spans both fast domains (sequence numbers, credits, elastic-buffer pointers), and either link reset
resets it in both. ``lrst_n`` also resets ``csr_axi``, whose clock comes from lclk. ``arst_n`` resets ``csr_axi``
alone, and its reset values let traffic run. ``fab_link_up`` is high only when both link resets are released. The
outcome of each reset alone at the ports is given in the interface specification, section "Resets".

Each synchronizer needs its destination clock. Its output asserts on the second destination edge after the input
falls, and the registers and ports take their reset values on the third. Release reaches the logic on the fourth edge
after the input rises (the fifth if the input rises close to an edge).

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Each direction moves one flit of 256 bytes per four lclk cycles, which is 256 B / 3.556 ns = 72 GB/s. The link
carries 8 lanes at 64 GT/s, or 64 GB/s. The ratio is 8/9. A PHY at link rate holds ``phy_tx_ready`` low one cycle
in nine and the transmit side keeps up with it. Because a flit holds at most four message headers, the fabric receive
port at one message per cycle keeps pace with one flit every four cycles.

Transmit pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A header passes five registers on its way to the PHY. The plan had four. The fifth, at the CRC stage input, was
added when the link-control fill moved to the last multiplexer before the CRC (design review rows DR-24 and DR-25).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge after handshake
     - Register
     - Unit
   * - 1
     - Window entry, written straight from the fabric port
     - ``tx_packer``
   * - 2
     - Slot plan
     - ``tx_packer``
   * - 3
     - Beat
     - ``tx_packer``
   * - 4
     - CRC stage input, after the replay multiplexer and the link-control fill, replay SRAM write
     - ``tx_replay``, ``tx_phy_out``
   * - 5
     - CRC and output register
     - ``tx_phy_out``

A header that joins the beat being planned is on ``phy_tx_data`` five cycles after its handshake. When the flit in
progress cannot take it (a control flit, or a flit that already has four headers), it waits for the next flit, at
most three more cycles. The worst case is 8 cycles, exactly the limit. The bound holds with the link active, fewer
than 64 flits unacknowledged, no older message or pending data quarter in the window and ``phy_tx_ready`` high.

The slot plan is a loop, because each beat depends on what the previous beat left pending. It is closed in one
cycle and carries only control. The data multiplexer follows in the next stage from registered selects. Because 64 is
a multiple of 16, byte lane b of every beat carries byte (b - 2) mod 16 of a slot, except the flit header in lanes 0
and 1 of beat 0 and the CRC and FEC bytes in lanes 50 to 63 of beat 3. Each lane therefore takes the same byte of a
fixed set of sources: the header and four data quarters of each window entry, the link-control kind marker and zero, which
is 5 x ``WINDOW`` + 2 = 32 sources at ``WINDOW`` = 6. It is built as a sparse switch matrix from a constant table, as
in the reference document "High-level synthesis in production: calorimeter firmware", section "Remapping with a
sparse switch matrix", and synthesis removes the rest.

Fabric inputs have 445 ps of input delay, which leaves 888.9 - 445 - 30 = 414 ps for the input buffer, logic and
setup. They are registered at the west edge before any logic, with two exceptions. ``fab_rx_ready`` drives the load
enable of the fabric output register directly, and ``fab_tx_valid`` feeds the free count behind the registered
``fab_tx_ready``. ``phy_tx_ready`` reaches only the output stage, and the pipeline behind it sees registered state.

Receive pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Edge after last beat
     - Stage
     - Clock
   * - 1
     - Input register
     - rclk
   * - 2
     - CRC block term, beat written to the elastic buffer
     - rclk
   * - 3
     - CRC state
     - rclk
   * - 4
     - Check and commit
     - rclk
   * - 5
     - Gray write pointer
     - rclk
   * - 6, 7
     - Two-flop synchronizer
     - lclk
   * - 8
     - Register-file read of beat 0
     - lclk
   * - 9
     - Slot parse
     - lclk
   * - 10
     - Fabric output register
     - lclk

With up to one lclk cycle of phase at the crossing, a first message that lies in beat 0 is on ``fab_rx_*`` 10 or 11
cycles after the flit's last beat. A first message in a later beat, or with data that ends in a later beat, takes
one more read cycle for each beat. A lone message in slots 11 to 14 (beat 3) therefore takes 13 cycles, exactly the
limit, which holds only because the unpacker parses each beat as it is read rather than waiting for the whole flit.
The bench run latency measures 13 at most over every slot, with the link active and in standby. In standby the
``lclk_rx`` branch opens in the cycle that a flit's write pointer reaches lclk, without waiting for the wake, so the
bound holds there too.

CRC arrangement
~~~~~~~~~~~~~~~

The CRC covers bytes 0 to 241 and is a running 64-bit state over 64-byte blocks. With 14 zero bytes in front, the
covered bytes make four blocks: block 0 is the 14 zero bytes and bytes 0 to 49, and block k (1 to 3) is bytes
50 + 64(k - 1) to 113 + 64(k - 1). Block k is thus the last 14 bytes of beat k - 1 and the first 50 bytes of beat k,
so it is complete when beat k arrives and all four blocks use the same tree. Because the state starts at zero, the
leading zero bytes change nothing. In transmit, the block term and the state's 64 x 64 term are one stage, and the
final state goes into bytes 242 to 249 of beat 3 in the same stage. In receive, the block term and the state are
separate stages.

The tree is large. For the polynomial 0x42F0E1EBA9EA3693 each of the 64 state bits takes 228 to 278 of the 512 block
bits, 16,560 terms in all, or 16,496 two-input XORs before synthesis shares terms. The state term adds 2,054 terms.
There are two trees, one per direction.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

A flit's slot is held from its first beat's write until the writer sees it released.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Clock
   * - Four beats written
     - 4
     - rclk
   * - CRC state, check and commit
     - 2
     - rclk
   * - Gray write pointer
     - 1
     - rclk
   * - Synchronizer and phase
     - 2 to 3
     - lclk
   * - Four beats read
     - 4
     - lclk
   * - Release and Gray read pointer
     - 1
     - lclk
   * - Synchronizer and phase
     - 2 to 3
     - rclk
   * - Free slot seen by the commit logic
     - 1
     - rclk
   * - Total
     - 17 to 19
     -

At one flit per four cycles, five slots are in use when the fabric takes each message as offered. The register file is 64
words deep, which is 16 flits of four beats, and the eleven further slots cost nothing. They absorb 44 cycles of
``fab_rx_ready`` low at full receive rate before a flit is dropped as an overflow and NAKed. The unpacker reads
72 GB/s against the link's 64 GB/s. The buffer drains after a stall and the small frequency offset between rclk
and lclk never accumulates.

Replay depth
~~~~~~~~~~~~

The replay buffer must hold every flit sent during one ack round trip, or transmit stops at the window limit.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step, after our flit's last beat leaves
     - lclk cycles
   * - Partner front end: input register, block term, CRC state, check
     - 4
   * - Partner status handshake into lclk (toggle, synchronizer, phase, sample)
     - 5
   * - Partner ``link_ctl`` updates the link-control header
     - 1
   * - Partner waits for its flit in progress to end
     - up to 4
   * - Partner beat and output stages
     - 2
   * - Carrying flit, four beats
     - 4
   * - Our front end, status handshake, ``link_ctl``, ``tx_replay``
     - 11
   * - Total inside the two blocks
     - about 31
   * - PHYs and channel, both ways
     - not ours

64 flits at one flit per four cycles cover a round trip of 256 cycles (228 ns). That leaves about 225 cycles, or
200 ns, for the two PHYs and the channel together, which the chip must confirm. The replay SRAMs are 256 words deep,
which is 64 flits of four beats. The sequence number runs modulo 256, and a window of 64 stays well inside the half
range that the receiver uses to tell a duplicate from a gap.

Replay time-out and link-control refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A full replay of 64 flits takes 256 cycles, and the round trip is below 256 cycles by the replay depth's own
condition. The time-out's minimum of 512 cycles therefore exceeds a full replay plus the round trip, and a time-out
never cuts into a replay whose acks are on their way. The reset value is 1024.

Link control is sent again every ``LC_REFRESH`` cycles so that a lost control flit loses no credits. Its minimum of
64 cycles keeps refresh control flits below one in sixteen flit times.

Window size and cell estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``WINDOW`` sets the number of candidate messages (8 planned, 6 to 12 accepted) and does not change throughput. Each
entry holds 638 bits (header bits 127:5, class, data flag and 512 data bits) and adds five sources to the
multiplexer of each of the 512 beat bits. ``WINDOW`` is therefore the main lever on the cell count. It is set to come nearest
to 50,000 cells as placed, counted after placement and repair without taps, fill and decap. Port buffers at the
2,485 ports and hold buffers on the 649 fabric inputs that have a 0 ps minimum input delay count in that
figure.

.. list-table:: Main registers
   :header-rows: 1
   :widths: 50 20 30

   * - Register
     - Unit
     - Flops
   * - Window entries, ``WINDOW`` x 638
     - ``tx_packer``
     - 5,104 (3,828 at 6, 7,656 at 12)
   * - Beat register
     - ``tx_packer``
     - 512
   * - Output stage and CRC state
     - ``tx_replay``, ``tx_phy_out``
     - 576
   * - Input register (valid, first, data)
     - ``rx_front``
     - 514
   * - CRC block term and state
     - ``rx_front``
     - 128
   * - Split message held across flits
     - ``rx_unpack``
     - up to 638
   * - Fabric output register
     - ``rx_unpack``
     - 639
   * - Configuration and counters
     - ``csr_axi``
     - 177

The listed registers come to about 8,300 flops at ``WINDOW`` = 8, and control adds a few hundred. Transmit holds
about three quarters of them and both replay SRAMs. The CRC trees and the slot multiplexers are the bulk of the
logic.

The first placement (run r01, ``WINDOW`` = 8) counted 81,752 cells at synthesis and 85,694 as placed, with 14,428
flops. The estimate above missed the receive queues of the unpacker (about 5,400 flops), the CRC stage input
register and the two CRC trees of about 9,400 XOR cells each. A window entry costs about 4,700 cells, so every
accepted value of ``WINDOW`` is above 50,000; the smallest, 6, comes nearest and is taken. Run r02
then counted 77,880 cells at synthesis and 81,146 as placed.

Timing
~~~~~~

Every unit is pipelined for 888.9 ps at the SS corner (0.63 V, 100 C). The paths expected to be longest are the slot
plan loop, the CRC block term, the slot data multiplexer and the replay and register-file read paths. The macro read
paths carry a 10% derate because their views are typical-only. Slack figures come from the runs.

Standby and idle power
----------------------

Standby is entered after ``STANDBY_IDLE`` idle cycles and closes the three lclk branches and the front end's rclk
branch. While in standby the free lclk still runs ``link_ctl``, the aclk gate and ``csr_axi``, and the free rclk runs
the front end's input register so that the first beat is caught. The entry and wake rules are in the interface
specification, section "Standby".

In an idle link both the refresh timer and the partner's refresh header wake the block. Such a wake brings no new
ack, NAK or credit, and it is short. The block returns to standby as soon as it is idle again, about 8 cycles after a
refresh wake with ``STANDBY_IDLE`` at 256. Because idle excludes link control that is about to become owed, a short
wake cannot close the gates ahead of a refresh that is due or a NAK on its way. Traffic, a credit or new link control
during the wake makes it an ordinary one, after which ``STANDBY_IDLE`` idle cycles apply.

With ``LC_REFRESH`` at its reset value of 1024, our own refresh costs one control flit and a few cycles of open clocks
in every 1024 cycles, and the partner's refresh about as much again. The idle power ratio therefore depends mainly on
``LC_REFRESH``, and the idle run records the register values it used.

Floorplan
---------

Outline
~~~~~~~

About 50,000 cells make about 9,000 um2. The macros add 2 x 33.25 x 84 = 5,586 um2 for the replay pair and
8 x 8.36 x 28 = 1,873 um2 for the register files, 7,460 um2 in all. At 54% utilization the core needs
(9,000 + 7,460) / 0.54 = 30,480 um2. With a height of 1.5 times the width, the width is sqrt(30,480 / 1.5) = 143 um and
the height 214 um. Utilization here means standard cells (taps included, fill and decap not) plus macros, over the
core, on the routed layout. The outline is corrected from the first placement and frozen with the RTL.

The first placement (run r01) needed 11,700 um2 of standard cells at synthesis and 13,500 um2 placed with taps. The
core became 160.7 x 241.9 um (38,877 um2, aspect 1.51), with the die 2.16 um larger on every side. At ``WINDOW`` 6 the
placed utilization is 52.8% (run r06), which leaves room for the clock tree and hold buffers before the routed
figure is taken.

Run r09 routed that core at 58.4%: from the stitched placement to the routed layout the standard cells grew from
12,576 to 15,254 um2 (x1.21: tree, hold cells, repair buffers) and the detailed route left 82,705 violations
around the densest placement. Run r10 showed that a core 4% larger halves the global-route overflow. The outline
is therefore corrected once after the RTL freeze: the core is 168.48 x 252.72 um (42,578 um2, aspect 1.50,
390 sites by 117 row pairs of 2.16 um) and the die 172.80 x 257.04 um. The same growth projects 53.3% routed. The
CI placement check (scripts/check_floorplan.py) holds the stitched placement to the routed figure that this
growth projects, 54 +/- 4%, since the placed figure itself lies about 6 points below the routed one. The pin order
of doc/pin_order.rst is regenerated from this floorplan (``make pin-order``); the order along each edge and the
edges are unchanged, only positions move with the larger die.

Placement
~~~~~~~~~

Transmit runs along the north part from west to east and receive along the south part from east to west. Transmit
holds about three quarters of the flops and both replay SRAMs. The boundary sits below mid-height, where the first
placement's density map puts it. ``link_ctl`` and the lclk OCC sit in the middle, the rclk OCC beside the front end,
and ``csr_axi`` in the south-west near its pins.

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 16 20 42

   * - Instance
     - Size
     - Orientation
     - Position
   * - ``u_replay_ram_0``
     - 33.25 x 84 um
     - MY, pins facing east
     - Flush with the north edge, west half of the replay pair
   * - ``u_replay_ram_1``
     - 33.25 x 84 um
     - R0, pins facing west
     - Flush with the north edge, east of ``u_replay_ram_0`` across a channel of about 20 um
   * - ``u_ebuf_ram_0`` to ``_7``
     - 8.36 x 28 um
     - West column of a pair MY, east column R0
     - Two face-to-face pairs of columns, two register files (56 um) high, south part between the front end and the
       unpacker

During global placement only, partial blockages thin the cells where the wiring is densest: 45% over the west
part from just above the elastic buffer to the north edge (west of the replay pair), 55% in a band under the pair,
and 30% over the elastic buffer's columns and lane channels. They are deleted before detailed placement, which
takes any blockage as hard. With them the placed design's congestion estimate fell from 44,067 to 2,714 (run r09).
The west cap was 40% up to run r12; at that value the packer's slot multiplexer piled up along the cap's east edge,
and r13's trials put the estimate at 1,071 for 40%, 472 for 45%, 603 for 50%, and 1,085 and 1,387 for 55% and 60%,
where the packer packs back into the corner (runs/r13-packer-cap.rst).

The replay pair is 86.5 um wide and sits west of the PHY pins to keep the east edge free for them. The replay
control fills the channel between the two macros, and in each register-file pair the write and read logic fills the
channel. A standard-cell row narrower than 14 um beside a macro gets no tap cell. Macros therefore stand flush with a
core edge where they can, and every channel between macros is at least 14 um wide.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Edge
     - Ports
     - Pins
     - Pitch
   * - West
     - Fabric transmit (north part), fabric receive with ``fab_link_up`` (south part), ``lclk`` at mid-height
     - 1,300
     - 0.144 um
   * - East
     - PHY transmit (north part), PHY receive (south part), ``rclk`` and ``rrst_n`` in the receive part
     - 1,031
     - 0.144 um
   * - South
     - AXI4-Lite and ``aclk_out`` (west part), test ports, ``scan_clk``, ``lrst_n``, ``arst_n``
     - 154
     - 0.144 um
   * - North
     - none
     - 0
     -

Every group is placed at 0.144 um a pin, three tracks of the 0.048 um M4 and M5 pitch, starting at mid-height
(west and east) or just inside the core's west corner (south). Bits go along each edge in byte-lane order, matching
the slot byte lanes. doc/pin_order.rst lists every pin by edge with its position, as generated from the floorplan
by scripts/pin_order.py (``make pin-order``).

Power grid
~~~~~~~~~~

Signals and clocks route on M1 to M7. The grid uses M1 and M2 rails along the rows, M5 and M6 straps, and a mesh on
M8 and M9 that carries the block's supply pins. The macros' supply pins are M4 stripes, reached by the M5 straps. The
straps are denser over the register files, whose two clock pins draw several milliwatts each. The static IR-drop
limit is 3% per rail (18.9 mV at 0.63 V), with at least 4 mW per replay macro and 1.5 mW per register file. The kit's
Liberty charges each register file 6.2 mW at the workload, more than its figure, but each replay SRAM only 3.15 mW
(run r08's power run), so the IR run adds 0.9 mW to each replay SRAM (``power.macro_mw``) and nothing to the register
files. The run feeds the grid at points that stand for the SoC's connections, not along every strap.

The SoC reaches the block through its flip-chip bump array: a bump pitch of 43.2 um in both directions per rail,
VDD and VSS bumps alternating in a checkerboard (the rails offset by 21.6 um both ways), the array centred on the
die, 24 bumps of each rail. Each bump lands on a 16 um square pad above M9, centred between two M9 straps of its
rail and joined to both by vias. scripts/bump_sources.py reads the grid from the floorplan's database and writes
the source points into signoff/fpk.toml (``power.sources``, between its BEGIN and END lines): one point every 1.6 um
along each of the two straps under a pad, 18 points a bump, so that current enters the grid over the pad's width as
in the package. The figure says nothing about the package itself.

Run r09's drop was 8.79% (VDD) and 9.72% (VSS), with an average of 3.2% over the core: with M8 and M9 straps
21.6 um apart per rail (1.6 um wide, 0.25 ohm/um), each bump's current spread over about 40 um of strap. M8 and M9
carry no signals, so their straps now come every 10.8 um per rail at the same width, which doubles the top mesh's
conductance, and the bumps feed it over their pads instead of at single points.

Scan
----

The flow stitches sixteen chains, each within one clock domain, and no chain needs a lock-up latch. ``scan_out`` is
gated by ``scan_en`` and stays low in functional mode. The OCC synchronizers and pulse counters are not on a chain.
Chains are first stitched by location after global placement (one stripe of the domain each, up its west half and
down its east half). Once the clock tree is built, each chain is reordered inside its stripe so that the flops of
one leaf net follow each other, with its head and tail kept (flow/scan_reorder.tcl); only the links between leaf
groups then see clock skew, 1,911 of 14,681 in run r09.

Protocol models
---------------

The replay and sequence rules are model-checked in Murphi before their RTL is written. One model covers the messages
between two link ends over a channel that corrupts and drops flits, and one models the transmit replay pipeline cycle
by cycle. They check ownership, data, order and deadlock, run with ``make model`` outside CI, and every
counterexample becomes a bench test.

.. list-table:: Model sizes (``make model``, 4 threads)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - link_messages
     - sequence modulo 4, window 2, two classes, one credit per class, totals modulo 4, one flit in flight each way
     - 414,166
     - 18 s
   * - link_messages, two flits in flight (safety only)
     - as above
     - 2,407,833
     - 44 s
   * - replay_pipeline
     - sequence modulo 8, stall at 2 flits, 4 beats, output register and skid
     - 54,199
     - 79 s

Each model is also run with one rule removed (no refresh, a credit pool of half the range, link control held in the
replay, slot 0 always refreshed, no ack window check), and each of those runs fails as it must.

What the models found and what was settled with them:

- A control flit that waited in the beat register behind a replay went out after the replay's own, newer link
  control (design review row DR-24). Link control is now filled at the last multiplexer before the CRC stage.
- The refresh is what guarantees progress when a control flit is dropped outright, because no NAK follows a flit
  that never arrives. With it, the rule that a duplicate makes the ack owed again only shortens recovery.
- A class may have at most 2047 credits outstanding. At exactly half the range a total reads as behind and is
  ignored, so the fabric must never advertise more than 2047 receive credits of one class.
- A payload flit whose beat 0 is already past the replay multiplexer when a NAK or time-out is taken goes out first,
  with the next sequence number, and falls inside the replay range.
- A NAK or time-out only marks a replay as pending, and the replay starts at the next flit boundary. A replayed flit
  takes five cycles because the read of beat 0 is issued at that boundary, so a full replay is about 320 cycles,
  still below the 512-cycle minimum time-out with a round trip of about 60.
- Messages are delivered in header order, so a header-only message in slot 0 waits behind a split message whose
  header came in the previous flit.

The message model leaves out payload in the second direction (two-way payload passed 13.6 million states in four
minutes without finishing), messages with data, more than one message per flit, and time-outs or refreshes while the
end's own channel still holds a flit, which stands for their minimums exceeding a replay plus the round trip. The
pipeline model allows a time-out in any cycle.

Verification status
-------------------

The bench has twelve runs, all passing, and covers 99.8% of the RTL's lines and 99.6% of its branches. Mutants are
caught 29 of 30 over all modules and 19 of 20 in control logic in the default draw, and 27 and 19 with seed 2. The
survivors, each without a test yet:

- A register file written on the falling edge of its write clock. The read side reaches that slot only after the
  write pointer crosses a two-flop synchronizer, so no port shows it in a zero-delay simulation.
- The replay clock left enabled in standby. This costs power only, and nothing enters the replay unit in standby.
- ``flit_open`` in ``tx_phy_out`` always reset. Between the beats of a flit the replay unit's own idle terms already
  keep the block out of standby, so the bit is redundant there.
- ``control_waiting`` in ``tx_replay`` ignoring a pass. It matters only for a payload flit right behind a control flit
  while payload is not allowed, an order the packer never produces.
- The packer's age bookkeeping after a slot-0 pass, reachable only when the passing message sits in window entry 0
  with younger entries behind it. The bench's slot-0 passing rounds do not steer entries there.
- A replay restart that runs one more flit before restarting. The extra flit is a valid replay, and which flit is
  in progress when the NAK is taken depends on internal buffering, so an RTL assertion would suit it better than a
  port check.

Known weaknesses
----------------

- The unpacker's data queue has four entries. In a random stress bench of the unpacker alone it still lost one
  cycle twice in about 8.3 million flits, when two finished data messages wait behind header-only messages while
  three groups in a row each complete one. The project bench shows none. A fifth entry removes the stall but made
  the ``fab_rx_ready`` load-enable path 62 ps short, so it stays at four. At the link's rate (one flit in nine cycles
  free) the lost cycles cannot build up in the elastic buffer.
- The worst header latency is 8 cycles, exactly the limit, since the CRC stage input register of DR-25.
- The cells as placed are 1.6 times the planned 50,000 at the smallest accepted ``WINDOW`` (run r02).
- Run r08 showed a clock gate inferred for ``u_link_ctl.idle_count``, whose enable depended on ``fab_tx_valid``;
  its clock-gating check missed by 168 ps at SS. The counter is now written on every cycle and has no gate
  (run r09: setup -47.3 ps after the tree and repair).
- lclk insertion is about 600 ps at SS against 350 ps. Below each root gate the inferred clock gates add a gate and
  up to four subtree levels, 14 stages in all, where the budget allows about ten (run r07).
- Hold repair after the tree added about 10,700 buffers in run r08, most of them on scan-chain links. With the
  chains reordered by leaf net and the kit's delay cells allowed, it adds 3,945 delay cells (run r09), but
  utilization is still 58%, over the 57% that 54 +/- 3 allows, since the spread placement needs about 600 um2
  more repair buffers.
- The delay cells that pad the fabric inputs for hold (0 ps minimum input delay) are weak; where one drives the
  wire to the packer's entry registers it takes 170 to 210 ps, and those inputs miss setup by up to 143 ps at SS
  after the repair on global routes (run r09).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Target
     - Limit
     - Measured by
   * - Cells as placed
     - about 50,000
     - Cell count after placement and repair
   * - Utilization and outline
     - 54%, height about 1.5 times width
     - Own script on the routed layout
   * - Skew and insertion
     - 80 ps per domain, 350 ps lclk and rclk, 420 ps aclk
     - Own script, every register and macro clock pin, every corner
   * - SLVT share
     - at most 28% of cells
     - Own script
   * - Idle standard-cell power
     - at most 15% of full load
     - Own script on the bench runs ``idle`` and ``workload``
   * - Static IR drop
     - 3% per rail
     - ``signoff`` and an own check of each macro's power in the IR run
   * - OCC
     - Clock-gating checks in all modes, programmed full-width pulses
     - ``signoff`` timing and an own simulation
   * - Throughput
     - ``tx_cycles_per_flit`` and ``rx_cycles_per_flit`` at most 4.0
     - Bench run ``workload``
   * - Transmit and receive latency
     - 8 and 13 lclk cycles
     - Bench run ``latency`` and assertions

Measured
~~~~~~~~

The cell count, utilization, slack, skew, insertion delay, SLVT share, idle power ratio and IR drop come from the
runs recorded in runs/, each with the settings it used. Figures that rest on the typical-only macro views are marked
there as estimates.

.. list-table:: Figures so far
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Cells at synthesis and as placed (``WINDOW`` 6)
     - 77,880 and 81,515
     - r06
   * - Core and utilization after detailed placement
     - 160.7 x 241.9 um, 52.8%
     - r06
   * - Setup WNS at SS after placement, ideal clocks
     - -3 ps in func and capture
     - r06
   * - SLVT share
     - 14.7%
     - r06
   * - Global-route overflow, three iterations
     - 59,237, in the north-west
     - r06
   * - Insertion at SS, trial tree without repair
     - lclk 765 ps, rclk 633 ps
     - r04
   * - Global-route overflow, three iterations at global placement, packer spread
     - 4,304
     - r07
   * - Skew and insertion at SS, tree before repair, OCCs at their ports
     - lclk 125 and 611 ps, rclk 35 and 384 ps, aclk 43 and 1072 ps (about 550 ps after alignment)
     - r07, r08
   * - Setup and hold after the tree and repair, placement estimate
     - setup -167.5 ps SS, hold -90.9 ps SS and -128.2 ps FF
     - r08
   * - Utilization after hold repair
     - 58%
     - r08
   * - Global-route overflow, eight iterations
     - 38,557, on the west edge below mid-height
     - r08
   * - Detailed-route violations after two iterations (capped)
     - 173,706
     - r08
   * - Utilization and SLVT share, routed
     - 57.6%, 14.2% of 98,113 cells
     - r08
   * - Setup after the tree and repair, SS, placement estimate (idle counter without a gate)
     - -47.3 ps
     - r09
   * - Hold cells after the tree (scan reorder, delay cells)
     - 3,945 HB4xp67
     - r09
   * - Global-route overflow, eight iterations
     - 2,368
     - r09
   * - Detailed-route violations after two iterations (capped)
     - 82,705
     - r09
   * - Utilization and SLVT share, routed
     - 58.4%, 15.3% of 92,249 cells
     - r09
   * - Slack, extracted (``signoff``)
     - setup func -199.7 ps SS; hold func -31 ps SS, -51 ps FF; hold shift -124 ps SS
     - r09
   * - Skew and insertion, extracted, SS / TT / FF
     - lclk 157 / 133 / 121 and 615 / 471 / 393 ps; rclk 46 / 41 / 39 and 384 / 288 / 236 ps; aclk 24 / 24 / 25
       and 563 / 419 / 341 ps
     - r09
   * - Static IR drop, VDD
     - 8.79% (61.5 mV), worst at the register files
     - r09
   * - Idle standard-cell power against full load, TT
     - 19.27 against 80.21 mW, 24.0%
     - r09

All figures of r08 and r09 rest on routes that still have violations, and on the macros' typical-only views; they
are estimates in that sense.
