  // WAITING ON THE MONITORS
  task automatic wait_flit_starts(input longint target, input int limit);
    int waited;
    waited = 0;
    while (flit_starts < target) begin
      after_edge();
      if (++waited > limit) begin
        fail($sformatf("only %0d of %0d flits started on phy_tx", flit_starts, target));
        return;
      end
    end
  endtask

  task automatic wait_delivered_flit(input longint target, input int limit);
    int waited;
    waited = 0;
    while (last_delivered_flit < target) begin
      after_edge();
      if (++waited > limit) begin
        fail($sformatf("messages of flit %0d not delivered, last %0d", target, last_delivered_flit));
        return;
      end
    end
  endtask

  // The window closes on a flit delivered no later after its arrival on phy_rx than the first one, so a
  // passing backlog in the elastic buffer does not read as lost throughput. A receive side slower than
  // the transmit side never returns to that lag, and its window closes at the limit instead.
  task automatic wait_delivered_caught_up(input realtime first_lag, input longint target, input int limit);
    int     waited;
    longint seen;
    waited = 0;
    seen = last_delivered_flit;
    forever begin
      after_edge();
      if (last_delivered_flit != seen) begin
        seen = last_delivered_flit;
        if (seen >= target && delivered_flit_lag <= first_lag + 0.01) begin
          return;
        end
      end
      if (++waited > limit) begin
        $display("receive window closed at the limit, lag %0.3f ns against %0.3f ns", delivered_flit_lag, first_lag);
        return;
      end
    end
  endtask

  function automatic bit credits_settled();
    for (int c = 0; c < CLASSES; c++) begin
      if (credit_received[c] != channel.predicted_credit[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // No flit on either side of the channel, every message delivered and every carried credit passed on.
  task automatic wait_settled(input int quiet_cycles, input int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      after_edge();
      quiet = (phy_tx_valid || !channel.idle() || !fabric_drained() || !credits_settled()) ? 0 : quiet + 1;
      if (++waited > limit) begin
        fail("link did not settle");
        return;
      end
    end
  endtask

  task automatic wait_standby_status(input int limit);
    logic [31:0] status;
    int          waited;
    waited = 0;
    forever begin
      register_read(REG_STATUS, status);
      if (status[1]) begin
        return;
      end
      wait_cycles(8);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("standby not entered, STATUS %h", status));
        return;
      end
    end
  endtask

  // fab_tx_ready low for a while with the link up and nothing to send.
  task automatic wait_standby_ports(input int limit);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < 8) begin
      after_edge();
      low = (fab_tx_ready || !fab_link_up || !fabric_drained() || !channel.idle()) ? 0 : low + 1;
      if (++waited > limit) begin
        fail("fab_tx_ready did not fall for standby");
        return;
      end
    end
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) begin
      after_edge();
    end
  endtask

  // WORKLOAD
  // Both windows start and end on a flit boundary, so a steady flit every four cycles reads exactly 4.
  task automatic run_workload();
    localparam int WINDOW_FLITS = 500;
    longint start_cycle;
    longint start_flit;
    real    tx_cycles;
    real    rx_cycles;
    start_link();
    has_data_percent = 70;
    traffic_enable = 1'b1;
    wait_cycles(300);
    $display("FIGURE workload_start_ns %0.1f", $realtime);

    wait_flit_starts(flit_starts + 1, 100);
    start_cycle = cycle;
    start_flit = flit_starts;
    wait_flit_starts(start_flit + WINDOW_FLITS, 4 * WINDOW_FLITS + 400);
    tx_cycles = real'(cycle - start_cycle) / real'(WINDOW_FLITS);

    wait_delivered_flit(last_delivered_flit + 1, 100);
    start_cycle = cycle;
    start_flit = last_delivered_flit;
    wait_delivered_caught_up(delivered_flit_lag, start_flit + WINDOW_FLITS, 4 * WINDOW_FLITS + 400);
    rx_cycles = real'(cycle - start_cycle) / real'(last_delivered_flit - start_flit);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE tx_cycles_per_flit %0.3f", tx_cycles);
    $display("FIGURE rx_cycles_per_flit %0.3f", rx_cycles);
    $display("workload: %0d flits sent, %0d control, %0d messages delivered, %0d split", flits_sent,
             control_flits, delivered_count, split_messages);
    if (replayed_flits != 0) begin
      fail($sformatf("%0d flits replayed on an error-free link", replayed_flits));
    end
    final_checks();
    expect_no_link_errors();
  endtask

  // IDLE
  task automatic run_idle();
    logic [31:0] status;
    longint      busy;
    start_link();
    register_write(REG_STANDBY_IDLE, 64);
    register_write(REG_LC_REFRESH, 32'hFFFF);
    traffic_limit = 80;
    traffic_enable = 1'b1;
    wait_accepted(80, 2000);
    traffic_enable = 1'b0;
    wait_settled(20, 2000);
    wait_standby_status(2000);

    $display("FIGURE idle_start_ns %0.1f", $realtime);
    busy = 0;
    repeat (1500) begin
      @(posedge lclk);
      if (phy_tx_valid || fab_tx_ready || fab_rx_valid) begin
        busy++;
      end
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (busy != 0) begin
      fail($sformatf("%0d active cycles on the ports in standby", busy));
    end
    register_read(REG_STATUS, status);
    if (!status[1] || !status[0]) begin
      fail($sformatf("STATUS %h at the end of the idle window, expected link up and standby", status));
    end

    // Exit by a fabric request
    requests.push_back(new_message(2'd1, 1'b1));
    final_checks();
    expect_no_link_errors();
  endtask

  // LINK RATE
  task automatic run_link_rate();
    localparam int WINDOW_FLITS = 200;
    longint start_cycle;
    longint start_flit;
    real    tx_cycles;
    channel.ready_mode = 1;
    channel.receive_mode = 1;
    start_link();
    has_data_percent = 70;
    traffic_enable = 1'b1;
    wait_cycles(300);
    wait_flit_starts(flit_starts + 1, 100);
    start_cycle = cycle;
    start_flit = flit_starts;
    wait_flit_starts(start_flit + WINDOW_FLITS, 5 * WINDOW_FLITS + 400);
    tx_cycles = real'(cycle - start_cycle) / real'(WINDOW_FLITS);
    $display("FIGURE link_rate_tx_cycles_per_flit %0.3f", tx_cycles);
    if (tx_cycles > 4.5 + 0.02) begin
      fail($sformatf("%0.3f cycles per flit against the PHY's 8-of-9 ready, expected 4.5", tx_cycles));
    end
    if (replayed_flits != 0) begin
      fail($sformatf("%0d flits replayed on an error-free link", replayed_flits));
    end
    final_checks();
    expect_no_link_errors();
  endtask

  // FABRIC PORT HANDSHAKES
  task automatic run_fabric();
    longint received;
    longint passes;
    start_link();
    rx_ready_mode = 1;
    has_data_percent = 50;
    gap_max = 2;
    traffic_enable = 1'b1;
    for (int round = 0; round < 6; round++) begin
      rx_ready_percent = (round % 2 == 0) ? 50 : 85;
      wait_cycles(250);

      // Fill the window while the PHY holds ready low.
      gap_max = 0;
      channel.ready_mode = 2;
      wait_cycles(40);
      channel.ready_mode = 0;
      gap_max = 2;
    end
    traffic_enable = 1'b0;
    rx_ready_mode = 0;
    if (replayed_flits != 0) begin
      fail($sformatf("%0d flits replayed on an error-free link", replayed_flits));
    end

    // Slot 0 passing
    // The channel holds the flits back, so that neither acks nor credits make link control owed and slot 0
    // is free for a header.
    gap_max = 0;
    passes = slot0_passes;
    for (int round = 0; round < 4; round++) begin
      logic [SEQ_BITS-1:0] start;
      wait_settled(30, 3000);
      start = tx_next_sequence;
      credit_return[0] += 160;
      credit_return[1] += 20;
      credit_return[2] += 20;
      credit_return[3] += 20;
      wait_drained(400, "credits before slot 0 passing");
      channel.hold = 1'b1;
      for (int index = 0; index < 150; index++) begin
        if ($urandom_range(99, 0) < 40) begin
          requests.push_back(new_message(2'($urandom_range(3, 1)), 1'b0));
        end else begin
          requests.push_back(new_message(2'd0, 1'b1));
        end
      end
      while ((requests.size() > 0 || presenting) && SEQ_BITS'(tx_next_sequence - start) < REPLAY_FLITS - 4
             && cycle < 200000) begin
        after_edge();
      end
      wait_cycles(20);
      channel.hold = 1'b0;
      wait_cycles(100);
    end
    wait_settled(30, 3000);
    $display("fabric: %0d message headers in slot 0 of a flit that continues data", slot0_passes - passes);

    // Credit bound behind a stalled PHY
    wait_settled(30, 3000);
    received = credit_received[2];
    after_edge();
    channel.ready_mode = 2;
    credit_return[2] += 2047;
    while (credit_return[2] > 0 && cycle < 200000) begin
      after_edge();
    end
    wait_cycles(20);
    channel.ready_mode = 0;
    wait_settled(30, 4000);
    if (credit_received[2] - received != 2047) begin
      fail($sformatf("class 2: %0d of 2047 credits returned behind a stalled PHY reached fab_tx_credit",
                     credit_received[2] - received));
    end
    final_checks();
  endtask

  // LATENCY
  task automatic run_latency();
    start_link();
    register_write(REG_CONTROL, 0);
    latency_check = 1'b1;
    receive_latency_check = 1'b1;

    // Header accepted while a control flit is planned and sent
    for (int offset = 0; offset < 14; offset++) begin
      wait_settled(30, 1000);
      after_edge();
      credit_return[offset % CLASSES]++;
      repeat (offset) after_edge();
      requests.push_back(new_message(2'(offset + 1), offset % 3 == 0));
    end

    // Header accepted behind a flit with four headers
    for (int offset = 0; offset < 9; offset++) begin
      wait_settled(30, 1000);
      after_edge();
      for (int index = 0; index < 4; index++) begin
        requests.push_back(new_message(2'(index), 1'b0));
      end
      repeat (offset + 1) after_edge();
      requests.push_back(new_message(2'(offset), offset % 2 == 1));
    end
    wait_settled(30, 1000);
    latency_check = 1'b0;
    receive_lone_flits();
    receive_latency_check = 1'b0;
    $display("FIGURE tx_latency_max %0d", latency_max);
    $display("FIGURE rx_latency_max %0d", receive_latency_max);
    final_checks();
    expect_no_link_errors();
  endtask

  // A payload flit of the far side with one header-only message in the given slot and every other slot empty.
  function automatic flit_t lone_message_flit(input logic [SEQ_BITS-1:0] flit_sequence, input int slot,
                                              input message_t message);
    flit_t                flit;
    logic [SLOT_BITS-1:0] value;
    flit = '0;
    flit[FH_SEQ_LSB +: SEQ_BITS] = flit_sequence;
    value = message.header;
    value[MH_TAG_BITS-1:0] = {1'b0, message.traffic_class, SLOT_MESSAGE};
    flit = set_slot(flit, slot, value);
    return seal_flit(flit);
  endfunction

  // Lone message in each slot, with the link active and in standby
  // The flits are injected with the sequence numbers that the receiver expects. Transmit sends no payload
  // meanwhile, so its own numbers fall behind, and a link reset puts both sides back in step at the end.
  task automatic receive_lone_flits();
    int                  latencies [2][SLOTS];
    logic [SEQ_BITS-1:0] receive_sequence;
    string               states [2];
    string               line;
    states = '{"active", "standby"};
    register_write(REG_STANDBY_IDLE, 32);
    register_write(REG_LC_REFRESH, 32'hFFFF);
    receive_sequence = tx_next_sequence;
    for (int standby = 0; standby < 2; standby++) begin
      register_write(REG_CONTROL, standby);
      for (int slot = 0; slot < SLOTS; slot++) begin
        message_t message;
        longint   delivered;
        wait_settled(20, 2000);
        if (standby == 1) begin
          wait_standby_status(1000);
        end
        message = new_message(2'(slot), 1'b0);
        rx_expect[message.traffic_class].push_back(message);
        injected_sequence[message.id] = receive_sequence;
        injected_label[message.id] = $sformatf("message in slot %0d of injected flit %0d, %s", slot, receive_sequence,
                                               states[standby]);
        receive_latency_last = -1;
        delivered = delivered_count;
        after_edge();
        channel.inject(lone_message_flit(receive_sequence, slot, message));
        receive_sequence++;
        for (int waited = 0; waited < 200 && delivered_count == delivered; waited++) begin
          after_edge();
        end
        if (delivered_count == delivered) begin
          fail($sformatf("lone message in slot %0d of flit %0d not delivered, %s", slot, receive_sequence - 8'd1,
                         states[standby]));
        end
        latencies[standby][slot] = receive_latency_last;
      end
    end
    for (int standby = 0; standby < 2; standby++) begin
      line = "";
      for (int slot = 0; slot < SLOTS; slot++) begin
        line = {line, $sformatf(" %0d", latencies[standby][slot])};
      end
      $display("latency: lone message, %s, cycles from the last beat for slots 0 to 14:%s", states[standby], line);
    end
    pulse_link_reset(1'b1);
    wait_advertised(200);
  endtask

  // SPLIT MESSAGES BEHIND A STALLED FABRIC
  task automatic run_split();
    int          capacity;
    longint      split_before;
    longint      ahead;
    logic [31:0] value;
    advertise_credits = 96;
    start_link();
    register_write(REG_REPLAY_TIMEOUT, 512);
    has_data_percent = 60;
    traffic_enable = 1'b1;
    wait_cycles(200);

    split_before = split_messages;
    rx_ready_mode = 2;
    wait_cycles(700);
    ahead = new_flits - 1 - last_delivered_flit;
    $display("split: %0d payload flits sent beyond the last delivered one, %0d split messages", ahead,
             split_messages - split_before);
    // Sixteen committed flits are acknowledged although not read, and 64 more may go out unacknowledged.
    if (ahead < REPLAY_FLITS + EBUF_FLITS) begin
      fail($sformatf("transmit stopped %0d flits beyond the last delivered one while fab_rx_ready was low", ahead));
    end
    if (split_messages == split_before) begin
      fail("no message was split across flits while fab_rx_ready was low");
    end

    rx_ready_mode = 0;
    wait_cycles(300);
    traffic_enable = 1'b0;
    final_checks();
    read_counter(EV_OVERFLOW, value);
    if (value == 0) begin
      fail("OVERFLOWS did not count the flits dropped on a full elastic buffer");
    end
    read_counter(EV_NAK_SENT, value);
    if (value == 0) begin
      fail("no NAK was sent for the flits dropped on a full elastic buffer");
    end

    // Elastic buffer fill and drain from each slot
    capacity = EBUF_FLITS + 8;
    for (int phase = 0; phase < 8; phase++) begin
      logic [SEQ_BITS-1:0] start;
      logic [SEQ_BITS-1:0] acked;
      int                  quiet;
      int                  committed;
      wait_settled(30, 4000);
      while (tx_next_sequence[2:0] != phase[2:0] && cycle < 200000) begin
        send_one_flit(2'(phase));
      end
      start = tx_next_sequence;
      rx_ready_mode = 2;
      traffic_enable = 1'b1;
      while (SEQ_BITS'(tx_next_sequence - start) < EBUF_FLITS + 8 && cycle < 200000) begin
        after_edge();
      end
      traffic_enable = 1'b0;
      acked = tx_oldest;
      quiet = 0;
      while (quiet < 200) begin
        after_edge();
        quiet = (tx_oldest == acked) ? quiet + 1 : 0;
        acked = tx_oldest;
      end
      committed = int'(SEQ_BITS'(tx_oldest - start));
      $display("split: %0d flits committed from slot %0d with fab_rx_ready low", committed, start % EBUF_FLITS);
      if (committed < EBUF_FLITS) begin
        fail($sformatf("only %0d flits committed from slot %0d before the elastic buffer overflowed", committed,
                       start % EBUF_FLITS));
      end
      if (committed < capacity) begin
        capacity = committed;
      end
      rx_ready_mode = 0;
    end

    // Slot freed during an overflowing flit
    // The fabric takes messages again at a sweep of times around the arrival of the first flit beyond the
    // buffer, so that some slot is freed while that flit's later beats come in. The flit must still be
    // dropped whole and replayed.
    for (int delay = 0; delay < 24; delay++) begin
      logic [SEQ_BITS-1:0] start;
      wait_settled(30, 4000);
      start = tx_next_sequence;
      rx_ready_mode = 2;
      channel.hold = 1'b1;
      traffic_enable = 1'b1;
      while (SEQ_BITS'(tx_next_sequence - start) < capacity + 4 && cycle < 200000) begin
        after_edge();
      end
      traffic_enable = 1'b0;
      wait_cycles(40);
      channel.hold = 1'b0;
      while (!(channel.started_payloads > 0 && channel.started_sequence == SEQ_BITS'(start + capacity - 5))
             && cycle < 200000) begin
        after_edge();
      end
      wait_cycles(delay);
      rx_ready_mode = 0;
    end
    wait_settled(30, 4000);
    final_checks();
  endtask

  task automatic send_one_flit(input logic [1:0] traffic_class);
    longint flits;
    flits = new_flits;
    requests.push_back(new_message(traffic_class, 1'b0));
    while (new_flits == flits && cycle < 200000) begin
      after_edge();
    end
    wait_settled(10, 1000);
  endtask

  // ERROR INJECTION AND RECOVERY
  task automatic run_errors();
    localparam int TIMEOUT_CYCLES = 1023;
    logic [31:0]         counts_before [EVENTS];
    logic [31:0]         counts_after [EVENTS];
    logic [31:0]         value;
    logic [SEQ_BITS-1:0] first;
    longint              replays;
    longint              restarts;
    longint              delivered;
    longint              control_cycle;
    advertise_credits = 64;
    start_link();
    register_write(REG_REPLAY_TIMEOUT, 512);
    register_write(REG_LC_REFRESH, 256);
    has_data_percent = 60;
    gap_max = 2;
    traffic_enable = 1'b1;
    wait_cycles(200);

    // CRC error on a payload flit
    channel.add_rule(ACTION_CORRUPT, MATCH_PAYLOAD, int'(tx_next_sequence + 8'd3), 0, 1, 8 * 100 + 3, 0.0);
    wait_cycles(300);

    // NAK taken during a replay
    restarts = replay_restarts;
    channel.add_rule(ACTION_RECORD, MATCH_NAK, -1, 0, 1, 0, 0.0);
    channel.hold = 1'b1;
    first = tx_next_sequence + 8'd2;
    channel.add_rule(ACTION_CORRUPT, MATCH_PAYLOAD, int'(first), 0, 1, 8 * 30 + 1, 0.0);
    channel.add_rule(ACTION_CORRUPT, MATCH_PAYLOAD, int'(first + 8'd2), 1, 1, 8 * 170 + 6, 0.0);
    wait_cycles(160);
    channel.hold = 1'b0;
    for (int waited = 0; waited < 1500 && replay_restarts == restarts; waited++) begin
      @(posedge lclk);
    end
    if (replay_restarts == restarts) begin
      fail("no replay was restarted by a NAK taken during a replay");
    end
    traffic_enable = 1'b0;
    wait_settled(30, 3000);

    // Stale NAK from a repeated old flit
    if (!channel.recorded_valid) begin
      fail("no flit with a NAK was seen to repeat");
    end else begin
      read_counter(EV_NAK_TAKEN, counts_before[EV_NAK_TAKEN]);
      read_counter(EV_REPLAY, counts_before[EV_REPLAY]);
      replays = replayed_flits;
      channel.inject(channel.recorded_flit);
      wait_cycles(300);
      read_counter(EV_NAK_TAKEN, counts_after[EV_NAK_TAKEN]);
      read_counter(EV_REPLAY, counts_after[EV_REPLAY]);
      if (counts_after[EV_NAK_TAKEN] != counts_before[EV_NAK_TAKEN] || counts_after[EV_REPLAY] != counts_before[EV_REPLAY]
          || replayed_flits != replays) begin
        fail($sformatf("stale NAK was taken: NAKS_TAKEN %0d to %0d, REPLAYS %0d to %0d, %0d flits replayed",
                       counts_before[EV_NAK_TAKEN], counts_after[EV_NAK_TAKEN], counts_before[EV_REPLAY], counts_after[EV_REPLAY],
                       replayed_flits - replays));
      end
    end

    // NAK behind a stalled PHY
    traffic_enable = 1'b1;
    wait_cycles(150);
    replays = replay_starts;
    after_edge();
    credit_return[0] += 2;
    wait_cycles(3);
    channel.ready_mode = 2;
    for (int waited = 0; waited < 300 && !channel.idle(); waited++) begin
      after_edge();
    end
    if (tx_oldest == tx_next_sequence) begin
      fail("no flit unacknowledged while the PHY held ready low");
    end
    channel.inject(nak_flit(tx_oldest));
    wait_cycles(30);
    credit_return[1] += 3;
    wait_cycles(20);
    channel.ready_mode = 0;
    for (int waited = 0; waited < 500 && replay_starts == replays; waited++) begin
      after_edge();
    end
    if (replay_starts == replays) begin
      fail("a NAK in range taken while the PHY held ready low started no replay");
    end
    wait_cycles(100);
    traffic_enable = 1'b0;
    wait_settled(30, 3000);

    // Time-out after the last payload flit is lost
    // Every low bit of the time-out is set, so that each bit of the count shows in the interval.
    wait_settled(30, 2000);
    register_write(REG_REPLAY_TIMEOUT, TIMEOUT_CYCLES);
    read_counter(EV_TIMEOUT, counts_before[EV_TIMEOUT]);
    after_edge();
    first = tx_next_sequence;
    channel.add_rule(ACTION_DROP, MATCH_PAYLOAD, int'(first), 0, 1, 0, 0.0);
    requests.push_back(new_message(2'd3, 1'b1));
    delivered = delivered_count;
    while (delivered_count == delivered && cycle < 60000) begin
      after_edge();
    end
    wait_settled(30, 2000);
    read_counter(EV_TIMEOUT, counts_after[EV_TIMEOUT]);
    if (counts_after[EV_TIMEOUT] <= counts_before[EV_TIMEOUT]) begin
      fail("lost last flit recovered without a replay time-out");
    end
    $display("errors: flit %0d replayed %0d cycles after it was lost, REPLAY_TIMEOUT %0d", first,
             tx_replay_cycle[first] - tx_sent_cycle[first], TIMEOUT_CYCLES);
    // The replay path adds a few cycles of pipeline to the interval.
    if (tx_replay_cycle[first] - tx_sent_cycle[first] < TIMEOUT_CYCLES
        || tx_replay_cycle[first] - tx_sent_cycle[first] > TIMEOUT_CYCLES + 16) begin
      fail($sformatf("flit %0d replayed %0d cycles after it was lost, REPLAY_TIMEOUT %0d", first,
                     tx_replay_cycle[first] - tx_sent_cycle[first], TIMEOUT_CYCLES));
    end
    register_write(REG_REPLAY_TIMEOUT, 512);

    // Control flit with credits corrupted, then also its NAK
    for (int losses = 1; losses <= 2; losses++) begin
      wait_settled(30, 2000);
      after_edge();
      channel.add_rule(ACTION_CORRUPT, MATCH_CONTROL, -1, 0, losses, 8 * 2 + LC_CREDIT_LSB + CREDIT_BITS * losses + 1,
                       0.0);
      credit_return[losses] += 3;
      wait_drained(700, "credits after a corrupted control flit");
    end

    // Replay of a flit whose slot 0 holds a message header
    wait_settled(30, 2000);
    control_cycle = last_control_cycle;
    while (last_control_cycle == control_cycle && cycle < 60000) begin
      after_edge();
    end
    wait_cycles(12);
    after_edge();
    first = tx_next_sequence;
    channel.add_rule(ACTION_CORRUPT, MATCH_PAYLOAD, int'(first), 0, 1, 8 * 90 + 2, 0.0);
    replays = replayed_flits;
    requests.push_back(new_message(2'd2, 1'b0));
    wait_settled(30, 2000);
    begin
      logic [SLOT_BITS-1:0] slot;
      slot = get_slot(tx_store[first], 0);
      if (!tx_stored[first] || slot[1:0] != SLOT_MESSAGE) begin
        fail($sformatf("flit %0d went out without a message header in slot 0 (%h)", first, slot));
      end
    end
    if (replayed_flits == replays) begin
      fail($sformatf("flit %0d with a message header in slot 0 was not replayed", first));
    end

    // Ack lost at a full replay window
    register_write(REG_LC_REFRESH, 32'hFFFF);
    register_write(REG_REPLAY_TIMEOUT, 1024);
    read_counter(EV_TIMEOUT, counts_before[EV_TIMEOUT]);
    read_counter(EV_DUPLICATE, counts_before[EV_DUPLICATE]);
    wait_settled(30, 2000);
    credit_return_enable = 1'b0;
    channel.hold = 1'b1;
    has_data_percent = 0;
    gap_min = 4;
    gap_max = 6;
    traffic_enable = 1'b1;
    while (8'(tx_next_sequence - tx_oldest) < REPLAY_FLITS && cycle < 60000) begin
      after_edge();
    end
    wait_cycles(30);
    traffic_enable = 1'b0;
    if (8'(tx_next_sequence - tx_oldest) != REPLAY_FLITS) begin
      fail($sformatf("%0d flits unacknowledged, expected transmit to stop at 64", 8'(tx_next_sequence - tx_oldest)));
    end
    channel.add_rule(ACTION_DROP, MATCH_CONTROL, -1, 0, 1000, 0, $realtime + 400.0 * lclk_period);
    channel.hold = 1'b0;
    while (tx_oldest != tx_next_sequence && cycle < 60000) begin
      after_edge();
    end
    credit_return_enable = 1'b1;
    gap_min = 0;
    gap_max = 2;
    has_data_percent = 60;
    read_counter(EV_TIMEOUT, counts_after[EV_TIMEOUT]);
    read_counter(EV_DUPLICATE, counts_after[EV_DUPLICATE]);
    if (counts_after[EV_TIMEOUT] <= counts_before[EV_TIMEOUT] || counts_after[EV_DUPLICATE] <= counts_before[EV_DUPLICATE]) begin
      fail($sformatf("lost ack at a full window: TIMEOUTS %0d to %0d, DUPLICATES %0d to %0d", counts_before[EV_TIMEOUT],
                     counts_after[EV_TIMEOUT], counts_before[EV_DUPLICATE], counts_after[EV_DUPLICATE]));
    end

    // Traffic after recovery
    traffic_enable = 1'b1;
    wait_cycles(200);
    final_checks();

    for (int index = 0; index < EVENTS; index++) begin
      read_counter(index, counts_after[index]);
    end
    $display("errors: counters crc %0d seq %0d duplicate %0d overflow %0d naks sent %0d taken %0d replays %0d timeouts %0d",
             counts_after[0], counts_after[1], counts_after[2], counts_after[3], counts_after[4], counts_after[5], counts_after[6], counts_after[7]);
    if (counts_after[EV_CRC_ERROR] != channel.corrupted_flits) begin
      fail($sformatf("CRC_ERRORS %0d, the channel corrupted %0d flits", counts_after[EV_CRC_ERROR], channel.corrupted_flits));
    end
    if (counts_after[EV_SEQ_ERROR] == 0 || counts_after[EV_NAK_SENT] == 0 || counts_after[EV_NAK_TAKEN] == 0 || counts_after[EV_REPLAY] == 0
        || counts_after[EV_TIMEOUT] < 2) begin
      fail("an error counter did not count its events");
    end
  endtask

  // RESETS
  task automatic run_resets();
    localparam int CONTROL_REFRESH = 300;
    logic [31:0] value;
    logic [1:0]  response;
    int          downs;
    logic [31:0] naks_before;
    logic [31:0] naks_after;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    longint      replays;
    longint      headers;
    start_link();
    register_write(REG_LC_REFRESH, 2000);
    has_data_percent = 60;
    gap_max = 1;
    traffic_enable = 1'b1;
    wait_cycles(300);

    // lrst_n alone, with a write waiting through the release
    #(0.37 * lclk_period);
    lrst_n = 1'b0;
    fork
      begin
        wait_cycles(10);
        axi_write(REG_STANDBY_IDLE, 300, 4'hF, response);
      end
      begin
        wait_cycles(30);
        #(0.41 * lclk_period);
        lrst_n = 1'b1;
      end
    join
    if (response !== RESP_OKAY) begin
      fail($sformatf("write held through the lrst_n release answered %b", response));
    end
    expect_register(REG_STANDBY_IDLE, 300, "write in the first cycle after lrst_n");
    expect_register(REG_LC_REFRESH, 1024, "LC_REFRESH after lrst_n");
    wait_link_up(400);
    wait_advertised(200);
    wait_cycles(300);

    // rrst_n alone, asserted just before an lclk edge with a message on fab_rx
    while (!(fab_rx_valid && fab_rx_ready)) begin
      @(posedge lclk);
    end
    #(lclk_period - 0.02);
    rrst_n = 1'b0;
    register_write(REG_LC_REFRESH, 3000);
    expect_register(REG_STANDBY_IDLE, 300, "STANDBY_IDLE during rrst_n");
    fork
      begin
        wait_cycles(20);
        axi_read(REG_LC_REFRESH, value, response);
      end
      begin
        wait_cycles(24);
        #(0.53 * lclk_period);
        rrst_n = 1'b1;
      end
    join
    if (value !== 3000 || response !== RESP_OKAY) begin
      fail($sformatf("read around the rrst_n release returned %0d, response %b", value, response));
    end
    wait_link_up(400);
    wait_advertised(200);
    wait_cycles(300);

    // Short pulses on each link reset
    for (int pulse = 0; pulse < 2; pulse++) begin
      pulse_link_reset(pulse == 1);
      wait_advertised(200);
      wait_cycles(200);
    end

    // arst_n alone, traffic keeps running
    downs = link_down_count;
    #(0.29 * lclk_period);
    arst_n = 1'b0;
    fork
      begin
        wait_cycles(6);
        axi_read(REG_LC_REFRESH, value, response);
      end
      begin
        wait_cycles(24);
        #(0.61 * lclk_period);
        arst_n = 1'b1;
      end
    join
    if (value !== 1024 || response !== RESP_OKAY) begin
      fail($sformatf("read held through the arst_n release returned %0d, response %b", value, response));
    end
    expect_register(REG_STANDBY_IDLE, 256, "STANDBY_IDLE after arst_n");
    wait_cycles(300);
    if (link_down_count != downs) begin
      fail("arst_n took the link down");
    end

    // Stale NAKs after a link reset
    traffic_enable = 1'b0;
    wait_settled(30, 2000);
    read_counter(EV_NAK_TAKEN, naks_before);
    read_counter(EV_REPLAY, replays_before);
    replays = replayed_flits;
    pulse_link_reset(1'b1);
    channel.inject(nak_flit(8'd255));
    wait_advertised(200);
    traffic_enable = 1'b1;
    while (tx_next_sequence < 10 && cycle < 200000) begin
      after_edge();
    end
    traffic_enable = 1'b0;
    wait_settled(30, 2000);
    if (tx_oldest != tx_next_sequence) begin
      fail($sformatf("flits %0d to %0d still unacknowledged on a quiet link", tx_oldest, tx_next_sequence - 8'd1));
    end
    headers = control_headers;
    channel.inject(nak_flit(8'd5));
    wait_settled(30, 2000);
    if (control_headers == headers) begin
      fail("no link-control header followed a stale NAK on a quiet link");
    end
    read_counter(EV_NAK_TAKEN, naks_after);
    read_counter(EV_REPLAY, replays_after);
    if (naks_after != naks_before || replays_after != replays_before || replayed_flits != replays) begin
      fail($sformatf("stale NAKs after a link reset: NAKS_TAKEN %0d to %0d, REPLAYS %0d to %0d, %0d flits replayed",
                     naks_before, naks_after, replays_before, replays_after, replayed_flits - replays));
    end

    // Lost control flit after a link reset
    register_write(REG_LC_REFRESH, CONTROL_REFRESH);
    register_write(REG_STANDBY_IDLE, 16);
    for (int standby = 0; standby < 2; standby++) begin
      longint              drop_cycle;
      longint              headers;
      link_control_t       lost;
      int                  dropped;
      register_write(REG_CONTROL, standby);
      wait_settled(30, 2000);

      // One credit of each class, all in the first cycle, so that the first header carries every total.
      advertise_credits = 1;
      channel.add_rule(ACTION_DROP, MATCH_CONTROL, -1, 0, 1, 0, 0.0);
      dropped = channel.dropped_flits;
      pulse_link_reset(1'b1);
      for (int waited = 0; waited < 400 && channel.dropped_flits == dropped; waited++) begin
        after_edge();
      end
      if (channel.dropped_flits == dropped) begin
        fail("no control flit was sent after the link reset");
        channel.clear_rules();
        continue;
      end
      drop_cycle = last_header_cycle;
      headers = control_headers;
      lost = last_sent_control;
      if (standby == 1) begin
        wait_standby_status(CONTROL_REFRESH / 2);
      end

      // The pipeline and a wake from standby add a few cycles to the refresh interval.
      while (control_headers == headers && cycle < drop_cycle + CONTROL_REFRESH + 24) begin
        after_edge();
      end
      if (control_headers == headers) begin
        fail($sformatf("no link-control header within %0d cycles of a lost one, LC_REFRESH %0d", cycle - drop_cycle,
                       CONTROL_REFRESH));
      end else begin
        $display("resets: link control refreshed %0d cycles after a lost control flit, standby %0d",
                 last_header_cycle - drop_cycle, standby);
        if (last_header_cycle - drop_cycle < CONTROL_REFRESH) begin
          fail($sformatf("link control sent again %0d cycles after a lost control flit on a quiet link, LC_REFRESH %0d",
                         last_header_cycle - drop_cycle, CONTROL_REFRESH));
        end
        if (last_sent_control.credit != lost.credit) begin
          fail($sformatf("refreshed credit totals %h differ from the lost %h", last_sent_control.credit, lost.credit));
        end
      end
      wait_advertised(200);
      advertise_credits = 32;
      for (int c = 0; c < CLASSES; c++) begin
        credit_return[c] += advertise_credits - 1;
      end
    end
    register_write(REG_CONTROL, 1);

    // Cut-off flit, then standby
    register_write(REG_LC_REFRESH, 32'hFFFF);
    wait_settled(30, 2000);
    traffic_enable = 1'b1;
    while (!(tx_in_flit && tx_beat == 1) && cycle < 200000) begin
      after_edge();
    end
    channel.ready_mode = 2;
    traffic_enable = 1'b0;
    credit_return_enable = 1'b0;
    wait_cycles(4);
    pulse_link_reset(1'b1);
    channel.ready_mode = 0;
    wait_standby_status(400);
    credit_return_enable = 1'b1;
    wait_advertised(400);

    // Capture patterns
    register_write(REG_REPLAY_TIMEOUT, 512);
    for (int rclk_pulses = 0; rclk_pulses < 4; rclk_pulses++) begin
      capture_pattern(2'd0, 2'(rclk_pulses));
    end
    for (int lclk_pulses = 1; lclk_pulses < 4; lclk_pulses++) begin
      capture_pattern(2'(lclk_pulses), 2'd0);
    end
    final_checks();
  endtask

  // A pattern that pulses rclk offers the last beat of a flit only while the block is in capture. The beat
  // is taken if the OCC gives at least one pulse, else the flit is cut off by its replay and counted as a
  // CRC error. A pattern that pulses lclk shows its pulses on aclk_out, one for every other lclk pulse.
  task automatic capture_pattern(input logic [1:0] lclk_pulses, input logic [1:0] rclk_pulses);
    logic [31:0] crc_before;
    logic [31:0] crc_after;
    longint      rises;
    int          pulses;
    int          expected_rises;
    bit          phase_low;
    wait_settled(30, 4000);
    read_counter(EV_CRC_ERROR, crc_before);
    if (lclk_pulses == 0) begin
      channel.pause_beat = BEATS - 1;
      requests.push_back(new_message(rclk_pulses, 1'b1));
      for (int waited = 0; waited < 400 && !channel.paused; waited++) begin
        after_edge();
      end
      if (!channel.paused) begin
        fail("no flit reached the PHY for a capture pattern");
      end
    end else begin
      channel.hold = 1'b1;
    end
    wait_cycles(8);

    // Enter capture with lclk high, so that the gates close cleanly.
    @(posedge lclk);
    frozen = 1'b1;
    test_lclk_pulses = lclk_pulses;
    test_rclk_pulses = rclk_pulses;
    #(0.3 * lclk_period);
    phase_low = aclk_last_rise > lclk_last_rise - 0.01;
    test_mode = 1'b1;
    wait_cycles(4);
    channel.pause_present = channel.paused;
    wait_cycles(4);
    rises = aclk_rises;
    scan_en = 1'b1;
    wait_cycles(8);
    scan_en = 1'b0;
    wait_cycles(16);
    rises = aclk_rises - rises;
    channel.hold = 1'b1;
    channel.pause_release = channel.paused;
    wait_cycles(4);
    #(0.3 * lclk_period);
    test_mode = 1'b0;
    frozen = 1'b0;
    test_lclk_pulses = '0;
    test_rclk_pulses = '0;
    wait_cycles(2);
    channel.hold = 1'b0;

    pulses = (lclk_pulses == 2'd3) ? 2 : int'(lclk_pulses);
    expected_rises = phase_low ? pulses / 2 : (pulses + 1) / 2;
    if (rises != expected_rises) begin
      fail($sformatf("%0d aclk_out pulses in a capture pattern with test_lclk_pulses %0d, expected %0d", rises,
                     lclk_pulses, expected_rises));
    end
    wait_settled(30, 4000);
    read_counter(EV_CRC_ERROR, crc_after);
    if (crc_after - crc_before != ((lclk_pulses == 0 && rclk_pulses == 0) ? 1 : 0)) begin
      fail($sformatf("CRC_ERRORS rose by %0d after a capture pattern with test_rclk_pulses %0d and test_lclk_pulses %0d",
                     crc_after - crc_before, rclk_pulses, lclk_pulses));
    end
  endtask

  task automatic pulse_link_reset(input bit receive_side);
    int downs;
    downs = link_down_count;
    #(0.37 * lclk_period);
    if (receive_side) begin
      rrst_n = 1'b0;
    end else begin
      lrst_n = 1'b0;
    end
    #(1.5 * lclk_period);
    lrst_n = 1'b1;
    rrst_n = 1'b1;
    for (int waited = 0; waited < 100 && link_down_count == downs; waited++) begin
      @(posedge lclk);
    end
    if (link_down_count == downs) begin
      fail($sformatf("a short %s pulse did not take fab_link_up down", receive_side ? "rrst_n" : "lrst_n"));
    end
    wait_link_up(400);
  endtask

  // STANDBY ENTRY AND EXIT
  int standby_reference = 0;

  // One round from standby: a message wakes the block, and a second event comes at an offset from the
  // cycle at which the first round saw fab_tx_ready fall.
  task automatic standby_round(input int mode, input int offset, input int traffic_class);
    longint handshake;
    longint falls;
    longint target;
    falls = ready_falls;
    after_edge();
    requests.push_back(new_message(2'(traffic_class), 1'b0));
    wait_accepted(accepted_count + 1, 200);
    handshake = last_accept_cycle;
    case (mode)
      0: begin
        while (ready_falls == falls && cycle < 60000) begin
          after_edge();
        end
        standby_reference = int'(ready_fall_cycle - handshake);
      end
      1: begin
        target = handshake + standby_reference + offset - 2;
        wait_until_cycle(target + 1);
        requests.push_back(new_message(2'(traffic_class + 1), 1'b1));
      end
      default: begin
        target = handshake + standby_reference + offset;
        wait_until_cycle(target + 1);
        channel.inject(control_flit(injected_control(traffic_class, 1)));
      end
    endcase
    wait_settled(20, 2000);
    wait_standby_ports(1000);
  endtask

  task automatic run_standby();
    start_link();
    register_write(REG_STANDBY_IDLE, 16);
    register_write(REG_LC_REFRESH, 32'hFFFF);
    wait_settled(20, 2000);
    wait_standby_status(1000);
    standby_round(0, 0, 0);
    $display("standby: fab_tx_ready falls %0d cycles after a lone handshake", standby_reference);
    wait_standby_status(200);

    // Handshake around the last ready cycle
    for (int offset = -4; offset <= 2; offset++) begin
      standby_round(1, offset, offset & 3);
    end

    // Lone control flit with a credit around entry
    for (int offset = -8; offset <= 8; offset++) begin
      standby_round(2, offset, offset & 3);
    end

    // A beat held by the PHY and a message held by the fabric are not idle
    for (int hold = 0; hold < 2; hold++) begin
      logic [31:0] status;
      wait_standby_ports(1000);
      after_edge();
      if (hold == 0) begin
        channel.ready_mode = 2;
      end else begin
        rx_ready_mode = 2;
      end
      for (int index = 0; index < 6; index++) begin
        requests.push_back(new_message(2'(index), index % 2 == 0));
      end
      wait_cycles(120);
      register_read(REG_STATUS, status);
      if (status[1]) begin
        fail($sformatf("standby entered while the %s held a transfer", hold == 0 ? "PHY" : "fabric"));
      end
      channel.ready_mode = 0;
      rx_ready_mode = 0;
      wait_settled(20, 2000);
    end

    // Last beat of a control flit held by the PHY
    wait_standby_ports(1000);
    after_edge();
    credit_return[3]++;
    while (!(tx_in_flit && tx_beat == 2 && tx_flit[FH_TYPE_BIT]) && cycle < 60000) begin
      after_edge();
    end
    channel.ready_mode = 2;
    wait_cycles(120);
    begin
      logic [31:0] status;
      register_read(REG_STATUS, status);
      if (!(tx_in_flit && tx_beat == 3 && phy_tx_valid)) begin
        fail("the last beat of a control flit was not held on phy_tx");
      end
      if (status[1]) begin
        fail("standby entered while phy_tx held the last beat of a control flit");
      end
    end
    channel.ready_mode = 0;
    wait_settled(20, 2000);

    // Return enough credits to pass the injected totals
    for (int index = 0; index < 16; index++) begin
      requests.push_back(new_message(2'(index), 1'b1));
    end
    final_checks();
    expect_no_link_errors();
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0]  response;
    logic [11:0] unmapped [5];
    int          ones;
    int          zeros;
    start_link();

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 1, "CONTROL reset");
    expect_register(REG_STANDBY_IDLE, 256, "STANDBY_IDLE reset");
    expect_register(REG_REPLAY_TIMEOUT, 1024, "REPLAY_TIMEOUT reset");
    expect_register(REG_LC_REFRESH, 1024, "LC_REFRESH reset");
    for (int index = 0; index < EVENTS; index++) begin
      expect_register(REG_COUNTERS + 12'(4 * index), 0, "counter reset");
    end
    register_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[2] !== 1'b0 || value[14:8] !== 0 || value[31:15] !== 0 || value[7:3] !== 0) begin
      fail($sformatf("STATUS %h after reset", value));
    end

    // Fields and strobes
    register_write(REG_CONTROL, 0);
    expect_register(REG_CONTROL, 0, "CONTROL cleared");
    register_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 1, "CONTROL set");
    register_write(REG_STANDBY_IDLE, 32'hFFFF_1234);
    expect_register(REG_STANDBY_IDLE, 32'h1234, "STANDBY_IDLE field");
    axi_write(REG_STANDBY_IDLE, 32'h0000_AB00, 4'b0010, response);
    expect_register(REG_STANDBY_IDLE, 32'hAB34, "STANDBY_IDLE byte 1");
    axi_write(REG_STANDBY_IDLE, 32'h0000_00CD, 4'b0001, response);
    expect_register(REG_STANDBY_IDLE, 32'hABCD, "STANDBY_IDLE byte 0");
    axi_write(REG_STANDBY_IDLE, 32'h0000_0000, 4'b0000, response);
    expect_register(REG_STANDBY_IDLE, 32'hABCD, "STANDBY_IDLE no strobe");
    axi_write(REG_STANDBY_IDLE, 32'h0000_0000, 4'b1100, response);
    expect_register(REG_STANDBY_IDLE, 32'hABCD, "STANDBY_IDLE upper strobes");
    register_write(REG_STANDBY_IDLE, 256);

    // Minimum values
    register_write(REG_REPLAY_TIMEOUT, 100);
    expect_register(REG_REPLAY_TIMEOUT, 512, "REPLAY_TIMEOUT below minimum");
    register_write(REG_REPLAY_TIMEOUT, 511);
    expect_register(REG_REPLAY_TIMEOUT, 512, "REPLAY_TIMEOUT 511");
    register_write(REG_REPLAY_TIMEOUT, 700);
    expect_register(REG_REPLAY_TIMEOUT, 700, "REPLAY_TIMEOUT 700");
    register_write(REG_REPLAY_TIMEOUT, 32'hFFFF);
    expect_register(REG_REPLAY_TIMEOUT, 32'hFFFF, "REPLAY_TIMEOUT maximum");
    axi_write(REG_REPLAY_TIMEOUT, 0, 4'b0010, response);
    expect_register(REG_REPLAY_TIMEOUT, 512, "REPLAY_TIMEOUT upper byte cleared");
    register_write(REG_REPLAY_TIMEOUT, 1024);
    register_write(REG_LC_REFRESH, 10);
    expect_register(REG_LC_REFRESH, 64, "LC_REFRESH below minimum");
    register_write(REG_LC_REFRESH, 63);
    expect_register(REG_LC_REFRESH, 64, "LC_REFRESH 63");
    register_write(REG_LC_REFRESH, 64);
    expect_register(REG_LC_REFRESH, 64, "LC_REFRESH 64");
    register_write(REG_LC_REFRESH, 2000);
    expect_register(REG_LC_REFRESH, 2000, "LC_REFRESH 2000");
    register_write(REG_LC_REFRESH, 1024);

    // Read-only registers
    axi_write(REG_ID, 0, 4'hF, response);
    expect_register(REG_ID, ID_VALUE, "ID after a write");

    // Unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h100, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], value, response);
      if (value !== 0 || response !== RESP_SLVERR) begin
        fail($sformatf("read of unmapped %h returned %h with %b", unmapped[index], value, response));
      end
      axi_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("write to unmapped %h answered %b", unmapped[index], response));
      end
    end
    expect_register(REG_CONTROL, 1, "CONTROL after unmapped writes");
    expect_register(REG_STANDBY_IDLE, 256, "STANDBY_IDLE after unmapped writes");
    expect_register(REG_REPLAY_TIMEOUT, 1024, "REPLAY_TIMEOUT after unmapped writes");
    expect_register(REG_LC_REFRESH, 1024, "LC_REFRESH after unmapped writes");

    // Address and data in either order, responses held back
    axi_response_delay = 3;
    axi_write(REG_STANDBY_IDLE, 300, 4'hF, response, 3);
    expect_register(REG_STANDBY_IDLE, 300, "write with data after address");
    axi_write(REG_STANDBY_IDLE, 301, 4'hF, response, -3);
    expect_register(REG_STANDBY_IDLE, 301, "write with data before address");
    axi_response_delay = 0;

    // Write and read of one register together
    begin
      int write_cycle;
      int read_cycle;
      logic [31:0] read_value;
      int waited;
      bit address_done;
      bit data_done;
      bit read_done;
      @(posedge aclk_out);
      s_axi_awaddr_drive = REG_STANDBY_IDLE;
      s_axi_wdata_drive = 32'd777;
      s_axi_wstrb_drive = 4'hF;
      s_axi_araddr_drive = REG_STANDBY_IDLE;
      s_axi_awvalid_drive = 1'b1;
      s_axi_wvalid_drive = 1'b1;
      s_axi_arvalid_drive = 1'b1;
      s_axi_bready_drive = 1'b1;
      s_axi_rready_drive = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      read_done = 1'b0;
      write_cycle = -1;
      read_cycle = -1;
      waited = 0;
      while (!(address_done && data_done && read_done) && waited < 100) begin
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
        if (address_done && data_done && write_cycle < 0) begin
          write_cycle = waited;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          read_done = 1'b1;
          read_cycle = waited;
          s_axi_arvalid_drive = 1'b0;
        end
      end
      read_value = 'x;
      while (waited < 200) begin
        if (s_axi_rvalid && s_axi_rready) begin
          read_value = s_axi_rdata;
          s_axi_rready_drive = 1'b0;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          s_axi_bready_drive = 1'b0;
        end
        if (!s_axi_rready && !s_axi_bready && read_value !== 'x) begin
          break;
        end
        @(posedge aclk_out);
        waited++;
      end
      $display("registers: write accepted in aclk cycle %0d, read in %0d", write_cycle, read_cycle);
      if (!(address_done && data_done && read_done)) begin
        fail("write and read together were not accepted");
      end else if (read_cycle <= write_cycle && read_value !== 301) begin
        fail($sformatf("read accepted with or before the write returned %0d, expected the old 301", read_value));
      end else if (read_cycle > write_cycle && read_value !== 777) begin
        fail($sformatf("read accepted after the write returned %0d, expected 777", read_value));
      end
      s_axi_bready_drive = 1'b0;
      s_axi_rready_drive = 1'b0;
    end
    expect_register(REG_STANDBY_IDLE, 777, "write beside a read");
    register_write(REG_STANDBY_IDLE, 256);

    // Counter counts and clears
    register_write(REG_CONTROL, 0);
    channel.add_rule(ACTION_CORRUPT, MATCH_PAYLOAD, -1, 0, 1, 8 * 40 + 5, 0.0);
    requests.push_back(new_message(2'd0, 1'b1));
    wait_settled(30, 3000);
    expect_register(REG_COUNTERS + 4 * EV_CRC_ERROR, 1, "CRC_ERRORS after one corrupted flit");
    register_read(REG_COUNTERS + 4 * EV_NAK_SENT, value);
    if (value == 0) begin
      fail("NAKS_SENT did not count");
    end
    register_write(REG_COUNTERS + 4 * EV_CRC_ERROR, 32'h1234);
    expect_register(REG_COUNTERS + 4 * EV_CRC_ERROR, 0, "CRC_ERRORS after a write");

    // Clear against increment: the clear must never be lost
    ones = 0;
    zeros = 0;
    for (int offset = 0; offset < 40; offset += 2) begin
      int corrupted;
      corrupted = channel.corrupted_flits;
      channel.add_rule(ACTION_CORRUPT, MATCH_PAYLOAD, -1, 0, 1, 8 * 60 + 1, 0.0);
      requests.push_back(new_message(2'd1, 1'b0));
      while (channel.corrupted_flits == corrupted && cycle < 60000) begin
        after_edge();
      end
      repeat (offset) after_edge();
      register_write(REG_COUNTERS + 4 * EV_CRC_ERROR, 0);
      wait_settled(30, 3000);
      register_read(REG_COUNTERS + 4 * EV_CRC_ERROR, value);
      if (value > 1) begin
        fail($sformatf("CRC_ERRORS reads %0d after a clear at offset %0d", value, offset));
      end
      if (value == 1) begin
        ones++;
        register_write(REG_COUNTERS + 4 * EV_CRC_ERROR, 0);
      end else begin
        zeros++;
      end
      if (value == 1 && zeros > 0) begin
        fail($sformatf("a later clear at offset %0d lost an increment an earlier one kept", offset));
      end
    end
    $display("registers: clear sweep left the count in %0d rounds and cleared it in %0d", ones, zeros);
    if (ones == 0 || zeros == 0) begin
      fail("the clear sweep did not bracket the increment");
    end
    register_write(REG_CONTROL, 1);
    final_checks();
  endtask

  // REFERENCE-MODEL CASES
  task automatic run_cases();
    flit_t        flits [512];
    logic [655:0] messages [2048];
    logic [47:0]  credits [1];
    int           flit_count;
    int           message_count;
    int           waited;
    for (int index = 0; index < 512; index++) begin
      flits[index] = '1;
    end
    for (int index = 0; index < 2048; index++) begin
      messages[index] = '1;
    end
    credits[0] = '1;
    $readmemh("tests/cases/rx_flits.hex", flits);
    $readmemh("tests/cases/rx_messages.hex", messages);
    $readmemh("tests/cases/rx_credits.hex", credits);
    flit_count = 0;
    while (flit_count < 512 && flits[flit_count] !== '1) begin
      if (!crc_good(flits[flit_count])) begin
        fail($sformatf("case flit %0d: CRC %h, computed %h", flit_count, flits[flit_count][8 * CRC_BASE +: 64],
                       flit_crc(flits[flit_count])));
      end
      flit_count++;
    end
    message_count = 0;
    while (message_count < 2048 && messages[message_count] !== '1) begin
      case_expected.push_back(messages[message_count]);
      message_count++;
    end
    $display("cases: %0d flits, %0d messages", flit_count, message_count);
    if (flit_count == 0 || message_count == 0 || credits[0] === '1) begin
      fail("tests/cases holds no flits, messages or credits");
      return;
    end

    cases_mode = 1'b1;
    channel.capture_enable = 1'b0;
    channel.receive_mode = 1;
    start_link();
    for (int index = 0; index < flit_count; index++) begin
      channel.inject(flits[index]);
    end
    waited = 0;
    while ((case_expected.size() > 0 || !channel.idle()) && waited < 20 * flit_count + 1000) begin
      @(posedge lclk);
      waited++;
    end
    // Credits leave one per cycle per class, so a large total takes as many cycles.
    waited = 0;
    while (waited < 5000) begin
      bit done;
      @(posedge lclk);
      waited++;
      done = 1'b1;
      for (int c = 0; c < CLASSES; c++) begin
        if (credit_received[c] < longint'(credits[0][12 * c +: 12])) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
    end
    wait_cycles(50);
    if (case_expected.size() > 0) begin
      fail($sformatf("%0d case messages not delivered", case_expected.size()));
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (credit_received[c] != longint'(credits[0][12 * c +: 12])) begin
        fail($sformatf("class %0d: %0d credits on fab_tx_credit, expected %0d", c, credit_received[c],
                       credits[0][12 * c +: 12]));
      end
    end
  endtask

  // LINK RULES
  task automatic run_link_rules();
    start_link();
    register_write(REG_CONTROL, 0);
    config_write_checks();
    standby_wake_checks();
    replay_restart_checks();
    replay_handover_checks();
    final_checks();
  endtask

  // One interval of a running count: LC_REFRESH from a link-control header to the next, REPLAY_TIMEOUT from a
  // lost payload flit to its replay, STANDBY_IDLE from the last busy port cycle to the fall of fab_tx_ready.
  // With offset >= 0 the register is rewritten from first_value to second_value that many cycles in, and
  // write_offset gives the cycle of s_axi_bvalid in the same count.
  task automatic config_round(input logic [11:0] address, input int first_value, input int offset,
                              input int second_value, output longint interval, output longint write_offset);
    longint              start;
    longint              limit;
    longint              marker;
    logic [SEQ_BITS-1:0] lost;
    interval = -1;
    write_offset = -1;
    register_write(address, first_value);
    wait_settled(20, 4000);
    after_edge();
    limit = cycle + ((first_value > second_value) ? first_value : second_value) + 1000;

    // Start of the count
    case (address)
      REG_LC_REFRESH: begin
        // A returned credit makes link control owed, so its header opens the interval.
        marker = control_headers;
        credit_return[0]++;
        while (control_headers == marker && cycle < limit) begin
          after_edge();
        end
        start = last_header_cycle;
        marker = control_headers;
      end
      REG_REPLAY_TIMEOUT: begin
        lost = tx_next_sequence;
        channel.add_rule(ACTION_DROP, MATCH_PAYLOAD, int'(lost), 0, 1, 0, 0.0);
        requests.push_back(new_message(2'd1, 1'b0));
        marker = new_flits;
        while (new_flits == marker && cycle < limit) begin
          after_edge();
        end
        start = tx_sent_cycle[lost];
        marker = replayed_flits;
      end
      default: begin
        marker = ready_falls;
        requests.push_back(new_message(2'd2, 1'b0));
        wait_accepted(accepted_count + 1, 200);
        start = last_activity_cycle;
      end
    endcase

    // Write during the count
    if (offset >= 0) begin
      if (address == REG_STANDBY_IDLE) begin
        while (cycle < last_activity_cycle + offset && cycle < limit) begin
          after_edge();
        end
        start = last_activity_cycle;
      end else begin
        wait_until_cycle(start + offset);
      end
      register_write(address, second_value);
      after_edge();
      write_offset = write_response_cycle - start;
    end

    // End of the count
    case (address)
      REG_LC_REFRESH: begin
        while (control_headers == marker && cycle < limit) begin
          after_edge();
        end
        if (control_headers != marker) begin
          interval = last_header_cycle - start;
        end
      end
      REG_REPLAY_TIMEOUT: begin
        while (replayed_flits == marker && cycle < limit) begin
          after_edge();
        end
        if (replayed_flits != marker) begin
          interval = tx_replay_cycle[lost] - start;
        end
      end
      default: begin
        while (ready_falls == marker && cycle < limit) begin
          after_edge();
          if (offset >= 0 && last_activity_cycle > start) begin
            fail($sformatf("port activity in cycle %0d during the STANDBY_IDLE count", last_activity_cycle));
            start = last_activity_cycle;
          end
        end
        if (ready_falls != marker) begin
          if (offset < 0) begin
            start = last_activity_cycle;
          end
          interval = ready_fall_cycle - start;
        end
      end
    endcase
    if (interval < 0) begin
      fail($sformatf("register %h: the count from %0d did not end by cycle %0d", address, first_value, limit));
    end
  endtask

  // CONFIGURATION WRITES TO RUNNING COUNTS
  // Each count is first measured alone with the short value, which gives the pipeline that every round adds.
  // Lowering to the short value past that point must end the count within CONFIG_SLACK cycles of
  // s_axi_bvalid, and raising to the long value early in the count must stretch it to the long value.
  task automatic config_write_checks();
    logic [11:0] addresses [3];
    string       names [3];
    int          short_values [3];
    int          long_values [3];
    longint      reference;
    longint      interval;
    longint      write_offset;
    longint      unused;
    longint      extra;
    addresses = '{REG_LC_REFRESH, REG_REPLAY_TIMEOUT, REG_STANDBY_IDLE};
    names = '{"LC_REFRESH", "REPLAY_TIMEOUT", "STANDBY_IDLE"};
    short_values = '{400, 600, 256};
    long_values = '{3000, 3000, 2000};
    for (int index = 0; index < 3; index++) begin
      if (addresses[index] == REG_STANDBY_IDLE) begin
        register_write(REG_CONTROL, 1);
        register_write(REG_LC_REFRESH, 32'hFFFF);
      end else if (addresses[index] == REG_REPLAY_TIMEOUT) begin
        register_write(REG_LC_REFRESH, 32'hFFFF);
      end
      config_round(addresses[index], short_values[index], -1, 0, reference, unused);
      extra = reference - short_values[index];
      $display("link_rules: %s %0d gives an interval of %0d cycles", names[index], short_values[index], reference);

      // Lowered below the count
      config_round(addresses[index], long_values[index], long_values[index] / 2, short_values[index], interval,
                   write_offset);
      $display("link_rules: %s %0d lowered to %0d at cycle %0d of the count, interval %0d", names[index],
               long_values[index], short_values[index], write_offset, interval);
      if (interval < long_values[index] / 2 || interval > write_offset + CONFIG_SLACK + extra) begin
        fail($sformatf("%s lowered from %0d to %0d with s_axi_bvalid at cycle %0d of the count: %s %0d, expected %0d to %0d",
                       names[index], long_values[index], short_values[index], write_offset, "it ended at cycle",
                       interval, long_values[index] / 2, write_offset + CONFIG_SLACK + extra));
      end

      // Raised before the count ends
      config_round(addresses[index], short_values[index], short_values[index] / 2, long_values[index], interval,
                   write_offset);
      $display("link_rules: %s %0d raised to %0d at cycle %0d of the count, interval %0d", names[index],
               short_values[index], long_values[index], write_offset, interval);
      if (interval < long_values[index] + extra - CONFIG_SLACK
          || interval > long_values[index] + extra + CONFIG_SLACK) begin
        fail($sformatf("%s raised from %0d to %0d with s_axi_bvalid at cycle %0d of the count: %s %0d, expected %0d",
                       names[index], short_values[index], long_values[index], write_offset, "it ended at cycle",
                       interval, long_values[index] + extra));
      end
    end
  endtask

  // WAKE BY A RECEIVED ERROR
  // A flit with a bad CRC asks for a NAK and a duplicate for the ack, so either makes link control owed and
  // the wake an ordinary one. fab_tx_ready must stay high until that header is sent and STANDBY_IDLE idle
  // cycles have passed after it.
  task automatic standby_wake_checks();
    localparam int IDLE_CYCLES = 256;
    logic [31:0] count_before;
    logic [31:0] count_after;
    register_write(REG_CONTROL, 1);
    register_write(REG_STANDBY_IDLE, IDLE_CYCLES);
    register_write(REG_LC_REFRESH, 32'hFFFF);
    for (int kind = 0; kind < 2; kind++) begin
      flit_t  flit;
      longint rise;
      longint header;
      longint headers;
      string  what;
      string  owed;
      what = (kind == 0) ? "a flit with a bad CRC" : "a duplicate payload flit";
      owed = (kind == 0) ? "NAK" : "ack";

      // A payload flit that the receiver commits, to send again
      wait_settled(20, 3000);
      channel.recorded_valid = 1'b0;
      channel.add_rule(ACTION_RECORD, MATCH_PAYLOAD, -1, 0, 1, 0, 0.0);
      requests.push_back(new_message(2'(kind), 1'b1));
      wait_settled(20, 3000);
      if (!channel.recorded_valid) begin
        fail("no payload flit was recorded for the wake check");
        continue;
      end
      flit = channel.recorded_flit;
      if (kind == 0) begin
        flit[8 * 100 + 3] = ~flit[8 * 100 + 3];
      end
      wait_standby_status(3000);
      read_counter(kind == 0 ? EV_CRC_ERROR : EV_DUPLICATE, count_before);

      // Wake
      after_edge();
      headers = control_headers;
      channel.inject(flit);
      for (int waited = 0; waited < 100 && !fab_tx_ready; waited++) begin
        after_edge();
      end
      if (!fab_tx_ready) begin
        fail($sformatf("no wake from standby by %s", what));
        continue;
      end
      rise = cycle;
      header = -1;
      while (fab_tx_ready && cycle < rise + IDLE_CYCLES + 400) begin
        after_edge();
        if (header < 0 && control_headers != headers && (kind == 1 || last_sent_control.nak)) begin
          header = last_header_cycle;
        end
      end
      if (fab_tx_ready) begin
        fail($sformatf("fab_tx_ready still high %0d cycles after a wake by %s", cycle - rise, what));
      end else if (header < 0) begin
        fail($sformatf("fab_tx_ready fell in cycle %0d, %0d cycles after a wake by %s and before the %s was sent",
                       cycle, cycle - rise, what, owed));
      end else if (cycle - header < IDLE_CYCLES) begin
        fail($sformatf("fab_tx_ready fell %0d cycles after the %s was sent on a wake by %s, STANDBY_IDLE %0d",
                       cycle - header, owed, what, IDLE_CYCLES));
      end else begin
        $display("link_rules: wake by %s, %s sent %0d cycles after fab_tx_ready rose, which fell %0d cycles after it",
                 what, owed, header - rise, cycle - header);
      end
      wait_settled(20, 3000);
      read_counter(kind == 0 ? EV_CRC_ERROR : EV_DUPLICATE, count_after);
      if (count_after != count_before + 1) begin
        fail($sformatf("%s counted %0d times, expected once", what, count_after - count_before));
      end
    end
  endtask

  // PAYLOAD AFTER A REPLAY
  // Both directions stream, so the ack owed changes with every flit received. Once a replay ends, or the
  // replay window opens again, waiting messages must go in payload flits that carry link control in slot 0.
  task automatic replay_handover_checks();
    longint replays;
    longint faults;
    register_write(REG_CONTROL, 0);
    register_write(REG_LC_REFRESH, 1024);
    register_write(REG_REPLAY_TIMEOUT, 4000);
    wait_settled(20, 3000);
    faults = handover_faults;
    has_data_percent = 60;
    gap_min = 0;
    gap_max = 0;
    traffic_enable = 1'b1;
    wait_cycles(200);

    // Replay after a corrupted payload flit
    // A credit returned every cycle keeps link control owed after the replay as well.
    for (int round = 0; round < 8; round++) begin
      replays = replay_starts;
      credit_return[round % CLASSES] += 300;
      channel.add_rule(ACTION_CORRUPT, MATCH_PAYLOAD, int'(tx_next_sequence + 8'(2 + round)), 0, 1,
                       8 * (40 + 25 * round) + 2, 0.0);
      for (int waited = 0; waited < 600 && replay_starts == replays; waited++) begin
        after_edge();
      end
      if (replay_starts == replays) begin
        fail("a corrupted payload flit started no replay");
      end
      wait_cycles(300);
    end

    // Replay window full behind a held channel
    // Messages trickle in, so that each flit carries about one, and a credit is returned every cycle, so that
    // link control stays owed while the window is full and after it opens.
    traffic_enable = 1'b0;
    wait_settled(20, 3000);
    has_data_percent = 0;
    gap_min = 4;
    gap_max = 6;
    channel.hold = 1'b1;
    traffic_enable = 1'b1;
    credit_return[3] += 1500;
    while (SEQ_BITS'(tx_next_sequence - tx_oldest) < REPLAY_FLITS && cycle < 200000) begin
      after_edge();
    end
    wait_cycles(40);
    channel.hold = 1'b0;
    wait_cycles(700);
    traffic_enable = 1'b0;
    has_data_percent = 60;
    gap_min = 0;
    gap_max = 2;
    wait_settled(20, 3000);
    $display("link_rules: %0d control flits sent while payload could start", handover_faults - faults);
  endtask

  // NAK DURING A REPLAY
  // The channel drops every flit of the block, so that only injected NAKs reach it, and a credit returned
  // every cycle makes link control owed at every flit boundary. A second NAK at the oldest flit restarts the
  // replay at a sweep of times.
  task automatic replay_restart_checks();
    localparam int FLITS = 10;
    register_write(REG_CONTROL, 0);
    register_write(REG_REPLAY_TIMEOUT, 4000);
    for (int delay = 0; delay < 8; delay++) begin
      logic [SEQ_BITS-1:0] first;
      longint              restarts;
      wait_settled(20, 3000);
      channel.add_rule(ACTION_DROP, MATCH_ANY, -1, 0, 1 << 30, 0, 0.0);
      first = tx_next_sequence;
      for (int index = 0; index < 3 * FLITS; index++) begin
        requests.push_back(new_message(2'(index), 1'b1));
      end
      while (!(requests.size() == 0 && !presenting && parse_pending == 0
               && SEQ_BITS'(tx_next_sequence - first) >= FLITS - 1) && cycle < 200000) begin
        after_edge();
      end
      wait_cycles(20);

      after_edge();
      credit_return[2] += 300;
      channel.inject(nak_flit(first));
      while (!(tx_last_was_replay && tx_last_payload == first + 8'd3) && cycle < 200000) begin
        after_edge();
      end
      wait_cycles(delay);
      restarts = replay_restarts;
      channel.inject(nak_flit(first));
      for (int waited = 0; waited < 400 && replay_restarts == restarts; waited++) begin
        after_edge();
      end
      if (replay_restarts == restarts) begin
        fail($sformatf("a NAK at flit %0d during its replay restarted nothing", first));
      end
      while (!(tx_last_was_replay && tx_last_payload + 8'd1 == tx_next_sequence) && cycle < 200000) begin
        after_edge();
      end

      // Recovery through the channel
      channel.clear_rules();
      wait_cycles(20);
      channel.inject(nak_flit(first));
    end
    wait_settled(20, 4000);
  endtask
