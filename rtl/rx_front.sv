// Receive front end: PHY capture, CRC and sequence check, link-control extraction and elastic-buffer write.
module rx_front
  import fpk_pkg::*;
(
  input  logic         clock_free,
  input  logic         clock,
  input  logic         reset,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_first,
  input  logic [511:0] phy_rx_data,
  input  logic         standby,
  output logic         front_clock_enable,
  output logic         ebuf_write,
  output logic [1:0]   ebuf_write_beat,
  output logic [511:0] ebuf_write_data,
  output logic         ebuf_commit,
  input  logic         ebuf_full,
  output logic         status_toggle,
  output rx_status_t   status,
  input  logic         status_ack_toggle
);

  localparam int TAIL_BITS = 112;           // beat bytes 50 to 63 open the next CRC block
  localparam int HEAD_BITS = BEAT_BITS - TAIL_BITS;

  // INPUT REGISTER
  logic           input_valid;
  logic           input_first;
  logic [511:0]   input_data;

  always_ff @(posedge clock_free) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= phy_rx_valid;
    end
  end

  // The data and first flag load zeros while phy_rx_valid is low, so that in standby, with rclk running for
  // fast exit, the framing and CRC logic behind the register does not follow whatever the PHY drives on an idle
  // lane. The data register loads only on a valid beat, on the edge after one (to clear it) and in reset, so
  // its clock gate holds it in standby; it keeps zeros meanwhile.
  always_ff @(posedge clock_free) begin
    input_first <= phy_rx_first & phy_rx_valid;
  end

  always_ff @(posedge clock_free) begin
    if (phy_rx_valid || input_valid || reset) begin
      input_data <= phy_rx_data & {512{phy_rx_valid}};
    end
  end

  // FLIT FRAMING
  logic           in_flit;
  logic [1:0]     next_beat;
  logic           accept;
  logic [1:0]     accept_beat;
  logic           abort;

  assign accept = input_valid & (input_first | in_flit);
  assign accept_beat = input_first ? 2'd0 : next_beat;
  assign abort = input_valid & input_first & in_flit;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_flit <= 1'b0;
      next_beat <= 2'd0;
    end else if (accept) begin
      in_flit <= (accept_beat != 2'd3);
      next_beat <= accept_beat + 2'd1;
    end
  end

  // CRC BLOCK TERM
  // The CRC field of beat 3 is folded into the term, so the final state is zero for a good flit.
  logic [TAIL_BITS-1:0] tail;
  logic [511:0]   block;
  logic [63:0]    block_term;
  logic [63:0]    crc_field;

  assign block = {input_data[HEAD_BITS-1:0], input_first ? {TAIL_BITS{1'b0}} : tail};
  assign crc_field = (accept_beat == 2'd3) ? ~input_data[8*(CRC_BASE-3*BEAT_BYTES) +: 64] : 64'd0;

  crc64 u_block_crc (
    .state      (64'd0),
    .block      (block),
    .next_state (block_term)
  );

  // BEAT STAGE
  logic           beat_valid;
  logic [1:0]     beat_index;
  logic [511:0]   beat_data;
  logic [63:0]    beat_term;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clock) begin
    beat_index <= accept_beat;
    beat_data <= input_data;
    beat_term <= block_term ^ crc_field;
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      tail <= input_data[BEAT_BITS-1 -: TAIL_BITS];
    end
  end

  // FLIT HEADER
  logic           flit_control;
  logic [7:0]     flit_sequence;
  logic           link_control_present;
  link_control_t  link_control;
  logic [127:0]   header_slot;

  assign header_slot = input_data[8*SLOT_BASE +: SLOT_BITS];

  always_ff @(posedge clock) begin
    if (accept & input_first) begin
      flit_control <= input_data[FH_TYPE_BIT];
      flit_sequence <= input_data[FH_SEQ_LSB +: SEQ_BITS];
      link_control_present <= (header_slot[1:0] == SLOT_LINK_CONTROL);
      link_control <= unpack_link_control(header_slot);
    end
  end

  // ELASTIC-BUFFER WRITE
  // Beats go to the open slot as they arrive, and only a commit makes the slot visible to lclk.
  logic           flit_overflow;
  logic           overflow_so_far;

  assign ebuf_write = beat_valid & ~flit_control & ~ebuf_full;
  assign ebuf_write_beat = beat_index;
  assign ebuf_write_data = beat_data;
  assign overflow_so_far = ((beat_index != 2'd0) & flit_overflow) | ebuf_full;

  always_ff @(posedge clock) begin
    if (beat_valid) begin
      flit_overflow <= overflow_so_far;
    end
  end

  // CRC STATE
  // The state is cleared as beat 0 enters the beat stage, which keeps the mask off the check path.
  logic [63:0]    crc_state;
  logic [63:0]    state_shift;
  logic [63:0]    crc_next;

  crc64 u_state_crc (
    .state      (crc_state),
    .block      ({BEAT_BITS{1'b0}}),
    .next_state (state_shift)
  );

  assign crc_next = state_shift ^ beat_term;

  always_ff @(posedge clock) begin
    if (accept & input_first) begin
      crc_state <= 64'd0;
    end else if (beat_valid) begin
      crc_state <= crc_next;
    end
  end

  // CHECK AND COMMIT
  logic [7:0]     expected;
  logic [7:0]     distance;
  logic           flit_done;
  logic           crc_good;
  logic           payload;
  logic           in_sequence;
  logic           behind;
  logic           commit;

  assign flit_done = beat_valid & (beat_index == 2'd3);
  assign crc_good = (crc_next == 64'd0);
  assign payload = flit_done & crc_good & ~flit_control;
  assign in_sequence = (flit_sequence == expected);
  assign distance = expected - flit_sequence;
  assign behind = (distance != 8'd0) & (distance <= 8'd128);
  assign commit = payload & in_sequence & ~overflow_so_far;

  logic           event_crc_error;
  logic           event_seq_error;
  logic           event_duplicate;
  logic           event_overflow;
  logic           event_link_control;
  link_control_t  event_lc;

  always_ff @(posedge clock) begin
    if (reset) begin
      ebuf_commit <= 1'b0;
      event_crc_error <= 1'b0;
      event_seq_error <= 1'b0;
      event_duplicate <= 1'b0;
      event_overflow <= 1'b0;
      event_link_control <= 1'b0;
    end else begin
      ebuf_commit <= commit;
      event_crc_error <= (flit_done & ~crc_good) | abort;
      event_seq_error <= payload & ~in_sequence & ~behind;
      event_duplicate <= payload & ~in_sequence & behind;
      event_overflow <= payload & in_sequence & overflow_so_far;
      event_link_control <= flit_done & crc_good & link_control_present;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      expected <= 8'd0;
    end else if (commit) begin
      expected <= expected + 8'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (flit_done) begin
      event_lc <= link_control;
    end
  end

  // NAK EPISODE
  logic           nak_episode;
  logic           event_error;
  logic           nak_open;

  assign event_error = event_crc_error | event_seq_error | event_overflow;
  assign nak_open = event_error & ~nak_episode;

  always_ff @(posedge clock) begin
    if (reset) begin
      nak_episode <= 1'b0;
    end else if (ebuf_commit) begin
      nak_episode <= 1'b0;
    end else if (event_error) begin
      nak_episode <= 1'b1;
    end
  end

  // STATUS MERGE
  // Events gather in the pending set while a transfer is in flight, because lclk may be sampling status.
  logic           pending_valid;
  logic           pending_lc_valid;
  link_control_t  pending_lc;
  logic           pending_ack_repeat;
  logic           pending_nak_request;
  logic [3:0]     pending_crc_errors;
  logic [3:0]     pending_seq_errors;
  logic [3:0]     pending_duplicates;
  logic [3:0]     pending_overflows;
  rx_status_t     merged;
  logic           event_any;
  logic           status_ack_seen;
  logic           transfer_busy;
  logic           transfer_start;

  assign event_any = ebuf_commit | event_error | event_duplicate | event_link_control;

  always_comb begin
    merged.lc_valid = pending_lc_valid | event_link_control;
    merged.lc = event_link_control ? event_lc : pending_lc;
    merged.lc.nak = (event_link_control & event_lc.nak) | (pending_lc_valid & pending_lc.nak);
    merged.expected = expected;
    merged.ack_repeat = pending_ack_repeat | event_duplicate;
    merged.nak_request = pending_nak_request | nak_open;
    merged.crc_errors = pending_crc_errors + {3'd0, event_crc_error & (pending_crc_errors != 4'hF)};
    merged.seq_errors = pending_seq_errors + {3'd0, event_seq_error & (pending_seq_errors != 4'hF)};
    merged.duplicates = pending_duplicates + {3'd0, event_duplicate & (pending_duplicates != 4'hF)};
    merged.overflows = pending_overflows + {3'd0, event_overflow & (pending_overflows != 4'hF)};
  end

  // STATUS HANDSHAKE
  sync_cell #(.WIDTH(1)) u_ack_sync (
    .clock (clock),
    .d     (status_ack_toggle),
    .q     (status_ack_seen)
  );

  assign transfer_busy = status_toggle ^ status_ack_seen;
  assign transfer_start = ~transfer_busy & (pending_valid | event_any);

  always_ff @(posedge clock) begin
    if (reset) begin
      status_toggle <= 1'b0;
      pending_valid <= 1'b0;
      pending_lc_valid <= 1'b0;
      pending_ack_repeat <= 1'b0;
      pending_nak_request <= 1'b0;
      pending_crc_errors <= 4'd0;
      pending_seq_errors <= 4'd0;
      pending_duplicates <= 4'd0;
      pending_overflows <= 4'd0;
    end else if (transfer_start) begin
      status_toggle <= ~status_toggle;
      pending_valid <= 1'b0;
      pending_lc_valid <= 1'b0;
      pending_ack_repeat <= 1'b0;
      pending_nak_request <= 1'b0;
      pending_crc_errors <= 4'd0;
      pending_seq_errors <= 4'd0;
      pending_duplicates <= 4'd0;
      pending_overflows <= 4'd0;
    end else if (event_any) begin
      pending_valid <= 1'b1;
      pending_lc_valid <= merged.lc_valid;
      pending_ack_repeat <= merged.ack_repeat;
      pending_nak_request <= merged.nak_request;
      pending_crc_errors <= merged.crc_errors;
      pending_seq_errors <= merged.seq_errors;
      pending_duplicates <= merged.duplicates;
      pending_overflows <= merged.overflows;
    end
  end

  always_ff @(posedge clock) begin
    if (event_any & ~transfer_start) begin
      pending_lc <= merged.lc;
    end
  end

  // The held set is reset so that lclk never samples unknown counts after a link reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      status <= '0;
    end else if (transfer_start) begin
      status <= merged;
    end
  end

  // FRONT CLOCK ENABLE
  // The enable follows phy_rx_valid itself, so the gated clock already runs on the edge after the first beat.
  logic           standby_seen;
  logic           front_busy;

  sync_cell #(.WIDTH(1)) u_standby_sync (
    .clock (clock_free),
    .d     (standby),
    .q     (standby_seen)
  );

  assign front_busy = input_valid | in_flit | beat_valid | ebuf_commit | event_crc_error | event_seq_error |
                      event_duplicate | event_overflow | event_link_control | pending_valid | transfer_busy;

  always_ff @(posedge clock_free) begin
    if (reset) begin
      front_clock_enable <= 1'b1;
    end else begin
      front_clock_enable <= phy_rx_valid | front_busy | ~standby_seen;
    end
  end

  // ASSERTIONS
  // A restart is seen at least one beat after the previous flit's last beat left the beat stage.
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(abort & flit_done));
    end
  end

endmodule
