// Event intake

module txs_intake (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_index,
  input  logic [31:0]  now,
  input  logic         sweep_done,

  input  logic         lane0_valid,
  input  logic [96:0]  lane0_event,
  input  logic         lane1_valid,
  input  logic [96:0]  lane1_event,
  output logic [1:0]   credit,

  output logic [3:0]   pend_valid,
  output logic [3:0]   pend_ack,
  output logic [35:0]  pend_conn,
  output logic [127:0] pend_edge,
  output logic [15:0]  pend_older,
  output logic [3:0]   pend_aged,
  output logic [3:0]   pend_blocked,
  output logic [3:0]   pend_freed,

  input  logic [3:0]   busy_valid,
  input  logic [35:0]  busy_conn,
  input  logic         write_valid,
  input  logic [8:0]   write_conn,
  output logic [1:0]   arrive_valid,
  output logic [17:0]  arrive_conn,
  input  logic         issue_take,

  input  logic         load_valid,
  input  logic         load_pending,
  input  logic [1:0]   load_index,
  input  logic [1:0]   load_kind,
  input  logic [8:0]   load_conn,
  input  logic [95:0]  load_event,
  output logic         load_ack,

  output logic [95:0]  merged_event,
  output logic [31:0]  merged_arrival,
  output logic         stage_end_valid,
  output logic [31:0]  stage_end,
  output logic         stage_open,
  output logic         stage_close,
  output logic [31:0]  stage_isn,
  output logic [15:0]  stage_rwnd,
  output logic         stage_join_now,

  output logic         edge0_valid,
  output logic [8:0]   edge0_conn,
  output logic [31:0]  edge0_value,
  output logic         edge1_valid,
  output logic [8:0]   edge1_conn,
  output logic [31:0]  edge1_value
);

  localparam logic [1:0] KIND_ACK = 2'd0;

  // ACK merge: sum the byte counts, keep the newer number and window
  // The byte sum wraps and bit 83 records the overflow, so that no carry-out fans out to the sum
  // in the pending table. The sum saturates where the merge stage hands it to the window.
  function automatic logic [95:0] merge_ack(input logic [95:0] older, input logic [95:0] newer);
    logic [31:0] ack_diff;
    logic [24:0] acked_sum;
    logic [2:0]  dups_sum;
    logic [95:0] result;
    ack_diff  = newer[31:0] - older[31:0];
    acked_sum = {1'b0, older[55:32]} + {1'b0, newer[55:32]};
    dups_sum  = {1'b0, older[57:56]} + {1'b0, newer[57:56]};
    result          = '0;
    result[31:0]    = ack_diff[31] ? older[31:0] : newer[31:0];
    result[55:32]   = acked_sum[23:0];
    result[57:56]   = dups_sum[2] ? 2'd3 : dups_sum[1:0];
    result[58]      = older[58] | newer[58];
    result[74:59]   = newer[74:59];
    result[82:75]   = (newer[82:75] != 8'd0) ? newer[82:75] : older[82:75];
    result[83]      = older[83] | newer[83] | acked_sum[24];
    return result;
  endfunction

  // Append merge: keep the later data end
  function automatic logic [95:0] merge_append(input logic [95:0] older, input logic [95:0] newer);
    logic [31:0] value_diff;
    logic [95:0] result;
    value_diff    = newer[35:4] - older[35:4];
    result        = newer;
    result[35:4]  = value_diff[31] ? older[35:4] : newer[35:4];
    return result;
  endfunction

  // Keep the later of two data ends
  function automatic logic [31:0] later_end(input logic [31:0] older, input logic [31:0] newer);
    logic [31:0] value_diff;
    value_diff = newer - older;
    return value_diff[31] ? older : newer;
  endfunction

  // Decode lanes
  logic        lane_valid  [2];
  logic [96:0] lane_event  [2];
  logic        lane_take   [2];
  logic        lane_ack    [2];
  logic        lane_append [2];
  logic [8:0]  lane_conn   [2];
  logic [95:0] lane_fields [2];
  logic [95:0] lane_ack_fields [2];
  logic [95:0] lane_db_fields  [2];
  logic [31:0] lane_edge   [2];

  assign lane_valid[0] = lane0_valid;
  assign lane_valid[1] = lane1_valid;
  assign lane_event[0] = lane0_event;
  assign lane_event[1] = lane1_event;

  for (genvar i = 0; i < 2; i++) begin : g_lane
    assign lane_take[i]   = lane_valid[i] && (lane_event[i][2:0] == slice_index);
    assign lane_ack[i]    = !lane_event[i][96];
    assign lane_append[i] = lane_event[i][96] && (lane_event[i][15:12] == 4'd0);
    assign lane_conn[i]   = lane_event[i][11:3];
    assign lane_edge[i]   = lane_event[i][47:16] + {8'h00, lane_event[i][87:72], 8'h00};
    assign lane_ack_fields[i] = {13'd0, lane_event[i][95:88], lane_event[i][87:72], lane_event[i][13],
                                 1'b0, lane_event[i][12], lane_event[i][71:48], lane_event[i][47:16]};
    assign lane_db_fields[i]  = {44'd0, lane_event[i][63:48], lane_event[i][47:16], lane_event[i][15:12]};
    assign lane_fields[i]     = lane_ack[i] ? lane_ack_fields[i] : lane_db_fields[i];
  end

  // Show the events entering this cycle to update control
  assign arrive_valid = {lane_take[1], lane_take[0]};
  assign arrive_conn  = {lane_conn[1], lane_conn[0]};

  // Pending table
  // Keep the age matrix packed in its second index. Readers of the RTL order the bits of an
  // unpacked inner dimension differently, so an equivalence check against the netlist would pair
  // its flops wrongly.
  logic        entry_valid   [4];
  logic        entry_ack     [4];
  logic        entry_tail    [4];
  logic [2:0]  entry_age     [4];
  logic [3:0]  entry_older   [4];
  logic        entry_blocked [4];
  logic        entry_append  [4];
  logic        entry_doorbell [4];
  logic        entry_joined  [4];
  logic        entry_open    [4];
  logic        entry_close   [4];
  logic        entry_freed   [4];
  logic        entry_follows [4];
  logic [1:0]  entry_leader  [4];
  logic        entry_has_end [4];
  logic [8:0]  entry_conn    [4];
  logic [95:0] entry_fields  [4];
  logic [31:0] entry_edge    [4];
  logic [31:0] entry_end     [4];
  logic [31:0] entry_arrival [4];
  logic [15:0] entry_rwnd    [4];
  logic [31:0] entry_isn     [4];

  // In-flight update from its CB read to the merge stage
  logic        stage_valid;
  logic        stage_late;
  logic [1:0]  stage_kind;
  logic [8:0]  stage_conn;
  logic [95:0] stage_fields;
  logic [31:0] stage_arrival;
  logic        stage_has_end;
  logic        stage_joined_open;
  logic        stage_joined_close;
  logic [31:0] stage_isn_q;
  logic [15:0] stage_rwnd_q;
  logic        stage_join;
  logic [1:0]  stage_join_index;
  logic [3:0]  join_at;

  // Match lanes against the table and the in-flight update
  logic [3:0]  take_at;
  logic [3:0]  same     [2];
  logic [3:0]  fits     [2];
  logic        stage_match [2];
  logic [95:0] entry_merged [2][4];
  logic [31:0] end_merged   [2][4];
  logic [95:0] stage_merged [2];
  logic [95:0] taken_merged [2];
  logic [95:0] taken_fields;
  logic        taken_ack;

  // Select the issued entry early, so that its merge needs no select after the adder
  assign taken_fields = entry_fields[load_index];
  assign taken_ack    = entry_ack[load_index];
  assign load_ack     = taken_ack;

  // An ACK and an append touch disjoint fields, so either merges into a pending ACK or append of
  // its connection and the combined entry applies both in one update. An ACK also joins a pending
  // open, close or ignored doorbell, whose effect update control then puts in place of the control
  // block read, and appends behind it merge as into any ACK entry. The entry being issued takes
  // only a merge of its own kind, because its update kind is already decided.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_append[k]   = !entry_ack[k] && (entry_fields[k][3:0] == 4'd0);
      entry_doorbell[k] = !entry_ack[k] && (entry_fields[k][3:0] != 4'd0);
    end
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 4; k++) begin
        same[i][k] = entry_valid[k] && (entry_conn[k] == lane_conn[i]);
        fits[i][k] = same[i][k] && entry_tail[k]
                   && (lane_ack[i] || (lane_append[i] && (entry_append[k] || entry_ack[k])))
                   && !(take_at[k] && (lane_ack[i] != entry_ack[k])) && !join_at[k];
        if (lane_ack[i]) begin
          entry_merged[i][k] = entry_ack[k] ? merge_ack(entry_fields[k], lane_ack_fields[i]) : lane_ack_fields[i];
        end
        else begin
          entry_merged[i][k] = entry_ack[k] ? entry_fields[k] : merge_append(entry_fields[k], lane_db_fields[i]);
        end
        if (!entry_ack[k]) begin
          end_merged[i][k] = entry_fields[k][35:4];
        end
        else if (entry_has_end[k]) begin
          end_merged[i][k] = later_end(entry_end[k], lane_event[i][47:16]);
        end
        else begin
          end_merged[i][k] = lane_event[i][47:16];
        end
      end
      stage_match[i]  = stage_valid && (stage_kind == KIND_ACK) && (stage_conn == lane_conn[i]);
      stage_merged[i] = merge_ack(stage_fields, lane_ack_fields[i]);
      taken_merged[i] = taken_ack ? merge_ack(taken_fields, lane_ack_fields[i])
                                  : merge_append(taken_fields, lane_db_fields[i]);
    end
  end

  // Choose where each event goes, lane 0 first
  logic pair;
  logic hit_entry [2];
  logic hit_stage [2];
  logic alloc     [2];

  // Send lane 1 to a fresh entry when lane 0 carries the same connection, to avoid a three-way add
  assign pair = lane_take[0] && lane_take[1] && (lane_conn[0] == lane_conn[1]);

  assign hit_entry[0] = lane_take[0] && (fits[0] != 4'd0);
  assign hit_stage[0] = lane_take[0] && lane_ack[0] && (same[0] == 4'd0) && stage_match[0];
  assign alloc[0]     = lane_take[0] && !hit_entry[0] && !hit_stage[0];

  assign hit_entry[1] = lane_take[1] && !pair && (fits[1] != 4'd0);
  assign hit_stage[1] = lane_take[1] && !pair && lane_ack[1] && (same[1] == 4'd0) && stage_match[1];
  assign alloc[1]     = lane_take[1] && !hit_entry[1] && !hit_stage[1];

  // Pick free entries from both ends
  logic [3:0] free;
  logic [1:0] slot_low;
  logic [1:0] slot_high;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      free[k] = !entry_valid[k];
    end
    slot_low  = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;
    slot_high = free[3] ? 2'd3 : free[2] ? 2'd2 : free[1] ? 2'd1 : 2'd0;
  end

  logic [3:0] alloc_at [2];
  logic [1:0] merge_index;
  logic [3:0] merge_at [2];
  logic [3:0] write_at;

  always_comb begin
    merge_index = fits[0][1] ? 2'd1 : fits[0][2] ? 2'd2 : fits[0][3] ? 2'd3 : 2'd0;
    for (int k = 0; k < 4; k++) begin
      alloc_at[0][k] = alloc[0] && (slot_low == 2'(k));
      alloc_at[1][k] = alloc[1] && (slot_high == 2'(k));
      merge_at[0][k] = lane_take[0] && fits[0][k];
      merge_at[1][k] = lane_take[1] && !pair && fits[1][k];
      take_at[k]     = load_valid && load_pending && (load_index == 2'(k));
      write_at[k]    = alloc_at[0][k] || alloc_at[1][k] || merge_at[0][k] || merge_at[1][k];
    end
  end

  // Form the next entry contents
  // A free entry can only be allocated and a valid one only merged into, so the valid bit makes the
  // last select and the lane match never steers the allocation data. No hold term is needed since
  // the entry clock runs only on a write.
  logic [8:0]  conn_next   [4];
  logic [95:0] fields_next [4];
  logic [31:0] edge_next   [4];
  logic [31:0] end_next    [4];
  logic        ack_merge   [4];
  logic        end_merge   [4];

  // Keep the edge on an append merge and the data end on an ACK into an ACK
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ack_merge[k]   = (merge_at[0][k] && lane_ack[0]) || (merge_at[1][k] && lane_ack[1]);
      end_merge[k]   = (merge_at[0][k] || merge_at[1][k]) && !(ack_merge[k] && entry_ack[k])
                     && (ack_merge[k] || entry_ack[k]);
      if (entry_valid[k]) begin
        conn_next[k]   = entry_conn[k];
        fields_next[k] = merge_at[1][k] ? entry_merged[1][k] : entry_merged[0][k];
        edge_next[k]   = !ack_merge[k] ? entry_edge[k] : merge_at[1][k] ? lane_edge[1] : lane_edge[0];
        end_next[k]    = !end_merge[k] ? entry_end[k] : merge_at[1][k] ? end_merged[1][k] : end_merged[0][k];
      end
      else begin
        conn_next[k]   = alloc_at[1][k] ? lane_conn[1] : lane_conn[0];
        fields_next[k] = alloc_at[1][k] ? lane_fields[1] : lane_fields[0];
        edge_next[k]   = alloc_at[1][k] ? lane_edge[1] : lane_edge[0];
        end_next[k]    = entry_end[k];
      end
    end
  end

  // Store entry payloads under per-entry clock gates
  for (genvar k = 0; k < 4; k++) begin : g_store
    logic entry_clk;

    txs_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (write_at[k]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    logic [8:0]  conn_q;
    logic [95:0] fields_q;
    logic [31:0] edge_q;
    logic [31:0] end_q;
    logic [31:0] arrival_q;
    logic [15:0] rwnd_q;
    logic [31:0] isn_q;

    // Time an entry from its first ACK, since only ACKs carry a latency limit
    always_ff @(posedge entry_clk) begin
      conn_q   <= conn_next[k];
      fields_q <= fields_next[k];
      edge_q   <= edge_next[k];
      end_q    <= end_next[k];
      if (alloc_at[0][k] || alloc_at[1][k] || (ack_merge[k] && !entry_ack[k])) begin
        arrival_q <= now;
      end
      if (ack_merge[k] && entry_doorbell[k]) begin
        isn_q  <= entry_fields[k][35:4];
        rwnd_q <= entry_fields[k][51:36];
      end
    end

    assign entry_conn[k]    = conn_q;
    assign entry_fields[k]  = fields_q;
    assign entry_edge[k]    = edge_q;
    assign entry_end[k]     = end_q;
    assign entry_arrival[k] = arrival_q;
    assign entry_rwnd[k]    = rwnd_q;
    assign entry_isn[k]     = isn_q;
  end

  // Update entry state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        entry_valid[k] <= 1'b0;
        entry_tail[k]  <= 1'b0;
      end
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        if (alloc_at[0][k]) begin
          entry_valid[k] <= 1'b1;
          entry_tail[k]  <= !pair;
        end
        else if (alloc_at[1][k]) begin
          entry_valid[k] <= 1'b1;
          entry_tail[k]  <= 1'b1;
        end
        else begin
          if (take_at[k] || join_at[k]) begin
            entry_valid[k] <= 1'b0;
          end
          if ((alloc[0] && same[0][k]) || (alloc[1] && same[1][k]) || (pair && merge_at[0][k])) begin
            entry_tail[k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (alloc_at[0][k] || alloc_at[1][k]) begin
        entry_ack[k]     <= alloc_at[0][k] ? lane_ack[0] : lane_ack[1];
        entry_has_end[k] <= 1'b0;
        entry_joined[k]  <= 1'b0;
        entry_age[k]     <= 3'd0;
      end
      else begin
        if (ack_merge[k]) begin
          entry_ack[k] <= 1'b1;
        end
        if (end_merge[k] && !entry_doorbell[k]) begin
          entry_has_end[k] <= 1'b1;
        end
        if (ack_merge[k] && entry_doorbell[k]) begin
          entry_joined[k] <= 1'b1;
          entry_open[k]   <= entry_fields[k][3:0] == 4'd1;
          entry_close[k]  <= entry_fields[k][3:0] == 4'd2;
        end
        if (entry_age[k] != 3'd7) begin
          entry_age[k] <= entry_age[k] + 3'd1;
        end
      end
    end
  end

  // Track age order, lane 0 older than lane 1
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (alloc_at[0][j] || alloc_at[1][j]) begin
          entry_older[i][j] <= entry_valid[i] || (alloc_at[0][i] && alloc_at[1][j]);
        end
        else if (alloc_at[0][i] || alloc_at[1][i]) begin
          entry_older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Find the newest pending entry of each lane's connection
  logic [3:0] lane_tail   [2];
  logic [1:0] tail_index  [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 4; k++) begin
        lane_tail[i][k] = same[i][k] && entry_tail[k];
      end
      tail_index[i] = lane_tail[i][1] ? 2'd1 : lane_tail[i][2] ? 2'd2 : lane_tail[i][3] ? 2'd3 : 2'd0;
    end
  end

  // Link a new entry to the pending entry of its connection ahead of it, so that it can join the
  // update of that entry at R+1 instead of waiting for its write. A link to an entry that is
  // issued in the same cycle is not made, and a link is dropped when its leader leaves.
  logic [3:0] leader_leaves;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leader_leaves[k] = take_at[k] || join_at[k];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (alloc_at[0][k]) begin
        entry_follows[k] <= (lane_tail[0] != 4'd0) && !take_at[tail_index[0]];
        entry_leader[k]  <= tail_index[0];
      end
      else if (alloc_at[1][k] && pair) begin
        entry_follows[k] <= !hit_stage[0] && !(merge_at[0][merge_index] && take_at[merge_index]);
        entry_leader[k]  <= alloc[0] ? slot_low : merge_index;
      end
      else if (alloc_at[1][k]) begin
        entry_follows[k] <= (lane_tail[1] != 4'd0) && !take_at[tail_index[1]];
        entry_leader[k]  <= tail_index[1];
      end
      else if (leader_leaves[entry_leader[k]]) begin
        entry_follows[k] <= 1'b0;
      end
    end
  end

  // Precompute blocking against the updates that will be in flight, and mark the entries whose
  // connection is written in the next cycle
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      entry_freed[k]   <= write_valid && (write_conn == conn_next[k]);
      entry_blocked[k] <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (busy_valid[s] && (busy_conn[9*s +: 9] == conn_next[k])) begin
          entry_blocked[k] <= 1'b1;
        end
      end
    end
  end

  // Export the table
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pend_valid[k]          = entry_valid[k];
      pend_ack[k]            = entry_ack[k];
      pend_conn[9*k +: 9]    = entry_conn[k];
      pend_edge[32*k +: 32]  = entry_edge[k];
      pend_aged[k]           = entry_age[k][2];
      pend_blocked[k]        = entry_blocked[k];
      pend_freed[k]          = entry_freed[k];
      for (int j = 0; j < 4; j++) begin
        pend_older[4*k + j] = entry_older[k][j];
      end
    end
  end

  // Move the issued entry or the external fields into the in-flight stage
  logic        stage_hit;
  logic [95:0] stage_fields_next;
  logic [95:0] taken_next;
  logic        stage_enable;
  logic        stage_clk;

  // Find the follower of the issued entry, which joins the stage in the next cycle when it holds
  // an ACK and no doorbell. No lane can merge into the stage then, because the follower is still
  // pending for the same connection.
  logic [3:0]  follower;
  logic [95:0] join_fields;
  logic [95:0] join_merged;
  logic        join_has_end;
  logic [31:0] join_end;
  logic [31:0] join_arrival;
  logic        stage_append;
  logic        stage_doorbell;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      follower[k] = entry_valid[k] && entry_follows[k] && (entry_leader[k] == load_index)
                  && entry_ack[k] && !entry_joined[k];
      join_at[k]  = stage_valid && !stage_late && stage_join && (stage_join_index == 2'(k));
    end
    join_fields    = entry_fields[stage_join_index];
    join_has_end   = entry_has_end[stage_join_index];
    join_end       = entry_end[stage_join_index];
    join_arrival   = entry_arrival[stage_join_index];
    stage_append   = (stage_kind != KIND_ACK) && (stage_fields[3:0] == 4'd0);
    stage_doorbell = (stage_kind != KIND_ACK) && (stage_fields[3:0] != 4'd0);
    join_merged    = (stage_kind == KIND_ACK) ? merge_ack(stage_fields, join_fields) : join_fields;
  end

  assign stage_hit         = hit_stage[0] || hit_stage[1];
  assign stage_fields_next = (join_at != 4'd0) ? join_merged
                           : hit_stage[0] ? stage_merged[0] : hit_stage[1] ? stage_merged[1] : stage_fields;
  assign stage_enable      = load_valid || (stage_hit && !stage_late) || stage_join_now;
  assign taken_next        = merge_at[0][load_index] ? taken_merged[0]
                           : merge_at[1][load_index] ? taken_merged[1] : taken_fields;

  txs_clock_gate u_stage_gate (
    .clk_in      (core_clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (load_valid) begin
      stage_kind    <= load_kind;
      stage_conn    <= load_conn;
      stage_fields  <= load_pending ? taken_next : load_event;
      stage_arrival <= load_pending ? entry_arrival[load_index] : now;
      stage_has_end <= load_pending && entry_has_end[load_index];
      stage_end     <= entry_end[load_index];
      stage_rwnd_q  <= entry_rwnd[load_index];
      stage_isn_q   <= entry_isn[load_index];
      stage_joined_open  <= load_pending && entry_joined[load_index] && entry_open[load_index];
      stage_joined_close <= load_pending && entry_joined[load_index] && entry_close[load_index];
      stage_join         <= load_pending && (follower != 4'd0);
      stage_join_index   <= follower[1] ? 2'd1 : follower[2] ? 2'd2 : follower[3] ? 2'd3 : 2'd0;
    end
    else begin
      stage_fields  <= stage_fields_next;
    end

    // Join the follower as an ACK, after the doorbell or the append of the issued entry
    if (stage_join_now) begin
      stage_kind <= KIND_ACK;
      stage_join <= 1'b0;
      if (stage_kind != KIND_ACK) begin
        stage_arrival <= join_arrival;
      end
      if (stage_doorbell) begin
        stage_joined_open  <= stage_fields[3:0] == 4'd1;
        stage_joined_close <= stage_fields[3:0] == 4'd2;
        stage_isn_q        <= stage_fields[35:4];
        stage_rwnd_q       <= stage_fields[51:36];
      end
      stage_has_end <= stage_has_end || stage_append || join_has_end;
      if (stage_append) begin
        stage_end <= join_has_end ? later_end(stage_fields[35:4], join_end) : stage_fields[35:4];
      end
      else if (join_has_end) begin
        stage_end <= stage_has_end ? later_end(stage_end, join_end) : join_end;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_late  <= 1'b0;
    end
    else begin
      stage_valid <= load_valid || (stage_valid && !stage_late);
      stage_late  <= !load_valid && stage_valid;
    end
  end

  assign stage_end_valid = stage_valid && stage_has_end;
  // A doorbell whose follower joins is applied in place of the read, as a joined entry would be
  assign stage_join_now  = stage_valid && !stage_late && stage_join;
  assign stage_open      = stage_valid && (stage_joined_open || (stage_join_now && stage_doorbell && stage_fields[3:0] == 4'd1));
  assign stage_close     = stage_valid && (stage_joined_close || (stage_join_now && stage_doorbell && stage_fields[3:0] == 4'd2));
  assign stage_isn       = (stage_join_now && stage_doorbell) ? stage_fields[35:4] : stage_isn_q;
  assign stage_rwnd      = (stage_join_now && stage_doorbell) ? stage_fields[51:36] : stage_rwnd_q;

  // Register the merge stage output
  logic merge_clk;

  txs_clock_gate u_merge_gate (
    .clk_in      (core_clk),
    .enable      (stage_valid && stage_late),
    .test_enable (scan_en),
    .clk_out     (merge_clk)
  );

  // Saturate the byte sum on its way to the window
  logic [95:0] stage_fields_out;

  always_comb begin
    stage_fields_out         = stage_fields_next;
    stage_fields_out[55:32]  = stage_fields_next[55:32] | {24{stage_fields_next[83]}};
    stage_fields_out[83]     = 1'b0;
  end

  always_ff @(posedge merge_clk) begin
    merged_event   <= stage_fields_out;
    merged_arrival <= stage_arrival;
  end

  // Pass each ACK edge to the candidate queue
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      edge0_valid <= 1'b0;
      edge1_valid <= 1'b0;
    end
    else begin
      edge0_valid <= lane_take[0] && lane_ack[0];
      edge1_valid <= lane_take[1] && lane_ack[1];
    end
  end

  always_ff @(posedge core_clk) begin
    edge0_conn  <= lane_conn[0];
    edge0_value <= lane_edge[0];
    edge1_conn  <= lane_conn[1];
    edge1_value <= lane_edge[1];
  end

  // Return credits, at most two per cycle
  logic       credits_given;
  logic [2:0] owed;
  logic [2:0] returned;
  logic [3:0] owed_total;
  logic [1:0] sending;

  // Return the credit of an issued entry in the decide cycle, a cycle before
  // the entry frees. Its next event cannot reach the intake for five cycles.
  // The late issue bit enters only the last select.
  logic [3:0] owed_early;

  always_comb begin
    returned = 3'(hit_entry[0]) + 3'(hit_stage[0]) + 3'(hit_entry[1]) + 3'(hit_stage[1]) + 3'(join_at != 4'd0);
    owed_early = {1'b0, owed} + {1'b0, returned} + ((sweep_done && !credits_given) ? 4'd4 : 4'd0);
    owed_total = owed_early + 4'(issue_take);
    if (owed_early >= 4'd2) begin
      sending = 2'd2;
    end
    else if (owed_early == 4'd1) begin
      sending = issue_take ? 2'd2 : 2'd1;
    end
    else begin
      sending = issue_take ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits_given <= 1'b0;
      owed          <= 3'd0;
      credit        <= 2'b00;
    end
    else begin
      credits_given <= credits_given || sweep_done;
      owed          <= 3'(owed_total - {2'b00, sending});
      credit        <= {sending[1], sending != 2'd0};
    end
  end

  // Check credit accounting
  logic [3:0] top_credits;
  logic [2:0] entries_held;
  logic [1:0] accepted;

  always_comb begin
    entries_held = 3'd0;
    for (int k = 0; k < 4; k++) begin
      entries_held = entries_held + 3'(entry_valid[k] && !take_at[k]);
    end
    accepted = 2'(lane_take[0]) + 2'(lane_take[1]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      top_credits <= 4'd0;
    end
    else begin
      top_credits <= top_credits + 4'(credit[0]) + 4'(credit[1]) - 4'(accepted);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (top_credits <= 4'd4)
        else $error("intake: %0d credits with the top", top_credits);
      assert (top_credits >= 4'(accepted))
        else $error("intake: event taken without a credit");
      if (credits_given) begin
        assert (5'(top_credits) + 5'(entries_held) + 5'(owed) + 5'(credit[0]) + 5'(credit[1]) == 5'd4)
          else $error("intake: credits not conserved");
      end
      assert (!(alloc[0] && alloc[1]) || (free[slot_low] && free[slot_high] && slot_low != slot_high))
        else $error("intake: two events and fewer than two free entries");
      assert (!(alloc[0] || alloc[1]) || (free != 4'd0))
        else $error("intake: event and no free entry");
    end
  end

endmodule
