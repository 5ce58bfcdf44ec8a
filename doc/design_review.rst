Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below
is a fault that a case showed, with the fix now in the specification and the test or run that covers it. Rows DR-18
to DR-23 come from a second reading of the plan, and DR-24 to DR-26 from the protocol models and the first runs. Severity is serious where the case loses data, hangs the link or
misses a target, and moderate otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A header-only message taken during beat 1 of a control flit, or of a flit that already has four headers, waits
       for the next flit and reaches the PHY after 10 cycles with seven transmit registers, against 8.
     - serious
     - Four registers on a header's path (window entry, slot plan, beat, CRC and output), which gives at most 7 cycles.
       DR-25 later added a fifth, the CRC stage input, which makes the worst case exactly 8.
     - Bench run ``latency``, messages during beats 1 to 3 of both flit kinds with a latency assertion
   * - DR-02
     - Credits sent in a control flit are gone for good when that flit fails its CRC, because control flits are not
       replayed. The class then stalls.
     - serious
     - Running credit totals per class, modulo 4096, in each link-control header, taken only when ahead by less
       than half the range.
     - Bench run ``errors`` with a corrupted control flit carrying credits, credit conservation check at the end of
       every run
   * - DR-03
     - A registered ``fab_rx_ready`` delivers a message twice or skips one when ready toggles. A registered
       ``fab_tx_ready`` that misses this cycle's ``fab_tx_valid`` overruns the window.
     - serious
     - ``fab_rx_ready`` drives the output register's load enable, and ``fab_tx_valid`` feeds the free count behind
       the registered ``fab_tx_ready``.
     - Bench run ``fabric``
   * - DR-04
     - In standby, beat 1 of a lone flit overwrites beat 0 before the front end's clock opens, and the flit is lost.
       A fabric handshake on the last idle cycle is frozen behind closed gates.
     - serious
     - The front end's gate enable is computed in rclk from the input register's valid. Standby needs nothing
       unacknowledged and no message held. ``fab_tx_ready`` falls a cycle before the gates close and idle is checked
       again.
     - Bench run ``standby``, exit on one flit and entry with a handshake on the last idle cycle
   * - DR-05
     - Against a PHY at link rate the transmit figure reads 4.5 cycles per flit, and a receive run at one beat per
       cycle overflows the elastic buffer if rclk runs slightly fast.
     - moderate
     - Throughput is measured with ``phy_tx_ready`` high and rclk at lclk's period, and a separate run checks
       back-pressure at the 8-of-9 rate.
     - Bench runs ``workload`` and ``link_rate``
   * - DR-06
     - With 64 flits unacknowledged and the ack lost, the sender times out and replays, the receiver drops every
       duplicate silently, and the two repeat for ever.
     - serious
     - A duplicate makes the ack owed again, and every link-control header carries the current ack.
     - Bench run ``errors`` with a lost ack at a full window, Murphi message model
   * - DR-07
     - ``lrst_n`` alone flushes the window, the replay buffer and pending credits, and the fabric never gets the
       credits of the flushed messages back.
     - serious
     - ``fab_link_up`` falls with any link reset. Credits restart from zero and the fabric advertises again when it
       rises. The specification states what a link reset loses.
     - Bench run ``resets``, each reset alone in mid-traffic and an access in the first cycle after it
   * - DR-08
     - At power-up aclk does not pulse while the lclk reset holds the phase register. ``csr_axi`` then never resets,
       its ready outputs are unknown and lclk logic reads unreset configuration.
     - serious
     - aclk keeps pulsing during the lclk reset (see DR-19), ``lrst_n`` also resets ``csr_axi``, and the root gates
       reset open.
     - Four-state Icarus run from power-up, bench run ``resets``
   * - DR-09
     - A replayed flit still carrying a stored NAK restarts the replay on arrival. A stale NAK replays entries already
       overwritten 64 flits later.
     - moderate
     - A stored link-control header is replaced by the current one on replay and the CRC recomputed. An ack or NAK
       is taken only within [oldest unacknowledged, next sequence number]. The time-out's minimum exceeds a full
       replay plus the round trip.
     - Bench run ``errors`` with a NAK during a replay and a stale NAK, Murphi pipeline model
   * - DR-10
     - OCC mux, OCC gate, root gate and leaf buffer, with a south clock pin, a central OCC and sinks in the north
       corners, add up to about 530 ps of insertion at SS against 350 ps.
     - serious
     - Clock ports next to their OCCs near the centroid of their sinks, trunks on M6 and M7 with a non-default rule,
       LVT clock cells, and a budget of 110, 60, 110 and 70 ps.
     - Clock-tree stage report, own skew and insertion script (scripts/clock_report.tcl) at every corner, runs r04,
       r07, r08 and r09. The OCCs now sit at their ports and the root gates at their sinks' centroid (r07), and the
       clock cells are LVT. Open: on extracted parasitics lclk insertion is 615 ps at SS (471 TT, 393 FF) and its
       skew 157 ps, since the inferred gates below the root gates add a gate and up to four subtree levels; rclk
       384 ps and aclk 563 ps at SS (r09). The double-width rule has to come off the trunks at global route,
       where the router otherwise restarts its iterations net by net (r08). In run r11's tree the latest lclk
       register (``u_link_ctl.idle_count``, 642 ps at SS on the placement estimate) sits on the ungated branch,
       which the tree builder delays with twelve BUFx16f cells (about 210 ps) to match the gated branches below
       the root and inferred gates; the insertion is set by the gated branches' depth. Run r26 (the aclk gate held
       FIRM while the tree is built, so that it is not cloned): lclk skew 76, 58 and 49 ps at SS, TT and FF
       within 80, lclk's port skew 42.0 ps at SS within 44.4; insertion still over, lclk 591, 440 and 357 ps, rclk
       401 ps and aclk 604 ps at SS (runs/r26-select-copies.rst). Since run r30 M6 and M7 keep all their tracks
       in the global route, and the rule stays on 773 trunk nets through global and detailed routing (r31: no
       overflow; the router dropped it on 12 nets). r31's sign-off found the double width against the deck
       (M6.W.3, M7.W.3, M6.AUX.3) and the router check (spacing on M6 and M7), all on trunk nets; since commit
       c7e9ee1 the rule is double spacing at the minimum width, and r33's DRC and routing check pass with it on
       the trunks. r33: lclk skew 106, 92 and 85 ps at SS, TT and FF (r31: 115, 100, 93; the leaf pads capped by
       setup slack leave setup-critical leaves early), insertion lclk 572, rclk 398 and aclk 557 ps at SS; clock
       slew passes (runs/r31-first-full-pass.rst, runs/r33-trunk-spacing-rule.rst): open (skew and insertion)
   * - DR-11
     - Adding the specified macro power to the Liberty power makes each register file draw 7.7 mW, and one thin M5
       strap across a column then takes a quarter of the IR budget.
     - serious
     - The IR run takes the macros' Liberty power. An own check confirms each macro's power there is at least its
       specified figure. M5 straps are denser over the register files, and the top mesh (M8, M9) is dense
       everywhere. The power run on run r08's layout
       gave each register file 6.2 mW from Liberty, as expected, but each replay SRAM only 3.15 mW, under its 4 mW;
       so 0.9 mW is added to each replay SRAM (``power.macro_mw`` in signoff/fpk.toml) and nothing to the register
       files.
     - ``signoff`` power on run r08 (figures above). Run r09: the IR run gives each replay SRAM 4.05 mW and each
       register file 6.2 mW, and scripts/macro_power.py passes; but the drop on VDD is 8.79%, worst at the
       register files (50 mW in a 73 x 56 um block). Run r11 puts the M8 and M9 straps every 10.8 um per rail
       (was 21.6) and feeds each bump over a 16 um pad on two straps: 2.10% (VDD) and 2.13% (VSS) at 140 mW,
       worst still at a register file (``u_ebuf_ram_5``), within the 3% limit. Own M6 straps over the register
       files were tried in r11 and taken out, since they cut the outer columns off VDD (PSM-0069). Run r26: 2.15%
       (VDD) and 2.18% (VSS) at 137.6 mW; the IR run gives each replay SRAM 4.05 mW and each register file 6.20 to
       6.21 mW, and scripts/macro_power.py passes. Run r31: 2.18% (15.2 mV) at 137.5 mW, each replay SRAM
       4.05 mW and each register file 6.20 mW, scripts/macro_power.py passes (runs/r31-first-full-pass.rst)
   * - DR-12
     - With ``test_mode`` as its test enable, the aclk gate passes every lclk pulse in capture while timing assumes
       1777.8 ps.
     - moderate
     - The aclk gate's test enable is ``scan_en``.
     - ``signoff`` timing in capture, OCC simulation with aclk observed
   * - DR-13
     - If the unpacker keeps a flit's buffer slot while a split message waits for its data, the buffer fills and the
       flit with the data is dropped as an overflow for ever.
     - moderate
     - The unpacker holds a split message in its own register and frees the slot once the flit's four beats are read.
     - Bench run ``split`` with ``fab_rx_ready`` held low
   * - DR-14
     - With link control read behind the elastic buffer, a fabric holding ``fab_rx_ready`` low stops the acks, and
       transmit halts at 64 unacknowledged flits. Control flits cannot pass the commit rule at all.
     - serious
     - The front end takes the link-control header of every good flit and passes it to lclk through a handshake.
       Control flits never enter the buffer.
     - Bench run ``split``, the partner keeps sending while acks keep flowing
   * - DR-15
     - The north half, with the replay pair and about 8,000 transmit flops, reaches at least 46% local density
       against a 39% average and about 25% in the south.
     - moderate
     - The transmit and receive boundary follows cell area, from the first placement's density map.
     - Density pictures of runs r01, r02, r06 and r07, congestion estimates r05 to r07, global route r08. Partial
       blockages during global placement cleared the north-west (r07). The overflow then moved to the west edge
       below mid-height, 38,557 after eight iterations (r08). With the 40% cap carried down to the elastic buffer
       and its lane channels capped at 30%, the global route overflows by 2,368 after eight iterations, thinly
       along the replay pair's pin edges (r09). On the 9.5% larger core of run r11 the global placement ends its
       routability loop at once and the global route overflows by 1,319, at most 4 in a gcell, in one column 42 to
       84 um from the west edge, mostly on M6 and M7. The column lies along the east edge of the 40% cap, where the
       packer's slot multiplexer piled up; placement trials in r13 at 40 to 60% and a 15% blockage beside the west
       replay SRAM's corner took the placed estimate from 1,071 to 198 and the global route to 640, all but 43 on
       M6 and M7 (runs/r13-packer-cap.rst). r13's four detailed-route passes left 25,501 violations and r14's
       ECO stage 12,077, almost all in a few 20 um squares at x 60 to 100 um, y 60 to 120 um, at 59 to 68% local
       density (runs/r14-timing-eco.rst). Those squares are crossings of long nets whose lower-layer wiring the
       global router undercounted. With M2 to M4 at 50, 55 and 70% of their tracks in the global route (r16),
       the overflow map matches the router's failures, the first pass leaves 36,343 violations instead of
       141,529, the four passes end at 571, the ECO stage at 325 and a route repair stage at 0; LVS passes
       (runs/r16-routing-capacity.rst). The squares still overflow the global route (1,833 in all), and the
       packer's paths through them set the setup miss. Run r26 decodes the slot multiplexer's selects ahead of the
       plan register and holds each in four copies, one per 32-bit group of a slot: the global route's overflow
       falls to 424 (r22: 1,899) and the packer's paths pass (runs/r26-select-copies.rst). The 424 lay over the
       east replay SRAM on M6 and M7; with M6 and M7 at their full track count in the global route (r30, r31) the
       overflow is 0 after the global route and after the repair on global routes, and the four detailed-route
       passes end at 589, the ECO's at 95 and the route repair at 0 (runs/r30-m6-m7-trunk-rule.rst,
       runs/r31-first-full-pass.rst): closed for routing; the cell count stays open under DR-16
   * - DR-16
     - Port buffers at about 2,500 ports and hold padding on about 650 fabric inputs add about 5% to the cell count.
     - moderate
     - Both count in the cells as placed when ``WINDOW`` is chosen.
     - Cell counts of runs r01 (85,694 at ``WINDOW`` 8) and r02 (81,146 at 6), port buffers included. Hold repair
       after the tree added 10,747 buffers, most of them on scan-chain links rather than fabric inputs (r08). With
       the chains reordered by leaf net after the tree and the kit's delay cells allowed, it adds 3,945 (r09); the
       delay cells on the fabric inputs then cost those inputs setup where they drive long wires (r09). Run r11
       moves every delay cell more than 20 um from its loads to their centre after each hold repair (312 after the
       tree, 458 after the repair on global routes); setup after that stage is -53.1 ps at SS (r09: -142.8), on
       lclk-to-aclk paths into ``u_csr_axi`` rather than fabric inputs. Run r26: 80,188 cells synthesized and
       93,755 routed, taps and port buffers included (r21: 96,170), against about 50,000 planned. Run r31:
       79,565 synthesized and 92,674 routed; 4,274 hold cells after the repair stages, of which the ECO removed
       36 and added 708 delay cells (runs/r31-first-full-pass.rst): open
   * - DR-17
     - The register file's pin ``rclk`` is its read clock and takes lclk, which makes it easy to wire to the block's
       rclk.
     - moderate
     - The wrapper names its clocks ``read_clock`` and ``write_clock``.
     - ``signoff`` clock-domain crossing check, the bench
   * - DR-18
     - A control flit with new credit totals fails its CRC. The NAK that follows equals the next sequence number and
       replays nothing, nothing else is owed, and the far fabric waits for those credits for ever. Start-up with one
       side leaving reset first loses the first totals the same way.
     - serious
     - Every NAK received makes link control owed, and link control is sent again every ``LC_REFRESH`` cycles, in
       standby too.
     - Bench run ``errors``, a corrupted control flit carrying credits with no other traffic
   * - DR-19
     - Forcing the aclk gate open during ``lrst_n`` alone runs ``aclk_out`` at 1.125 GHz into an AXI master that is
       out of reset and timed for 562.5 MHz.
     - serious
     - The phase register keeps toggling during the reset and is cleared once after release, which can only lengthen
       one aclk period.
     - Bench run ``resets``, ``aclk_out`` period checked during ``lrst_n``
   * - DR-20
     - A replay that gives every flit a fresh header slot overwrites a message header stored in slot 0. The message is
       lost and its data quarters are parsed as headers.
     - serious
     - Only a stored link-control header is refreshed. Link control owed meanwhile goes in a control flit between
       replayed flits.
     - Bench run ``errors``, replay of a flit with a message header in slot 0
   * - DR-21
     - A credit arrives just as standby closes the transmit clock, and ``fab_tx_credit`` stays high, granting one
       false credit per cycle.
     - serious
     - Credits not yet granted and link control not yet processed count as activity, and the transmit clock closes
       only with every ``fab_tx_credit`` low.
     - Bench run ``standby``, a credit arriving as standby is entered
   * - DR-22
     - A 16-byte slot cannot hold a 128-bit header together with its class and data flag, and an all-zero header
       looks like an empty slot.
     - serious
     - Bits 4:0 of the carried header are the link's tag (kind, class, data flag). The fabric's header bits 4:0 are
       not carried and are rebuilt from the tag on receive.
     - Bench run ``cases``, whose expected messages include an all-zero header
   * - DR-23
     - An asynchronously asserted reset reaches the synchronous reset inputs of a running domain on different edges,
       so ``fab_rx_has_data`` can clear a cycle before ``fab_rx_valid`` and flops can go metastable.
     - serious
     - Two ordinary flops follow each reset synchronizer. Assertion is then synchronous too and its fan-out is timed.
     - Bench run ``resets`` with ``rrst_n`` just before an lclk edge and a message on ``fab_rx``, ``signoff`` timing
       of the reset fan-out
   * - DR-24
     - The replay pipeline model sends a control flit that waited in the beat register behind a replay after the
       replay's own, newer link control. The partner then sees an older ack, ignores the header as stale, and loses
       any NAK in it until a time-out.
     - serious
     - The link-control header of every flit is filled from the current value at the last mux before the CRC stage,
       in the cycle beat 0 is taken, so headers leave in the order their values were made.
     - ``make model`` (replay_pipeline), bench check on every run that no link-control header is behind the one
       before it
   * - DR-25
     - With DR-24's fill added, the path from the beat register through the replay mux and the CRC tree to the
       output register had +3.9 ps before placement and would fail after it.
     - serious
     - A register at the CRC stage input. The worst header latency becomes 8 cycles, still within the bound.
     - Bench run ``latency`` (worst 8), placement timing in runs/
   * - DR-26
     - The AXI ready outputs were gated by a register reset launched on lclk in the middle of an aclk period, which
       left them 311 ps short of the 980 ps output budget after placement.
     - serious
     - The last register reset stage runs on aclk.
     - Placement timing in runs/ (r01 and r02), ``occ_sim`` for the reset order
