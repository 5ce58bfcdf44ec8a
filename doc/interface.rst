RADOMIR-FPK interface specification
===================================

The block carries messages between the fabric on its west edge and the PHY on its east edge. Transmit packs fabric
messages into 256-byte flits and sends each flit to the PHY as four 64-byte beats. Receive checks the flits that the
PHY delivers and hands their messages back to the fabric. Flits are numbered, acknowledged and replayed on error
between this block and its link partner, which follows the same rules at the far end of the link. Credits flow from fabric to
fabric. An AXI4-Lite slave holds configuration and error counters.

Every port is sampled and driven on the rising edge of the clock in its table. A valid/ready pair transfers at an
edge where both are high, and the source holds valid and its payload stable until that edge.

Ports
-----

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lclk``
     - in
     - 1
     -
     - Link clock, 1.125 GHz from the SoC PLL
   * - ``rclk``
     - in
     - 1
     -
     - PHY receive clock, 1.125 GHz nominal, asynchronous to ``lclk``
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``lrst_n``
     - in
     - 1
     - async
     - Reset of the lclk domain, active low
   * - ``rrst_n``
     - in
     - 1
     - async
     - Reset of the rclk domain, active low
   * - ``arst_n``
     - in
     - 1
     - async
     - Reset of the register block, active low

.. list-table:: PHY transmit
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``phy_tx_valid``
     - out
     - 1
     - lclk
     - A beat is on ``phy_tx_data``
   * - ``phy_tx_ready``
     - in
     - 1
     - lclk
     - The PHY takes the beat
   * - ``phy_tx_first``
     - out
     - 1
     - lclk
     - The beat is beat 0 of a flit
   * - ``phy_tx_data``
     - out
     - 512
     - lclk
     - Beat k of a flit, flit byte 64k + b on bits 8b + 7 to 8b

.. list-table:: PHY receive
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``phy_rx_valid``
     - in
     - 1
     - rclk
     - A beat is on ``phy_rx_data``, taken in the same cycle (no back-pressure)
   * - ``phy_rx_first``
     - in
     - 1
     - rclk
     - The beat is beat 0 of a flit
   * - ``phy_rx_data``
     - in
     - 512
     - rclk
     - Beat, same byte order as ``phy_tx_data``

.. list-table:: Fabric transmit
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_tx_valid``
     - in
     - 1
     - lclk
     - A message is offered
   * - ``fab_tx_ready``
     - out
     - 1
     - lclk
     - The block takes a message (a register)
   * - ``fab_tx_class``
     - in
     - 2
     - lclk
     - Message class, 0 to 3
   * - ``fab_tx_header``
     - in
     - 128
     - lclk
     - Message header. Bits 4:0 are ignored
   * - ``fab_tx_has_data``
     - in
     - 1
     - lclk
     - The message carries 64 bytes of data
   * - ``fab_tx_data``
     - in
     - 512
     - lclk
     - Message data, ignored without ``fab_tx_has_data``
   * - ``fab_tx_credit``
     - out
     - 4
     - lclk
     - Bit c high for one cycle grants one credit of class c

