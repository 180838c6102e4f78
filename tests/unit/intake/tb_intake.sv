// Intake unit bench

`timescale 1ns / 1ps

module tb_intake;

  localparam logic [2:0] SLICE = 3'd1;
  localparam int CONNS = 16;
  localparam int MAX_ACKS = 20000;
  localparam int MAX_UPDATES = 20000;
  localparam int ERROR_LIMIT = 20;

  localparam logic [1:0] KIND_ACK = 2'd0;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [31:0]  now = '0;
  logic         lane0_valid = 1'b0;
  logic [96:0]  lane0_event = '0;
  logic         lane1_valid = 1'b0;
  logic [96:0]  lane1_event = '0;
  logic [1:0]   credit;

  always #0.5 core_clk = !core_clk;

  // Intake and update control as the slice wires them
  logic         sweep_done;
  logic         update_pulse;
  logic [3:0]   pend_valid;
  logic [3:0]   pend_ack;
  logic [35:0]  pend_conn;
  logic [127:0] pend_edge;
  logic [15:0]  pend_older;
  logic [15:0]  pend_age;
  logic [1:0]   arrive_ack;
  logic [3:0]   pend_blocked;
  logic [3:0]   pend_freed;
  logic [3:0]   busy_valid;
  logic [35:0]  busy_conn;
  logic         write_valid;
  logic [8:0]   write_conn;
  logic [1:0]   arrive_valid;
  logic [17:0]  arrive_conn;
  logic         issue_take;
  logic         load_valid;
  logic         load_pending;
  logic [1:0]   load_index;
  logic [1:0]   load_kind;
  logic [8:0]   load_conn;
  logic [95:0]  load_event;
  logic         load_ack;
  logic [95:0]  merged_event;
  logic [31:0]  merged_arrival;
  logic         stage_end_valid;
  logic [31:0]  stage_end;
  logic         stage_open;
  logic         stage_close;
  logic [31:0]  stage_isn;
  logic [15:0]  stage_rwnd;
  logic         stage_join_now;
  logic         edge0_valid;
  logic [8:0]   edge0_conn;
  logic [31:0]  edge0_value;
  logic         edge1_valid;
  logic [8:0]   edge1_conn;
  logic [31:0]  edge1_value;
  logic         rewind_pop;
  logic         rewind_done;
  logic [8:0]   rewind_done_conn;
  logic         scan_reserve;
  logic         scan_release;
  logic         push_valid;
  logic [8:0]   push_conn;
  logic [15:0]  push_len;
  logic [31:0]  push_seq;
  logic [31:0]  push_edge;
  logic         hit_take;
  logic         ins_valid;
  logic [8:0]   ins_conn;
  logic [15:0]  ins_next_send;
  logic         win_valid;
  logic [1:0]   win_kind;
  logic [8:0]   win_conn;
  logic [127:0] win_word0;
  logic [127:0] win_word1;
  logic [95:0]  win_event;
  logic [31:0]  win_now;
  logic [15:0]  win_slot_now;
  logic         out_valid = 1'b0;
  logic [1:0]   out_kind = '0;
  logic [8:0]   out_conn = '0;
  logic [1:0]   cb_enable;
  logic [1:0]   cb_write;
  logic [15:0]  cb_address;
  logic [127:0] cb_write_data0;
  logic [127:0] cb_write_data1;

  txs_intake u_intake (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .slice_index     (SLICE),
    .now             (now),
    .sweep_done      (sweep_done),
    .lane0_valid     (lane0_valid),
    .lane0_event     (lane0_event),
    .lane1_valid     (lane1_valid),
    .lane1_event     (lane1_event),
    .credit          (credit),
    .pend_valid      (pend_valid),
    .pend_ack        (pend_ack),
    .pend_conn       (pend_conn),
    .pend_edge       (pend_edge),
    .pend_older      (pend_older),
    .pend_age        (pend_age),
    .arrive_ack      (arrive_ack),
    .pend_blocked    (pend_blocked),
    .pend_freed      (pend_freed),
    .busy_valid      (busy_valid),
    .busy_conn       (busy_conn),
    .write_valid     (write_valid),
    .write_conn      (write_conn),
    .arrive_valid    (arrive_valid),
    .arrive_conn     (arrive_conn),
    .issue_take      (issue_take),
    .load_valid      (load_valid),
    .load_pending    (load_pending),
    .load_index      (load_index),
    .load_kind       (load_kind),
    .load_conn       (load_conn),
    .load_event      (load_event),
    .load_ack        (load_ack),
    .merged_event    (merged_event),
    .merged_arrival  (merged_arrival),
    .stage_end_valid (stage_end_valid),
    .stage_end       (stage_end),
    .stage_open      (stage_open),
    .stage_close     (stage_close),
    .stage_isn       (stage_isn),
    .stage_join_now  (stage_join_now),
    .stage_rwnd      (stage_rwnd),
    .edge0_valid     (edge0_valid),
    .edge0_conn      (edge0_conn),
    .edge0_value     (edge0_value),
    .edge1_valid     (edge1_valid),
    .edge1_conn      (edge1_conn),
    .edge1_value     (edge1_value)
  );

  txs_update_ctl u_update_ctl (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .now              (now),
    .slot_now         (16'd0),
    .sweep_done       (sweep_done),
    .update_pulse     (update_pulse),
    .pend_valid       (pend_valid),
    .pend_ack         (pend_ack),
    .pend_conn        (pend_conn),
    .pend_edge        (pend_edge),
    .pend_older       (pend_older),
    .pend_age         (pend_age),
    .arrive_ack       (arrive_ack),
    .pend_blocked     (pend_blocked),
    .pend_freed       (pend_freed),
    .busy_valid       (busy_valid),
    .busy_conn        (busy_conn),
    .write_valid      (write_valid),
    .write_conn       (write_conn),
    .arrive_valid     (arrive_valid),
    .arrive_conn      (arrive_conn),
    .issue_take       (issue_take),
    .load_valid       (load_valid),
    .load_pending     (load_pending),
    .load_index       (load_index),
    .load_kind        (load_kind),
    .load_conn        (load_conn),
    .load_event       (load_event),
    .load_ack         (load_ack),
    .merged_event     (merged_event),
    .merged_arrival   (merged_arrival),
    .stage_end_valid  (stage_end_valid),
    .stage_end        (stage_end),
    .stage_open       (stage_open),
    .stage_close      (stage_close),
    .stage_isn        (stage_isn),
    .stage_join_now   (stage_join_now),
    .stage_rwnd       (stage_rwnd),
    .init_cwnd        (16'd228),
    .rewind_valid     (1'b0),
    .rewind_conn      (9'd0),
    .rewind_fields    (64'd0),
    .rewind_pop       (rewind_pop),
    .rewind_done      (rewind_done),
    .rewind_done_conn (rewind_done_conn),
    .scan_room        (1'b1),
    .scan_reserve     (scan_reserve),
    .scan_release     (scan_release),
    .push_valid       (push_valid),
    .push_conn        (push_conn),
    .push_len         (push_len),
    .push_seq         (push_seq),
    .push_edge        (push_edge),
    .ins_level        (8'd0),
    .sched            (512'd0),
    .hit_valid        (1'b0),
    .hit_conn         (9'd0),
    .hit_take         (hit_take),
    .ins_valid        (ins_valid),
    .ins_conn         (ins_conn),
    .ins_next_send    (ins_next_send),
    .win_valid        (win_valid),
    .win_kind         (win_kind),
    .win_conn         (win_conn),
    .win_word0        (win_word0),
    .win_word1        (win_word1),
    .win_event        (win_event),
    .win_now          (win_now),
    .win_slot_now     (win_slot_now),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_conn         (out_conn),
    .out_word0        (128'd0),
    .out_word1        (128'd0),
    .out_cand_valid   (1'b0),
    .out_cand         (80'd0),
    .out_eligible     (1'b0),
    .cb_enable        (cb_enable),
    .cb_write         (cb_write),
    .cb_address       (cb_address),
    .cb_write_data0   (cb_write_data0),
    .cb_write_data1   (cb_write_data1),
    .cb_read_data0    (128'd0),
    .cb_read_data1    (128'd0),
    .cb_read_data2    (128'd0),
    .cb_read_data3    (128'd0)
  );

  // Window stand-in: the result comes five cycles after the window starts
  logic       window_valid [4];
  logic [1:0] window_kind  [4];
  logic [8:0] window_conn  [4];

  initial begin
    for (int i = 0; i < 4; i++) window_valid[i] = 1'b0;
  end

  always @(posedge core_clk) begin
    out_valid <= window_valid[3];
    out_kind  <= window_kind[3];
    out_conn  <= window_conn[3];
    for (int i = 3; i > 0; i--) begin
      window_valid[i] = window_valid[i-1];
      window_kind[i]  = window_kind[i-1];
      window_conn[i]  = window_conn[i-1];
    end
    window_valid[0] = win_valid;
    window_kind[0]  = win_kind;
    window_conn[0]  = win_conn;
  end

  // Bench state
  int          cycle = 0;
  int          errors = 0;
  int          credits = 0;
  logic [31:0] rng_state = 32'h2545_F491;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("intake bench: 0 passed, 1 failed");
      $finish;
    end
  endfunction

  function automatic int random_range(input int low, input int high);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return low + int'(rng_state % 32'(high - low + 1));
  endfunction

  // The merge of two ACKs as the microarchitecture guide gives it, newer second
  function automatic logic [95:0] merge(input logic [95:0] older, input logic [95:0] newer);
    logic [31:0] ack_diff;
    logic [24:0] acked;
    logic [2:0]  dups;
    logic [95:0] result;
    ack_diff = newer[31:0] - older[31:0];
    acked = {1'b0, older[55:32]} + {1'b0, newer[55:32]};
    dups = {1'b0, older[57:56]} + {1'b0, newer[57:56]};
    result = '0;
    result[31:0] = ack_diff[31] ? older[31:0] : newer[31:0];
    result[55:32] = acked[24] ? 24'hFF_FFFF : acked[23:0];
    result[57:56] = dups[2] ? 2'd3 : dups[1:0];
    result[58] = older[58] | newer[58];
    result[74:59] = newer[74:59];
    result[82:75] = (newer[82:75] != 8'd0) ? newer[82:75] : older[82:75];
    return result;
  endfunction

  // ACKs as they entered the intake, and the updates as update control read them
  int          ack_conn    [MAX_ACKS];
  int          ack_cycle   [MAX_ACKS];
  logic [95:0] ack_fields  [MAX_ACKS];
  int          ack_count = 0;
  int          update_conn [MAX_UPDATES];
  int          update_read [MAX_UPDATES];
  logic [1:0]  update_kind [MAX_UPDATES];
  logic [95:0] update_event [MAX_UPDATES];
  logic        update_seen [MAX_UPDATES];
  int          update_count = 0;
  int          join_cycles [$];
  int          append_conn  [$];
  int          append_cycle [$];
  logic [31:0] append_end   [$];

  // ACK words and their fields as the window reads them
  function automatic logic [96:0] ack_word(input int c, input logic [31:0] ack, input logic [23:0] acked,
                                           input logic dup, input logic rto, input logic [15:0] rwnd,
                                           input logic [7:0] rtt);
    return {1'b0, rtt, rwnd, acked, ack, 2'b00, rto, dup, 9'(c), SLICE};
  endfunction

  function automatic logic [96:0] append_word(input int c, input logic [31:0] data_end);
    return {1'b1, 32'd0, 16'd0, data_end, 4'd0, 9'(c), SLICE};
  endfunction

  function automatic logic [95:0] ack_fields_of(input logic [96:0] word);
    return {13'd0, word[95:88], word[87:72], word[13], 1'b0, word[12], word[71:48], word[47:16]};
  endfunction

  // Drive the lanes on the falling edge from a list of planned cycles
  logic        plan_valid [2][$];
  logic [96:0] plan_word  [2][$];

  always @(negedge core_clk) begin
    cycle++;
    now = 32'(cycle);
    lane0_valid = 1'b0;
    lane1_valid = 1'b0;
    if (plan_valid[0].size() > 0 && credits >= 2) begin
      lane0_valid = plan_valid[0].pop_front();
      lane0_event = plan_word[0].pop_front();
      lane1_valid = plan_valid[1].pop_front();
      lane1_event = plan_word[1].pop_front();
      credits = credits - int'(lane0_valid) - int'(lane1_valid);
      if (lane0_valid) note_event(lane0_event);
      if (lane1_valid) note_event(lane1_event);
    end
  end

  function automatic void note_event(input logic [96:0] word);
    if (word[96]) begin
      append_conn.push_back(int'(word[11:3]));
      append_cycle.push_back(cycle);
      append_end.push_back(word[47:16]);
    end
    else begin
      note_ack(word);
    end
  endfunction

  function automatic void note_ack(input logic [96:0] word);
    ack_conn[ack_count] = int'(word[11:3]);
    ack_cycle[ack_count] = cycle;
    ack_fields[ack_count] = ack_fields_of(word);
    ack_count++;
  endfunction

  // Record the updates, their window events and the join cycles
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      credits = credits + int'(credit[0]) + int'(credit[1]);
      if (load_valid) begin
        update_conn[update_count] = int'(load_conn);
        update_read[update_count] = cycle;
        update_seen[update_count] = 1'b0;
        update_count++;
      end
      if (win_valid) begin
        int found;
        found = -1;
        for (int u = update_count - 1; u >= 0 && u >= update_count - 8; u--) begin
          if (update_read[u] == cycle - 3) found = u;
        end
        if (found < 0 || update_conn[found] != int'(win_conn)) begin
          fail($sformatf("window started for conn %0d with no update read three cycles before", win_conn));
        end
        else begin
          update_kind[found] = win_kind;
          update_event[found] = win_event;
          update_seen[found] = 1'b1;
        end
      end
      if (stage_join_now) join_cycles.push_back(cycle);
    end
  end

  // Give each ACK to the update that must carry it: the first ACK update of its connection whose
  // merge stage, two cycles after its read, is not before the ACK entered the intake. Then compare
  // the merge of each update's ACKs, in arrival order, with its window event.
  int merged_early [2] = '{0, 0};
  int merged_late [2] = '{0, 0};
  int merged_taken [2] = '{0, 0};

  task automatic check_all();
    logic [95:0] expected [MAX_UPDATES];
    logic        carries [MAX_UPDATES];
    for (int u = 0; u < update_count; u++) carries[u] = 1'b0;
    for (int i = 0; i < ack_count; i++) begin
      int carrier;
      carrier = -1;
      for (int u = 0; u < update_count && carrier < 0; u++) begin
        if (update_conn[u] == ack_conn[i] && update_read[u] + 2 >= ack_cycle[i]) carrier = u;
      end
      if (carrier < 0) begin
        fail($sformatf("ACK %0d of conn %0d at cycle %0d was never carried by an update", i, ack_conn[i], ack_cycle[i]));
        continue;
      end
      if (!update_seen[carrier] || update_kind[carrier] != KIND_ACK) begin
        fail($sformatf("ACK %0d of conn %0d at cycle %0d falls in update %0d, which is no ACK update", i, ack_conn[i], ack_cycle[i], carrier));
        continue;
      end
      case (ack_cycle[i] - update_read[carrier])
        0: merged_taken[update_conn[carrier] % 2]++;
        1: merged_early[update_conn[carrier] % 2]++;
        2: merged_late[update_conn[carrier] % 2]++;
        default: ;
      endcase
      expected[carrier] = carries[carrier] ? merge(expected[carrier], ack_fields[i]) : ack_fields[i];
      carries[carrier] = 1'b1;
    end
    for (int u = 0; u < update_count; u++) begin
      if (!update_seen[u]) begin
        fail($sformatf("update %0d of conn %0d read at %0d never reached the window", u, update_conn[u], update_read[u]));
      end
      else if (!carries[u]) begin
        fail($sformatf("update %0d of conn %0d read at %0d carries no ACK", u, update_conn[u], update_read[u]));
      end
      else if (update_event[u][82:0] != expected[u][82:0]) begin
        fail($sformatf("update %0d of conn %0d read at %0d: event %h, expected %h", u, update_conn[u], update_read[u],
                       update_event[u][82:0], expected[u][82:0]));
      end
    end
  endtask

  // Two appends of one connection meet in the pending table
  // The first append waits behind the update of an ACK that is still in flight, and the second
  // enters one to three cycles later on either lane. Both must go into one doorbell update whose
  // data end is the later of the two, whichever lane or order they came in.
  task automatic append_trials();
    int          first_update [32];
    int          trial_conn   [32];
    logic [31:0] trial_end    [32];
    int          first_append;
    int          merged;

    $display("intake bench: appends merged in the pending table");
    first_append = append_conn.size();
    for (int trial = 0; trial < 32; trial++) begin
      int          c;
      int          gap;
      logic [31:0] first_end;
      logic [31:0] second_end;
      c = 8 + trial % 8;
      gap = 1 + trial % 3;
      first_end = 32'h1000_0000 * 32'(c) + 32'(random_range(0, 1 << 20));
      second_end = (trial % 4 == 3) ? first_end - 32'(random_range(1, 3000)) : first_end + 32'(random_range(1, 3000));
      trial_conn[trial] = c;
      trial_end[trial] = (trial % 4 == 3) ? first_end : second_end;

      // Issue an ACK, then send the appends while its update is in flight
      plan_cycle(1'b1, random_ack(c), 1'b0, '0);
      repeat (5) plan_cycle(1'b0, '0, 1'b0, '0);
      if ((trial / 2) % 2 == 0) plan_cycle(1'b1, append_word(c, first_end), 1'b0, '0);
      else plan_cycle(1'b0, '0, 1'b1, append_word(c, first_end));
      repeat (gap - 1) plan_cycle(1'b0, '0, 1'b0, '0);
      if (trial % 2 == 0) plan_cycle(1'b1, append_word(c, second_end), 1'b0, '0);
      else plan_cycle(1'b0, '0, 1'b1, append_word(c, second_end));
      repeat (40) plan_cycle(1'b0, '0, 1'b0, '0);
    end
    while (plan_valid[0].size() > 0) @(posedge core_clk);
    repeat (100) @(posedge core_clk);

    // Find the updates that read the connection after its first append entered
    merged = 0;
    for (int trial = 0; trial < 32; trial++) begin
      int a;
      int found;
      int later;
      a = first_append + 2 * trial;
      found = -1;
      later = 0;
      for (int u = 0; u < update_count; u++) begin
        if (update_conn[u] != trial_conn[trial] || update_read[u] < append_cycle[a]) continue;
        if (found < 0) found = u;
        else if (update_read[u] < append_cycle[a] + 60) later++;
      end
      if (found < 0 || !update_seen[found]) begin
        fail($sformatf("append trial %0d: no update of conn %0d after its appends", trial, trial_conn[trial]));
      end
      else if (update_kind[found] == KIND_ACK || update_event[found][3:0] != 4'd0) begin
        fail($sformatf("append trial %0d: update %0d of conn %0d has kind %0d and code %0d, not an append",
                       trial, found, trial_conn[trial], update_kind[found], update_event[found][3:0]));
      end
      else if (update_event[found][35:4] != trial_end[trial]) begin
        fail($sformatf("append trial %0d: conn %0d, appends at cycles %0d and %0d: data end %h, expected %h",
                       trial, trial_conn[trial], append_cycle[a], append_cycle[a + 1],
                       update_event[found][35:4], trial_end[trial]));
      end
      else if (later != 0) begin
        fail($sformatf("append trial %0d: conn %0d took %0d more updates after its appends", trial, trial_conn[trial], later));
      end
      else begin
        merged++;
      end
    end
    $display("intake bench: %0d of 32 append pairs went into one update with the later data end", merged);
    if (credits != 4) fail($sformatf("%0d credits back after the append trials", credits));
  endtask

  // Watch the window starts of one connection
  int           watch_conn = -1;
  int           watch_updates = 0;
  logic [1:0]   watch_kind;
  logic [127:0] watch_word0;
  logic [127:0] watch_word1;
  logic [95:0]  watch_event;

  always @(posedge core_clk) begin
    if (core_rst_n && win_valid && int'(win_conn) == watch_conn) begin
      watch_updates++;
      watch_kind  = win_kind;
      watch_word0 = win_word0;
      watch_word1 = win_word1;
      watch_event = win_event;
    end
  end

  function automatic logic [96:0] doorbell_word(input int c, input logic [3:0] code, input logic [31:0] value,
                                                input logic [15:0] rwnd);
    return {1'b1, 32'd0, rwnd, value, code, 9'(c), SLICE};
  endfunction

  // Doorbell followers that hold an ACK and join their leader's update
  // An ACK of C is issued, then an append and an open or close of C enter as a lane pair while
  // that update is in flight, so the doorbell follows the append, and an ACK of C joins the
  // doorbell. When the append issues, the doorbell entry joins at R+1: the window must see an ACK
  // update on the state that the doorbell leaves, with the last ACK's fields alone.
  task automatic doorbell_join_trials();
    int joined;
    $display("intake bench: doorbell followers joined by an ACK");
    joined = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int           c;
      logic         opens;
      logic [31:0]  isn;
      logic [15:0]  rwnd;
      logic [96:0]  last_ack;
      logic [127:0] expected_word0;
      int           first_seen;
      c = 8 + trial;
      opens = trial < 4;
      isn = 32'hA000_0000 + 32'h0100_0000 * 32'(trial);
      rwnd = 16'h0040 + 16'(trial);
      last_ack = ack_word(c, isn + 32'd100, 24'd500, 1'b0, 1'b0, 16'h0100, 8'd5);
      plan_cycle(1'b1, random_ack(c), 1'b0, '0);
      while (plan_valid[0].size() > 0) @(posedge core_clk);
      watch_conn = c;
      first_seen = watch_updates;
      repeat (4) plan_cycle(1'b0, '0, 1'b0, '0);
      plan_cycle(1'b1, append_word(c, isn + 32'd5000), 1'b1, doorbell_word(c, opens ? 4'd1 : 4'd2, isn, rwnd));
      plan_cycle(1'b1, last_ack, 1'b0, '0);
      repeat (40) plan_cycle(1'b0, '0, 1'b0, '0);
      while (plan_valid[0].size() > 0) @(posedge core_clk);
      repeat (20) @(posedge core_clk);

      // The first watched update is the ACK's own, then the append's with the doorbell joined
      expected_word0 = opens ? {isn + {8'd0, rwnd, 8'd0}, isn, isn, isn} : 128'd0;
      if (watch_updates - first_seen != 2) begin
        fail($sformatf("doorbell join trial %0d: conn %0d took %0d updates, expected 2", trial, c, watch_updates - first_seen));
      end
      else if (watch_kind != KIND_ACK || watch_word0 != expected_word0 || watch_event != ack_fields_of(last_ack)
               || watch_word1[1:0] != (opens ? 2'd1 : 2'd0) || watch_word1[19:4] != (opens ? 16'd228 : 16'd0)) begin
        fail($sformatf("doorbell join trial %0d: conn %0d %s: kind %0d, word0 %h, word1 %h, event %h",
                       trial, c, opens ? "open" : "close", watch_kind, watch_word0, watch_word1, watch_event));
      end
      else begin
        joined++;
      end
    end
    watch_conn = -1;
    $display("intake bench: %0d of 8 doorbell followers joined with the doorbell's state and the ACK alone", joined);
    if (join_cycles.size() < 8) fail($sformatf("only %0d joins in the doorbell join trials", join_cycles.size()));
  endtask

  // Plan one cycle of lane words
  function automatic void plan_cycle(input logic valid0, input logic [96:0] word0, input logic valid1, input logic [96:0] word1);
    plan_valid[0].push_back(valid0);
    plan_word[0].push_back(word0);
    plan_valid[1].push_back(valid1);
    plan_word[1].push_back(word1);
  endfunction

  // A random ACK of a connection
  logic [31:0] conn_ack [CONNS];

  function automatic logic [96:0] random_ack(input int c);
    logic [31:0] step;
    step = 32'(random_range(0, 3000)) - ((random_range(0, 5) == 0) ? 32'd2000 : 32'd0);
    conn_ack[c] = conn_ack[c] + step;
    return ack_word(c, conn_ack[c], 24'(random_range(0, 4000)), random_range(0, 6) == 0, random_range(0, 40) == 0,
                    16'(random_range(0, 65535)), (random_range(0, 2) == 0) ? 8'(random_range(1, 255)) : 8'd0);
  endfunction

  initial begin
    for (int c = 0; c < CONNS; c++) conn_ack[c] = 32'h1000_0000 * 32'(c);
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (credits < 4) @(posedge core_clk);
    $display("intake bench: swept, four credits back at cycle %0d", cycle);

    // Hot connection 4 in bank 0 and 5 in bank 1, ACKs on both lanes in most cycles, never two of
    // one connection in one cycle, so that ACKs meet both in-flight updates at R, R+1 and R+2
    $display("intake bench: hot connections in both banks");
    for (int i = 0; i < 3000; i++) begin
      int first;
      int second;
      logic valid0;
      logic valid1;
      first = (random_range(0, 3) == 0) ? random_range(0, CONNS - 1) : 4 + i % 2;
      second = (random_range(0, 3) == 0) ? random_range(0, CONNS - 1) : 5 - i % 2;
      valid0 = random_range(0, 4) != 0;
      valid1 = random_range(0, 4) != 0 && second != first;
      plan_cycle(valid0, random_ack(first), valid1, random_ack(second));
    end

    // Idle gaps of 0 to 12 cycles between ACKs of one connection per bank
    $display("intake bench: spaced ACKs");
    for (int i = 0; i < 600; i++) begin
      plan_cycle(1'b1, random_ack(2 * (i % 4)), random_range(0, 1) == 1, random_ack(2 * (i % 4) + 1));
      for (int gap = random_range(0, 12); gap > 0; gap--) plan_cycle(1'b0, '0, 1'b0, '0);
    end

    while (plan_valid[0].size() > 0) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    if (credits != 4) fail($sformatf("%0d credits back at the end", credits));
    if (join_cycles.size() != 0) fail("a follower joined, with no two ACKs of one connection in a cycle");
    check_all();
    $display("intake bench: %0d ACKs in %0d updates, %0d cycles", ack_count, update_count, cycle);
    $display("intake bench: ACKs merged into bank 0 updates at R, R+1, R+2: %0d %0d %0d; bank 1: %0d %0d %0d",
             merged_taken[0], merged_early[0], merged_late[0], merged_taken[1], merged_early[1], merged_late[1]);
    for (int b = 0; b < 2; b++) begin
      if (merged_early[b] == 0 || merged_late[b] == 0) fail($sformatf("no ACK met a bank %0d update in flight", b));
    end
    append_trials();
    doorbell_join_trials();
    $display("intake bench: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
