// Update control

module txs_update_ctl (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [31:0]  now,
  input  logic [15:0]  slot_now,
  output logic         sweep_done,
  output logic         update_pulse,

  input  logic [3:0]   pend_valid,
  input  logic [3:0]   pend_ack,
  input  logic [35:0]  pend_conn,
  input  logic [127:0] pend_edge,
  input  logic [15:0]  pend_older,
  input  logic [15:0]  pend_age,
  input  logic [3:0]   pend_blocked,
  input  logic [3:0]   pend_freed,
  input  logic [3:0]   pend_follows,
  output logic [3:0]   busy_valid,
  output logic [35:0]  busy_conn,
  output logic         write_valid,
  output logic [8:0]   write_conn,
  input  logic [1:0]   arrive_valid,
  input  logic [1:0]   arrive_ack,
  input  logic [17:0]  arrive_conn,
  output logic         issue_take,

  output logic         load_valid,
  output logic         load_pending,
  output logic [1:0]   load_index,
  output logic [1:0]   load_kind,
  output logic [8:0]   load_conn,
  output logic [95:0]  load_event,
  input  logic         load_ack,
  input  logic [95:0]  merged_event,
  input  logic [31:0]  merged_arrival,
  input  logic         stage_end_valid,
  input  logic [31:0]  stage_end,
  input  logic         stage_open,
  input  logic         stage_close,
  input  logic [31:0]  stage_isn,
  input  logic [15:0]  stage_rwnd,
  input  logic         stage_join_now,
  input  logic [15:0]  init_cwnd,

  input  logic         rewind_valid,
  input  logic [8:0]   rewind_conn,
  input  logic [63:0]  rewind_fields,
  output logic         rewind_pop,
  output logic         rewind_done,
  output logic [8:0]   rewind_done_conn,

  input  logic         scan_room,
  output logic         scan_reserve,
  output logic         scan_release,
  output logic         push_valid,
  output logic [8:0]   push_conn,
  output logic [15:0]  push_len,
  output logic [31:0]  push_seq,
  output logic [31:0]  push_edge,

  input  logic [7:0]   ins_level,
  input  logic [511:0] sched,
  input  logic [1:0]   hit_valid,
  input  logic [17:0]  hit_conn,
  output logic [1:0]   hit_take,
  output logic         ins_valid,
  output logic [8:0]   ins_conn,
  output logic [15:0]  ins_next_send,

  output logic         win_valid,
  output logic [1:0]   win_kind,
  output logic         win_send,
  output logic [8:0]   win_conn,
  output logic [127:0] win_word0,
  output logic [127:0] win_word1,
  output logic [95:0]  win_event,
  output logic [31:0]  win_now,
  output logic [15:0]  win_slot_now,
  input  logic         out_valid,
  input  logic [1:0]   out_kind,
  input  logic [8:0]   out_conn,
  input  logic [127:0] out_word0,
  input  logic [127:0] out_word1,
  input  logic         out_cand_valid,
  input  logic [79:0]  out_cand,
  input  logic         out_eligible,

  output logic [1:0]   cb_enable,
  output logic [1:0]   cb_write,
  output logic [15:0]  cb_address,
  output logic [127:0] cb_write_data0,
  output logic [127:0] cb_write_data1,
  input  logic [127:0] cb_read_data0,
  input  logic [127:0] cb_read_data1,
  input  logic [127:0] cb_read_data2,
  input  logic [127:0] cb_read_data3
);

  localparam logic [1:0] KIND_ACK      = 2'd0;
  localparam logic [1:0] KIND_DOORBELL = 2'd1;
  localparam logic [1:0] KIND_SCAN     = 2'd2;
  localparam logic [1:0] KIND_REWIND   = 2'd3;

  // Update pipeline, stage n holds the update at cycle R+n
  logic       stage_valid [10];
  logic [1:0] stage_kind  [10];
  logic [8:0] stage_conn  [10];
  logic       stage_send  [10];
  logic       stage_rewind [10];
  logic       issue_pending;
  logic [1:0] issue_index;
  logic [63:0] issue_rewind;

  // Sweep every control block after reset
  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweeping      <= 1'b1;
      sweep_done    <= 1'b0;
      sweep_address <= 8'd0;
    end
    else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweeping   <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // Decide every cycle for the bank whose read comes next
  // Bank 0 reads on even cycles and bank 1 on odd ones, so each bank writes nine cycles later on
  // the other parity. A bank stops only on its own calendar macro's insertion buffer.
  logic decide_bank;
  logic decide;
  logic stall;

  assign decide_bank = !now[0];
  assign decide      = sweep_done && !stall;

  // Take the scan hit of the deciding bank
  logic       bank_hit_valid;
  logic [8:0] bank_hit_conn;

  assign bank_hit_valid = hit_valid[decide_bank];
  assign bank_hit_conn  = hit_conn[9*decide_bank +: 9];

  // Count the insertions that can still reach the next bank's buffer
  // The next decide cycle's bank has its updates in the even stages now, the one in stage 8
  // requesting its insertion. A landing pushed now is in the level. A full flight counts 6, so
  // the spaced stall at 8 needs two entries buffered, and 12 is the buffer's size.
  logic       next_bank;
  logic [3:0] next_flight;
  logic [4:0] next_count;
  logic [2:0] since_stall [2];
  logic       spaced;
  logic       stall_next;
  logic       forced_next;

  always_comb begin
    next_bank   = now[0];
    next_flight = 4'd0;
    for (int s = 0; s < 10; s += 2) begin
      next_flight = next_flight + 4'(stage_valid[s] && (stage_conn[s][0] == next_bank));
    end
    next_count  = {1'b0, ins_level[4*next_bank +: 4]} + {1'b0, next_flight};
    spaced      = since_stall[next_bank] == 3'd5;
    forced_next = next_count >= 5'd12;
    stall_next  = forced_next || ((next_count >= 5'd8) && spaced);
  end

  // Stall at most once in six decide cycles of a bank, unless the buffer would fill
  logic forced;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stall          <= 1'b0;
      forced         <= 1'b0;
      since_stall[0] <= 3'd5;
      since_stall[1] <= 3'd5;
    end
    else begin
      stall  <= stall_next;
      forced <= forced_next && !spaced;
      if (sweep_done) begin
        if (stall) begin
          since_stall[decide_bank] <= 3'd0;
        end
        else if (since_stall[decide_bank] != 3'd5) begin
          since_stall[decide_bank] <= since_stall[decide_bank] + 3'd1;
        end
      end
    end
  end

  // Compare the rewind and the scan hit with the updates in flight
  // A hit can be found again while a send of its connection is in flight, when an earlier update
  // reinserted the connection. Such a hit is held, and never owed to a pending event, until the
  // scan drops it for the candidate outstanding. A send in its write cycle has just marked that
  // candidate, which the scan sees one cycle later, so it blocks the hit too.
  logic rewind_blocked;
  logic hit_blocked;
  logic hit_sending;

  always_comb begin
    rewind_blocked = 1'b0;
    hit_blocked    = 1'b0;
    hit_sending    = 1'b0;
    for (int s = 1; s < 10; s += 2) begin
      if (s < 8 && stage_valid[s] && (stage_conn[s] == rewind_conn)) begin
        rewind_blocked = 1'b1;
      end
      if (s < 8 && stage_valid[s] && (stage_conn[s] == bank_hit_conn)) begin
        hit_blocked = 1'b1;
      end
      if (stage_valid[s] && stage_send[s] && (stage_conn[s] == bank_hit_conn)) begin
        hit_blocked = 1'b1;
        hit_sending = 1'b1;
      end
    end
  end

  // Find the newest pending entry of each connection, the only one that an entering ACK merges into
  // A leader is not held for an ACK that merges into its follower, which joins the leader's update.
  logic [3:0] pend_newest;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pend_newest[k] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != k && pend_valid[j] && pend_older[4*k + j] && (pend_conn[9*j +: 9] == pend_conn[9*k +: 9])) begin
          pend_newest[k] = 1'b0;
        end
      end
    end
  end

  // Find events of the waiting hit's or rewind's connection, pending or entering the intake
  logic [3:0] hit_entry;
  logic hit_pending;
  logic hit_arriving;
  logic hit_ack_arriving;
  logic rewind_pending;
  logic rewind_ack_arriving;
  logic [3:0] pend_ack_arriving;

  always_comb begin
    hit_pending         = 1'b0;
    hit_arriving        = 1'b0;
    hit_ack_arriving    = 1'b0;
    rewind_pending      = 1'b0;
    rewind_ack_arriving = 1'b0;
    pend_ack_arriving   = 4'd0;
    for (int k = 0; k < 4; k++) begin
      hit_entry[k] = pend_valid[k] && (pend_conn[9*k +: 9] == bank_hit_conn);
      if (hit_entry[k]) begin
        hit_pending = 1'b1;
      end
      if (pend_valid[k] && (pend_conn[9*k +: 9] == rewind_conn)) begin
        rewind_pending = 1'b1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (arrive_valid[i] && (arrive_conn[9*i +: 9] == bank_hit_conn)) begin
        hit_arriving = 1'b1;
      end
      if (arrive_ack[i] && (arrive_conn[9*i +: 9] == bank_hit_conn)) begin
        hit_ack_arriving = 1'b1;
      end
      if (arrive_ack[i] && (arrive_conn[9*i +: 9] == rewind_conn)) begin
        rewind_ack_arriving = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (arrive_ack[i] && !pend_ack[k] && pend_newest[k] && (arrive_conn[9*i +: 9] == pend_conn[9*k +: 9])) begin
          pend_ack_arriving[k] = 1'b1;
        end
      end
    end
  end

  // Find the entry that an ACK of the waiting hit's connection takes as it enters
  // Lane 0 takes the lowest free entry and lane 1 the highest, as in the intake. Only an ACK that
  // is the one event of that connection in the cycle qualifies.
  logic       arrival_ack;
  logic [1:0] arrival_index;
  logic [1:0] free_low;
  logic [1:0] free_high;

  always_comb begin
    free_low      = !pend_valid[0] ? 2'd0 : !pend_valid[1] ? 2'd1 : !pend_valid[2] ? 2'd2 : 2'd3;
    free_high     = !pend_valid[3] ? 2'd3 : !pend_valid[2] ? 2'd2 : !pend_valid[1] ? 2'd1 : 2'd0;
    arrival_ack   = 1'b0;
    arrival_index = free_low;
    if (arrive_ack[0] && (arrive_conn[8:0] == bank_hit_conn) && !(arrive_valid[1] && (arrive_conn[17:9] == bank_hit_conn))) begin
      arrival_ack = 1'b1;
    end
    if (arrive_ack[1] && (arrive_conn[17:9] == bank_hit_conn) && !(arrive_valid[0] && (arrive_conn[8:0] == bank_hit_conn))) begin
      arrival_ack   = 1'b1;
      arrival_index = free_high;
    end
  end

  // Keep only the sources of the deciding bank
  logic [3:0] pend_in_bank;
  logic       rewind_in_bank;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pend_in_bank[k] = (pend_conn[9*k] == decide_bank);
    end
    rewind_in_bank = (rewind_conn[0] == decide_bank);
  end

  // Give each entry the deadline of the younger ACK entries of its connection
  // None of them can issue before it, so a leader without an ACK would otherwise hold its
  // follower's ACK behind every ACK entry of the bank.
  logic [3:0]  pend_due;
  logic [15:0] due_age;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pend_due[k]        = pend_ack[k];
      due_age[4*k +: 4]  = pend_ack[k] ? pend_age[4*k +: 4] : 4'd0;
      for (int j = 0; j < 4; j++) begin
        if (j != k && pend_valid[j] && pend_ack[j] && pend_older[4*k + j]
            && (pend_conn[9*j +: 9] == pend_conn[9*k +: 9])) begin
          pend_due[k] = 1'b1;
          if (pend_age[4*j +: 4] > due_age[4*k +: 4]) begin
            due_age[4*k +: 4] = pend_age[4*j +: 4];
          end
        end
      end
    end
  end

  // Order the pending events by deadline
  // Due entries come first, the one with the oldest first ACK ahead, and the others follow in
  // arrival order. Entry j goes ahead of entry k when ahead[4*k + j] is set.
  logic [15:0] ahead;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (j == k) begin
          ahead[4*k + j] = 1'b0;
        end
        else if (pend_due[j] != pend_due[k]) begin
          ahead[4*k + j] = pend_due[j];
        end
        else if (pend_due[j] && (due_age[4*j +: 4] != due_age[4*k +: 4])) begin
          ahead[4*k + j] = due_age[4*j +: 4] > due_age[4*k +: 4];
        end
        else begin
          ahead[4*k + j] = !pend_older[4*k + j];
        end
      end
    end
  end

  // Find the first pending event of the bank that is free to issue
  // A follower waits for its leader, which is pending and goes first.
  logic [3:0] pend_ready;
  logic       freed_ok;
  logic [3:0] pend_first;
  logic [1:0] first_index;
  logic       first_ack;
  logic [8:0] first_conn;

  always_comb begin
    pend_ready = pend_valid & ~pend_blocked & ~pend_follows & pend_in_bank & ~pend_ack_arriving;
    for (int k = 0; k < 4; k++) begin
      pend_first[k] = pend_ready[k];
      for (int j = 0; j < 4; j++) begin
        if (pend_ready[j] && ahead[4*k + j]) begin
          pend_first[k] = 1'b0;
        end
      end
    end
    first_index = pend_first[1] ? 2'd1 : pend_first[2] ? 2'd2 : pend_first[3] ? 2'd3 : 2'd0;
    first_ack   = |(pend_first & pend_ack);
    first_conn  = 9'd0;
    for (int k = 0; k < 4; k++) begin
      first_conn = first_conn | (pend_first[k] ? pend_conn[9*k +: 9] : 9'd0);
    end
  end

  // Find whether the bank is short of decide cycles
  // A due entry of rank k among the bank's due entries in deadline order, blocked ones and
  // followers counted, must issue within k of the bank's decide cycles after this one, with one
  // stall allowed, before its age reaches 9 - 2k. Entries that are not due have no deadline.
  logic [3:0] pend_of_bank;
  logic [2:0] pend_rank [4];
  logic [3:0] pend_late;
  logic       short;

  always_comb begin
    pend_of_bank = pend_valid & pend_due & pend_in_bank;
    for (int k = 0; k < 4; k++) begin
      pend_rank[k] = 3'd1;
      for (int j = 0; j < 4; j++) begin
        if (pend_of_bank[j] && ahead[4*k + j]) begin
          pend_rank[k] = pend_rank[k] + 3'd1;
        end
      end
      pend_late[k] = pend_of_bank[k] && ({1'b0, due_age[4*k +: 4]} >= 5'd9 - {1'b0, pend_rank[k], 1'b0});
    end
    short = pend_late != 4'd0;
  end

  // Pick the source by priority
  logic       rewind_ok;
  logic       scan_ok;
  logic       pend_ok;
  logic       pend_waited;
  logic [1:0] run_without_scan [2];
  logic [1:0] bank_run;
  logic       use_rewind;
  logic       use_pending;
  logic       use_scan;
  logic       use_arrival;
  logic       drop_hit;
  logic       issue;
  logic [8:0] issue_conn;

  // Hold a rewind while its connection has a pending event, so that no event waits for the write
  // of a rewind issued after it. An oldest event that was blocked by the write of this cycle goes
  // ahead of rewinds and scan hits, so that it does not wait behind a write and then behind them.
  always_comb begin
    bank_run    = run_without_scan[decide_bank];
    freed_ok    = (pend_first & pend_freed) != 4'd0;
    rewind_ok   = rewind_valid && rewind_in_bank && !rewind_blocked && !rewind_pending && !rewind_ack_arriving;
    scan_ok     = bank_hit_valid && !hit_blocked && !hit_pending && !hit_ack_arriving && scan_room;
    pend_ok     = pend_ready != 4'd0;
    pend_waited = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (pend_first[k] && pend_age[4*k + 2 +: 2] != 2'd0) begin
        pend_waited = 1'b1;
      end
    end
    use_rewind  = decide && rewind_ok && !freed_ok && !(short && pend_ok);
    use_pending = decide && (freed_ok || (short && pend_ok) || (!rewind_ok && pend_ok
                && (pend_waited || !(scan_ok && !hit_arriving && bank_run == 2'd3))));
    use_scan    = decide && !rewind_ok && !use_pending && scan_ok;
    use_arrival = decide && !rewind_ok && !pend_ok && arrival_ack && bank_hit_valid
                && !hit_blocked && !hit_pending;
    drop_hit    = decide && bank_hit_valid && hit_pending;
    issue       = use_rewind || use_pending || use_scan || use_arrival;
  end

  // Drop a hit whose connection has a pending event, whose own update then
  // reinserts the connection. A hit whose connection has an event entering the
  // intake gives up its reserved turn, so that an ACK never waits behind a scan
  // hit of its connection issued after the ACK arrived. When that hit was the
  // bank's only source, the entering ACK is issued from the entry that it takes
  // in this cycle and the hit is dropped beside it, so the decide cycle is not lost.
  assign hit_take     = {decide_bank, !decide_bank} & {2{use_scan || drop_hit || use_arrival}};
  assign issue_take   = use_pending || use_arrival;

  // Let a dropped hit and a held rewind ride their connection's next event update
  // The update of a pending event of the dropped hit's connection also makes the send, and an
  // update of the head rewind's connection also rewinds it, so a stream of the connection's own
  // events keeps neither waiting. Each owed entry is cleared when an update of its connection
  // issues, with or without the send, because that update reinserts the connection.
  logic [3:0] owe;
  logic       ride_send;
  logic       ride_rewind;

  always_comb begin
    ride_send   = scan_room && ((use_pending && (owe[first_index]
                || (drop_hit && !hit_sending && first_conn == bank_hit_conn))) || use_arrival);
    ride_rewind = rewind_valid && ((use_pending && first_conn == rewind_conn)
                || ((use_scan || use_arrival) && bank_hit_conn == rewind_conn));
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      owe <= 4'd0;
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        owe[k] <= pend_valid[k] && (owe[k] || (drop_hit && !hit_sending && hit_entry[k]))
                && !(issue && (pend_conn[9*k +: 9] == issue_conn));
      end
    end
  end

  assign rewind_pop   = use_rewind || ride_rewind;
  assign scan_reserve = use_scan || ride_send;

  // Count each bank's issues since its last scan hit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      run_without_scan[0] <= 2'd0;
      run_without_scan[1] <= 2'd0;
    end
    else if (use_scan) begin
      run_without_scan[decide_bank] <= 2'd0;
    end
    else if (issue && bank_run != 2'd3) begin
      run_without_scan[decide_bank] <= bank_run + 2'd1;
    end
  end

  // Register the issue
  assign issue_conn = use_rewind ? rewind_conn : (use_scan || use_arrival) ? bank_hit_conn : first_conn;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_pending <= 1'b0;
      issue_index   <= 2'd0;
      for (int s = 0; s < 10; s++) begin
        stage_valid[s]  <= 1'b0;
        stage_kind[s]   <= KIND_ACK;
        stage_conn[s]   <= 9'd0;
        stage_send[s]   <= 1'b0;
        stage_rewind[s] <= 1'b0;
      end
    end
    else begin
      stage_valid[0] <= issue;
      stage_kind[0]  <= use_rewind ? KIND_REWIND : use_scan ? KIND_SCAN
                      : (first_ack || use_arrival) ? KIND_ACK : KIND_DOORBELL;
      stage_conn[0]  <= issue_conn;
      stage_send[0]  <= use_scan || ride_send;
      stage_rewind[0] <= use_rewind || ride_rewind;
      issue_pending  <= use_pending || use_arrival;
      issue_index    <= use_arrival ? arrival_index : first_index;
      for (int s = 1; s < 10; s++) begin
        stage_send[s]   <= stage_send[s-1];
        stage_rewind[s] <= stage_rewind[s-1];
      end
      stage_valid[1] <= stage_valid[0];
      stage_kind[1]  <= load_kind;
      stage_conn[1]  <= stage_conn[0];
      stage_valid[2] <= stage_valid[1];
      stage_kind[2]  <= stage_join_now ? KIND_ACK : stage_kind[1];
      stage_conn[2]  <= stage_conn[1];
      for (int s = 3; s < 10; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_kind[s]  <= stage_kind[s-1];
        stage_conn[s]  <= stage_conn[s-1];
      end
    end
  end

  // Carry the rewind to the read data at R+2
  // The other bank's rewinds issue between, so each stage holds its own copy. The rewound
  // snd_nxt is worked out at R+1, off the read path.
  logic        rewind_clk;
  logic        rewind_first_clk;
  logic        rewind_second_clk;
  logic [31:0] first_rewind_end;
  logic [31:0] first_rewind_nxt;
  logic [31:0] second_rewind_end;
  logic [31:0] second_rewind_nxt;

  txs_clock_gate u_rewind_gate (
    .clk_in      (core_clk),
    .enable      (rewind_pop),
    .test_enable (scan_en),
    .clk_out     (rewind_clk)
  );

  txs_clock_gate u_rewind_first_gate (
    .clk_in      (core_clk),
    .enable      (stage_rewind[0]),
    .test_enable (scan_en),
    .clk_out     (rewind_first_clk)
  );

  txs_clock_gate u_rewind_second_gate (
    .clk_in      (core_clk),
    .enable      (stage_rewind[1]),
    .test_enable (scan_en),
    .clk_out     (rewind_second_clk)
  );

  always_ff @(posedge rewind_clk) begin
    issue_rewind <= rewind_fields;
  end

  always_ff @(posedge rewind_first_clk) begin
    first_rewind_end <= issue_rewind[63:32];
    first_rewind_nxt <= issue_rewind[63:32] - {16'd0, issue_rewind[31:16]} + {16'd0, issue_rewind[15:0]};
  end

  always_ff @(posedge rewind_second_clk) begin
    second_rewind_end <= first_rewind_end;
    second_rewind_nxt <= first_rewind_nxt;
  end

  assign update_pulse = stage_valid[0];

  // Offer the next cycle's blocking set and write to the intake
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      busy_valid[s]        = stage_valid[2*s];
      busy_conn[9*s +: 9]  = stage_conn[2*s];
    end
  end

  assign write_valid = stage_valid[8];
  assign write_conn  = stage_conn[8];

  // Load the event fields into the intake stage at R. An ACK that merged into the chosen append
  // in the decide cycle turns the update into an ACK update.
  assign load_valid   = stage_valid[0];
  assign load_pending = issue_pending;
  assign load_index   = issue_index;
  assign load_kind    = (issue_pending && load_ack) ? KIND_ACK : stage_kind[0];
  assign load_conn    = stage_conn[0];
  assign load_event   = 96'd0;

  // Register the read data at R+1 and carry it to R+2
  // The other bank's update enters one cycle behind, so every register from the read to the
  // window is a stage of its own.
  logic read_clk;
  logic carry_clk;

  txs_clock_gate u_read_gate (
    .clk_in      (core_clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  txs_clock_gate u_carry_gate (
    .clk_in      (core_clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .clk_out     (carry_clk)
  );

  // Keep a copy of the bank bit for the wide select, away from the issue compares
  logic read_odd;

  always_ff @(posedge core_clk) begin
    read_odd <= stage_conn[0][0];
  end

  // Put the state after a joined open or close in place of the read, so that the ACK of the entry
  // applies to it. The open's cwnd and next send are taken at R+3, as the doorbell update takes them.
  logic [95:0]  read_rest;
  logic [127:0] read_word1;
  logic [31:0]  read_end;
  logic         read_opened;
  logic [31:0]  open_edge;
  logic [127:0] open_word1;

  assign open_edge = stage_isn + {8'd0, stage_rwnd, 8'd0};

  always_comb begin
    open_word1       = '0;
    open_word1[1:0]  = 2'd1;
    open_word1[35:20] = 16'hFFFF;
  end

  always_ff @(posedge read_clk) begin
    read_opened <= stage_open;
    if (stage_open) begin
      read_rest  <= {open_edge, stage_isn, stage_isn};
      read_word1 <= open_word1;
      read_end   <= stage_isn;
    end
    else if (stage_close) begin
      read_rest  <= '0;
      read_word1 <= '0;
      read_end   <= 32'd0;
    end
    else begin
      read_rest  <= read_odd ? {cb_read_data2[127:96], cb_read_data2[63:0]} : {cb_read_data0[127:96], cb_read_data0[63:0]};
      read_word1 <= read_odd ? cb_read_data3 : cb_read_data1;
      read_end   <= read_odd ? cb_read_data2[95:64] : cb_read_data0[95:64];
    end
  end

  // Apply an append merged into an ACK at R+2, as its own doorbell update would
  logic [31:0]  end_diff;
  logic         end_moves;
  logic [95:0]  carry_rest;
  logic [127:0] carry_word1;
  logic [31:0]  data_end;
  logic         carry_opened;

  assign end_diff  = stage_end - read_end;
  assign end_moves = stage_end_valid && (read_word1[1:0] != 2'd0) && (end_diff != 32'd0) && !end_diff[31];

  // Rewind snd_nxt when it still ends at the cut candidate
  // A rewind applies to the incarnation that issued the candidate, never to a state that a joined
  // open or close put in place of the read.
  logic        rewind_applies;
  logic [31:0] rewound_nxt;

  assign rewind_applies = stage_rewind[2] && !read_opened && (read_word1[1:0] != 2'd0)
                        && (read_rest[63:32] == second_rewind_end);
  assign rewound_nxt    = rewind_applies ? second_rewind_nxt : read_rest[63:32];

  always_ff @(posedge carry_clk) begin
    carry_rest   <= {read_rest[95:64], rewound_nxt, read_rest[31:0]};
    carry_word1  <= read_word1;
    carry_opened <= read_opened;
    data_end     <= end_moves ? stage_end : read_end;
  end

  always_comb begin
    win_word1 = carry_word1;
    if (carry_opened) begin
      win_word1[19:4]   = init_cwnd;
      win_word1[103:88] = slot_now;
    end
  end

  assign win_word0 = {carry_rest[95:64], data_end, carry_rest[63:0]};

  // Start the window arithmetic at R+3
  assign win_valid    = stage_valid[3];
  assign win_kind     = stage_kind[3];
  assign win_send     = stage_send[3];
  assign win_conn     = stage_conn[3];
  assign win_event    = merged_event;
  assign win_now      = now;
  assign win_slot_now = slot_now;

  // Look up the calendar bit at R+7, which no other update can change before R+8
  logic sched_bit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sched_bit <= 1'b0;
    end
    else begin
      sched_bit <= sched[stage_conn[7]];
    end
  end

  // Request the insertion at R+8
  assign ins_valid     = out_valid && out_eligible && !sched_bit;
  assign ins_conn      = stage_conn[8];
  assign ins_next_send = out_word1[103:88];

  // Take the newest edge of a pending ACK for the candidate
  logic [3:0]  edge_same;
  logic [3:0]  edge_newest;
  logic [31:0] pending_edge;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      edge_same[k] = pend_valid[k] && pend_ack[k] && (pend_conn[9*k +: 9] == stage_conn[8]);
    end
    pending_edge = 32'd0;
    for (int k = 0; k < 4; k++) begin
      edge_newest[k] = edge_same[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && edge_same[j] && pend_older[4*k + j]) begin
          edge_newest[k] = 1'b0;
        end
      end
      pending_edge = pending_edge | (edge_newest[k] ? pend_edge[32*k +: 32] : 32'd0);
    end
  end

  // Queue the candidate at R+8
  assign push_valid   = out_valid && out_cand_valid;
  assign push_conn    = stage_conn[8];
  assign push_len     = out_cand[15:0];
  assign push_seq     = out_cand[47:16];
  assign push_edge    = (edge_same != 4'd0) ? pending_edge : out_cand[79:48];
  assign scan_release = out_valid && stage_send[8] && !out_cand_valid;

  // Hold the result for the write at R+9
  logic         write_clk;
  logic [127:0] write_word0;
  logic [127:0] write_word1;

  txs_clock_gate u_write_gate (
    .clk_in      (core_clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word0 <= out_word0;
    write_word1 <= out_word1;
  end

  assign rewind_done      = stage_valid[9] && stage_rewind[9];
  assign rewind_done_conn = stage_conn[9];

  // Drive both banks, each addressed by connection bits 8:1
  logic [1:0] read_bank;
  logic [1:0] write_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_bank[b]  = stage_valid[0] && (stage_conn[0][0] == b[0]);
      write_bank[b] = stage_valid[9] && (stage_conn[9][0] == b[0]);
      cb_enable[b]  = sweeping || read_bank[b] || write_bank[b];
      cb_write[b]   = sweeping || write_bank[b];
      cb_address[8*b +: 8] = sweeping ? sweep_address
                           : write_bank[b] ? stage_conn[9][8:1] : stage_conn[0][8:1];
    end
    cb_write_data0 = sweeping ? 128'd0 : write_word0;
    cb_write_data1 = sweeping ? 128'd0 : write_word1;
  end

  // Carry the arrival cycle to the landing at R+11 for the latency check
  logic [31:0] arrival [4:11];
  logic        landing_ack [9:11];
  logic [8:0]  landing_conn [9:11];

  always_ff @(posedge core_clk) begin
    arrival[4] <= merged_arrival;
    for (int s = 5; s <= 11; s++) begin
      arrival[s] <= arrival[s-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 9; s <= 11; s++) begin
        landing_ack[s] <= 1'b0;
      end
    end
    else begin
      landing_ack[9] <= ins_valid && (stage_kind[8] == KIND_ACK);
      for (int s = 10; s <= 11; s++) begin
        landing_ack[s] <= landing_ack[s-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    landing_conn[9] <= stage_conn[8];
    for (int s = 10; s <= 11; s++) begin
      landing_conn[s] <= landing_conn[s-1];
    end
  end

  // Check the pipeline rules
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      if (stage_valid[0]) begin
        for (int s = 1; s < 10; s++) begin
          assert (!(stage_valid[s] && stage_conn[s] == stage_conn[0]))
            else $error("update_ctl: connection %0d issued while in flight", stage_conn[0]);
        end
      end
      // The write wins the merged macro enable, so a collision must be caught here
      for (int b = 0; b < 2; b++) begin
        assert (!(read_bank[b] && write_bank[b]))
          else $error("update_ctl: CB read and write of bank %0d in one cycle", b);
        if (read_bank[b]) begin
          assert (now[0] == b[0])
            else $error("update_ctl: bank %0d read on the wrong cycle parity", b);
        end
        if (write_bank[b]) begin
          assert (now[0] != b[0])
            else $error("update_ctl: bank %0d write on the wrong cycle parity", b);
        end
      end
      if (issue) begin
        assert (issue_conn[0] == decide_bank)
          else $error("update_ctl: connection %0d issued in a cycle of bank %0d", issue_conn, decide_bank);
      end
      assert (out_valid == stage_valid[8])
        else $error("update_ctl: window result out of step");
      if (out_valid) begin
        assert (out_conn == stage_conn[8] && out_kind == stage_kind[8])
          else $error("update_ctl: window result for the wrong update");
      end
      // The intake takes an event one cycle after the slice port, and the
      // calendar shows the bit three cycles after the request.
      if (landing_ack[11]) begin
        assert (now - arrival[11] + 32'd1 <= 32'd24)
          else $error("update_ctl: ACK of connection %0d reached its calendar bit %0d cycles after the slice port, limit 24",
                      landing_conn[11], now - arrival[11] + 32'd1);
      end
      // The spacing of the stalls bounds the decide cycles that an ACK can lose to them
      assert (!forced)
        else $error("update_ctl: bank %0d stalled on a full insertion buffer count out of its spacing", decide_bank);
      if (drop_hit) begin
        assert (!use_scan)
          else $error("update_ctl: hit %0d dropped and issued", bank_hit_conn);
      end
    end
  end

endmodule