.. list-table:: Fabric receive
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_rx_valid``
     - out
     - 1
     - lclk
     - A message is offered
   * - ``fab_rx_ready``
     - in
     - 1
     - lclk
     - The fabric takes the message. It may change in any cycle
   * - ``fab_rx_class``
     - out
     - 2
     - lclk
     - Message class
   * - ``fab_rx_header``
     - out
     - 128
     - lclk
     - Bits 127:5 as sent, bits 4:0 = {has_data, class[1:0], 2'b01}
   * - ``fab_rx_has_data``
     - out
     - 1
     - lclk
     - The message carries data
   * - ``fab_rx_data``
     - out
     - 512
     - lclk
     - Message data, defined only with ``fab_rx_has_data``
   * - ``fab_rx_credit``
     - in
     - 4
     - lclk
     - Bit c high for one cycle returns one receive credit of class c
   * - ``fab_link_up``
     - out
     - 1
     - lclk
     - The link layer is out of reset in both clock domains

.. list-table:: AXI4-Lite
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``aclk_out``
     - out
     - 1
     -
     - aclk, 562.5 MHz, for the AXI4-Lite master
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - aclk
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - aclk
     - Write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - aclk
     - Ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - aclk
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - aclk
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - Byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - aclk
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - aclk
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - aclk
     - Read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - aclk
     - Ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - aclk
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - aclk
     - OKAY (00) or SLVERR (10)

.. list-table:: Test
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable. Its fall starts the capture pulses
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Chain inputs, bit i feeds chain i
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Chain outputs, low while ``scan_en`` is low
   * - ``test_mode``
     - in
     - 1
     - scan_clk
     - High in shift and capture, low in functional operation
   * - ``test_lclk_pulses``
     - in
     - 2
     - scan_clk
     - lclk capture pulses, 0 to 2 (3 gives 2)
   * - ``test_rclk_pulses``
     - in
     - 2
     - scan_clk
     - rclk capture pulses, 0 to 2 (3 gives 2)

Fabric ports
------------

``fab_tx_ready`` is a register. The candidate window has six entries. With ``free`` the number of free entries at the
start of a cycle, ``fab_tx_ready`` is high in the next cycle when the link is active and either ``free`` >= 2, or
``free`` = 1 and no message is taken in this cycle. The link is active out of reset and outside standby.

The fabric sends a message of class c only when it holds a credit of class c. It gains one credit for every cycle in
which ``fab_tx_credit[c]`` is high, and it starts from zero credits whenever ``fab_link_up`` rises. The block does not
check credits. A message sent without one is still delivered, but it can hold up every class at the far end.

The local fabric returns its receive credits on ``fab_rx_credit``, one per cycle per bit. After ``fab_link_up`` rises
it advertises all its receive buffers again. It holds ``fab_rx_credit`` low while ``fab_link_up`` is low.

Messages of one class reach the far fabric in the order they were taken. A message may pass an older message of
another class. ``fab_tx_header[4:0]`` are not carried, and the fabric keeps no information there. A message whose
header is all zero is carried like any other.

PHY ports
---------

The block sends the four beats of a flit in order, with ``phy_tx_first`` high on beat 0. Bytes 250 to 255 are sent as
zero for the PHY's FEC. The block may leave cycles without a beat between any two beats.

The receive port has no ready. A flit is a beat with ``phy_rx_first`` and the next three beats with
``phy_rx_valid``, and cycles without a beat may fall between them. A beat outside a flit is dropped and counted
nowhere. A beat with ``phy_rx_first`` inside a flit starts a new flit, and the cut-off flit counts as a CRC error.

Flit format
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bytes
     - Content
   * - 0
     - Bit 0 flit type (0 payload, 1 control). Bits 7:1 are sent as zero and ignored on receive
   * - 1
     - Sequence number of a payload flit, 0 in a control flit
   * - 2 + 16k to 17 + 16k
     - Slot k, for k = 0 to 14
   * - 242 to 249
     - CRC, bits 7:0 in byte 242
   * - 250 to 255
     - FEC space. Sent as zero and ignored on receive, since the PHY fills them

Slot bit i is bit (i mod 8) of slot byte (i / 8). Slots 3, 7 and 11 straddle two beats (slot 3 is bytes 50 to 65).

The CRC uses the polynomial 0x42F0E1EBA9EA3693 (ECMA-182), not reflected, initial state 0, with the result XORed
with 0xFFFFFFFFFFFFFFFF. It covers bytes 0 to 241, fed bit 7 first from byte 0 onwards. The receiver recomputes it
and compares it with bytes 242 to 249.

Slot 0 is the header slot. Slots 1 to 14 are generic slots. A slot is either a data slot or a non-data slot, and the
receiver knows which from the message headers before it. The four generic slots that follow a header with data are
its data slots, counted across the flit boundary and skipping slot 0 of the next flit. A data slot holds quarter q
(``fab_tx_data[128q + 127 : 128q]``) as raw bits and may have any value.

.. list-table:: Non-data slot kinds, bits 1:0
   :header-rows: 1
   :widths: 15 85

   * - Kind
     - Meaning
   * - 00
     - Empty. The whole slot is zero
   * - 01
     - Message header
   * - 10
     - Link-control header, in slot 0 only. In a generic slot the receiver treats it as empty
   * - 11
     - Reserved. The receiver treats it as empty and counts nothing

.. list-table:: Message header slot
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 1:0
     - 01
   * - 3:2
     - Class
   * - 4
     - Has data
   * - 127:5
     - ``fab_tx_header[127:5]``

.. list-table:: Link-control slot
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 1:0
     - 10
   * - 2
     - NAK
   * - 7:3
     - Zero
   * - 15:8
     - Ack, the sender's next expected sequence number. Every payload flit before it has been received in order
   * - 27:16, 39:28, 51:40, 63:52
     - Running credit totals of classes 0, 1, 2 and 3
   * - 127:64
     - Zero

Packing rules
-------------

- For these rules a flit starts when the packer plans its beat 0. A flit that is planned during a replay, or before
  it but has not entered the CRC stage when the replay starts, is sent after the replay.
- Slot 0 carries the link-control header when link control is owed at the start of the flit. Otherwise it carries a
  message header or is empty.
- A header with data is placed only when no data quarter is pending, so slot 0 never holds a header with data while
  the previous flit's data continues.
- A message's four quarters go in order into the next four generic slots after its header, continuing into the next
  flit where needed.
- A flit holds at most four message headers, slot 0 included.
- For each header slot the packer takes the oldest window entry that is not yet placed, has no older unplaced entry
  of its class and is allowed in that slot.
- A payload flit starts when payload is allowed (fewer than 64 flits unacknowledged and no replay) and there is an
  eligible entry or a pending quarter. Once started it completes its four beats, with empty slots where nothing is
  ready.
- A control flit has type 1, sequence 0, the link-control header in slot 0 and every other slot empty. It is sent when
  link control is owed and no payload flit can start. A control flit planned while a replay holds payload back is
  sent after the replay if link control is still owed then, and is dropped otherwise.
- A header is on ``phy_tx_data`` at most 8 lclk cycles after its fabric handshake, when the link is active, no older
  message or pending quarter waits, payload is allowed and ``phy_tx_ready`` is high.

Link protocol
-------------

Sequence numbers and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Payload flits carry sequence numbers modulo 256, from 0 after a link reset, and are stored for replay as they are
  sent. Control flits are neither numbered nor stored.
- At most 64 flits are unacknowledged. The 65th payload flit waits, and control flits still go.
- A received ack A is taken only when it lies in [oldest unacknowledged, next sequence number], modulo 256. It
  acknowledges every flit before A. An ack outside that range is ignored with its NAK bit.
- With the NAK bit set, the ack is applied first and a replay then runs from A through the newest flit. A NAK whose
  A equals the next sequence number replays nothing.
- A replay starts at the first flit boundary after its NAK or time-out is taken, and REPLAYS counts it then. A NAK
  or time-out taken before that boundary joins the replay and is counted once. One taken after it restarts the
  replay and counts again.
- Every NAK received, taken or not, makes link control owed.
- The replay timer counts lclk cycles while flits are unacknowledged and restarts when the ack advances or a replay
  starts. When it reaches ``REPLAY_TIMEOUT`` a replay runs from the oldest unacknowledged flit.
- A replayed flit keeps its sequence number and payload, and its CRC is recomputed. A stored link-control header in
  slot 0 is replaced by the current one. A stored message header or empty slot 0 is sent unchanged, and link control
  owed meanwhile goes out in a control flit between replayed flits. At most one control flit goes between two
  replayed flits, also when a NAK restarts the replay, so steady credit returns cannot stall a replay.
- After the last replayed flit, a control flit is sent only when no payload flit can start. Otherwise the owed link
  control rides in slot 0 of the next payload flit.

Receive
~~~~~~~

- A flit with a bad CRC is dropped and opens a NAK episode.
- A payload flit with a good CRC and the expected sequence number is committed to the elastic buffer, and the
  expected number advances. If the buffer is full the flit is dropped as an overflow and opens a NAK episode.
- A good payload flit with another sequence number is a duplicate when (expected - sequence) mod 256 is 1 to 128. It
  is dropped and makes the ack owed again. Otherwise it is a gap, which is dropped and opens a NAK episode.
- A NAK episode requests one NAK, carrying the expected sequence number. Further errors in the episode request
  nothing, and the episode ends when a payload flit is committed.
- The link-control header of every flit with a good CRC is taken, duplicates, gaps and control flits included.
  Control flits never enter the elastic buffer.
- Messages are delivered in flit order. A message split across flits is held by the unpacker, and the flit's buffer
  slot is freed once its four beats are read.
- The first message of a received flit is on ``fab_rx_*`` at most 13 lclk cycles after the flit's last beat, when
  every message of earlier flits has been taken and ``fab_rx_ready`` is high, in standby too.

Credits
~~~~~~~

- Every cycle with ``fab_rx_credit[c]`` high adds one to the local running total of class c, modulo 4096. Every
  link-control header carries all four totals.
- A received total T of class c is taken when 0 < (T - last taken) mod 4096 < 2048, independently of its ack. The
  difference is granted on ``fab_tx_credit[c]``, one credit per cycle.
- Totals and last-taken values restart at 0 after a link reset. A lost or repeated header therefore loses or adds
  no credit, provided fewer than 2048 credits of a class are returned while no header gets through.

Link control owed
~~~~~~~~~~~~~~~~~

Link control is owed when a local total or the ack differs from the values last sent, when a NAK is requested, after
a duplicate, after any NAK received, and ``LC_REFRESH`` cycles after the last link-control header was sent, in standby
too. A header counts as sent when beat 0 of its flit enters the CRC stage, which also clears the NAK request and
restarts the refresh timer. The header takes its values in that same cycle, for new, replayed and control flits
alike, so the ack and the four totals of successive headers on ``phy_tx_data`` never go backwards.

Standby
-------

The block is idle when ``fab_tx_valid`` is low, the window and transmit pipeline are empty, no flit is unacknowledged
or being replayed, link control is neither owed nor about to become owed (a NAK request, a duplicate, a changed ack
or total, a refresh that is due), no credit is waiting for ``fab_tx_credit``, the unpacker holds no message and the
elastic buffer is empty, no received link-control header is in transfer or unprocessed, and ``fab_rx_credit`` is
zero.

- With ``STANDBY_ENABLE`` set, after ``STANDBY_IDLE`` consecutive idle cycles the link stops being active and
  ``fab_tx_ready`` falls in the next cycle. One cycle later idle is checked again, and if it still holds the block
  enters standby and gates its transmit, replay and receive clocks.
- The block wakes on ``fab_tx_valid``, on any ``fab_rx_credit``, on a received flit or link-control header and on
  owed link control (refresh or NAK). The clocks are enabled first and the link becomes active one cycle later.
- A wake by the refresh timer, or by a received link-control header that brings no new ack, NAK or credit, is short.
  The link stops being active as soon as the block is idle again, and standby is entered as above.
- ``fab_tx_valid`` or ``fab_rx_credit`` during a short wake, or anything else that makes link control owed (a NAK
  request, a duplicate, a new ack or credit), makes it an ordinary wake. ``STANDBY_IDLE`` consecutive idle cycles
  then apply before the next entry.
- Receive beats are taken in standby as at any other time, and no beat is lost.
- ``fab_tx_credit`` is never high while the transmit clock is gated.

Resets
------

Each reset input is asserted asynchronously and takes effect in each clock domain on a clock edge, together for every
flop of the domain. Because the link layer spans both fast clock domains, ``lrst_n`` and ``rrst_n`` each reset all of it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Reset alone
     - Logic in reset
     - Ports while in reset
     - After it ends
   * - ``lrst_n``
     - Link layer in both domains, register block
     - ``fab_link_up``, ``fab_tx_ready``, ``fab_rx_valid``, ``fab_tx_credit`` and ``phy_tx_valid`` low, receive beats
       dropped, AXI ready and response valid outputs low. ``aclk_out`` keeps running at 562.5 MHz
     - Registers at reset values, sequence numbers and credit totals from 0. One aclk period may be longer
   * - ``rrst_n``
     - Link layer in both domains
     - Fabric and PHY ports as for ``lrst_n``. Registers stay accessible and keep their values
     - Sequence numbers and credit totals from 0. One aclk period may be longer
   * - ``arst_n``
     - Register block
     - AXI ready and response valid outputs low. The link reads the reset values of the configuration, traffic
       continues and counter events are lost
     - Registers at reset values

- A link reset loses every message taken from the fabric but not yet acknowledged, every message in the elastic
  buffer or the unpacker, and any credit not yet granted. A flit cut off on ``phy_tx_data`` is not completed. The
  link partner is reset with us.
- Counter events of the last few cycles before a link reset may be lost.
- ``fab_link_up`` is low from the edge on which the lclk link logic enters reset and rises once the link logic of
  both domains has left reset. Credits then start from zero on both sides.
- A message on ``fab_rx_*`` when a link reset arrives is either taken before that edge or withdrawn whole.
- The ready outputs are low while in reset and rise on or after the first cycle after it ends. A request offered in
  that first cycle is held by its source and is taken once, when the ready rises.

Registers
---------

The registers sit on AXI4-Lite with 32-bit data. Address bits 11:2 select a register and bits 1:0 are ignored.
``s_axi_wstrb`` is honoured per byte.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46504B01
     - 31:0 identification
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - 0 STANDBY_ENABLE
   * - 0x008
     - STANDBY_IDLE
     - RW
     - 256
     - 15:0 idle cycles before standby
   * - 0x00C
     - REPLAY_TIMEOUT
     - RW
     - 1024
     - 15:0 replay time-out in lclk cycles, minimum 512
   * - 0x010
     - LC_REFRESH
     - RW
     - 1024
     - 15:0 link-control refresh interval in lclk cycles, minimum 64
   * - 0x014
     - STATUS
     - RO
     - live
     - 0 link_up, 1 standby, 2 replay_active, 14:8 unacknowledged flits (0 to 64)
   * - 0x020
     - CRC_ERRORS
     - RW0C
     - 0
     - 15:0 flits dropped for a bad CRC, a cut-off flit included
   * - 0x024
     - SEQ_ERRORS
     - RW0C
     - 0
     - 15:0 good payload flits dropped as a gap
   * - 0x028
     - DUPLICATES
     - RW0C
     - 0
     - 15:0 good payload flits dropped as duplicates
   * - 0x02C
     - OVERFLOWS
     - RW0C
     - 0
     - 15:0 good payload flits dropped because the elastic buffer was full
   * - 0x030
     - NAKS_SENT
     - RW0C
     - 0
     - 15:0 link-control headers sent with the NAK bit set
   * - 0x034
     - NAKS_TAKEN
     - RW0C
     - 0
     - 15:0 received NAKs whose ack was in range
   * - 0x038
     - REPLAYS
     - RW0C
     - 0
     - 15:0 replays started by a NAK or a time-out, restarts included
   * - 0x03C
     - TIMEOUTS
     - RW0C
     - 0
     - 15:0 replay time-outs

- Counters saturate at 0xFFFF. RW0C means that the count is read and that any write clears it to zero, whatever its
  data and strobes.
- A value written below a minimum reads back as the minimum. The strobed bytes are merged first and the minimum
  applies to the result. The outcome of STANDBY_IDLE = 0 is not specified.
- Unused bits read 0 and ignore writes. Writes to ID and STATUS are ignored with OKAY.
- An unmapped address reads 0 with SLVERR, and a write to it is ignored with SLVERR.
- One write and one read may be outstanding at a time. ``s_axi_awready`` and ``s_axi_wready`` stay low while
  ``s_axi_bvalid`` waits, and ``s_axi_arready`` stays low while ``s_axi_rvalid`` waits. AW and W may arrive in either
  order or together.
- A configuration write applies to the link no later than the cycle in which ``s_axi_bvalid`` rises.
- ``STANDBY_ENABLE`` is checked in every idle cycle once the idle count has expired. Setting it on a block that has
  been idle for longer than ``STANDBY_IDLE`` cycles therefore enters standby at once. Clearing it prevents the next
  entry and does not wake a block that is already in standby.
- STATUS and the counters follow the link with a delay of a few lclk cycles, longer for receive events, which cross
  from rclk first.

Test ports
----------

- In shift (``test_mode`` and ``scan_en`` high) every register shifts on ``scan_clk``, sixteen chains from
  ``scan_in[i]`` to ``scan_out[i]``. ``aclk_out`` carries ``scan_clk`` in shift.
- In capture (``test_mode`` high, ``scan_en`` low) each OCC waits for the synchronized fall of ``scan_en``, then gives
  the programmed number of full pulses of its fast clock, and gives no more until ``scan_en`` rises. A pattern
  programs pulses on one fast clock only. aclk pulses with its phase.
- ``test_mode`` holds the root clock gates open. It is low in functional operation.
- ``test_lclk_pulses`` and ``test_rclk_pulses`` are held stable from before the fall of ``scan_en`` until it rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI write and read of one register in the same cycle
     - The read returns the value before the write
   * - Counter increment and software clear in the same aclk cycle
     - The clear wins and that increment is lost
   * - Counter read in the cycle of an increment
     - The read returns the value before the increment
   * - AW and W in different cycles
     - The write happens once both are taken, in either order
   * - AXI transfer in flight when the register block enters reset
     - It is dropped with no response
   * - Ack and NAK in one link-control header
     - The ack is applied first, then the replay runs from the ack's sequence number
   * - NAK whose ack equals the next sequence number
     - Nothing is replayed. NAKS_TAKEN counts it and REPLAYS does not
   * - NAK arriving during a replay
     - The flit being replayed completes, then the replay restarts from the NAK's sequence number
   * - Ack arriving during a replay
     - The ack is applied and the replay continues. Flits it covers may still be resent, and the partner drops them
       as duplicates
   * - Ack or NAK outside [oldest unacknowledged, next sequence number]
     - Ignored, NAK bit included. The credit totals of the same header are still taken, and a NAK makes link control
       owed
   * - Time-out in the cycle the ack advances
     - The ack is applied and the timer restarts. TIMEOUTS counts the time-out, and a replay runs from the oldest
       flit that the ack leaves unacknowledged, if any
   * - Time-out in the cycle a NAK is taken
     - One replay starts, from the NAK's sequence number. Whether TIMEOUTS counts it is free
   * - Time-out during a replay (PHY held not ready)
     - Handled as a NAK at the oldest unacknowledged flit
   * - Link control owed while a payload flit can start
     - The link-control header rides in slot 0 of the payload flit and no control flit is sent
   * - Link control owed during a replay
     - A control flit is sent between two replayed flits, unless the next replayed flit has link control in slot 0
   * - Several link-control headers received during one transfer into lclk
     - They merge. The newest ack and credit totals are kept, and the NAK bit is set if any of them had it
   * - Duplicate flit carrying link control
     - Its link-control header is taken, and the ack is owed again
   * - Good payload flit while the elastic buffer is full
     - Dropped as an overflow, opening a NAK episode
   * - ``phy_rx_first`` inside a flit
     - The cut-off flit counts as a CRC error and a new flit starts
   * - ``fab_rx_credit`` in the cycle a link-control header is sent or the cycle before
     - The credit is counted and goes out in the next header
   * - Fabric handshake on the last cycle ``fab_tx_ready`` is high before standby
     - The message is taken, the second idle check fails and standby is not entered
   * - ``fab_tx_valid`` while ``fab_tx_ready`` is low during entry or in standby
     - The block wakes. The fabric holds the message until ``fab_tx_ready`` rises
   * - Flit received as standby is entered
     - Standby is not entered, or the block wakes. Its messages are delivered and every credit it brings is granted
       once on ``fab_tx_credit``
   * - ``fab_rx_credit`` as standby is entered
     - Standby is not entered, or the block wakes. The credit goes out in the next header
   * - Receive beat in the cycle the receive clock is gated
     - The input register on the free clock holds it, the front end is clocked on the next edge and no beat is lost
   * - Refresh timer expiry in standby
     - The block wakes and sends a control flit
   * - Link reset with a message on ``fab_rx_*``
     - The message is either taken before the reset edge or withdrawn whole
