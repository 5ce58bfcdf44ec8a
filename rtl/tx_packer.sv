// Transmit candidate window, slot plan and slot data mux.
module tx_packer
  import fpk_pkg::*;
#(
  parameter int WINDOW = fpk_pkg::WINDOW
) (
  input  logic                           clock,
  input  logic                           reset,

  // FABRIC PORT
  input  logic                           window_write,
  input  logic [1:0]                     fab_tx_class,
  input  logic [127:0]                   fab_tx_header,
  input  logic                           fab_tx_has_data,
  input  logic [511:0]                   fab_tx_data,
  output logic [$clog2(WINDOW+1)-1:0]    window_free,
  output logic                           idle,

  // LINK CONTROL
  input  logic [127:0]                   lc_slot,
  input  logic                           lc_owed,
  output logic                           lc_sent,
  input  logic                           payload_allowed,

  // BEATS TO REPLAY
  input  logic                           beat_ready,
  output logic                           beat_valid,
  output logic [1:0]                     beat_index,
  output logic                           beat_control,
  output logic [511:0]                   beat_data
);

  localparam int FREE_BITS = $clog2(WINDOW + 1);
  localparam int POSITIONS = 4;             // slots planned per beat
  localparam int TAIL_BYTES = 2;            // bytes of a straddling slot sent with the next beat
  localparam logic [1:0] SLOT_DATA = 2'b11; // plan kind of a data quarter, never sent as a kind

  // SLOT BYTE TABLE
  // Every beat has the same lane layout: lanes 0 and 1 hold the flit header in beat 0 and the tail of the
  // previous beat's last slot otherwise, and lanes 50 to 63 hold the first 14 bytes of position 3. Beat 3
  // never plans position 3, so its CRC and FEC lanes stay zero.
  function automatic int lane_position(input int lane);
    if (lane < SLOT_BASE) begin
      return POSITIONS;
    end
    return (lane - SLOT_BASE) / SLOT_BYTES;
  endfunction

  function automatic int lane_offset(input int lane);
    if (lane < SLOT_BASE) begin
      return lane;
    end
    return (lane - SLOT_BASE) % SLOT_BYTES;
  endfunction

  // WINDOW ENTRIES
  logic [WINDOW-1:0]                    entry_valid;
  logic [WINDOW-1:0][1:0]               entry_class;
  logic [WINDOW-1:0]                    entry_has_data;
  logic [WINDOW-1:0][127:MH_TAG_BITS]   entry_header;
  logic [WINDOW-1:0][3:0][SLOT_BITS-1:0] entry_data;
  logic [WINDOW-1:0]                    write_target;   // one-hot, a free entry
  logic [WINDOW-1:0][WINDOW-1:0]        older;          // [j][i]: entry j arrived before entry i
  logic [WINDOW-1:0][WINDOW-1:0]        position;       // [i][k]: unplaced entry i is the k-th oldest

  // PLAN STATE
  logic                                 flit_active;
  logic                                 flit_control;
  logic [1:0]                           next_beat;
  logic [2:0]                           header_count;
  logic                                 pending;
  logic [WINDOW-1:0]                    pending_entry;
  logic [1:0]                           pending_quarter;

  // PLAN REGISTER
  logic                                 plan_valid;
  logic [1:0]                           plan_beat;
  logic                                 plan_control;
  // The slot multiplexer's selects are decoded ahead of the register, so that its outputs drive the
  // multiplexer with no decode between them (the plan-to-beat path set the block's worst setup slack). Each
  // select is held in one copy per 32-bit group of a slot, so that a copy drives a quarter of the loads;
  // synthesis keeps the copies apart (the keep set on registers named *_copy in flow/synth.tcl).
  localparam int COPIES = 4;
  localparam int COPY_BITS = SLOT_BITS / COPIES;
  logic [COPIES-1:0][POSITIONS-1:0][WINDOW-1:0]      plan_header_copy;  // [c][s][i]: position s takes entry i's header
  logic [COPIES-1:0][POSITIONS-1:0][WINDOW-1:0][3:0] plan_data_copy;    // [c][s][i][q]: entry i's quarter q
  logic [POSITIONS-1:0]                              plan_link_control; // position s holds the link-control slot
  logic [WINDOW-1:0]                    plan_release;

  // BEAT REGISTER
  logic [8*TAIL_BYTES-1:0]              beat_tail;

  // HANDSHAKES
  logic              beat_load;
  logic              plan_load;
  logic [WINDOW-1:0] release_entry;

  assign beat_load = !beat_valid || beat_ready;
  assign plan_load = !plan_valid || beat_load;
  assign release_entry = plan_valid && beat_load ? plan_release : '0;

  // TRANSPOSED VIEWS
  logic [WINDOW-1:0][WINDOW-1:0] entry_at;          // [k][i]: entry i holds position k
  logic [WINDOW-1:0][WINDOW-1:0] older_than;        // [i][j]: entry j arrived before entry i
  logic [3:0][WINDOW-1:0]        class_members;     // [c][i]: entry i has class c

  for (genvar i = 0; i < WINDOW; i++) begin : g_entry
    for (genvar k = 0; k < WINDOW; k++) begin : g_bit
      assign entry_at[k][i] = position[i][k];
      assign older_than[i][k] = older[k][i];
    end
    for (genvar c = 0; c < 4; c++) begin : g_class
      assign class_members[c][i] = entry_class[i] == 2'(c);
    end
  end

  // CANDIDATES BY AGE
  logic [WINDOW-1:0]                    queued;
  logic [WINDOW-1:0]                    occupied;       // thermometer over positions
  logic [POSITIONS-1:0]                 candidate_valid;
  logic [POSITIONS-1:0]                 candidate_data;
  logic [POSITIONS-1:0][WINDOW-1:0]     candidate_entry;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      queued[i] = |position[i];
    end
    for (int k = 0; k < WINDOW; k++) begin
      occupied[k] = |entry_at[k];
    end
    for (int k = 0; k < POSITIONS; k++) begin
      candidate_entry[k] = entry_at[k];
      candidate_data[k] = |(entry_at[k] & entry_has_data);
      candidate_valid[k] = occupied[k];
    end
  end

  // HEADER SLOT WHILE DATA IS PENDING
  // Slot 0 of a flit that continues a data chunk takes the oldest header-only message whose class has
  // nothing older waiting. The search is done a cycle ahead for each prefix the current beat can remove and
  // held in pass_held. Only the entry written in the last cycle is checked in the cycle of use, which keeps
  // the search off the plan loop. A beat that passes or places four headers is never followed by beat 0,
  // so pass_held is simply cleared after it.
  logic [WINDOW-1:0]       fresh_entry;                 // written at the last edge
  logic [WINDOW-1:0]       pass_held;
  logic [WINDOW-1:0]       beyond_held;                 // entries younger than pass_held
  logic                    pass_held_any;
  logic [3:0][WINDOW-1:0]  pass_after;
  logic [3:0][WINDOW-1:0]  beyond_after;
  logic [3:0]              pass_after_any;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [WINDOW-1:0] survivor;
      logic [WINDOW-1:0] class_head;
      logic [WINDOW-1:0] first_head;
      logic [WINDOW-1:0] behind_first;
      for (int i = 0; i < WINDOW; i++) begin
        survivor[i] = |(position[i] & ({WINDOW{1'b1}} << n));
      end
      for (int i = 0; i < WINDOW; i++) begin
        class_head[i] = survivor[i] & !entry_has_data[i]
                      & !(|(survivor & older_than[i] & class_members[entry_class[i]]));
      end
      for (int i = 0; i < WINDOW; i++) begin
        first_head[i] = class_head[i] & !(|(class_head & older_than[i]));
      end
      for (int i = 0; i < WINDOW; i++) begin
        behind_first[i] = |(first_head & older_than[i]);
      end
      pass_after[n] = first_head;
      beyond_after[n] = behind_first;
      pass_after_any[n] = |class_head;
    end
  end

  logic              fresh_has_data;
  logic [1:0]        fresh_class;
  logic              fresh_blocked;
  logic              pass_any;
  logic [WINDOW-1:0] pass_entry;
  logic [WINDOW-1:0] beyond_pass;

  always_comb begin
    fresh_has_data = 1'b0;
    fresh_class = 2'd0;
    for (int i = 0; i < WINDOW; i++) begin
      fresh_has_data |= fresh_entry[i] & entry_has_data[i];
      fresh_class |= {2{fresh_entry[i]}} & entry_class[i];
    end
    fresh_blocked = fresh_has_data | (|(queued & ~fresh_entry & class_members[fresh_class]));
    pass_any = pass_held_any | (|fresh_entry) & !fresh_blocked;
    pass_entry = pass_held_any ? pass_held : fresh_entry;
    beyond_pass = pass_held_any ? beyond_held | fresh_entry : '0;
  end

  // SLOT PLAN
  // A beat places a prefix of the age order: after its leading data quarters it takes candidates 0, 1, ...
  // until one has data, the beat ends or the flit holds four headers. Only slot 0 can pass an older
  // message, and then candidate 0 is the only other header the beat can take.
  logic                                 start_payload;
  logic                                 beat_planned;
  logic                                 advance;
  logic                                 control;
  logic [1:0]                           beat;
  logic [2:0]                           headers;
  logic [2:0]                           header_total;
  int                                   slot_count;
  int                                   first_generic;
  int                                   remaining;
  int                                   data_lead;
  int                                   run_start;
  logic                                 header_slot;
  logic                                 slot0_run;
  logic                                 passing;
  int                                   room;
  int                                   budget;
  logic [4:1]                           chain_ge;
  logic [4:1]                           placed_ge;
  logic [4:0]                           placed_is;
  int                                   placed;
  logic                                 last_has_data;
  logic [WINDOW-1:0]                    last_entry;
  int                                   last_position;
  logic [POSITIONS-1:0][1:0]            slot_kind;
  logic [POSITIONS-1:0][WINDOW-1:0]     slot_entry;
  logic [POSITIONS-1:0][1:0]            slot_quarter;
  logic [WINDOW-1:0]                    slot_release;
  logic                                 data_pending;
  logic [WINDOW-1:0]                    data_entry;
  logic [1:0]                           data_quarter;

  always_comb begin
    start_payload = payload_allowed & (occupied[0] | pending);
    beat_planned = flit_active | start_payload | lc_owed;
    advance = plan_load & beat_planned;
    control = flit_active ? flit_control : !start_payload;
    beat = flit_active ? next_beat : 2'd0;
    headers = flit_active ? header_count : 3'd0;

    // layout of the beat
    slot_count = beat == 2'd3 ? POSITIONS - 1 : POSITIONS;
    first_generic = beat == 2'd0 ? 1 : 0;
    remaining = pending ? 4 - int'(pending_quarter) : 0;
    data_lead = control ? 0 : (remaining < slot_count - first_generic ? remaining : slot_count - first_generic);
    run_start = first_generic + data_lead;
    header_slot = beat == 2'd0 && !control && !lc_owed;
    slot0_run = header_slot && !(pending && candidate_data[0]);
    passing = header_slot && pending && candidate_data[0] && pass_any;
    room = control ? 0 : slot_count - run_start + int'(slot0_run);
    budget = 4 - int'(headers);

    // headers placed
    chain_ge[1] = candidate_valid[0];
    for (int k = 2; k <= 4; k++) begin
      chain_ge[k] = chain_ge[k-1] & candidate_valid[k-1] & !candidate_data[k-2];
    end
    for (int k = 1; k <= 4; k++) begin
      placed_ge[k] = chain_ge[k] && room >= k && budget >= k;
    end
    placed_is[0] = !placed_ge[1];
    for (int k = 1; k <= 4; k++) begin
      placed_is[k] = placed_ge[k] & (k == 4 ? 1'b1 : !placed_ge[k+1]);
    end
    placed = int'(placed_ge[1]) + int'(placed_ge[2]) + int'(placed_ge[3]) + int'(placed_ge[4]);

    last_has_data = 1'b0;
    last_entry = '0;
    for (int k = 0; k < POSITIONS; k++) begin
      if (placed_is[k+1]) begin
        last_has_data = candidate_data[k];
        last_entry = candidate_entry[k];
      end
    end
    last_position = slot0_run && placed == 1 ? 0 : run_start + placed - 1 - int'(slot0_run);

    // slots
    slot_release = '0;
    for (int s = 0; s < POSITIONS; s++) begin
      int run;
      run = s - run_start + int'(slot0_run);
      slot_kind[s] = SLOT_EMPTY;
      slot_entry[s] = '0;
      slot_quarter[s] = 2'd0;
      if (s < slot_count) begin
        if (beat == 2'd0 && s == 0) begin
          if (control || lc_owed) begin
            slot_kind[s] = SLOT_LINK_CONTROL;
          end else if (slot0_run && placed >= 1) begin
            slot_kind[s] = SLOT_MESSAGE;
            slot_entry[s] = candidate_entry[0];
          end else if (passing) begin
            slot_kind[s] = SLOT_MESSAGE;
            slot_entry[s] = pass_entry;
          end
        end else if (s - first_generic < data_lead) begin
          slot_kind[s] = SLOT_DATA;
          slot_entry[s] = pending_entry;
          slot_quarter[s] = pending_quarter + 2'(s - first_generic);
        end else if (run < placed) begin
          slot_kind[s] = SLOT_MESSAGE;
          slot_entry[s] = candidate_entry[run];
        end else if (last_has_data) begin
          slot_kind[s] = SLOT_DATA;
          slot_entry[s] = last_entry;
          slot_quarter[s] = 2'(s - last_position - 1);
        end
      end
    end

    // entries leaving the window with this beat
    for (int k = 0; k < POSITIONS; k++) begin
      if (k < placed && !candidate_data[k]) begin
        slot_release |= candidate_entry[k];
      end
    end
    if (passing) begin
      slot_release |= pass_entry;
    end
    if (pending && !control && remaining <= data_lead) begin
      slot_release |= pending_entry;
    end

    // state after the beat
    data_pending = pending;
    data_entry = pending_entry;
    data_quarter = pending_quarter;
    if (last_has_data) begin
      data_pending = 1'b1;
      data_entry = last_entry;
      data_quarter = 2'(slot_count - 1 - last_position);
    end else if (pending && !control) begin
      data_pending = remaining > data_lead;
      data_quarter = pending_quarter + 2'(data_lead);
    end
    header_total = headers + 3'(placed) + 3'(passing);
  end

  // QUEUE UPDATE
  // An entry moves up by the number of older entries placed in this beat. The passed entry leaves from the
  // middle, so the entries behind it move one further. The write target is free and has no position, so the
  // late handshake only ORs in its new position.
  logic [WINDOW-1:0][WINDOW-1:0] position_next;
  logic [5:0]                    removed_is;
  logic [WINDOW-1:0]             new_position;

  always_comb begin
    removed_is = '0;
    if (!advance) begin
      removed_is[0] = 1'b1;
    end else if (passing) begin
      removed_is[5:1] = placed_is;
    end else begin
      removed_is[4:0] = placed_is;
    end

    new_position = '0;
    for (int r = 0; r <= 5; r++) begin
      for (int k = 0; k < WINDOW; k++) begin
        if (removed_is[r] && (k + r >= WINDOW || !occupied[k + r])
            && (k == 0 || k + r <= WINDOW && occupied[k + r - 1])) begin
          new_position[k] = 1'b1;
        end
      end
    end

    for (int i = 0; i < WINDOW; i++) begin
      logic [4:0] shift_is;
      if (!advance) begin
        shift_is = 5'b00001;
      end else if (passing && beyond_pass[i]) begin
        shift_is = {placed_is[3:0], 1'b0};
      end else begin
        shift_is = placed_is;
      end
      position_next[i] = '0;
      for (int s = 0; s <= 4; s++) begin
        position_next[i] |= {WINDOW{shift_is[s]}} & (position[i] >> s);
      end
      if (advance && passing && pass_entry[i]) begin
        position_next[i] = '0;
      end
      position_next[i] |= {WINDOW{window_write & write_target[i]}} & new_position;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      position <= '0;
      fresh_entry <= '0;
      pass_held <= '0;
      beyond_held <= '0;
      pass_held_any <= 1'b0;
    end else begin
      position <= position_next;
      fresh_entry <= window_write ? write_target : '0;
      pass_held <= '0;
      beyond_held <= '0;
      pass_held_any <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (removed_is[n]) begin
          pass_held <= pass_after[n];
          beyond_held <= beyond_after[n];
          pass_held_any <= pass_after_any[n];
        end
      end
    end
  end

  // AGE MATRIX
  // A new entry is younger than every other, so its column is set and its own row cleared.
  always_ff @(posedge clock) begin
    if (reset) begin
      older <= '0;
    end else if (window_write) begin
      for (int j = 0; j < WINDOW; j++) begin
        older[j] <= write_target[j] ? '0 : older[j] | write_target;
      end
    end
  end

  // PLAN STATE UPDATE
  always_ff @(posedge clock) begin
    if (reset) begin
      flit_active <= 1'b0;
      flit_control <= 1'b0;
      next_beat <= 2'd0;
      header_count <= 3'd0;
      pending <= 1'b0;
      pending_entry <= '0;
      pending_quarter <= 2'd0;
    end else if (advance) begin
      flit_active <= beat != 2'd3;
      flit_control <= control;
      next_beat <= beat + 2'd1;
      header_count <= header_total;
      pending <= data_pending;
      pending_entry <= data_entry;
      pending_quarter <= data_quarter;
    end
  end

  // SELECT DECODE
  logic [POSITIONS-1:0][WINDOW-1:0]      slot_header_select;
  logic [POSITIONS-1:0][WINDOW-1:0][3:0] slot_data_select;
  logic [POSITIONS-1:0]                  slot_link_control;

  always_comb begin
    for (int s = 0; s < POSITIONS; s++) begin
      slot_link_control[s] = slot_kind[s] == SLOT_LINK_CONTROL;
      for (int i = 0; i < WINDOW; i++) begin
        slot_header_select[s][i] = slot_kind[s] == SLOT_MESSAGE && slot_entry[s][i];
        for (int q = 0; q < 4; q++) begin
          slot_data_select[s][i][q] = slot_kind[s] == SLOT_DATA && slot_entry[s][i] && slot_quarter[s] == 2'(q);
        end
      end
    end
  end

  // PLAN REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      plan_valid <= 1'b0;
      plan_beat <= 2'd0;
      plan_control <= 1'b0;
      plan_header_copy <= '0;
      plan_data_copy <= '0;
      plan_link_control <= '0;
      plan_release <= '0;
    end else if (plan_load) begin
      plan_valid <= beat_planned;
      plan_beat <= beat;
      plan_control <= control;
      plan_header_copy <= {COPIES{slot_header_select}};
      plan_data_copy <= {COPIES{slot_data_select}};
      plan_link_control <= slot_link_control;
      plan_release <= slot_release;
    end
  end

  // ENTRY WRITE
  // The entry under write_target loads the port every cycle, so only its valid bit waits for the handshake.
  logic [WINDOW-1:0] free_after;
  logic [WINDOW-1:0] target_written;
  logic [WINDOW-1:0] target_kept;

  always_comb begin
    free_after = ~entry_valid | release_entry;
    target_written = '0;
    target_kept = '0;
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if (free_after[i] && !write_target[i]) begin
        target_written = '0;
        target_written[i] = 1'b1;
      end
      if (free_after[i]) begin
        target_kept = '0;
        target_kept[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_target <= WINDOW'(1);
      entry_valid <= '0;
    end else begin
      write_target <= window_write ? target_written : target_kept;
      entry_valid <= entry_valid & ~release_entry | (window_write ? write_target : '0);
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (write_target[i]) begin
        entry_class[i] <= fab_tx_class;
        entry_has_data[i] <= fab_tx_has_data;
        entry_header[i] <= fab_tx_header[127:MH_TAG_BITS];
        entry_data[i] <= fab_tx_data;
      end
    end
  end

  // FREE COUNT
  // Both sums are formed before the late handshake selects one.
  logic [FREE_BITS-1:0] free_released;
  logic [FREE_BITS-1:0] free_written;

  always_comb begin
    free_released = window_free;
    for (int i = 0; i < WINDOW; i++) begin
      free_released = free_released + FREE_BITS'(release_entry[i]);
    end
    free_written = free_released - FREE_BITS'(1);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      window_free <= FREE_BITS'(WINDOW);
    end else begin
      window_free <= window_write ? free_written : free_released;
    end
  end

  // SLOT SOURCES
  logic [WINDOW-1:0][SLOT_BITS-1:0] header_word;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      header_word[i] = {entry_header[i], entry_has_data[i], entry_class[i], SLOT_MESSAGE};
    end
  end

  // SLOT DATA MUX
  // One multiplexer per 32-bit group of a slot, each on its own copy of the selects.
  logic [POSITIONS-1:0][SLOT_BITS-1:0] slot_value;
  logic [POSITIONS-1:0][COPIES-1:0][COPY_BITS-1:0] slot_part;

  for (genvar s = 0; s < POSITIONS; s++) begin : g_position
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      always_comb begin
        logic [3:0][SLOT_BITS-1:0] chunk;
        slot_part[s][c] = '0;
        for (int i = 0; i < WINDOW; i++) begin
          chunk = entry_data[i];
          if (plan_header_copy[c][s][i]) begin
            slot_part[s][c] |= header_word[i][COPY_BITS*c +: COPY_BITS];
          end
          for (int q = 0; q < 4; q++) begin
            if (plan_data_copy[c][s][i][q]) begin
              slot_part[s][c] |= chunk[q][COPY_BITS*c +: COPY_BITS];
            end
          end
        end
        if (c == 0 && plan_link_control[s]) begin
          slot_part[s][c][1:0] = SLOT_LINK_CONTROL;
        end
      end
    end

    assign slot_value[s] = slot_part[s];
  end

  // BEAT LANES
  logic [BEAT_BITS-1:0]    beat_next;
  logic [8*TAIL_BYTES-1:0] tail_next;
  logic [15:0]             flit_header;

  always_comb begin
    flit_header = '0;
    flit_header[FH_TYPE_BIT] = plan_control;
  end

  for (genvar lane = 0; lane < BEAT_BYTES; lane++) begin : g_lane
    localparam int POSITION = lane_position(lane);
    localparam int OFFSET = lane_offset(lane);

    if (POSITION == POSITIONS) begin : g_head
      assign beat_next[8*lane +: 8] = plan_beat == 2'd0 ? flit_header[8*OFFSET +: 8]
                                                       : beat_tail[8*OFFSET +: 8];
    end else begin : g_slot
      assign beat_next[8*lane +: 8] = slot_value[POSITION][8*OFFSET +: 8];
    end
  end

  assign tail_next = slot_value[POSITIONS-1][SLOT_BITS-1 -: 8*TAIL_BYTES];

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
      beat_control <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= plan_valid;
      beat_index <= plan_beat;
      beat_control <= plan_control;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_load && plan_valid) begin
      beat_data <= beat_next;
      beat_tail <= tail_next;
    end
  end

  // tx_replay fills in the link-control header and pulses lc_sent as beat 0 enters the output stage.
  assign lc_sent = 1'b0;

  assign idle = !(|entry_valid) && !pending && !flit_active && !plan_valid && !beat_valid;

endmodule
