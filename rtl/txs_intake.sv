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
  output logic [15:0]  pend_age,
  output logic [3:0]   pend_blocked,
  output logic [3:0]   pend_freed,
  output logic [3:0]   pend_follows,

  input  logic [3:0]   busy_valid,
  input  logic [35:0]  busy_conn,
  input  logic         write_valid,
  input  logic [8:0]   write_conn,
  output logic [1:0]   arrive_valid,
  output logic [1:0]   arrive_ack,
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
  assign arrive_ack   = {lane_take[1] && lane_ack[1], lane_take[0] && lane_ack[0]};
  assign arrive_conn  = {lane_conn[1], lane_conn[0]};

  // Pending table
  // Keep the age matrix packed in its second index. Readers of the RTL order the bits of an
  // unpacked inner dimension differently, so an equivalence check against the netlist would pair
  // its flops wrongly.
  logic        entry_valid   [4];
  logic        entry_ack     [4];
  logic        entry_tail    [4];
  logic [3:0]  entry_age     [4];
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

  // In-flight updates from the CB read to the merge stage, one stage per bank
  // Each bank issues at most every two cycles, so a stage holds its update early at R+1 and late
  // at R+2, while the other bank's stage is one cycle behind.
  logic        flight_valid        [2];
  logic        flight_late         [2];
  logic [1:0]  flight_kind         [2];
  logic [8:0]  flight_conn         [2];
  logic [95:0] flight_fields       [2];
  logic [31:0] flight_arrival      [2];
  logic        flight_has_end      [2];
  logic [31:0] flight_end          [2];
  logic        flight_joined_open  [2];
  logic        flight_joined_close [2];
  logic [31:0] flight_isn          [2];
  logic [15:0] flight_rwnd         [2];
  logic        flight_join         [2];
  logic [1:0]  flight_join_index   [2];
  logic [3:0]  join_at;

  // Match lanes against the table and the in-flight update
  logic [3:0]  take_at;
  logic [3:0]  same     [2];
  logic [3:0]  fits     [2];
  logic [1:0]  flight_match [2];
  logic        stage_match  [2];
  logic [95:0] entry_merged [2][4];
  logic [31:0] end_merged   [2][4];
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
      for (int b = 0; b < 2; b++) begin
        flight_match[i][b] = flight_valid[b] && (flight_kind[b] == KIND_ACK) && (flight_conn[b] == lane_conn[i]);
      end
      stage_match[i]  = flight_match[i] != 2'b00;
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
        entry_age[k]     <= 4'd0;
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
        // Count the age of an ACK entry from its first ACK, which sets its deadline
        if (ack_merge[k] && !entry_ack[k]) begin
          entry_age[k] <= 4'd0;
        end
        else if (entry_age[k] != 4'd15) begin
          entry_age[k] <= entry_age[k] + 4'd1;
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
  // issued or joins in the same cycle is not made, because its leaving is not seen again and the
  // link would stay on the freed entry. A link is dropped when its leader leaves.
  logic [3:0] leader_leaves;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leader_leaves[k] = take_at[k] || join_at[k];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (alloc_at[0][k]) begin
        entry_follows[k] <= (lane_tail[0] != 4'd0) && !leader_leaves[tail_index[0]];
        entry_leader[k]  <= tail_index[0];
      end
      else if (alloc_at[1][k] && pair) begin
        entry_follows[k] <= !hit_stage[0] && !(merge_at[0][merge_index] && take_at[merge_index]);
        entry_leader[k]  <= alloc[0] ? slot_low : merge_index;
      end
      else if (alloc_at[1][k]) begin
        entry_follows[k] <= (lane_tail[1] != 4'd0) && !leader_leaves[tail_index[1]];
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
      pend_age[4*k +: 4]     = entry_age[k];
      pend_blocked[k]        = entry_blocked[k];
      pend_freed[k]          = entry_freed[k];
      pend_follows[k]        = entry_follows[k];
      for (int j = 0; j < 4; j++) begin
        pend_older[4*k + j] = entry_older[k][j];
      end
    end
  end

  // Find the stage of each bank that is early (R+1) or late (R+2)
  // A stage is loaded only by its own bank, so at most one stage is early and one late.
  logic [1:0] flight_early;
  logic [1:0] flight_last;
  logic       early_bank;
  logic       late_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      flight_early[b] = flight_valid[b] && !flight_late[b];
      flight_last[b]  = flight_valid[b] && flight_late[b];
    end
    early_bank = flight_early[1];
    late_bank  = flight_last[1];
  end

  // Find the follower of the issued entry, which joins the early stage in the next cycle when it
  // holds an ACK. No lane can merge into that stage then, because the follower is still pending
  // for the same connection. A follower that holds an open or close replaces the leader's event,
  // since the doorbell sets every field that the leader's event could change.
  logic [3:0]  follower;
  logic [1:0]  flight_join_now;
  logic [1:0]  join_index;
  logic [95:0] early_fields;
  logic [95:0] join_fields;
  logic [95:0] join_merged;
  logic        join_has_end;
  logic [31:0] join_end;
  logic [31:0] join_arrival;
  logic [1:0]  flight_append;
  logic [1:0]  flight_doorbell;
  logic        join_opens;
  logic        join_closes;
  logic        join_replaces;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      flight_join_now[b] = flight_early[b] && flight_join[b];
      flight_append[b]   = (flight_kind[b] != KIND_ACK) && (flight_fields[b][3:0] == 4'd0);
      flight_doorbell[b] = (flight_kind[b] != KIND_ACK) && (flight_fields[b][3:0] != 4'd0);
    end
    join_index = flight_join_index[early_bank];
    for (int k = 0; k < 4; k++) begin
      follower[k] = entry_valid[k] && entry_follows[k] && (entry_leader[k] == load_index) && entry_ack[k];
      join_at[k]  = flight_join_now[early_bank] && (join_index == 2'(k));
    end
    early_fields = flight_fields[early_bank];
    join_fields  = entry_fields[join_index];
    join_has_end = entry_has_end[join_index];
    join_end     = entry_end[join_index];
    join_arrival = entry_arrival[join_index];
    join_opens    = entry_joined[join_index] && entry_open[join_index];
    join_closes   = entry_joined[join_index] && entry_close[join_index];
    join_replaces = join_opens || join_closes;
    join_merged   = (flight_kind[early_bank] == KIND_ACK && !join_replaces) ? merge_ack(early_fields, join_fields)
                                                                          : join_fields;
  end

  // Pick the lane that merges into each stage ahead of the adder. Lane 0 goes first, since lane 1
  // never merges into a stage when both lanes carry one connection.
  logic [1:0]  flight_hit;
  logic [95:0] flight_lane    [2];
  logic [95:0] flight_merged  [2];
  logic [95:0] flight_next    [2];
  logic [1:0]  flight_enable;
  logic [3:0]  load_follower;
  logic [1:0]  load_join_index;
  logic [95:0] taken_next;

  assign load_follower   = load_pending ? follower : 4'd0;
  assign load_join_index = follower[1] ? 2'd1 : follower[2] ? 2'd2 : follower[3] ? 2'd3 : 2'd0;
  assign taken_next      = merge_at[0][load_index] ? taken_merged[0]
                         : merge_at[1][load_index] ? taken_merged[1] : taken_fields;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      flight_hit[b]    = (hit_stage[0] && flight_match[0][b]) || (hit_stage[1] && flight_match[1][b]);
      flight_lane[b]   = (lane_take[0] && lane_ack[0] && flight_match[0][b]) ? lane_ack_fields[0] : lane_ack_fields[1];
      flight_merged[b] = merge_ack(flight_fields[b], flight_lane[b]);
      flight_next[b]   = flight_join_now[b] ? join_merged : flight_hit[b] ? flight_merged[b] : flight_fields[b];
      flight_enable[b] = (load_valid && (load_conn[0] == b[0])) || (flight_hit[b] && !flight_late[b])
                       || flight_join_now[b];
    end
  end

  // Move the issued entry or the external fields into the stage of its bank
  for (genvar b = 0; b < 2; b++) begin : g_flight
    logic        load_here;
    logic        flight_clk;
    logic        valid_q;
    logic        late_q;
    logic [1:0]  kind_q;
    logic [8:0]  conn_q;
    logic [95:0] fields_q;
    logic [31:0] arrival_q;
    logic        has_end_q;
    logic [31:0] end_q;
    logic        joined_open_q;
    logic        joined_close_q;
    logic [31:0] isn_q;
    logic [15:0] rwnd_q;
    logic        join_q;
    logic [1:0]  join_index_q;

    assign load_here = load_valid && (load_conn[0] == 1'(b));

    txs_clock_gate u_stage_gate (
      .clk_in      (core_clk),
      .enable      (flight_enable[b]),
      .test_enable (scan_en),
      .clk_out     (flight_clk)
    );

    always_ff @(posedge flight_clk) begin
      if (load_here) begin
        kind_q         <= load_kind;
        conn_q         <= load_conn;
        fields_q       <= load_pending ? taken_next : load_event;
        arrival_q      <= load_pending ? entry_arrival[load_index] : now;
        has_end_q      <= load_pending && entry_has_end[load_index];
        end_q          <= entry_end[load_index];
        rwnd_q         <= entry_rwnd[load_index];
        isn_q          <= entry_isn[load_index];
        joined_open_q  <= load_pending && entry_joined[load_index] && entry_open[load_index];
        joined_close_q <= load_pending && entry_joined[load_index] && entry_close[load_index];
        join_q         <= load_follower != 4'd0;
        join_index_q   <= load_join_index;
      end
      else begin
        fields_q <= flight_next[b];
      end

      // Join the follower as an ACK, after the doorbell or the append of the issued entry
      if (flight_join_now[b]) begin
        kind_q <= KIND_ACK;
        join_q <= 1'b0;
        if (kind_q != KIND_ACK) begin
          arrival_q <= join_arrival;
        end
        if (flight_doorbell[b]) begin
          joined_open_q  <= fields_q[3:0] == 4'd1;
          joined_close_q <= fields_q[3:0] == 4'd2;
          isn_q          <= fields_q[35:4];
          rwnd_q         <= fields_q[51:36];
        end
        has_end_q <= has_end_q || flight_append[b] || join_has_end;
        if (flight_append[b]) begin
          end_q <= join_has_end ? later_end(fields_q[35:4], join_end) : fields_q[35:4];
        end
        else if (join_has_end) begin
          end_q <= has_end_q ? later_end(end_q, join_end) : join_end;
        end

        // Drop the leader's event behind a joined open or close of the follower
        if (join_replaces) begin
          joined_open_q  <= join_opens;
          joined_close_q <= join_closes;
          isn_q          <= entry_isn[join_index];
          rwnd_q         <= entry_rwnd[join_index];
          has_end_q      <= join_has_end;
          end_q          <= join_end;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        valid_q <= 1'b0;
        late_q  <= 1'b0;
      end
      else begin
        valid_q <= load_here || (valid_q && !late_q);
        late_q  <= !load_here && valid_q;
      end
    end

    assign flight_valid[b]        = valid_q;
    assign flight_late[b]         = late_q;
    assign flight_kind[b]         = kind_q;
    assign flight_conn[b]         = conn_q;
    assign flight_fields[b]       = fields_q;
    assign flight_arrival[b]      = arrival_q;
    assign flight_has_end[b]      = has_end_q;
    assign flight_end[b]          = end_q;
    assign flight_joined_open[b]  = joined_open_q;
    assign flight_joined_close[b] = joined_close_q;
    assign flight_isn[b]          = isn_q;
    assign flight_rwnd[b]         = rwnd_q;
    assign flight_join[b]         = join_q;
    assign flight_join_index[b]   = join_index_q;
  end

  // Show the early stage at R+1 and the late one at R+2
  // A doorbell whose follower joins is applied in place of the read, as a joined entry would be,
  // and a joined open or close of the follower takes the place of both.
  logic early_opens;
  logic early_closes;
  logic follower_replaces;

  assign early_opens       = flight_join_now[early_bank] && flight_doorbell[early_bank] && (early_fields[3:0] == 4'd1);
  assign early_closes      = flight_join_now[early_bank] && flight_doorbell[early_bank] && (early_fields[3:0] == 4'd2);
  assign follower_replaces = flight_join_now[early_bank] && join_replaces;
  assign stage_join_now  = flight_join_now != 2'b00;
  assign stage_open      = flight_early[early_bank] && (follower_replaces ? join_opens
                         : (flight_joined_open[early_bank] || early_opens));
  assign stage_close     = flight_early[early_bank] && (follower_replaces ? join_closes
                         : (flight_joined_close[early_bank] || early_closes));
  assign stage_isn       = follower_replaces ? entry_isn[join_index]
                         : (flight_join_now[early_bank] && flight_doorbell[early_bank]) ? early_fields[35:4] : flight_isn[early_bank];
  assign stage_rwnd      = follower_replaces ? entry_rwnd[join_index]
                         : (flight_join_now[early_bank] && flight_doorbell[early_bank]) ? early_fields[51:36] : flight_rwnd[early_bank];
  assign stage_end_valid = flight_last[late_bank] && flight_has_end[late_bank];
  assign stage_end       = flight_end[late_bank];

  // Register the merge stage output
  logic merge_clk;

  txs_clock_gate u_merge_gate (
    .clk_in      (core_clk),
    .enable      (flight_last != 2'b00),
    .test_enable (scan_en),
    .clk_out     (merge_clk)
  );

  // Saturate the byte sum on its way to the window
  logic [95:0] merge_out;

  always_comb begin
    merge_out         = flight_next[late_bank];
    merge_out[55:32]  = flight_next[late_bank][55:32] | {24{flight_next[late_bank][83]}};
    merge_out[83]     = 1'b0;
  end

  always_ff @(posedge merge_clk) begin
    merged_event   <= merge_out;
    merged_arrival <= flight_arrival[late_bank];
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
      if (load_valid && load_pending) begin
        assert (entry_valid[load_index] && (entry_conn[load_index] == load_conn))
          else $error("intake: issued entry %0d does not hold conn %0d", load_index, load_conn);
      end
    end
  end

endmodule
