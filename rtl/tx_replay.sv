// Sequence numbers, replay buffer and replay of negatively acknowledged or timed-out flits.
module tx_replay
  import fpk_pkg::*;
(
  input  logic         clock,
  input  logic         reset,

  // BEATS FROM THE PACKER
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic         beat_control,
  input  logic [511:0] beat_data,
  output logic         beat_ready,
  output logic         payload_allowed,

  // ACKNOWLEDGMENTS
  input  logic         ack_valid,
  input  logic [7:0]   ack_seq,
  input  logic         ack_nak,

  // LINK CONTROL
  input  logic [127:0] lc_slot,
  input  logic         lc_owed,
  output logic         lc_sent,

  input  logic [15:0]  replay_timeout,

  // BEATS TO THE OUTPUT STAGE
  output logic         out_valid,
  output logic [1:0]   out_index,
  output logic [511:0] out_data,
  input  logic         out_ready,

  // STATUS
  output logic         idle,
  output logic         replay_active,
  output logic [6:0]   unacked,
  output logic         nak_taken,
  output logic         replay_started,
  output logic         timeout_event
);

  localparam int SLOT0_LSB = 8 * SLOT_BASE;
  localparam int HALF_BITS = BEAT_BITS / 2;

  // SEQUENCE STATE
  logic [SEQ_BITS-1:0] next_seq;         // number of the next new payload flit
  logic [SEQ_BITS-1:0] oldest;           // oldest unacknowledged flit
  logic [5:0]          write_seq;        // buffer row of the payload flit being forwarded
  logic                replay_pending;
  logic [SEQ_BITS-1:0] replay_from;

  // OUTPUT OWNERSHIP
  logic internal;                        // the replay side owns the output, the packer waits
  logic take;                            // packer beats are forwarded
  logic packer_mid;                      // a packer flit has started and not finished

  // PASS PATH
  logic         pass_transfer;
  logic         pass_start;
  logic         pass_fill;                // beat 0 whose header slot is marked link control
  logic         pass_drop;
  logic         dropping;                 // the rest of a discarded control flit
  logic [511:0] pass_data;

  assign beat_ready = take & out_ready;
  assign pass_transfer = beat_valid & beat_ready;
  assign pass_start = pass_transfer & !beat_control & beat_index == 2'd0;
  assign pass_fill = beat_index == 2'd0 & beat_data[SLOT0_LSB +: 2] == SLOT_LINK_CONTROL;

  // A packer control flit that waited behind a replay is discarded when its beat 0 arrives and link
  // control is no longer owed, because the replay side has already sent the header it was started for.
  assign pass_drop = beat_control & (beat_index == 2'd0 ? !lc_owed : dropping);

  always_ff @(posedge clock) begin
    if (reset) begin
      dropping <= 1'b0;
    end else if (pass_transfer) begin
      dropping <= pass_drop & beat_index != 2'd3;
    end
  end

  always_comb begin
    pass_data = beat_data;
    if (beat_index == 2'd0 && !beat_control) begin
      pass_data[FH_SEQ_LSB +: SEQ_BITS] = next_seq;
    end
  end

  // STAGED REPLAY BEAT
  logic         staged_valid;
  logic [1:0]   staged_index;
  logic         staged_fill;
  logic [511:0] staged_data;
  logic         staged_take;
  logic         staged_free;

  assign staged_take = internal & staged_valid & out_ready;
  assign staged_free = !staged_valid | staged_take;

  // OUTPUT MUX
  // The data select is a separate register for each byte lane, because one register would need a deep
  // buffer tree. The copies are kept so that synthesis does not merge them.
  localparam int LANES = BEAT_BYTES;
  localparam int LANE_BITS = BEAT_BITS / LANES;

  logic [LANES-1:0] lane_internal;
  logic             internal_next;
  logic             out_fill;

  assign out_valid = internal ? staged_valid : beat_valid & take & !pass_drop;
  assign out_index = internal ? staged_index : beat_index;
  assign out_fill = internal ? staged_fill : pass_fill;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_BITS-1:0] chosen;

    (* keep *)
    always_ff @(posedge clock) begin
      if (reset) begin
        lane_internal[lane] <= 1'b0;
      end else begin
        lane_internal[lane] <= internal_next;
      end
    end

    assign chosen = lane_internal[lane] ? staged_data[LANE_BITS*lane +: LANE_BITS]
                                        : pass_data[LANE_BITS*lane +: LANE_BITS];

    // Link-control headers are filled in as beat 0 enters the output stage, because flits can still
    // change order before this point and an older header must never follow a newer one.
    if (lane >= SLOT_BASE && lane < SLOT_BASE + SLOT_BYTES) begin : g_header
      logic fill;

      assign fill = lane_internal[lane] ? staged_fill : pass_fill;
      assign out_data[LANE_BITS*lane +: LANE_BITS] = fill ? lc_slot[LANE_BITS*(lane-SLOT_BASE) +: LANE_BITS]
                                                          : chosen;
    end else begin : g_other
      assign out_data[LANE_BITS*lane +: LANE_BITS] = chosen;
    end
  end

  assign lc_sent = out_valid & out_ready & out_fill;

  // REPLAY SEQUENCER
  // flit_* names the next beat to load into staged_data. An SRAM beat is read in the cycle before it is
  // needed and read again whenever staged_data could not take it, so the design never relies on the macro
  // holding its read data.
  logic                busy;             // a flit is being issued
  logic                flit_control;     // the flit is a link-control flit made here
  logic [1:0]          flit_beat;
  logic [5:0]          flit_row;
  logic                read_done;        // last cycle read the current beat
  logic                after_control;    // the last flit on the output was link control
  logic [SEQ_BITS-1:0] read_seq;         // next flit to replay

  logic         staged_load;
  logic         flit_end;
  logic         decide;
  logic         more_flits;
  logic         do_restart;
  logic         do_control;
  logic         do_replay;
  logic         do_finish;
  logic         restart_replays;
  logic         busy_next;
  logic         flit_control_next;
  logic [1:0]   flit_beat_next;
  logic [5:0]   flit_row_next;
  logic         read;

  assign staged_load = busy & (flit_control | read_done) & staged_free;
  assign flit_end = staged_load & flit_beat == 2'd3;
  assign decide = internal & (!busy | flit_end);
  assign more_flits = replay_active & read_seq != next_seq;

  // At most one link-control flit goes between two replayed flits, so a steady stream of credit updates
  // cannot stall the replay. Once the last replayed flit is issued, owed link control is sent here only while
  // the 64-flit limit holds payload back. Otherwise the output goes back to the packer, whose next payload
  // flit carries the header in slot 0.
  logic payload_blocked;

  assign payload_blocked = unacked[6];
  assign do_restart = decide & replay_pending;
  assign do_control = decide & !replay_pending & lc_owed & !(after_control & more_flits)
                    & (more_flits | payload_blocked);
  assign do_replay = decide & !replay_pending & !do_control & more_flits;
  assign do_finish = decide & !replay_pending & !do_control & !more_flits;
  assign restart_replays = do_restart & replay_from != next_seq;

  always_comb begin
    busy_next = busy;
    flit_control_next = flit_control;
    flit_beat_next = flit_beat;
    flit_row_next = flit_row;
    if (staged_load) begin
      flit_beat_next = flit_beat + 2'd1;
    end
    if (decide) begin
      busy_next = do_control | do_replay;
      flit_control_next = do_control;
      flit_beat_next = 2'd0;
    end
    if (do_replay) begin
      flit_row_next = read_seq[5:0];
    end
  end

  assign read = busy_next & !flit_control_next;

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      flit_control <= 1'b0;
      flit_beat <= 2'd0;
      flit_row <= '0;
      read_done <= 1'b0;
      after_control <= 1'b0;
      read_seq <= '0;
    end else begin
      busy <= busy_next;
      flit_control <= flit_control_next;
      flit_beat <= flit_beat_next;
      flit_row <= flit_row_next;
      read_done <= read;
      if (do_control) begin
        after_control <= 1'b1;
      end else if (do_replay) begin
        after_control <= 1'b0;
      end else if (pass_transfer && beat_index == 2'd0 && !pass_drop) begin
        after_control <= beat_control;
      end
      if (do_restart) begin
        read_seq <= replay_from;
      end else if (do_replay) begin
        read_seq <= read_seq + 8'd1;
      end
    end
  end

  // REPLAY BUFFER
  // Rows are written only while packer beats are forwarded and read only while the replay side owns the
  // output, so the single port never sees both in one cycle.
  logic         write;
  logic [7:0]   write_address;
  logic [7:0]   ram_address;
  logic [511:0] stored;

  assign write = pass_transfer & !beat_control;
  assign write_address = {beat_index == 2'd0 ? next_seq[5:0] : write_seq, beat_index};
  assign ram_address = write ? write_address : {flit_row_next, flit_beat_next};

  sram_256x256 u_replay_ram_0 (
    .clock      (clock),
    .enable     (write | read),
    .write      (write),
    .address    (ram_address),
    .write_data (pass_data[0 +: HALF_BITS]),
    .read_data  (stored[0 +: HALF_BITS])
  );

  sram_256x256 u_replay_ram_1 (
    .clock      (clock),
    .enable     (write | read),
    .write      (write),
    .address    (ram_address),
    .write_data (pass_data[HALF_BITS +: HALF_BITS]),
    .read_data  (stored[HALF_BITS +: HALF_BITS])
  );

  // HEADER SLOT OF A REPLAYED FLIT
  // Only a stored link-control header is refreshed, at the output mux. A message header goes out
  // unchanged, because its data quarters follow it in the generic slots.
  logic         stored_lc;
  logic [511:0] control_beat;

  assign stored_lc = stored[SLOT0_LSB +: 2] == SLOT_LINK_CONTROL;

  always_comb begin
    control_beat = '0;
    if (flit_beat == 2'd0) begin
      control_beat[FH_TYPE_BIT] = 1'b1;
      control_beat[SLOT0_LSB +: 2] = SLOT_LINK_CONTROL;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      staged_valid <= 1'b0;
      staged_index <= 2'd0;
      staged_fill <= 1'b0;
    end else if (staged_load) begin
      staged_valid <= 1'b1;
      staged_index <= flit_beat;
      staged_fill <= flit_beat == 2'd0 & (flit_control | stored_lc);
    end else if (staged_take) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (staged_load) begin
      staged_data <= flit_control ? control_beat : stored;
    end
  end

  // ACKNOWLEDGMENT PIPELINE
  // An ack is taken only inside [oldest, next_seq]. Anything else is a stale value and is ignored whole.
  // The check takes three cycles to keep the 8-bit subtractions apart: offset from the oldest flit, window
  // check, then update. link_ctl never sends two acks within three cycles, so oldest is stable meanwhile.
  logic                ack_stage_valid;
  logic [SEQ_BITS-1:0] ack_stage_seq;
  logic                ack_stage_nak;
  logic [SEQ_BITS-1:0] ack_offset;       // ack_stage_seq - oldest
  logic                apply_valid;
  logic [SEQ_BITS-1:0] apply_seq;
  logic                apply_nak;
  logic                apply_advance;
  logic [6:0]          apply_unacked;     // unacknowledged flits once the ack is applied

  logic [6:0] unacked_started;
  logic       ack_in_window;

  assign unacked_started = pass_start ? unacked + 7'd1 : unacked;
  assign ack_in_window = ack_offset <= {1'b0, unacked};

  always_ff @(posedge clock) begin
    if (reset) begin
      ack_stage_valid <= 1'b0;
      apply_valid <= 1'b0;
    end else begin
      ack_stage_valid <= ack_valid;
      apply_valid <= ack_stage_valid & ack_in_window;
    end
  end

  always_ff @(posedge clock) begin
    if (ack_valid) begin
      ack_stage_seq <= ack_seq;
      ack_stage_nak <= ack_nak;
      ack_offset <= ack_seq - oldest;
    end
    if (ack_stage_valid) begin
      apply_seq <= ack_stage_seq;
      apply_nak <= ack_stage_nak;
      apply_advance <= ack_offset != '0;
      apply_unacked <= unacked_started - ack_offset[6:0];
    end
  end

  logic                nak_take;
  logic                nak_replay;
  logic                ack_advance;
  logic [SEQ_BITS-1:0] oldest_next;
  logic [SEQ_BITS-1:0] next_seq_next;
  logic [6:0]          unacked_next;

  assign nak_take = apply_valid & apply_nak;
  assign nak_replay = nak_take & (apply_seq != next_seq | replay_active | replay_pending);
  assign ack_advance = apply_valid & apply_advance;
  assign oldest_next = apply_valid ? apply_seq : oldest;
  assign next_seq_next = pass_start ? next_seq + 8'd1 : next_seq;
  assign unacked_next = apply_valid ? apply_unacked + 7'(pass_start) : unacked_started;

  // REPLAY TIMER
  // The timer counts up and is compared with REPLAY_TIMEOUT, so a new value applies to a count that is running.
  logic [15:0] timer;
  logic        timer_due;
  logic        expired;

  assign expired = timer_due & unacked != '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      timer <= 16'd1;
      timer_due <= 1'b0;
    end else if (unacked == '0 || ack_advance || restart_replays || expired) begin
      timer <= 16'd1;
      timer_due <= 1'b0;
    end else begin
      timer <= timer + {15'd0, timer != '1};
      timer_due <= timer >= replay_timeout;
    end
  end

  // REPLAY REQUEST
  // A NAK restarts the replay from its own number. The time-out restarts it from the oldest flit.
  logic replay_pending_next;
  logic replay_active_next;

  always_comb begin
    replay_pending_next = replay_pending & !do_restart;
    if (nak_replay || expired) begin
      replay_pending_next = 1'b1;
    end
  end

  always_comb begin
    replay_active_next = replay_active;
    if (do_restart) begin
      replay_active_next = restart_replays;
    end else if (do_finish) begin
      replay_active_next = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      next_seq <= '0;
      oldest <= '0;
      write_seq <= '0;
      replay_pending <= 1'b0;
      replay_from <= '0;
    end else begin
      next_seq <= next_seq_next;
      oldest <= oldest_next;
      if (pass_start) begin
        write_seq <= next_seq[5:0];
      end
      replay_pending <= replay_pending_next;
      if (nak_replay) begin
        replay_from <= apply_seq;
      end else if (expired) begin
        replay_from <= oldest_next;
      end
    end
  end

  // OWNERSHIP CHANGE
  // The replay side takes the output only at a flit boundary of the packer's stream. It also takes it to
  // send owed link control when a payload flit is held back by the 64-flit limit, so the acknowledgments
  // that would free the limit can never wait behind that flit.
  logic packer_mid_next;
  logic payload_ok_next;
  logic blocked_lc;
  logic control_waiting;
  logic take_next;

  assign packer_mid_next = pass_transfer ? beat_index != 2'd3 : packer_mid;
  assign payload_ok_next = !unacked_next[6];
  assign blocked_lc = lc_owed & !take & beat_valid & !beat_control & beat_index == 2'd0 & !packer_mid;
  assign control_waiting = beat_valid & beat_control & !pass_transfer;

  always_comb begin
    internal_next = internal;
    if (!internal && !packer_mid_next && (replay_pending_next || blocked_lc)) begin
      internal_next = 1'b1;
    end else if (do_finish && !busy && !(staged_valid && !staged_take)) begin
      internal_next = 1'b0;
    end
  end

  assign take_next = !internal_next
                   & (packer_mid_next
                      | !replay_pending_next & !replay_active_next & (payload_ok_next | control_waiting));

  always_ff @(posedge clock) begin
    if (reset) begin
      internal <= 1'b0;
      take <= 1'b0;
      packer_mid <= 1'b0;
      unacked <= '0;
      payload_allowed <= 1'b0;
      replay_active <= 1'b0;
      idle <= 1'b1;
      nak_taken <= 1'b0;
      replay_started <= 1'b0;
      timeout_event <= 1'b0;
    end else begin
      internal <= internal_next;
      take <= take_next;
      packer_mid <= packer_mid_next;
      unacked <= unacked_next;
      payload_allowed <= payload_ok_next & !replay_pending_next & !replay_active_next;
      replay_active <= replay_active_next;
      idle <= unacked_next == '0
            & !replay_pending_next
            & !replay_active_next
            & !internal_next
            & !packer_mid_next
            & !ack_valid
            & !ack_stage_valid
            & !apply_valid;
      nak_taken <= nak_take;
      replay_started <= restart_replays;
      timeout_event <= expired;
    end
  end

  // CHECKS
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(write && read));
      assert (unacked_next <= 7'(REPLAY_FLITS));
      assert (unacked_next == 7'(next_seq_next - oldest_next));
      assert (!(ack_valid && (ack_stage_valid || apply_valid)));
      assert (!(internal && take));
    end
  end

endmodule
