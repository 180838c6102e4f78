// Event distributor

module txs_distributor #(
  parameter int NUM_SLICES = 6
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         core_rst_pin_n,
  input  logic                         core_run,
  input  logic                         scan_en,

  input  logic                         ack0_valid,
  output logic                         ack0_ready,
  input  logic [95:0]                  ack0_data,
  input  logic                         ack1_valid,
  output logic                         ack1_ready,
  input  logic [95:0]                  ack1_data,
  input  logic                         db_valid,
  output logic                         db_ready,
  input  logic [63:0]                  db_data,

  output logic                         lane0_valid,
  output logic [96:0]                  lane0_event,
  output logic                         lane1_valid,
  output logic [96:0]                  lane1_event,
  input  logic [2*NUM_SLICES-1:0]      slice_credit,
  output logic                         core_ready,

  output logic [1:0]                   ack_accept,
  output logic                         db_accept,
  output logic [1:0]                   drop_count,
  output logic [1:0]                   accept_valid,
  output logic [23:0]                  accept_conn,
  output logic [63:0]                  accept_edge,

  input  logic [NUM_SLICES-1:0]        cand_valid,
  input  logic [9*NUM_SLICES-1:0]      cand_conn,
  output logic                         window_hit,
  output logic [31:0]                  window_edge
);

  // Each slice queue holds 16 events. With 8, a slice whose updates fell behind for a while filled
  // its queue, and the staging FIFO's head then waited on it while events for other slices stood
  // behind (59 cycles in the 4,000-cycle window of the sustained workload).
  localparam int QD = 16;
  localparam int QW = $clog2(QD);
  localparam int ENTRIES = QD * NUM_SLICES;

  // Reduce a slice number below 2 * NUM_SLICES to a slice
  function automatic logic [2:0] wrap_slice(input logic [3:0] value);
    return (value >= 4'(NUM_SLICES)) ? 3'(value - 4'(NUM_SLICES)) : value[2:0];
  endfunction

  // Return the newest match of a circular buffer as a one-hot vector.
  // Entries below the write pointer are newer than the rest, and within each part
  // the higher index is newer, so the highest set bit of {recent, all} is the newest.
  function automatic logic [7:0] newest_entry(input logic [7:0] recent, input logic [7:0] all);
    logic [15:0] order;
    logic [15:0] result;
    logic        found;
    order  = {recent, all};
    result = '0;
    found  = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      if (!found && order[i]) begin
        result[i] = 1'b1;
        found     = 1'b1;
      end
    end
    return result[15:8] | result[7:0];
  endfunction

  // Newest match of a slice queue, as newest_entry
  function automatic logic [QD-1:0] newest_queue(input logic [QD-1:0] recent, input logic [QD-1:0] all);
    logic [2*QD-1:0] order;
    logic [2*QD-1:0] result;
    logic            found;
    order  = {recent, all};
    result = '0;
    found  = 1'b0;
    for (int i = 2*QD-1; i >= 0; i--) begin
      if (!found && order[i]) begin
        result[i] = 1'b1;
        found     = 1'b1;
      end
    end
    return result[2*QD-1:QD] | result[QD-1:0];
  endfunction

  function automatic logic [QD-1:0] below_queue(input logic [QW-1:0] write_ptr);
    logic [QD-1:0] result;
    for (int i = 0; i < QD; i++) begin
      result[i] = QW'(i) < write_ptr;
    end
    return result;
  endfunction

  // Mark the entries below a write pointer
  function automatic logic [7:0] below(input logic [2:0] write_ptr);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = 3'(i) < write_ptr;
    end
    return result;
  endfunction

  // ACK fields used by the window gate: {ack, rwnd}
  function automatic logic [47:0] ack_raw(input logic [95:0] word);
    return {word[47:16], word[87:72]};
  endfunction

  // Pin registers
  logic        ack0_ready_q;
  logic        ack1_ready_q;
  logic        db_ready_q;
  logic [1:0]  ack_pin_valid;
  logic [95:0] ack_pin_data [2];
  logic        db_pin_valid;
  logic [63:0] db_pin_data;

  // Staging FIFO in acceptance order
  logic [96:0] stage_entry [8];
  logic [7:0]  stage_entry_valid;
  logic [2:0]  stage_wr;
  logic [2:0]  stage_rd;
  logic [3:0]  stage_count;
  logic [7:0]  stage_load;
  logic [1:0]  stage_source [8];
  logic [7:0]  stage_clk;
  logic [96:0] source_event [3];
  logic [2:0]  source_valid;
  logic [2:0]  source_slot [3];
  logic [1:0]  pin_count;

  // Input lanes
  logic        lane_in_valid [2];
  logic [96:0] lane_in_event [2];
  logic [96:0] head_event [2];
  logic [1:0]  head_valid;
  logic [2:0]  head_slice [2];
  logic [1:0]  head_absent;
  logic [QW:0] room [NUM_SLICES];
  logic [NUM_SLICES-1:0] room_one;
  logic [NUM_SLICES-1:0] room_two;
  logic        go0;
  logic        go1;
  logic [1:0]  pop_count;

  // Per-slice queues; bits 2:0 of an entry are its slice and are not stored
  logic [93:0] entry [ENTRIES];
  logic [ENTRIES-1:0] entry_visible;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_take;
  logic [93:0] port_data [NUM_SLICES][2];
  logic [QW-1:0] queue_wr [NUM_SLICES];
  logic [QW-1:0] queue_rd [NUM_SLICES];
  logic [QW:0] queue_occupancy [NUM_SLICES];
  logic [QW:0] queue_avail [NUM_SLICES];
  logic [NUM_SLICES-1:0] write0;
  logic [NUM_SLICES-1:0] write1;

  // Spine arbiter and lanes
  logic [2:0]  credit_count [NUM_SLICES];
  logic [1:0]  credit_in_q [NUM_SLICES];
  logic [NUM_SLICES-1:0] slice_up;
  logic [NUM_SLICES-1:0] eligible;
  logic [NUM_SLICES-1:0] pick0;
  logic [NUM_SLICES-1:0] pick1;
  logic [NUM_SLICES-1:0] picked;
  logic [NUM_SLICES-1:0] taken;
  logic [2:0]  arbiter_ptr;
  logic        found_first;
  logic        found_second;
  logic [2:0]  first_slice;
  logic [2:0]  second_slice;
  logic [NUM_SLICES-1:0] take_slice [2];
  logic [QD-1:0] head_select [NUM_SLICES];
  logic [93:0] queue_head [NUM_SLICES];
  logic [96:0] take_event [2];
  logic [1:0]  s1_valid;
  logic [96:0] s1_event [2];
  logic [1:0]  s2_valid;
  logic [96:0] s2_event [2];

  // Window probe
  localparam int SPINE_DEPTH = 5;
  logic        probe_next_valid;
  logic [11:0] probe_next_conn;
  logic        probe_valid;
  logic [11:0] probe_conn;
  logic [1:0]  history_valid [1:SPINE_DEPTH-1];
  logic [59:0] history_fields [1:SPINE_DEPTH-1][2];
  logic [7:0]  stage_match;
  logic [1:0]  lane_match;
  logic [ENTRIES-1:0] queue_match;
  logic [1:0]  spine_match [SPINE_DEPTH];
  logic [7:0]  stage_pick;
  logic [ENTRIES-1:0] queue_pick;
  logic [7:0]  stage_select;
  logic [ENTRIES-1:0] queue_select;
  logic        near_select;
  logic [47:0] near_raw;
  logic        picked_hit;
  logic [47:0] picked_raw;
  logic [47:0] window_raw;

  // Ready control
  logic [1:0]  ready_turn;
  logic [4:0]  stage_after;
  logic [1:0]  ready_count;
  logic [5:0]  space_raw;
  logic [1:0]  space;
  logic [2:0]  allow;
  logic [2:0]  offer_q;
  logic [1:0]  rank [3];
  logic [1:0]  next_turn;
  logic [2:0]  allow_two;
  logic [2:0]  allow_one;
  logic [1:0]  turn_two;
  logic [1:0]  turn_one;

  // Register the three streams at the pins; data loads every cycle
  always_ff @(posedge core_clk) begin
    ack_pin_data[0] <= ack0_data;
    ack_pin_data[1] <= ack1_data;
    db_pin_data     <= db_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_pin_valid <= '0;
      db_pin_valid  <= 1'b0;
    end
    else begin
      ack_pin_valid <= {ack1_valid && ack1_ready_q, ack0_valid && ack0_ready_q};
      db_pin_valid  <= db_valid && db_ready_q;
    end
  end

  // Write the pin registers into the staging FIFO in the order ack0, ack1, db
  assign source_event[0] = {1'b0, ack_pin_data[0]};
  assign source_event[1] = {1'b0, ack_pin_data[1]};
  assign source_event[2] = {1'b1, 32'd0, db_pin_data};
  assign source_valid    = {db_pin_valid, ack_pin_valid};
  assign source_slot[0]  = stage_wr;
  assign source_slot[1]  = stage_wr + 3'(ack_pin_valid[0]);
  assign source_slot[2]  = stage_wr + 3'(ack_pin_valid[0]) + 3'(ack_pin_valid[1]);
  assign pin_count       = 2'(ack_pin_valid[0]) + 2'(ack_pin_valid[1]) + 2'(db_pin_valid);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stage_load[i]   = 1'b0;
      stage_source[i] = 2'd0;
      for (int k = 0; k < 3; k++) begin
        if (source_valid[k] && source_slot[k] == 3'(i)) begin
          stage_load[i]   = 1'b1;
          stage_source[i] = 2'(k);
        end
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_stage
    txs_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .clk_out     (stage_clk[i])
    );

    logic [96:0] value;

    always_ff @(posedge stage_clk[i]) begin
      value <= source_event[stage_source[i]];
    end

    assign stage_entry[i] = value;
  end

  // Take the two oldest staged events onto the input lanes, in order
  assign head_event[0] = stage_entry[stage_rd];
  assign head_event[1] = stage_entry[stage_rd + 3'd1];
  assign head_valid    = {stage_entry_valid[stage_rd + 3'd1], stage_entry_valid[stage_rd]};

  // Drop events of absent slices at this point
  for (genvar k = 0; k < 2; k++) begin : g_head
    assign head_slice[k]  = head_event[k][2:0];
    assign head_absent[k] = 4'(head_slice[k]) >= 4'(NUM_SLICES);
  end

  // Find room per queue, counting lane events not yet written
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      room[s] = (QW+1)'(QD) - queue_occupancy[s]
              - (QW+1)'(lane_in_valid[0] && lane_in_event[0][2:0] == 3'(s))
              - (QW+1)'(lane_in_valid[1] && lane_in_event[1][2:0] == 3'(s));
      room_one[s] = room[s] >= (QW+1)'(1);
      room_two[s] = room[s] >= (QW+1)'(2);
    end
  end

  always_comb begin
    logic one0;
    logic one1;
    logic two1;
    one0 = 1'b0;
    one1 = 1'b0;
    two1 = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (head_slice[0] == 3'(s)) begin
        one0 = room_one[s];
      end
      if (head_slice[1] == 3'(s)) begin
        one1 = room_one[s];
        two1 = room_two[s];
      end
    end
    go0 = head_valid[0] && (head_absent[0] || one0);
    go1 = go0 && head_valid[1] && (head_absent[1] || ((head_slice[1] == head_slice[0]) ? two1 : one1));
  end

  assign pop_count = 2'(go0) + 2'(go1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_wr          <= '0;
      stage_rd          <= '0;
      stage_count       <= '0;
      stage_entry_valid <= '0;
    end
    else begin
      stage_wr    <= stage_wr + 3'(pin_count);
      stage_rd    <= stage_rd + 3'(pop_count);
      stage_count <= stage_count + 4'(pin_count) - 4'(pop_count);
      for (int i = 0; i < 8; i++) begin
        if (stage_load[i]) begin
          stage_entry_valid[i] <= 1'b1;
        end
        else if ((go0 && stage_rd == 3'(i)) || (go1 && stage_rd + 3'd1 == 3'(i))) begin
          stage_entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_in_valid[0] <= 1'b0;
      lane_in_valid[1] <= 1'b0;
      drop_count       <= '0;
    end
    else begin
      lane_in_valid[0] <= go0 && !head_absent[0];
      lane_in_valid[1] <= go1 && !head_absent[1];
      drop_count       <= 2'(go0 && head_absent[0]) + 2'(go1 && head_absent[1]);
    end
  end

  always_ff @(posedge core_clk) begin
    lane_in_event[0] <= head_event[0];
    lane_in_event[1] <= head_event[1];
  end

  // Write each input lane into the queue of its slice, lane 0 first.
  // Even entries load from write port 0 and odd entries from port 1. Two writes in a
  // cycle land in adjacent entries, so each port needs one lane mux per slice, not per entry.
  always_comb begin
    entry_load = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [QW-1:0] slot1;
      write0[s] = lane_in_valid[0] && lane_in_event[0][2:0] == 3'(s);
      write1[s] = lane_in_valid[1] && lane_in_event[1][2:0] == 3'(s);
      slot1     = queue_wr[s] + QW'(write0[s]);
      for (int p = 0; p < 2; p++) begin
        port_data[s][p] = (write1[s] && slot1[0] == 1'(p)) ? lane_in_event[1][96:3] : lane_in_event[0][96:3];
      end
      for (int i = 0; i < QD; i++) begin
        entry_load[QD*s + i] = (write0[s] && queue_wr[s] == QW'(i)) || (write1[s] && slot1 == QW'(i));
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    txs_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .clk_out     (entry_clk[e])
    );

    logic [93:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= port_data[e / QD][e % 2];
    end

    assign entry[e] = value;
  end

  // Pick up to two heads of different slices with credit, round robin.
  // A credit counts in the cycle its register loads, a cycle before the counter.
  always_comb begin
    logic [15:0]             doubled;
    logic [NUM_SLICES-1:0]   rotated;
    logic [NUM_SLICES-1:0]   rest;
    logic [2:0]              first;
    logic [2:0]              second;

    for (int s = 0; s < NUM_SLICES; s++) begin
      eligible[s] = queue_avail[s] != '0 && (credit_count[s] != 3'd0 || credit_in_q[s] != 2'b00);
    end
    doubled = 16'({eligible, eligible});
    for (int j = 0; j < NUM_SLICES; j++) begin
      rotated[j] = doubled[4'(arbiter_ptr) + 4'(j)];
    end

    first       = '0;
    found_first = 1'b0;
    for (int j = NUM_SLICES - 1; j >= 0; j--) begin
      if (rotated[j]) begin
        first       = 3'(j);
        found_first = 1'b1;
      end
    end
    rest        = rotated;
    rest[first] = 1'b0;
    second       = '0;
    found_second = 1'b0;
    for (int j = NUM_SLICES - 1; j >= 0; j--) begin
      if (rest[j] && found_first) begin
        second       = 3'(j);
        found_second = 1'b1;
      end
    end

    first_slice  = wrap_slice(4'(first) + 4'(arbiter_ptr));
    second_slice = wrap_slice(4'(second) + 4'(arbiter_ptr));
    for (int s = 0; s < NUM_SLICES; s++) begin
      pick0[s] = found_first && first_slice == 3'(s);
      pick1[s] = found_second && second_slice == 3'(s);
    end
  end

  assign picked = pick0 | pick1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arbiter_ptr   <= '0;
      take_slice[0] <= '0;
      take_slice[1] <= '0;
    end
    else begin
      if (found_second) begin
        arbiter_ptr <= wrap_slice(4'(second_slice) + 4'd1);
      end
      else if (found_first) begin
        arbiter_ptr <= wrap_slice(4'(first_slice) + 4'd1);
      end
      take_slice[0] <= pick0;
      take_slice[1] <= pick1;
    end
  end

  // Decode each read pointer a cycle ahead, so the picked head is selected from flops
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < QD; i++) begin
        head_select[s][i] <= queue_rd[s] == QW'(i);
      end
    end
  end

  assign taken = take_slice[0] | take_slice[1];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      queue_head[s] = '0;
      for (int i = 0; i < QD; i++) begin
        queue_head[s] = queue_head[s] | (head_select[s][i] ? entry[QD*s + i] : 94'd0);
        entry_take[QD*s + i] = taken[s] && head_select[s][i];
      end
    end
  end

  // Keep queue pointers and counts; an entry stays visible until its lane register loads
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_visible <= '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        queue_wr[s]        <= '0;
        queue_rd[s]        <= '0;
        queue_occupancy[s] <= '0;
        queue_avail[s]     <= '0;
      end
    end
    else begin
      entry_visible <= (entry_visible & ~entry_take) | entry_load;
      for (int s = 0; s < NUM_SLICES; s++) begin
        queue_wr[s]        <= queue_wr[s] + QW'(write0[s]) + QW'(write1[s]);
        queue_rd[s]        <= queue_rd[s] + QW'(picked[s]);
        queue_occupancy[s] <= queue_occupancy[s] + (QW+1)'(write0[s]) + (QW+1)'(write1[s]) - (QW+1)'(taken[s]);
        queue_avail[s]     <= queue_avail[s] + (QW+1)'(write0[s]) + (QW+1)'(write1[s]) - (QW+1)'(picked[s]);
      end
    end
  end

  // Drive the spine lanes through two register stages
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= '0;
      s2_valid <= '0;
    end
    else begin
      s1_valid <= {|take_slice[1], |take_slice[0]};
      s2_valid <= s1_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      take_event[k] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        take_event[k] = take_event[k] | (take_slice[k][s] ? {queue_head[s], 3'(s)} : 97'd0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    s1_event[0] <= take_event[0];
    s1_event[1] <= take_event[1];
    s2_event[0] <= s1_event[0];
    s2_event[1] <= s1_event[1];
  end

  assign lane0_valid = s2_valid[0];
  assign lane0_event = s2_event[0];
  assign lane1_valid = s2_valid[1];
  assign lane1_event = s2_event[1];

  // Count credits; each slice returns its four after its sweep
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      credit_in_q[s] <= slice_credit[2*s +: 2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_up   <= '0;
      core_ready <= 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        credit_count[s] <= '0;
      end
    end
    else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        credit_count[s] <= credit_count[s] + 3'(credit_in_q[s][0]) + 3'(credit_in_q[s][1]) - 3'(picked[s]);
        if (credit_count[s] == 3'd4) begin
          slice_up[s] <= 1'b1;
        end
      end
      core_ready <= &slice_up;
    end
  end

  // Raise as many ready outputs as the staging FIFO can surely take; the ranks below pick them
  assign stage_after = 5'(stage_count) + 5'(pin_count) - 5'(pop_count);
  assign ready_count = 2'(ack0_ready_q) + 2'(ack1_ready_q) + 2'(db_ready_q);
  assign space_raw   = 6'd8 - 6'(stage_after) - 6'(ready_count);
  assign space       = space_raw[5] ? 2'd0 : (space_raw >= 6'd3 ? 2'd3 : space_raw[1:0]);

  // Rank each stream by what its last cycle showed: an offer held without ready is sure to be
  // there (3), an ACK stream that was valid and taken is likely to offer again (2), as is, less
  // often, the doorbell stream (1), and a stream seen idle ranks 0. When the FIFO has room for
  // only one or two, the readies go to the highest ranks, so that in saturation each ready meets
  // an offer and the block takes as many events as it drains. A tie goes by the turn, which moves
  // only on a tie. The choices for room of one and of two come from registers alone, and the room
  // only selects between them.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offer_q <= '0;
    end
    else begin
      offer_q <= {db_valid, ack1_valid, ack0_valid};
    end
  end

  always_comb begin
    logic [2:0] ready_vec;
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] lows;
    logic [1:0] highs;
    logic       done_one;
    logic       done_two;
    int         k;
    ready_vec = {db_ready_q, ack1_ready_q, ack0_ready_q};
    for (int i = 0; i < 3; i++) begin
      rank[i] = (offer_q[i] && !ready_vec[i]) ? 2'd3 : !offer_q[i] ? 2'd0 : (i == 2) ? 2'd1 : 2'd2;
    end
    low  = rank[0];
    high = rank[0];
    for (int i = 1; i < 3; i++) begin
      if (rank[i] < low) low = rank[i];
      if (rank[i] > high) high = rank[i];
    end
    lows  = '0;
    highs = '0;
    for (int i = 0; i < 3; i++) begin
      lows  = lows + 2'(rank[i] == low);
      highs = highs + 2'(rank[i] == high);
    end

    // Room for two: leave out the lowest rank; of a tie, the stream last in turn order, which
    // then heads the order
    allow_two = 3'b111;
    turn_two  = ready_turn;
    done_two  = 1'b0;
    for (int j = 2; j >= 0; j--) begin
      k = (32'(ready_turn) + j) % 3;
      if (!done_two && rank[k] == low) begin
        allow_two[k] = 1'b0;
        if (lows > 2'd1) turn_two = 2'(k);
        done_two = 1'b1;
      end
    end

    // Room for one: take the highest rank; of a tie, the stream first in turn order, which then
    // goes last
    allow_one = 3'b000;
    turn_one  = ready_turn;
    done_one  = 1'b0;
    for (int j = 0; j < 3; j++) begin
      k = (32'(ready_turn) + j) % 3;
      if (!done_one && rank[k] == high) begin
        allow_one[k] = 1'b1;
        if (highs > 2'd1) turn_one = (k == 2) ? 2'd0 : 2'(k + 1);
        done_one = 1'b1;
      end
    end
  end

  always_comb begin
    case (space)
      2'd3: begin
        allow     = 3'b111;
        next_turn = ready_turn;
      end
      2'd2: begin
        allow     = allow_two;
        next_turn = turn_two;
      end
      2'd1: begin
        allow     = allow_one;
        next_turn = turn_one;
      end
      default: begin
        allow     = 3'b000;
        next_turn = ready_turn;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_turn <= '0;
    end
    else begin
      ready_turn <= next_turn;
    end
  end

  // Hold the ready outputs low from the edge that samples the reset pin until the sweep is done
  always_ff @(posedge core_clk) begin
    if (!core_rst_pin_n || !core_run || !core_rst_n) begin
      ack0_ready_q <= 1'b0;
      ack1_ready_q <= 1'b0;
      db_ready_q   <= 1'b0;
    end
    else begin
      ack0_ready_q <= core_ready && allow[0];
      ack1_ready_q <= core_ready && allow[1];
      db_ready_q   <= core_ready && allow[2];
    end
  end

  assign ack0_ready = ack0_ready_q;
  assign ack1_ready = ack1_ready_q;
  assign db_ready   = db_ready_q;

  // Status pulses
  assign ack_accept = ack_pin_valid;
  assign db_accept  = db_pin_valid;

  // Register the accepted ACKs with their window edges for the selector's skid buffer
  // The adder stands in front of this register, so the bus to the east strip leaves straight from flops.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accept_valid <= '0;
    end
    else begin
      accept_valid <= ack_pin_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      accept_conn[12*k +: 12] <= ack_pin_data[k][11:0];
      accept_edge[32*k +: 32] <= ack_pin_data[k][47:16] + {8'd0, ack_pin_data[k][87:72], 8'd0};
    end
  end

  // Register the candidate's connection as it leaves its slice port
  always_comb begin
    probe_next_valid = |cand_valid;
    probe_next_conn  = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      probe_next_conn = probe_next_conn | (cand_valid[s] ? {cand_conn[9*s +: 9], 3'(s)} : 12'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      probe_valid <= 1'b0;
    end
    else begin
      probe_valid <= probe_next_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    probe_conn <= probe_next_conn;
  end

  // Keep four cycles of spine history behind the first spine register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 1; k < SPINE_DEPTH; k++) begin
        history_valid[k] <= '0;
      end
    end
    else begin
      for (int lane = 0; lane < 2; lane++) begin
        history_valid[1][lane] <= s1_valid[lane] && !s1_event[lane][96];
      end
      for (int k = 2; k < SPINE_DEPTH; k++) begin
        history_valid[k] <= history_valid[k-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      history_fields[1][lane] <= {s1_event[lane][11:0], ack_raw(s1_event[lane][95:0])};
      for (int k = 2; k < SPINE_DEPTH; k++) begin
        history_fields[k][lane] <= history_fields[k-1][lane];
      end
    end
  end

  // Compare the probe with every ACK still on its way to the slices
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stage_match[i] = probe_valid && stage_entry_valid[i] && !stage_entry[i][96]
                    && stage_entry[i][11:0] == probe_conn;
    end

    for (int k = 0; k < 2; k++) begin
      lane_match[k] = probe_valid && lane_in_valid[k] && !lane_in_event[k][96]
                   && lane_in_event[k][11:0] == probe_conn;
    end

    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < QD; i++) begin
        queue_match[QD*s + i] = probe_valid && probe_conn[2:0] == 3'(s) && entry_visible[QD*s + i]
                             && !entry[QD*s + i][93] && entry[QD*s + i][8:0] == probe_conn[11:3];
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      spine_match[0][lane] = probe_valid && s1_valid[lane] && !s1_event[lane][96]
                          && s1_event[lane][11:0] == probe_conn;
      for (int k = 1; k < SPINE_DEPTH; k++) begin
        spine_match[k][lane] = probe_valid && history_valid[k][lane] && history_fields[k][lane][59:48] == probe_conn;
      end
    end
  end

  // Pick the newest match: staging FIFO, input lanes, queue, then the spine from its first register back
  always_comb begin
    logic       stage_any;
    logic       lane_any;
    logic       queue_any;
    logic       spine_any;
    logic [47:0] lane_raw;
    logic [47:0] spine_raw;

    stage_pick = newest_entry(stage_match & below(stage_wr), stage_match);
    for (int s = 0; s < NUM_SLICES; s++) begin
      queue_pick[QD*s +: QD] = newest_queue(queue_match[QD*s +: QD] & below_queue(queue_wr[s]), queue_match[QD*s +: QD]);
    end

    lane_raw = lane_match[1] ? ack_raw(lane_in_event[1][95:0]) : ack_raw(lane_in_event[0][95:0]);
    spine_raw = '0;
    for (int k = SPINE_DEPTH - 1; k >= 0; k--) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (spine_match[k][lane]) begin
          spine_raw = (k == 0) ? ack_raw(s1_event[lane][95:0]) : history_fields[k][lane][47:0];
        end
      end
    end

    stage_any = |stage_match;
    lane_any  = |lane_match;
    queue_any = |queue_match;
    spine_any = 1'b0;
    for (int k = 0; k < SPINE_DEPTH; k++) begin
      spine_any = spine_any || |spine_match[k];
    end

    stage_select = stage_pick;
    queue_select = (stage_any || lane_any) ? '0 : queue_pick;
    near_select  = !stage_any && (lane_any || (spine_any && !queue_any));
    near_raw     = lane_any ? lane_raw : spine_raw;
  end

  // Read the picked ACK in the cycle of the pick
  always_comb begin
    logic [47:0] raw;
    raw = near_select ? near_raw : 48'd0;
    for (int i = 0; i < 8; i++) begin
      raw = raw | (stage_select[i] ? ack_raw(stage_entry[i][95:0]) : 48'd0);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      raw = raw | (queue_select[e] ? {entry[e][44:13], entry[e][84:69]} : 48'd0);
    end
    picked_raw = raw;
    picked_hit = near_select || |stage_select || |queue_select;
  end

  // Register the picked fields, then return their edge to the window gate
  // Only the edge adder stands in front of the crossing to the east strip, which takes most of the cycle.
  always_ff @(posedge core_clk) begin
    window_hit <= picked_hit;
    window_raw <= picked_raw;
  end

  assign window_edge = window_raw[47:16] + {8'd0, window_raw[15:0], 8'd0};

  // Check the counters and the staging FIFO
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        assert (credit_count[s] <= 3'd4)
          else $error("credit counter of slice %0d at %0d", s, credit_count[s]);
        assert (queue_occupancy[s] <= (QW+1)'(QD)) else $error("queue of slice %0d overflows", s);
      end
      assert (stage_count <= 4'd8) else $error("staging FIFO overflow");
    end
  end

endmodule
