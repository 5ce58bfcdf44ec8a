`timescale 1ns / 1ps

`include "fpk_tb_pkg.sv"
`include "link_channel.sv"

module fpk_tb;
  import fpk_pkg::*;
  import fpk_tb_pkg::*;

  localparam int      ERROR_LIMIT = 20;
  localparam int      LINK_RESET_SETTLE = 8;      // lclk cycles from a reset input to quiet ports
  localparam int      AXI_RESET_SETTLE = 12;
  localparam int      LATENCY_LIMIT = 8;
  localparam realtime WATCHDOG_NS = 25000.0;
  localparam int      CONFIG_SLACK = 8;           // lclk cycles from s_axi_bvalid to a new setting in force

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STANDBY_IDLE = 12'h008;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_LC_REFRESH = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_COUNTERS = 12'h020;  // one word per event, in EV_* order
  localparam logic [31:0] ID_VALUE = 32'h4650_4B01;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // CLOCKS AND RESETS
  logic   lclk = 1'b0;
  logic   rclk = 1'b0;
  logic   scan_clk = 1'b0;
  logic   lrst_n = 1'b0;
  logic   rrst_n = 1'b0;
  logic   arst_n = 1'b0;
  real    lclk_period = 0.8889;
  real    rclk_scale = 1.0;
  string  test_name = "workload";
  realtime watchdog_ns = WATCHDOG_NS;
  longint cycle = 0;
  int     errors = 0;
  bit     verbose = 1'b0;

  // DESIGN PORTS
  logic         phy_tx_valid;
  logic         phy_tx_ready;
  logic         phy_tx_first;
  logic [511:0] phy_tx_data;
  logic         phy_rx_valid;
  logic         phy_rx_first;
  logic [511:0] phy_rx_data;
  logic         fab_tx_valid = 1'b0;
  logic         fab_tx_ready;
  logic [1:0]   fab_tx_class = '0;
  logic [127:0] fab_tx_header = '0;
  logic         fab_tx_has_data = 1'b0;
  logic [511:0] fab_tx_data = '0;
  logic [3:0]   fab_tx_credit;
  logic         fab_rx_valid;
  logic         fab_rx_ready = 1'b0;
  logic [1:0]   fab_rx_class;
  logic [127:0] fab_rx_header;
  logic         fab_rx_has_data;
  logic [511:0] fab_rx_data;
  logic [3:0]   fab_rx_credit = '0;
  logic         fab_link_up;
  logic         aclk_out;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;
  logic [1:0]   test_lclk_pulses = '0;
  logic [1:0]   test_rclk_pulses = '0;

  fpk dut (.*);

  // INPUT DRIVERS
  // Processes on an edge set the _drive values, which reach the ports just after the edge.
  logic         fab_tx_valid_drive = 1'b0;
  logic [1:0]   fab_tx_class_drive = '0;
  logic [127:0] fab_tx_header_drive = '0;
  logic         fab_tx_has_data_drive = 1'b0;
  logic [511:0] fab_tx_data_drive = '0;
  logic         fab_rx_ready_drive = 1'b0;
  logic [3:0]   fab_rx_credit_drive = '0;
  logic         s_axi_awvalid_drive = 1'b0;
  logic [11:0]  s_axi_awaddr_drive = '0;
  logic         s_axi_wvalid_drive = 1'b0;
  logic [31:0]  s_axi_wdata_drive = '0;
  logic [3:0]   s_axi_wstrb_drive = '0;
  logic         s_axi_bready_drive = 1'b0;
  logic         s_axi_arvalid_drive = 1'b0;
  logic [11:0]  s_axi_araddr_drive = '0;
  logic         s_axi_rready_drive = 1'b0;

  always @(posedge lclk) begin
    #(DRIVE_DELAY);
    fab_tx_valid = fab_tx_valid_drive;
    fab_tx_class = fab_tx_class_drive;
    fab_tx_header = fab_tx_header_drive;
    fab_tx_has_data = fab_tx_has_data_drive;
    fab_tx_data = fab_tx_data_drive;
    fab_rx_ready = fab_rx_ready_drive;
    fab_rx_credit = fab_rx_credit_drive;
  end

  always @(posedge aclk_out) begin
    #(DRIVE_DELAY);
    s_axi_awvalid = s_axi_awvalid_drive;
    s_axi_awaddr = s_axi_awaddr_drive;
    s_axi_wvalid = s_axi_wvalid_drive;
    s_axi_wdata = s_axi_wdata_drive;
    s_axi_wstrb = s_axi_wstrb_drive;
    s_axi_bready = s_axi_bready_drive;
    s_axi_arvalid = s_axi_arvalid_drive;
    s_axi_araddr = s_axi_araddr_drive;
    s_axi_rready = s_axi_rready_drive;
  end

  // LINK CHANNEL
  logic channel_flush;
  bit   link_resetting = 1'b0;                // a link reset input fell and fab_link_up has not fallen yet
  bit   link_reset_since_up = 1'b1;           // a link reset input fell since fab_link_up last rose

  assign channel_flush = !lrst_n || !rrst_n || !fab_link_up || link_resetting;

  link_channel channel (
    .lclk         (lclk),
    .rclk         (rclk),
    .flush        (channel_flush),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_ready (phy_tx_ready),
    .phy_tx_first (phy_tx_first),
    .phy_tx_data  (phy_tx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_first (phy_rx_first),
    .phy_rx_data  (phy_rx_data)
  );

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, lclk cycle %0d: %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // FABRIC STATE
  bit       link_up = 1'b0;
  bit       link_up_previous = 1'b0;
  int       link_down_count = 0;
  int       advertise_credits = 32;
  bit       credit_return_enable = 1'b1;
  longint   credit_return [CLASSES];      // consumed buffers not yet returned
  longint   credit_given [CLASSES];       // fab_rx_credit pulses since link up
  longint   credit_received [CLASSES];    // fab_tx_credit pulses since link up
  longint   credit_available [CLASSES];   // credits the transmit fabric may still spend
  bit       credit_excess_reported [CLASSES];
  message_t tx_pending [CLASSES][$];      // accepted, header not yet seen on phy_tx
  message_t rx_expect [CLASSES][$];       // accepted, not yet delivered on fab_rx
  longint   message_flit [int];           // new-flit index that carried each header
  realtime  delivered_flit_lag = 0.0;     // first message of the newest flit on fab_rx, after its last beat on phy_rx
  bit       flit_first_whole [longint];   // the first message of a new flit lies wholly in it
  bit       receive_latency_check = 1'b0;
  int       receive_latency_max = 0;
  int       receive_latency_last = -1;
  int       injected_sequence [int];      // sequence number of the flit that carried an injected message
  string    injected_label [int];         // slot and link state, for the failure message

  // Transmit fabric
  bit         traffic_enable = 1'b0;
  int         gap_min = 0;
  int         gap_max = 0;
  int         has_data_percent = 60;
  logic [3:0] class_mask = 4'hF;
  int         traffic_limit = -1;
  message_t   requests [$];
  int         gap_count = 0;
  int         next_id = 0;
  message_t   presented;
  bit         presenting = 1'b0;
  longint     accepted_count = 0;
  longint     last_accept_cycle = 0;
  bit         tx_ready_previous = 1'b0;
  longint     ready_falls = 0;
  longint     ready_fall_cycle = 0;

  // Receive fabric
  int       rx_ready_mode = 0;            // 0 ready, 1 random, 2 held low
  int       rx_ready_percent = 50;
  bit       rx_previous_stalled = 1'b0;
  logic [642:0] rx_previous = '0;
  longint   delivered_count = 0;
  longint   last_delivered_flit = -1;
  bit       cases_mode = 1'b0;
  logic [655:0] case_expected [$];

  // TRANSMIT FLIT MONITOR
  flit_t               tx_flit = '0;
  int                  tx_beat = 0;
  bit                  tx_in_flit = 1'b0;
  longint              tx_beat_cycle [BEATS];
  bit                  tx_previous_stalled = 1'b0;
  logic                tx_previous_first = 1'b0;
  logic [511:0]        tx_previous_data = '0;
  logic [SEQ_BITS-1:0] tx_next_sequence = '0;
  logic [SEQ_BITS-1:0] tx_oldest = '0;
  logic [SEQ_BITS-1:0] tx_last_payload = '0;
  bit                  tx_last_was_replay = 1'b0;
  flit_t               tx_store [256];
  bit                  tx_stored [256];
  int                  parse_pending = 0;
  message_t            parse_message;
  message_t            parse_expected;
  bit                  parse_expected_valid = 1'b0;
  longint              flit_starts = 0;
  longint              flits_sent = 0;
  longint              new_flits = 0;
  longint              control_flits = 0;
  longint              replayed_flits = 0;
  longint              replay_starts = 0;
  longint              replay_restarts = 0;     // a replay that began while another was running
  longint              split_messages = 0;
  longint              slot0_passes = 0;            // message header in slot 0 while data continues
  longint              last_control_cycle = -1;
  link_control_t       last_sent_control;
  bit                  last_sent_control_valid = 1'b0;
  longint              control_headers = 0;         // link-control headers sent, in any flit
  longint              tx_sent_cycle [256];         // beat 0 of each new payload flit
  longint              tx_replay_cycle [256];       // beat 0 of its latest replay
  longint              last_header_cycle = -1;      // beat 0 of the newest of them
  longint              last_ready_low = 0;
  longint              last_other_beat = 0;     // last beat of a control or replayed flit
  longint              idle_slot_checks = 0;
  longint              controls_since_payload = 0;  // control flits since the last payload flit
  longint              last_control_start = -1;     // beat 0 of the newest control flit
  longint              nak_taken_cycle = -1000;     // an in-range NAK delivered to phy_rx
  longint              window_full_cycle = -1000;   // 64 flits unacknowledged, as far as phy_rx shows
  longint              handover_faults = 0;
  longint              handover_reported = 0;       // faults up to the last payload flit
  longint              last_activity_cycle = 0;     // newest cycle with any port busy
  bit                  latency_check = 1'b0;
  int                  latency_max = 0;

  // RESET CHECK STATE
  int link_reset_cycles = 0;
  int axi_reset_cycles = 0;
  bit outputs_valid = 1'b0;                 // the first reset has acted on every output

  initial begin
    for (int c = 0; c < CLASSES; c++) begin
      credit_return[c] = 0;
      credit_given[c] = 0;
      credit_received[c] = 0;
      credit_available[c] = 0;
      credit_excess_reported[c] = 1'b0;
    end
    for (int index = 0; index < 256; index++) begin
      tx_stored[index] = 1'b0;
    end
  end

  // MESSAGES
  function automatic message_t new_message(input logic [1:0] traffic_class, input logic has_data);
    message_t message;
    message.id = next_id;
    next_id++;
    message.traffic_class = traffic_class;
    message.has_data = has_data;
    for (int word = 0; word < 4; word++) begin
      message.header[32 * word +: 32] = $urandom();
    end
    if ($urandom_range(15, 0) == 0) begin
      message.header = '0;
    end
    for (int word = 0; word < 16; word++) begin
      message.data[32 * word +: 32] = $urandom();
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      if ($urandom_range(7, 0) == 0) begin
        message.data[128 * quarter +: 128] = '0;
      end
    end
    message.accept_cycle = 0;
    return message;
  endfunction

  function automatic string describe(input message_t message);
    return $sformatf("message %0d (class %0d, has_data %0d, header %h)", message.id, message.traffic_class,
                     message.has_data, message.header);
  endfunction

  // LINK UP AND DOWN
  task automatic link_events();
    if (!lrst_n || !rrst_n) begin
      link_resetting = link_up;
      link_reset_since_up = 1'b1;
    end
    if (link_up_previous && !link_up) begin
      if (!link_reset_since_up) begin
        fail("fab_link_up fell with no link reset since it rose");
      end
      link_resetting = 1'b0;
      link_down_count++;
      for (int c = 0; c < CLASSES; c++) begin
        tx_pending[c].delete();
        rx_expect[c].delete();
        credit_return[c] = 0;
        credit_given[c] = 0;
        credit_received[c] = 0;
        credit_available[c] = 0;
        credit_excess_reported[c] = 1'b0;
      end
      tx_next_sequence = '0;
      tx_oldest = '0;
      tx_in_flit = 1'b0;
      tx_last_was_replay = 1'b0;
      parse_pending = 0;
      parse_expected_valid = 1'b0;
      last_sent_control_valid = 1'b0;
      for (int index = 0; index < 256; index++) begin
        tx_stored[index] = 1'b0;
      end
    end
    if (!link_up_previous && link_up) begin
      link_reset_since_up = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        credit_return[c] += advertise_credits;
      end
    end
  endtask

  // PORTS HELD IN RESET
  task automatic reset_checks();
    link_reset_cycles = (!lrst_n || !rrst_n) ? link_reset_cycles + 1 : 0;
    axi_reset_cycles = (!lrst_n || !arst_n) ? axi_reset_cycles + 1 : 0;
    if (link_reset_cycles > LINK_RESET_SETTLE) begin
      if (fab_tx_ready) begin
        fail("fab_tx_ready high while a link reset is held");
      end
      if (fab_rx_valid) begin
        fail("fab_rx_valid high while a link reset is held");
      end
      if (fab_tx_credit != 0) begin
        fail("fab_tx_credit pulses while a link reset is held");
      end
      if (fab_link_up) begin
        fail("fab_link_up high while a link reset is held");
      end
    end
    if (axi_reset_cycles > AXI_RESET_SETTLE) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("AXI handshake outputs awready %0d wready %0d arready %0d bvalid %0d rvalid %0d in reset",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  endtask

  // LINK-CONTROL HEADER SENT
  task automatic check_link_control(input logic [SLOT_BITS-1:0] slot);
    link_control_t          control;
    logic [CREDIT_BITS-1:0] lag;
    if (slot[7:3] != 0 || slot[127:64] != 0) begin
      fail($sformatf("link-control slot with reserved bits set: %h", slot));
    end
    control = unpack_link_control(slot);
    for (int c = 0; c < CLASSES; c++) begin
      lag = credit_given[c][CREDIT_BITS-1:0] - control.credit[c];
      if (lag >= (1 << (CREDIT_BITS - 1))) begin
        fail($sformatf("class %0d credit total %0d sent ahead of the %0d credits given", c, control.credit[c],
                       credit_given[c]));
      end
    end

    // Order against the previous header sent
    if (last_sent_control_valid) begin
      if (SEQ_BITS'(control.ack - last_sent_control.ack) >= (1 << (SEQ_BITS - 1))) begin
        fail($sformatf("link-control header sent with ack %0d behind the %0d of the previous one", control.ack,
                       last_sent_control.ack));
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (CREDIT_BITS'(control.credit[c] - last_sent_control.credit[c]) >= (1 << (CREDIT_BITS - 1))) begin
          fail($sformatf("link-control header sent with class %0d total %0d behind the %0d of the previous one", c,
                         control.credit[c], last_sent_control.credit[c]));
        end
      end
    end
    last_sent_control = control;
    last_sent_control_valid = 1'b1;
    control_headers++;
    last_header_cycle = tx_beat_cycle[0];
  endtask

  // HEADER AND DATA SEEN ON PHY_TX
  task automatic header_seen(input logic [SLOT_BITS-1:0] slot, input int slot_index, input logic [SEQ_BITS-1:0] flit_sequence);
    logic [1:0] traffic_class;
    longint     header_cycle;
    int         latency;
    traffic_class = slot[3:2];
    parse_message.traffic_class = traffic_class;
    parse_message.has_data = slot[MH_HAS_DATA_BIT];
    parse_message.header = slot;
    parse_message.data = '0;
    parse_expected_valid = 1'b0;
    if (tx_pending[traffic_class].size() == 0) begin
      fail($sformatf("flit %0d slot %0d carries a class %0d header that was never accepted: %h", flit_sequence, slot_index,
                     traffic_class, slot));
      return;
    end
    if (verbose) begin
      $display("cycle %0d flit %0d slot %0d header %h", cycle, flit_sequence, slot_index, slot);
    end
    parse_expected = tx_pending[traffic_class].pop_front();
    parse_expected_valid = 1'b1;
    if (slot[127:5] !== parse_expected.header[127:5] || parse_message.has_data !== parse_expected.has_data) begin
      fail($sformatf("flit %0d slot %0d header %h, expected %s next in class %0d", flit_sequence, slot_index, slot,
                     describe(parse_expected), traffic_class));
    end
    message_flit[parse_expected.id] = new_flits;
    if (!flit_first_whole.exists(new_flits)) begin
      flit_first_whole[new_flits] = !parse_message.has_data || slot_index + 4 < SLOTS;
    end

    // The header counts as sent with the beat that holds its last byte.
    header_cycle = tx_beat_cycle[(SLOT_BASE + SLOT_BYTES * slot_index + SLOT_BYTES - 1) / BEAT_BYTES];
    latency = int'(header_cycle - parse_expected.accept_cycle);
    if (latency_check) begin
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("%s reached phy_tx %0d cycles after its handshake, limit %0d", describe(parse_expected), latency,
                       LATENCY_LIMIT));
      end
    end
  endtask

  task automatic message_sent();
    if (parse_expected_valid && parse_message.has_data && parse_message.data !== parse_expected.data) begin
      fail($sformatf("data of %s differs on phy_tx", describe(parse_expected)));
    end
    parse_expected_valid = 1'b0;
  endtask

  // A slot planned for beat j is planned four cycles before the beat is seen on phy_tx, from window
  // entries written by a handshake one cycle earlier still. An empty slot is a fault when the oldest
  // entry of some class was there in time and could have gone into it. The check stands aside while
  // the PHY or a replayed or control flit may have held the beat back after it was planned.
  task automatic check_slot_left_empty(input logic [SEQ_BITS-1:0] flit_sequence, input int slot_index, input int headers);
    longint   planned_cycle;
    message_t candidate;
    planned_cycle = tx_beat_cycle[slot_index / 4];
    if (headers >= 4 || last_ready_low >= planned_cycle - 9 || last_other_beat >= planned_cycle - 9) begin
      return;
    end
    idle_slot_checks++;
    for (int c = 0; c < CLASSES; c++) begin
      if (tx_pending[c].size() == 0) begin
        continue;
      end
      candidate = tx_pending[c][0];
      if (candidate.accept_cycle > planned_cycle - 5) begin
        continue;
      end
      if (candidate.has_data && parse_pending > 0) begin
        continue;
      end
      fail($sformatf("flit %0d slot %0d left empty while %s, accepted in cycle %0d, waited", flit_sequence,
                     slot_index, describe(candidate), candidate.accept_cycle));
      return;
    end
  endtask

  // PACKING RULES OF A NEW PAYLOAD FLIT
  task automatic parse_new_flit(input flit_t flit, input logic [SEQ_BITS-1:0] flit_sequence);
    logic [SLOT_BITS-1:0] slot;
    int                   headers;
    headers = 0;
    for (int k = 0; k < SLOTS; k++) begin
      slot = get_slot(flit, k);
      if (k > 0 && parse_pending > 0) begin
        parse_message.data[SLOT_BITS * (4 - parse_pending) +: SLOT_BITS] = slot;
        parse_pending--;
        if (parse_pending == 0) begin
          message_sent();
        end
        continue;
      end
      case (slot[1:0])
        SLOT_EMPTY: begin
          if (slot != 0) begin
            fail($sformatf("flit %0d slot %0d is marked empty but not zero: %h", flit_sequence, k, slot));
          end
          check_slot_left_empty(flit_sequence, k, headers);
        end
        SLOT_LINK_CONTROL: begin
          if (k != 0) begin
            fail($sformatf("flit %0d has link control in generic slot %0d", flit_sequence, k));
          end
        end
        SLOT_MESSAGE: begin
          headers++;
          if (headers > 4) begin
            fail($sformatf("flit %0d has a fifth message header in slot %0d", flit_sequence, k));
          end
          if (k == 0 && parse_pending > 0) begin
            slot0_passes++;
          end
          if (slot[MH_HAS_DATA_BIT] && parse_pending > 0) begin
            fail($sformatf("flit %0d slot 0 holds a has-data header while %0d quarters are pending", flit_sequence,
                           parse_pending));
          end
          header_seen(slot, k, flit_sequence);
          if (slot[MH_HAS_DATA_BIT]) begin
            parse_pending = 4;
          end else begin
            message_sent();
          end
        end
        default: begin
          fail($sformatf("flit %0d slot %0d has the reserved kind 11", flit_sequence, k));
        end
      endcase
    end
    if (parse_pending > 0) begin
      split_messages++;
    end
  endtask

  task automatic compare_replay(input flit_t flit, input flit_t original, input logic [SEQ_BITS-1:0] flit_sequence);
    logic [SLOT_BITS-1:0] slot;
    logic [SLOT_BITS-1:0] original_slot;
    for (int k = 1; k < SLOTS; k++) begin
      if (get_slot(flit, k) != get_slot(original, k)) begin
        fail($sformatf("replay of flit %0d differs in slot %0d", flit_sequence, k));
        return;
      end
    end
    slot = get_slot(flit, 0);
    original_slot = get_slot(original, 0);
    if (original_slot[1:0] == SLOT_LINK_CONTROL) begin
      if (slot[1:0] != SLOT_LINK_CONTROL) begin
        fail($sformatf("replay of flit %0d lost the link-control header of slot 0: %h", flit_sequence, slot));
      end
    end else if (slot != original_slot) begin
      fail($sformatf("replay of flit %0d changed slot 0 from %h to %h", flit_sequence, original_slot, slot));
    end
  endtask

  // CONTROL FLIT WHILE PAYLOAD COULD START
  // A control flit may follow a payload flit, because it can be planned before a message arrives or while a
  // replay holds payload back. A second one in a row is a fault when a message or quarter waited since before
  // the first, with the PHY ready, no replay running or asked for and the replay window open all along.
  task automatic check_control_handover();
    longint   first_start;
    message_t waiting;
    bit       found;
    if (controls_since_payload == 0) begin
      return;
    end
    first_start = last_control_start;
    if (last_ready_low >= first_start - 8 || nak_taken_cycle >= first_start - 24
        || window_full_cycle >= first_start - 24) begin
      return;
    end
    if (tx_last_was_replay && tx_last_payload + 8'd1 != tx_next_sequence) begin
      return;
    end
    found = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (tx_pending[c].size() > 0 && tx_pending[c][0].accept_cycle <= first_start - 6) begin
        if (!found || tx_pending[c][0].accept_cycle < waiting.accept_cycle) begin
          waiting = tx_pending[c][0];
        end
        found = 1'b1;
      end
    end
    if (!found && parse_pending == 0) begin
      return;
    end
    handover_faults++;
    if (handover_faults == handover_reported + 1) begin
      if (found) begin
        fail($sformatf("control flits at cycles %0d and %0d while %s, accepted in cycle %0d, %s", first_start,
                       tx_beat_cycle[0], describe(waiting), waiting.accept_cycle, "waited with payload allowed"));
      end else begin
        fail($sformatf("control flits at cycles %0d and %0d while %0d data quarters of flit %0d %s", first_start,
                       tx_beat_cycle[0], parse_pending, tx_last_payload, "waited with payload allowed"));
      end
    end
  endtask

  // FLIT SENT ON PHY_TX
  task automatic check_flit(input flit_t flit);
    logic [SLOT_BITS-1:0] slot;
    logic [SEQ_BITS-1:0]  flit_sequence;
    logic [SEQ_BITS-1:0]  distance;
    flits_sent++;
    if (flit[8 * (CRC_BASE + 8) +: 48] != 0) begin
      fail("flit bytes 250 to 255 are not zero");
    end
    if (flit[7:1] != 0) begin
      fail("reserved bits of flit byte 0 are set");
    end
    if (!crc_good(flit)) begin
      fail($sformatf("flit CRC %h, expected %h", flit[8 * CRC_BASE +: 64], flit_crc(flit)));
    end
    slot = get_slot(flit, 0);
    if (slot[1:0] == SLOT_LINK_CONTROL) begin
      check_link_control(slot);
    end

    // Control flit
    if (is_control(flit)) begin
      if (verbose) begin
        $display("cycle %0d control flit", cycle);
      end
      control_flits++;
      last_control_cycle = cycle;
      if (flit[15:8] != 0) begin
        fail("control flit carries a flit_sequence number");
      end
      if (slot[1:0] != SLOT_LINK_CONTROL) begin
        fail($sformatf("control flit without link control in slot 0: %h", slot));
      end
      for (int k = 1; k < SLOTS; k++) begin
        if (get_slot(flit, k) != 0) begin
          fail($sformatf("control flit slot %0d is not empty", k));
        end
      end
      check_control_handover();
      controls_since_payload++;
      last_control_start = tx_beat_cycle[0];
      return;
    end

    // New payload flit
    flit_sequence = get_sequence(flit);
    if (flit_sequence == tx_next_sequence) begin
      distance = flit_sequence - tx_oldest;
      if (distance >= REPLAY_FLITS) begin
        fail($sformatf("payload flit %0d sent with flits from %0d unacknowledged", flit_sequence, tx_oldest));
      end
      parse_new_flit(flit, flit_sequence);
      tx_store[flit_sequence] = flit;
      tx_stored[flit_sequence] = 1'b1;
      tx_sent_cycle[flit_sequence] = tx_beat_cycle[0];
      tx_next_sequence++;
      new_flits++;
      tx_last_was_replay = 1'b0;
      tx_last_payload = flit_sequence;
      controls_since_payload = 0;
      handover_reported = handover_faults;
      return;
    end

    // Replayed flit
    distance = tx_next_sequence - flit_sequence;
    if (distance > REPLAY_FLITS || !tx_stored[flit_sequence]) begin
      fail($sformatf("payload flit %0d is neither the next (%0d) nor one of the last 64", flit_sequence, tx_next_sequence));
      return;
    end
    compare_replay(flit, tx_store[flit_sequence], flit_sequence);

    // Control flits inside a replay
    // A replay that had not reached the newest flit is still running, so this flit continues or restarts it.
    if (tx_last_was_replay && tx_last_payload + 8'd1 != tx_next_sequence && controls_since_payload > 1) begin
      fail($sformatf("%0d control flits between replayed flits %0d and %0d, at most one allowed",
                     controls_since_payload, tx_last_payload, flit_sequence));
    end
    controls_since_payload = 0;
    handover_reported = handover_faults;
    replayed_flits++;
    tx_replay_cycle[flit_sequence] = tx_beat_cycle[0];
    if (flit_sequence != tx_last_payload + 8'd1 || !tx_last_was_replay) begin
      if (verbose) begin
        $display("cycle %0d replay from flit %0d after flit %0d (%s), next new %0d", cycle, flit_sequence,
                 tx_last_payload, tx_last_was_replay ? "replayed" : "new", tx_next_sequence);
      end
      replay_starts++;
      if (tx_last_was_replay && tx_last_payload + 8'd1 != tx_next_sequence) begin
        replay_restarts++;
      end
    end
    tx_last_was_replay = 1'b1;
    tx_last_payload = flit_sequence;
  endtask

  task automatic monitor_transmit();
    if (!lrst_n || !rrst_n || link_resetting) begin
      tx_in_flit = 1'b0;
      tx_previous_stalled = 1'b0;
      return;
    end
    if (tx_previous_stalled) begin
      if (!phy_tx_valid) begin
        fail("phy_tx_valid fell before phy_tx_ready");
      end else if (phy_tx_first !== tx_previous_first || phy_tx_data !== tx_previous_data) begin
        fail("phy_tx beat changed while phy_tx_ready was low");
      end
    end
    if (!phy_tx_ready) begin
      last_ready_low = cycle;
    end
    tx_previous_stalled = phy_tx_valid && !phy_tx_ready;
    tx_previous_first = phy_tx_first;
    tx_previous_data = phy_tx_data;
    if (!(phy_tx_valid && phy_tx_ready)) begin
      return;
    end
    if (phy_tx_first) begin
      if (tx_in_flit) begin
        fail($sformatf("flit cut short after %0d beats", tx_beat));
      end
      tx_in_flit = 1'b1;
      tx_beat = 0;
      flit_starts++;
    end else if (!tx_in_flit) begin
      fail("phy_tx beat outside a flit");
      return;
    end
    tx_flit[BEAT_BITS * tx_beat +: BEAT_BITS] = phy_tx_data;
    tx_beat_cycle[tx_beat] = cycle;
    if (is_control(tx_flit) || get_sequence(tx_flit) != tx_next_sequence) begin
      last_other_beat = cycle;
    end
    if (tx_beat == BEATS - 1) begin
      tx_in_flit = 1'b0;
      check_flit(tx_flit);
    end else begin
      tx_beat++;
    end
  endtask

  // RECEIVE FABRIC
  task automatic deliver();
    logic [1:0]   traffic_class;
    message_t     expected;
    logic [655:0] case_message;
    traffic_class = fab_rx_class;
    if (!link_up) begin
      fail("message delivered on fab_rx while fab_link_up is low");
    end
    delivered_count++;
    credit_return[traffic_class]++;

    // Reference-model cases
    if (cases_mode) begin
      if (case_expected.size() == 0) begin
        fail($sformatf("message beyond the expected list: class %0d header %h", traffic_class, fab_rx_header));
        return;
      end
      case_message = case_expected.pop_front();
      if (fab_rx_header !== case_message[639:512] || traffic_class !== case_message[641:640]
          || fab_rx_has_data !== case_message[642] || (case_message[642] && fab_rx_data !== case_message[511:0])) begin
        fail($sformatf("case message %0d: class %0d has_data %0d header %h, expected class %0d has_data %0d header %h",
                       delivered_count - 1, traffic_class, fab_rx_has_data, fab_rx_header, case_message[641:640],
                       case_message[642], case_message[639:512]));
      end
      return;
    end

    if (rx_expect[traffic_class].size() == 0) begin
      fail($sformatf("unexpected class %0d message on fab_rx, header %h", traffic_class, fab_rx_header));
      return;
    end
    expected = rx_expect[traffic_class].pop_front();
    if (fab_rx_has_data !== expected.has_data || fab_rx_header[127:5] !== expected.header[127:5]
        || fab_rx_header[4:0] !== {expected.has_data, expected.traffic_class, SLOT_MESSAGE}
        || (expected.has_data && fab_rx_data !== expected.data)) begin
      fail($sformatf("fab_rx delivered has_data %0d header %h, expected %s", fab_rx_has_data, fab_rx_header,
                     describe(expected)));
    end
    if (injected_sequence.exists(expected.id)) begin
      delivered_flit_lag = $realtime - channel.payload_delivered_time[injected_sequence[expected.id]];
      if (receive_latency_check) begin
        check_receive_latency(injected_label[expected.id]);
      end
      injected_sequence.delete(expected.id);
      injected_label.delete(expected.id);
    end
    if (message_flit.exists(expected.id)) begin
      if (message_flit[expected.id] != last_delivered_flit) begin
        delivered_flit_lag = $realtime - channel.payload_delivered_time[message_flit[expected.id] % 256];
        if (receive_latency_check && flit_first_whole.exists(message_flit[expected.id])
            && flit_first_whole[message_flit[expected.id]]) begin
          check_receive_latency($sformatf("first message of flit %0d", message_flit[expected.id]));
        end
        if (verbose) begin
          $display("flit %0d delivered %0.3f ns after its last beat, cycle %0d", message_flit[expected.id], delivered_flit_lag, cycle);
        end
      end
      last_delivered_flit = message_flit[expected.id];
      message_flit.delete(expected.id);
    end
  endtask

  // Counted from the edge that samples the last beat to the edge at which the fabric takes the message, as the
  // transmit bound is counted between sampling edges. The channel drives the last beat one rclk period before
  // it is sampled, so one period comes off the measured lag.
  task automatic check_receive_latency(input string what);
    int latency;
    latency = int'($ceil(delivered_flit_lag / lclk_period - 0.01)) - 1;
    receive_latency_last = latency;
    if (latency > receive_latency_max) begin
      receive_latency_max = latency;
    end
    if (latency > 13) begin
      fail($sformatf("%s: valid on fab_rx %0d cycles after the flit's last beat, limit 13", what, latency));
    end
  endtask

  task automatic fabric_receive();
    logic [3:0] pulse;
    if (fab_rx_valid && fab_rx_ready) begin
      deliver();
    end
    if (rx_previous_stalled && link_up && lrst_n && rrst_n && !link_resetting) begin
      if (!fab_rx_valid) begin
        fail("fab_rx_valid fell before fab_rx_ready");
      end else if ({fab_rx_class, fab_rx_header, fab_rx_has_data, fab_rx_data} !== rx_previous) begin
        fail("fab_rx message changed while fab_rx_ready was low");
      end
    end
    rx_previous_stalled = fab_rx_valid && !fab_rx_ready;
    rx_previous = {fab_rx_class, fab_rx_header, fab_rx_has_data, fab_rx_data};

    case (rx_ready_mode)
      1:       fab_rx_ready_drive = $urandom_range(99, 0) < rx_ready_percent;
      2:       fab_rx_ready_drive = 1'b0;
      default: fab_rx_ready_drive = 1'b1;
    endcase

    for (int c = 0; c < CLASSES; c++) begin
      pulse[c] = 1'b0;
      if (link_up && credit_return_enable && credit_return[c] > 0) begin
        pulse[c] = 1'b1;
        credit_return[c]--;
        credit_given[c]++;
      end
    end
    fab_rx_credit_drive = pulse;
  endtask

  // TRANSMIT FABRIC
  task automatic present(input message_t message);
    credit_available[message.traffic_class]--;
    presented = message;
    presenting = 1'b1;
  endtask

  task automatic fabric_transmit();
    int         start;
    logic [1:0] traffic_class;
    for (int c = 0; c < CLASSES; c++) begin
      if (fab_tx_credit[c]) begin
        if (!link_up) begin
          fail($sformatf("fab_tx_credit[%0d] pulse while fab_link_up is low", c));
        end
        credit_received[c]++;
        credit_available[c]++;
      end
    end
    if (link_up && tx_ready_previous && !fab_tx_ready) begin
      ready_falls++;
      ready_fall_cycle = cycle;
    end
    tx_ready_previous = fab_tx_ready;
    if (presenting && fab_tx_ready) begin
      presented.accept_cycle = cycle;
      tx_pending[presented.traffic_class].push_back(presented);
      rx_expect[presented.traffic_class].push_back(presented);
      accepted_count++;
      last_accept_cycle = cycle;
      if (verbose) begin
        $display("cycle %0d accepted %s", cycle, describe(presented));
      end
      presenting = 1'b0;
    end
    if (!link_up) begin
      presenting = 1'b0;
    end

    if (!presenting && link_up) begin
      if (gap_count > 0) begin
        gap_count--;
      end else if (requests.size() > 0) begin
        if (credit_available[requests[0].traffic_class] > 0) begin
          present(requests.pop_front());
        end
      end else if (traffic_enable && traffic_limit != 0) begin
        start = $urandom_range(3, 0);
        for (int offset = 0; offset < CLASSES; offset++) begin
          traffic_class = 2'(start + offset);
          if (class_mask[traffic_class] && credit_available[traffic_class] > 0) begin
            present(new_message(traffic_class, $urandom_range(99, 0) < has_data_percent));
            if (traffic_limit > 0) begin
              traffic_limit--;
            end
            gap_count = $urandom_range(gap_max, gap_min);
            break;
          end
        end
      end
    end

    if (presenting) begin
      fab_tx_valid_drive = 1'b1;
      fab_tx_class_drive = presented.traffic_class;
      fab_tx_header_drive = presented.header;
      fab_tx_has_data_drive = presented.has_data;
      fab_tx_data_drive = presented.data;
    end else begin
      fab_tx_valid_drive = 1'b0;
      fab_tx_class_drive = 2'($urandom());
      fab_tx_header_drive = {4{$urandom()}};
      fab_tx_has_data_drive = 1'($urandom());
    end
  endtask

  // ACKS AND CREDITS THE CHANNEL DELIVERED
  task automatic channel_checks();
    while (channel.delivered_acks.size() > 0) begin
      logic [SEQ_BITS-1:0] ack;
      ack = channel.delivered_acks[0].ack;
      if (channel.delivered_acks[0].nak && sequence_within(ack, tx_oldest, tx_next_sequence)) begin
        nak_taken_cycle = cycle;
      end
      void'(channel.delivered_acks.pop_front());
      if (sequence_within(ack, tx_oldest, tx_next_sequence)) begin
        tx_oldest = ack;
      end
    end
    if (SEQ_BITS'(tx_next_sequence - tx_oldest) >= REPLAY_FLITS) begin
      window_full_cycle = cycle;
    end
    if (link_up && lrst_n && rrst_n && !link_resetting) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (credit_received[c] > channel.predicted_credit[c] && !credit_excess_reported[c]) begin
          credit_excess_reported[c] = 1'b1;
          fail($sformatf("class %0d: %0d credits on fab_tx_credit, link control delivered only %0d", c,
                         credit_received[c], channel.predicted_credit[c]));
        end
      end
    end
  endtask

  // The lclk domain stands still in a capture pattern, so its ports are not sampled meanwhile.
  bit      frozen = 1'b0;
  realtime lclk_last_rise = -1.0;

  always @(posedge lclk) begin
    if (verbose) begin
      $display("cycle %0d: fab_tx valid %0d ready %0d header %h | phy_tx valid %0d ready %0d first %0d", cycle,
               fab_tx_valid, fab_tx_ready, fab_tx_header[15:0], phy_tx_valid, phy_tx_ready, phy_tx_first);
    end
    lclk_last_rise = $realtime;
    if (frozen) begin
      cycle <= cycle + 1;
    end else begin
      reset_checks();
      if (!outputs_valid) begin
        outputs_valid = link_reset_cycles > LINK_RESET_SETTLE && axi_reset_cycles > AXI_RESET_SETTLE;
        cycle <= cycle + 1;
      end else begin
        main_edge();
      end
    end
  end

  task automatic main_edge();
    link_up = fab_link_up;
    if (phy_tx_valid || phy_rx_valid || fab_tx_valid || fab_rx_valid || fab_tx_credit != 0 || fab_rx_credit != 0) begin
      last_activity_cycle = cycle;
    end
    link_events();
    monitor_transmit();
    fabric_receive();
    fabric_transmit();
    channel_checks();
    link_up_previous = link_up;
    cycle <= cycle + 1;
  endtask

  // AXI CLOCK AND HANDSHAKE RULES
  realtime  aclk_last_rise = -1.0;
  longint   aclk_rises = 0;
  bit       axi_previous_b_waiting = 1'b0;
  bit       axi_previous_r_waiting = 1'b0;
  logic [1:0]  axi_previous_bresp = '0;
  logic [33:0] axi_previous_read = '0;
  bit          axi_previous_bvalid = 1'b0;
  longint      write_response_cycle = 0;    // lclk cycle in which s_axi_bvalid was last seen rising

  always @(posedge aclk_out) begin
    if (verbose) begin
      $display("aclk %0.3f: aw %0d/%0d w %0d/%0d b %0d/%0d ar %0d/%0d r %0d/%0d", $realtime, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid,
               s_axi_rready);
    end
    if (outputs_valid && aclk_last_rise >= 0.0 && $realtime - aclk_last_rise < 2.0 * lclk_period - 0.01) begin
      fail($sformatf("aclk_out period %0.3f ns is shorter than two lclk periods", $realtime - aclk_last_rise));
    end
    aclk_last_rise = $realtime;
    aclk_rises++;
    if (lrst_n && arst_n && outputs_valid) begin
      if (s_axi_bvalid && !s_axi_bready && (s_axi_awready || s_axi_wready)) begin
        fail("awready or wready high while a write response waits");
      end
      if (s_axi_rvalid && !s_axi_rready && s_axi_arready) begin
        fail("arready high while a read response waits");
      end
      if (axi_previous_b_waiting && (!s_axi_bvalid || s_axi_bresp !== axi_previous_bresp)) begin
        fail("write response withdrawn or changed before bready");
      end
      if (axi_previous_r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== axi_previous_read)) begin
        fail("read response withdrawn or changed before rready");
      end
    end
    if (s_axi_bvalid && !axi_previous_bvalid) begin
      write_response_cycle = cycle;
    end
    axi_previous_bvalid = s_axi_bvalid;
    axi_previous_b_waiting = s_axi_bvalid && !s_axi_bready && lrst_n && arst_n;
    axi_previous_r_waiting = s_axi_rvalid && !s_axi_rready && lrst_n && arst_n;
    axi_previous_bresp = s_axi_bresp;
    axi_previous_read = {s_axi_rresp, s_axi_rdata};
  end

  // AXI MASTER
  int axi_response_delay = 0;               // aclk cycles before bready or rready

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int data_lag = 0);
    bit address_done;
    bit data_done;
    int waited;
    response = 2'bxx;
    @(posedge aclk_out);
    s_axi_awaddr_drive = address;
    s_axi_wdata_drive = data;
    s_axi_wstrb_drive = strobe;
    if (data_lag >= 0) begin
      s_axi_awvalid_drive = 1'b1;
    end
    if (data_lag <= 0) begin
      s_axi_wvalid_drive = 1'b1;
    end
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge aclk_out);
      waited++;
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        s_axi_awvalid_drive = 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        s_axi_wvalid_drive = 1'b0;
      end
      if (!address_done && !s_axi_awvalid && waited >= -data_lag) begin
        s_axi_awvalid_drive = 1'b1;
      end
      if (!data_done && !s_axi_wvalid && waited >= data_lag) begin
        s_axi_wvalid_drive = 1'b1;
      end
      if (waited > 400) begin
        fail($sformatf("AXI write to %h not accepted", address));
        s_axi_awvalid_drive = 1'b0;
        s_axi_wvalid_drive = 1'b0;
        return;
      end
    end
    repeat (axi_response_delay) @(posedge aclk_out);
    s_axi_bready_drive = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk_out);
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        s_axi_bready_drive = 1'b0;
        break;
      end
      if (++waited > 400) begin
        fail($sformatf("no write response from %h", address));
        s_axi_bready_drive = 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    data = 'x;
    response = 2'bxx;
    @(posedge aclk_out);
    s_axi_araddr_drive = address;
    s_axi_arvalid_drive = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk_out);
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid_drive = 1'b0;
        break;
      end
      if (++waited > 400) begin
        fail($sformatf("AXI read of %h not accepted", address));
        s_axi_arvalid_drive = 1'b0;
        return;
      end
    end
    repeat (axi_response_delay) @(posedge aclk_out);
    s_axi_rready_drive = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk_out);
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        s_axi_rready_drive = 1'b0;
        break;
      end
      if (++waited > 400) begin
        fail($sformatf("no read data from %h", address));
        s_axi_rready_drive = 1'b0;
        break;
      end
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic read_counter(input int event_index, output logic [31:0] data);
    register_read(REG_COUNTERS + 12'(4 * event_index), data);
  endtask

  // COMMON STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge lclk);
  endtask

  // Step to just after an lclk edge, so that knobs set now take effect at the next edge.
  task automatic after_edge();
    @(posedge lclk);
    #(0.1);
  endtask

  task automatic wait_link_up(input int limit);
    int waited;
    waited = 0;
    while (!fab_link_up) begin
      @(posedge lclk);
      if (++waited > limit) begin
        fail("fab_link_up did not rise");
        return;
      end
    end
    @(posedge lclk);
  endtask

  // The advertised credits come back on fab_tx_credit within one round trip of the link coming up.
  task automatic wait_advertised(input int limit);
    int waited;
    waited = 0;
    for (int c = 0; c < CLASSES; c++) begin
      while (credit_received[c] < advertise_credits) begin
        @(posedge lclk);
        if (++waited > limit) begin
          fail($sformatf("class %0d: %0d of %0d advertised credits back %0d cycles after link up", c,
                         credit_received[c], advertise_credits, limit));
          return;
        end
      end
    end
  endtask

  task automatic start_link();
    lrst_n = 1'b0;
    rrst_n = 1'b0;
    arst_n = 1'b0;
    wait_cycles(16);
    #(0.31 * lclk_period);
    arst_n = 1'b1;
    #(0.5 * lclk_period);
    rrst_n = 1'b1;
    #(1.2 * lclk_period);
    lrst_n = 1'b1;
    wait_link_up(400);
    if (channel.capture_enable) begin
      wait_advertised(200);
    end
  endtask

  function automatic bit fabric_drained();
    if (presenting || requests.size() > 0) begin
      return 1'b0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (rx_expect[c].size() > 0 || tx_pending[c].size() > 0 || credit_return[c] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit credits_conserved();
    for (int c = 0; c < CLASSES; c++) begin
      if (credit_received[c] != credit_given[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every accepted message delivered and every credit returned.
  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(fabric_drained() && credits_conserved())) begin
      @(posedge lclk);
      if (++waited > limit) begin
        for (int c = 0; c < CLASSES; c++) begin
          fail($sformatf("%s: class %0d has %0d messages not sent, %0d not delivered, %0d credits given, %0d received",
                         what, c, tx_pending[c].size(), rx_expect[c].size(), credit_given[c], credit_received[c]));
        end
        return;
      end
    end
  endtask

  task automatic wait_accepted(input longint count, input int limit);
    int waited;
    waited = 0;
    while (accepted_count < count) begin
      @(posedge lclk);
      if (++waited > limit) begin
        fail($sformatf("only %0d of %0d messages accepted on fab_tx", accepted_count, count));
        return;
      end
    end
  endtask

  task automatic final_checks();
    traffic_enable = 1'b0;
    wait_drained(4000, "end of run");
    if (last_sent_control_valid) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (last_sent_control.credit[c] != credit_given[c][CREDIT_BITS-1:0]) begin
          fail($sformatf("class %0d: last link control sent carries total %0d, fabric gave %0d", c,
                         last_sent_control.credit[c], credit_given[c]));
        end
      end
    end
  endtask

  // Every error counter reads zero after a run on an error-free link.
  task automatic expect_no_link_errors();
    logic [31:0] value;
    for (int index = 0; index < EVENTS; index++) begin
      read_counter(index, value);
      if (value != 0) begin
        fail($sformatf("error counter %0d reads %0d on an error-free link", index, value));
      end
    end
  endtask

  function automatic link_control_t injected_control(input int traffic_class, input int extra);
    link_control_t control;
    control.nak = 1'b0;
    control.ack = tx_oldest;
    for (int c = 0; c < CLASSES; c++) begin
      control.credit[c] = channel.taken_total[c];
    end
    control.credit[traffic_class] = CREDIT_BITS'(credit_given[traffic_class] + extra);
    return control;
  endfunction

  // A NAK from the far side that grants no credit.
  function automatic flit_t nak_flit(input logic [SEQ_BITS-1:0] ack);
    link_control_t control;
    control.nak = 1'b1;
    control.ack = ack;
    for (int c = 0; c < CLASSES; c++) begin
      control.credit[c] = channel.taken_total[c];
    end
    return control_flit(control);
  endfunction

  `include "fpk_tb_runs.svh"

  // RUN SELECTION
  initial begin
    realtime lclk_edge;
    realtime rclk_edge;
    if (!$value$plusargs("period_ns=%f", lclk_period)) begin
      lclk_period = 0.8889;
    end
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    channel.verbose = verbose;
    case (test_name)
      "link_rate": rclk_scale = 0.995;
      "fabric":    rclk_scale = 1.01;
      default:     rclk_scale = 1.0;
    endcase
    if (test_name == "link_rules") begin
      watchdog_ns = 2.0 * WATCHDOG_NS;
    end
    $display("run %s, lclk %0.4f ns, rclk %0.4f ns", test_name, lclk_period, lclk_period * rclk_scale);
    fork
      begin
        lclk_edge = 0.0;
        forever begin
          lclk_edge += lclk_period / 2.0;
          #(lclk_edge - $realtime);
          lclk = ~lclk;
        end
      end
      begin
        rclk_edge = 0.37 * lclk_period;
        forever begin
          #(rclk_edge - $realtime);
          rclk = ~rclk;
          rclk_edge += lclk_period * rclk_scale / 2.0;
        end
      end
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload":  run_workload();
      "idle":      run_idle();
      "link_rate": run_link_rate();
      "errors":    run_errors();
      "resets":    run_resets();
      "standby":   run_standby();
      "fabric":    run_fabric();
      "latency":   run_latency();
      "split":     run_split();
      "registers": run_registers();
      "cases":     run_cases();
      "link_rules": run_link_rules();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase

    $display("%s: %0d flits (%0d new, %0d control, %0d replayed in %0d replays, %0d restarted), %0d split messages",
             test_name, flits_sent, new_flits, control_flits, replayed_flits, replay_starts, replay_restarts,
             split_messages);
    $display("%s: %0d messages accepted, %0d delivered, channel corrupted %0d and dropped %0d of %0d flits, %0d injected, %0d link resets",
             test_name, accepted_count, delivered_count, channel.corrupted_flits, channel.dropped_flits,
             channel.captured_flits, channel.injected_flits, link_down_count);
    $display("%s: %0d empty slots checked against waiting messages", test_name, idle_slot_checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
