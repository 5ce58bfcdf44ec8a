// Link-control bookkeeping between receive and transmit, standby and the root clock enables.
module link_ctl
  import fpk_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,

  // RECEIVE STATUS HANDSHAKE
  input  logic                        status_toggle,
  input  rx_status_t                  status,
  output logic                        status_ack_toggle,

  // CREDITS
  input  logic [3:0]                  fab_rx_credit,
  output logic                        credit_add_valid,
  output logic [3:0][11:0]            credit_add,
  input  logic                        credit_idle,

  // LINK-CONTROL HEADER
  output logic [127:0]                lc_slot,
  output logic                        lc_owed,
  input  logic                        lc_sent,

  // ACKNOWLEDGMENTS TO REPLAY
  output logic                        ack_valid,
  output logic [7:0]                  ack_seq,
  output logic                        ack_nak,
  input  logic                        nak_taken,
  input  logic                        replay_started,
  input  logic                        timeout_event,

  // STANDBY
  input  logic                        tx_idle,
  input  logic                        replay_idle,
  input  logic                        rx_idle,
  input  logic                        rx_waiting,
  input  logic                        fab_tx_valid,
  output logic                        link_active,
  output logic                        standby,
  output logic                        tx_clock_enable,
  output logic                        replay_clock_enable,
  output logic                        rx_clock_enable,

  // CONFIGURATION AND COUNTERS
  input  logic                        standby_enable,
  input  logic [15:0]                 standby_idle_cycles,
  input  logic [15:0]                 lc_refresh_cycles,
  input  logic                        aclk_phase,
  output logic [EVENTS-1:0][3:0]      counter_add
);

  typedef enum logic [1:0] {
    ACTIVE,
    DRAIN,
    STANDBY,
    WAKE
  } mode_t;

  mode_t mode;

  // STATUS HANDSHAKE
  // The status bus is held in rclk registers from its toggle until our acknowledgment returns, so it is
  // sampled here without further synchronization.
  logic       toggle_sync;
  logic       status_waiting;
  logic       sample;
  logic       status_fresh;
  rx_status_t held;

  sync_cell #(.WIDTH(1)) u_status_sync (
    .clock (clock),
    .d     (status_toggle),
    .q     (toggle_sync)
  );

  assign status_waiting = toggle_sync != status_ack_toggle;
  assign sample = status_waiting & mode == ACTIVE;

  always_ff @(posedge clock) begin
    if (reset) begin
      status_ack_toggle <= 1'b0;
      status_fresh <= 1'b0;
    end else begin
      status_fresh <= sample;
      if (sample) begin
        status_ack_toggle <= toggle_sync;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (sample) begin
      held <= status;
    end
  end

  logic remote_lc;

  assign remote_lc = status_fresh & held.lc_valid;

  // ACKNOWLEDGMENT HAND-OVER
  always_ff @(posedge clock) begin
    if (reset) begin
      ack_valid <= 1'b0;
      ack_seq <= '0;
      ack_nak <= 1'b0;
    end else begin
      ack_valid <= remote_lc;
      if (remote_lc) begin
        ack_seq <= held.lc.ack;
        ack_nak <= held.lc.nak;
      end
    end
  end

  // REMOTE CREDITS
  // A received total is taken only when it is ahead of the last taken one by less than half the range, so
  // a stale or repeated header adds nothing.
  logic [3:0][CREDIT_BITS-1:0] credit_taken;
  logic [3:0][CREDIT_BITS-1:0] credit_step;
  logic [3:0]                  credit_ahead;

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_add_valid <= 1'b0;
    end else begin
      credit_add_valid <= |credit_ahead;
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_remote_credit
    assign credit_step[c] = held.lc.credit[c] - credit_taken[c];
    assign credit_ahead[c] = remote_lc & credit_step[c] != '0 & !credit_step[c][CREDIT_BITS-1];

    always_ff @(posedge clock) begin
      if (reset) begin
        credit_taken[c] <= '0;
        credit_add[c] <= '0;
      end else begin
        credit_add[c] <= credit_ahead[c] ? credit_step[c] : '0;
        if (credit_ahead[c]) begin
          credit_taken[c] <= held.lc.credit[c];
        end
      end
    end
  end

  // LOCAL CREDIT TOTALS
  logic [3:0]                  fab_credit_sampled;
  logic [3:0][CREDIT_BITS-1:0] credit_total;

  always_ff @(posedge clock) begin
    if (reset) begin
      fab_credit_sampled <= '0;
    end else begin
      fab_credit_sampled <= fab_rx_credit;
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_local_credit
    always_ff @(posedge clock) begin
      if (reset) begin
        credit_total[c] <= '0;
      end else begin
        credit_total[c] <= credit_total[c] + CREDIT_BITS'(fab_credit_sampled[c]);
      end
    end
  end

  // OUTGOING LINK CONTROL
  logic [SEQ_BITS-1:0]         ack_value;    // receive side's next expected number
  logic                        nak_pending;
  logic                        repeat_owed;
  logic                        nak_seen;
  logic [3:0][CREDIT_BITS-1:0] sent_credit;
  logic [SEQ_BITS-1:0]         sent_ack;
  logic [15:0]                 refresh_count;    // cycles since the last header
  logic                        refresh_due;
  link_control_t               lc_value;

  always_comb begin
    lc_value.nak = nak_pending;
    lc_value.ack = ack_value;
    lc_value.credit = credit_total;
  end

  assign lc_slot = pack_link_control(lc_value);

  always_ff @(posedge clock) begin
    if (reset) begin
      ack_value <= '0;
      nak_pending <= 1'b0;
      repeat_owed <= 1'b0;
      nak_seen <= 1'b0;
      sent_credit <= '0;
      sent_ack <= '0;
    end else begin
      if (status_fresh) begin
        ack_value <= held.expected;
      end
      nak_pending <= status_fresh & held.nak_request | nak_pending & !lc_sent;
      repeat_owed <= status_fresh & held.ack_repeat | repeat_owed & !lc_sent;
      nak_seen <= remote_lc & held.lc.nak | nak_seen & !lc_sent;
      if (lc_sent) begin
        sent_credit <= credit_total;
        sent_ack <= ack_value;
      end
    end
  end

  // REFRESH TIMER
  // This timer and the idle count below count up and are compared with their registers, so a configuration write
  // applies to a count that is running.
  always_ff @(posedge clock) begin
    if (reset || lc_sent) begin
      refresh_count <= 16'd1;
      refresh_due <= 1'b0;
    end else begin
      refresh_count <= refresh_count + {15'd0, refresh_count != '1};
      refresh_due <= refresh_count >= lc_refresh_cycles;
    end
  end

  // Owed is registered from the state above, one cycle after it changes.
  logic update_owed;                          // owed for a reason other than the refresh timer

  assign update_owed = credit_total != sent_credit
                     | ack_value != sent_ack
                     | nak_pending
                     | repeat_owed
                     | nak_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      lc_owed <= 1'b0;
    end else begin
      lc_owed <= !lc_sent & (update_owed | refresh_due);
    end
  end

  // IDLE DETECTION
  logic        idle;
  logic [15:0] idle_count;                    // consecutive idle cycles, this one included
  logic        idle_enough;

  // fab_tx_valid is the only late input here, so it joins the other terms last and quiet is kept as a net.
  // Fabric credits are seen one cycle later through fab_credit_sampled, which still wakes the block at once if
  // they arrive as standby is entered.
  (* keep *) logic quiet;

  assign quiet = tx_idle
               & replay_idle
               & rx_idle
               & credit_idle
               & !lc_owed
               & !update_owed
               & !refresh_due
               & !lc_sent
               & fab_credit_sampled == '0
               & !status_waiting
               & !status_fresh
               & !ack_valid
               & !credit_add_valid
               & !nak_taken
               & !replay_started
               & !timeout_event;
  assign idle = quiet & !fab_tx_valid;

  assign idle_enough = idle_count >= standby_idle_cycles;

  // The counter is written on every cycle, also when it holds at its maximum, so that synthesis infers no clock
  // gate for it. A gate's enable would carry the late fab_tx_valid to a clock-gating check that sits on the ungated
  // tree, ahead of the registers that the port budget is measured from.
  always_ff @(posedge clock) begin
    if (reset || mode != ACTIVE || !idle) begin
      idle_count <= 16'd1;
    end else begin
      idle_count <= idle_count + {15'd0, idle_count != '1};
    end
  end

  // SHORT WAKE
  // A wake by the refresh timer or by a received status goes back to standby as soon as idle holds, without
  // the STANDBY_IDLE wait, so a refresh in standby costs about one control flit. Any request, credit or
  // change of ack or NAK state during the wake turns it into an ordinary one.
  logic short_wake;
  logic long_wake_cause;

  assign long_wake_cause = fab_tx_valid
                         | fab_credit_sampled != '0
                         | update_owed
                         | (|credit_ahead)
                         | remote_lc & held.lc.ack != ack_seq;

  // STANDBY SEQUENCE
  // fab_tx_ready can still be high in the drain cycle, so idle is checked once more there and a request in
  // that cycle aborts the entry. On exit the clock enables rise one cycle before link_active.
  logic wake;
  logic rx_clock_open;

  // A flit in the elastic buffer opens the receive branch in the same cycle, without waiting for the wake, so
  // that receive latency is the same in standby as in the active link.
  assign rx_clock_enable = rx_clock_open | rx_waiting;

  assign wake = fab_tx_valid | fab_credit_sampled != '0 | status_waiting | rx_waiting | lc_owed;

  always_ff @(posedge clock) begin
    if (reset) begin
      mode <= WAKE;
      short_wake <= 1'b0;
      link_active <= 1'b0;
      standby <= 1'b0;
      tx_clock_enable <= 1'b1;
      replay_clock_enable <= 1'b1;
      rx_clock_open <= 1'b1;
    end else begin
      if (long_wake_cause) begin
        short_wake <= 1'b0;
      end
      case (mode)
        ACTIVE: begin
          if (idle && standby_enable && (idle_enough || short_wake)) begin
            mode <= DRAIN;
            link_active <= 1'b0;
          end
        end
        DRAIN: begin
          if (idle) begin
            mode <= STANDBY;
            standby <= 1'b1;
            tx_clock_enable <= 1'b0;
            replay_clock_enable <= 1'b0;
            rx_clock_open <= 1'b0;
          end else begin
            mode <= ACTIVE;
            link_active <= 1'b1;
          end
        end
        STANDBY: begin
          if (wake) begin
            mode <= WAKE;
            short_wake <= !long_wake_cause;
            standby <= 1'b0;
            tx_clock_enable <= 1'b1;
            replay_clock_enable <= 1'b1;
            rx_clock_open <= 1'b1;
          end
        end
        default: begin
          mode <= ACTIVE;
          link_active <= 1'b1;
        end
      endcase
    end
  end

  // ERROR COUNTER INCREMENTS
  // counter_add changes only at the lclk edge that is also an aclk rising edge, so it is stable for the
  // whole aclk cycle in which csr_axi adds it.
  logic [EVENTS-1:0][3:0] event_count;
  logic [EVENTS-1:0][3:0] pending_count;
  logic [EVENTS-1:0][4:0] event_sum;
  logic [EVENTS-1:0][3:0] pending_sum;

  always_comb begin
    event_count = '0;
    if (status_fresh) begin
      event_count[EV_CRC_ERROR] = held.crc_errors;
      event_count[EV_SEQ_ERROR] = held.seq_errors;
      event_count[EV_DUPLICATE] = held.duplicates;
      event_count[EV_OVERFLOW] = held.overflows;
    end
    event_count[EV_NAK_SENT] = {3'd0, lc_sent & nak_pending};
    event_count[EV_NAK_TAKEN] = {3'd0, nak_taken};
    event_count[EV_REPLAY] = {3'd0, replay_started};
    event_count[EV_TIMEOUT] = {3'd0, timeout_event};
  end

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    assign event_sum[e] = {1'b0, pending_count[e]} + {1'b0, event_count[e]};
    assign pending_sum[e] = event_sum[e][4] ? 4'hF : event_sum[e][3:0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pending_count <= '0;
      counter_add <= '0;
    end else if (aclk_phase) begin
      pending_count <= '0;
      counter_add <= pending_sum;
    end else begin
      pending_count <= pending_sum;
    end
  end

endmodule
