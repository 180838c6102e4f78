// Update control unit bench

`timescale 1ns / 1ps

module tb_update_ctl;

  localparam int ITEMS = 16384;
  localparam int HISTORY = 64;

  localparam logic [1:0] KIND_ACK      = 2'd0;
  localparam logic [1:0] KIND_DOORBELL = 2'd1;
  localparam logic [1:0] KIND_SCAN     = 2'd2;
  localparam logic [1:0] KIND_REWIND   = 2'd3;

  localparam int SOURCE_NONE    = 0;
  localparam int SOURCE_PENDING = 1;
  localparam int SOURCE_REWIND  = 2;
  localparam int SOURCE_SCAN    = 3;

  localparam logic [127:0] POISON = {4{32'hDEAD_BEEF}};

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [31:0]  now = '0;
  logic         sweep_done;
  logic         update_pulse;

  logic [3:0]   pend_valid = '0;
  logic [3:0]   pend_ack = '0;
  logic [35:0]  pend_conn = '0;
  logic [127:0] pend_edge = '0;
  logic [15:0]  pend_older = '0;
  logic [15:0]  pend_age = '0;
  logic [3:0]   pend_aged = '0;
  logic [3:0]   pend_blocked = '0;
  logic [3:0]   pend_freed = '0;
  logic [3:0]   pend_follows = '0;
  logic [3:0]   busy_valid;
  logic [35:0]  busy_conn;
  logic         write_valid;
  logic [8:0]   write_conn;
  logic [1:0]   arrive_valid = '0;
  int           arrive_item [2];
  int           arrive_slot [2];
  logic [1:0]   arrive_ack = '0;
  logic [17:0]  arrive_conn = '0;
  logic         issue_take;

  logic         load_valid;
  logic         load_pending;
  logic [1:0]   load_index;
  logic [1:0]   load_kind;
  logic [8:0]   load_conn;
  logic [95:0]  load_event;
  logic         load_ack = 1'b0;
  logic [95:0]  merged_event = '0;
  logic [31:0]  merged_arrival = '0;
  logic         stage_join_now = 1'b0;

  logic         rewind_valid = 1'b0;
  logic [8:0]   rewind_conn = '0;
  logic [63:0]  rewind_fields = '0;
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

  logic [7:0]   ins_level = '0;
  logic [1:0]   ins_stall = '0;
  logic [511:0] sched = '0;
  logic         hit_valid = 1'b0;
  logic [8:0]   hit_conn = '0;
  logic         hit_take;
  logic [1:0]   bank_hit_valid;
  logic [17:0]  bank_hit_conn;
  logic [1:0]   bank_hit_take;
  logic         ins_valid;
  logic [8:0]   ins_conn;
  logic [15:0]  ins_next_send;

  logic         win_valid;
  logic [1:0]   win_kind;
  logic         win_send;
  logic [8:0]   win_conn;
  logic [127:0] win_word0;
  logic [127:0] win_word1;
  logic [95:0]  win_event;
  logic [31:0]  win_now;
  logic [15:0]  win_slot_now;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic [8:0]   out_conn;
  logic [127:0] out_word0;
  logic [127:0] out_word1;
  logic         out_cand_valid;
  logic [79:0]  out_cand;
  logic         out_eligible;

  logic [1:0]   cb_enable;
  logic [1:0]   cb_write;
  logic [15:0]  cb_address;
  logic [127:0] cb_write_data0;
  logic [127:0] cb_write_data1;
  logic [127:0] cb_read_data [4];

  always #0.5 core_clk = !core_clk;

  txs_update_ctl dut (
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
`ifdef OLD_UPDATE_PORTS
    .pend_aged        (pend_aged),
`else
    .pend_age         (pend_age),
    .pend_follows     (pend_follows),
    .arrive_ack       (arrive_ack),
`endif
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
    .stage_end_valid  (1'b0),
    .stage_end        (32'd0),
    .stage_open       (1'b0),
    .stage_close      (1'b0),
    .stage_isn        (32'd0),
    .stage_rwnd       (16'd0),
    .stage_join_now   (stage_join_now),
    .init_cwnd        (16'd228),
    .rewind_valid     (rewind_valid),
    .rewind_conn      (rewind_conn),
    .rewind_fields    (rewind_fields),
    .rewind_pop       (rewind_pop),
    .rewind_done      (rewind_done),
    .rewind_done_conn (rewind_done_conn),
    .scan_room        (scan_room),
    .scan_reserve     (scan_reserve),
    .scan_release     (scan_release),
    .push_valid       (push_valid),
    .push_conn        (push_conn),
    .push_len         (push_len),
    .push_seq         (push_seq),
    .push_edge        (push_edge),
`ifdef OLD_UPDATE_PORTS
    .ins_stall        (ins_stall),
`else
    .ins_level        (ins_level),
`endif
    .sched            (sched),
    .hit_valid        (bank_hit_valid),
    .hit_conn         (bank_hit_conn),
    .hit_take         (bank_hit_take),
    .ins_valid        (ins_valid),
    .ins_conn         (ins_conn),
    .ins_next_send    (ins_next_send),
    .win_valid        (win_valid),
    .win_kind         (win_kind),
    .win_send         (win_send),
    .win_conn         (win_conn),
    .win_word0        (win_word0),
    .win_word1        (win_word1),
    .win_event        (win_event),
    .win_now          (win_now),
    .win_slot_now     (win_slot_now),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_conn         (out_conn),
    .out_word0        (out_word0),
    .out_word1        (out_word1),
    .out_cand_valid   (out_cand_valid),
    .out_cand         (out_cand),
    .out_eligible     (out_eligible),
    .cb_enable        (cb_enable),
    .cb_write         (cb_write),
    .cb_address       (cb_address),
    .cb_write_data0   (cb_write_data0),
    .cb_write_data1   (cb_write_data1),
    .cb_read_data0    (cb_read_data[0]),
    .cb_read_data1    (cb_read_data[1]),
    .cb_read_data2    (cb_read_data[2]),
    .cb_read_data3    (cb_read_data[3])
  );

  logic         scan_room = 1'b1;
  logic         room_toggle = 1'b0;

  // Present the one waiting hit to the scan port of its bank
  assign bank_hit_valid = {hit_valid && hit_conn[0], hit_valid && !hit_conn[0]};
  assign bank_hit_conn  = {hit_conn, hit_conn};
  assign hit_take       = |bank_hit_take;

  // Bench state
  int          cycle = 0;
  int          errors = 0;
  int          error_limit = 20;
  int          failed_checks [string];
  logic        checking = 1'b0;
  logic [31:0] rng_state = 32'h1F2E_3D4C;

  function automatic void fail(input string check, input string message);
    errors++;
    if (failed_checks.exists(check)) failed_checks[check]++;
    else failed_checks[check] = 1;
    $display("ERROR: cycle %0d: %s: %s", cycle, check, message);
    if (errors >= error_limit) begin
      report_checks();
      $display("update_ctl bench: 0 passed, 1 failed");
      $finish;
    end
  endfunction

  function automatic void report_checks();
    string line;
    line = "";
    foreach (failed_checks[check]) line = {line, $sformatf(" %s %0d", check, failed_checks[check])};
    $display("update_ctl bench: failed checks:%s", line);
  endfunction

  function automatic int random_range(input int low, input int high);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return low + int'(rng_state % 32'(high - low + 1));
  endfunction

  function automatic int bank_of_cycle(input int at);
    return (at % 2 == 1) ? 0 : 1;
  endfunction

  // Track every item fed in
  int         item_count = 1;
  int         item_source   [ITEMS];
  logic [8:0] item_conn     [ITEMS];
  logic       item_ack      [ITEMS];
  logic       item_eligible [ITEMS];
  logic       item_sends    [ITEMS];
  int         item_fed      [ITEMS];
  int         item_not_before [ITEMS];
  logic       item_dropped  [ITEMS];
  int         item_reads    [ITEMS];
  int         item_windows  [ITEMS];
  int         item_writes   [ITEMS];
  int         item_closes   [ITEMS];
  logic       item_crossed  [ITEMS];
  int         item_arrival  [ITEMS];
  logic       item_merge    [ITEMS];
  logic       item_follow   [ITEMS];
  int         item_bound    [ITEMS];
  int         item_latency  [ITEMS];
  logic       item_doorbell [ITEMS];
  logic       item_joined   [ITEMS];
  logic       item_reset    [ITEMS];
  int         item_expected [ITEMS];
  int         item_carrier  [ITEMS];
  int         item_read_at  [ITEMS];
  logic       item_measured [ITEMS];
  logic       item_pair     [ITEMS];
  int         item_partner  [ITEMS];
  int         item_credit   [ITEMS];

  // Trace one connection with +trace_conn=N
  int trace_conn = -1;

  function automatic void trace(input logic [8:0] conn, input string what);
    if (int'(conn) == trace_conn) $display("trace: cycle %0d: conn %0d: %s", cycle, conn, what);
  endfunction

  function automatic int new_item(input int source, input logic [8:0] conn, input logic ack, input logic eligible,
                                  input logic sends);
    int id;
    id = item_count++;
    item_source[id]   = source;
    item_conn[id]     = conn;
    item_ack[id]      = ack;
    item_eligible[id] = eligible;
    item_sends[id]    = sends;
    item_fed[id]      = -1;
    item_not_before[id] = 0;
    item_dropped[id]  = 1'b0;
    item_reads[id]    = 0;
    item_windows[id]  = 0;
    item_writes[id]   = 0;
    item_closes[id]   = 0;
    item_crossed[id]  = 1'b0;
    item_arrival[id]  = -1;
    item_merge[id]    = 1'b0;
    item_follow[id]   = 1'b0;
    item_bound[id]    = 0;
    item_latency[id]  = 0;
    item_doorbell[id] = 1'b0;
    item_joined[id]   = 1'b0;
    item_reset[id]    = 1'b0;
    item_expected[id] = -1;
    item_carrier[id]  = id;
    item_read_at[id]  = -1;
    item_measured[id] = 1'b0;
    item_pair[id]     = 1'b0;
    item_credit[id]   = -1;
    return id;
  endfunction

  // Carry the item in bits 63:32
  function automatic logic [95:0] event_fields(input int id);
    return {32'(id) ^ 32'h5A5A_5A5A, 32'(id), 28'(id), 4'd0};
  endfunction

  function automatic logic [63:0] rewind_fields_of(input int id);
    return {32'(id), 16'd1024, 16'(id % 1024)};
  endfunction

  function automatic logic [15:0] next_send_of(input int id);
    return 16'(id * 7 + 3);
  endfunction

  // Emulate the intake's pending table
  logic entry_valid   [4];
  int   entry_item    [4];
  int   entry_since   [4];
  int   entry_age_from [4];
  int   entry_order   [4];
  logic entry_blocked [4];
  logic entry_freed   [4];
  int   order_count = 0;

  function automatic logic conn_pending(input logic [8:0] conn);
    for (int k = 0; k < 4; k++) begin
      if (entry_valid[k] && item_conn[entry_item[k]] == conn) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Age of an entry, 0 in the cycle after its first ACK (or its arrival, with no ACK) and
  // saturating at 15
  function automatic int age_of(input int k, input int at);
    return (at - entry_age_from[k] > 15) ? 15 : at - entry_age_from[k];
  endfunction

  // Find whether an entry is due: it holds an ACK, or a younger shown entry of its connection does
  function automatic logic due_of(input int k, input int at);
    if (item_ack[entry_item[k]]) return 1'b1;
    for (int j = 0; j < 4; j++) begin
      if (j != k && entry_valid[j] && entry_since[j] <= at && item_conn[entry_item[j]] == item_conn[entry_item[k]]
          && entry_order[j] > entry_order[k] && item_ack[entry_item[j]]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Age of an entry's deadline, the oldest first ACK among it and those younger entries
  function automatic int due_age_of(input int k, input int at);
    int age;
    age = item_ack[entry_item[k]] ? age_of(k, at) : 0;
    for (int j = 0; j < 4; j++) begin
      if (j != k && entry_valid[j] && entry_since[j] <= at && item_conn[entry_item[j]] == item_conn[entry_item[k]]
          && entry_order[j] > entry_order[k] && item_ack[entry_item[j]] && age_of(j, at) > age) age = age_of(j, at);
    end
    return age;
  endfunction

  // Order two entries by deadline: due entries first, the older deadline ahead, then arrival
  function automatic logic ahead_of(input int j, input int k, input int at);
    logic due_j;
    logic due_k;
    due_j = due_of(j, at);
    due_k = due_of(k, at);
    if (due_j != due_k) return due_j;
    if (due_j && due_age_of(j, at) != due_age_of(k, at)) return due_age_of(j, at) > due_age_of(k, at);
    return entry_order[j] < entry_order[k];
  endfunction

  // Find an older entry of the same connection, which a follower waits for
  function automatic logic has_leader(input int k);
    for (int j = 0; j < 4; j++) begin
      if (j != k && entry_valid[j] && item_conn[entry_item[j]] == item_conn[entry_item[k]]
          && entry_order[j] < entry_order[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic shown_pending(input logic [8:0] conn, input int at);
    for (int k = 0; k < 4; k++) begin
      if (entry_valid[k] && entry_since[k] <= at && item_conn[entry_item[k]] == conn) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Planned traffic
  int         lane_plan [2][$];
  int         rewind_plan [$];
  int         rewind_plan_at [$];
  int         rewind_queue [$];
  int         hit_plan [$];
  int         hit_item = 0;
  int         hit_ready_at = 0;
  logic       hit_clear = 1'b0;
  int         level_mode [2] = '{0, 0};
  int         level_target [2] = '{0, 0};
  int         aimed_stall [2][$];
  int         buffer_entries [2] = '{0, 0};
  int         buffer_peak [2] = '{0, 0};
  int         landing_at [2][$];
  logic       stall_expect [HISTORY];
  logic       stall_seen [HISTORY];
  int         stalls_bank [2] = '{0, 0};
  logic       in_calendar [512];

  function automatic void plan_event(input int lane, input logic [8:0] conn, input logic ack, input logic eligible);
    lane_plan[lane].push_back(new_item(SOURCE_PENDING, conn, ack, eligible, 1'b0));
  endfunction

  function automatic void plan_event_at(input int lane, input logic [8:0] conn, input logic ack, input int at);
    plan_event(lane, conn, ack, 1'b0);
    item_not_before[item_count - 1] = at;
  endfunction

  function automatic void plan_doorbell_at(input int lane, input logic [8:0] conn, input int at);
    plan_event_at(lane, conn, 1'b0, at);
    item_doorbell[item_count - 1] = 1'b1;
    item_follow[item_count - 1] = 1'b1;
  endfunction

  function automatic void plan_merge_at(input int lane, input logic [8:0] conn, input int at);
    plan_event_at(lane, conn, 1'b1, at);
    item_merge[item_count - 1] = 1'b1;
  endfunction

  function automatic void plan_follow_at(input int lane, input logic [8:0] conn, input logic ack, input int at);
    plan_event_at(lane, conn, ack, at);
    item_follow[item_count - 1] = 1'b1;
  endfunction

  // Follow the merges and joins of an item to the update that carried it
  function automatic int carrier_of(input int id);
    int found;
    found = id;
    for (int hop = 0; hop < 8 && item_carrier[found] != found; hop++) found = item_carrier[found];
    return found;
  endfunction

  // Latency of an ACK item from its port cycle, and the latency that the priority model gives
  function automatic int latency_of(input int id);
    int carrier;
    carrier = carrier_of(id);
    if (item_read_at[carrier] < 0 || item_fed[id] < 0) return -1;
    return item_read_at[carrier] + 12 - item_fed[id];
  endfunction

  function automatic int predicted_of(input int id);
    int carrier;
    carrier = carrier_of(id);
    if (item_expected[carrier] < 0 || item_fed[id] < 0) return -1;
    return item_expected[carrier] + 13 - item_fed[id];
  endfunction

  function automatic void plan_rewind(input logic [8:0] conn, input int at, input logic eligible);
    rewind_plan.push_back(new_item(SOURCE_REWIND, conn, 1'b0, eligible, 1'b0));
    rewind_plan_at.push_back(at);
  endfunction

  function automatic void plan_hit(input logic [8:0] conn, input logic sends);
    hit_plan.push_back(new_item(SOURCE_SCAN, conn, 1'b0, 1'b1, sends));
  endfunction

  function automatic void plan_hit_at(input logic [8:0] conn, input int at);
    plan_hit(conn, 1'b1);
    item_not_before[item_count - 1] = at;
  endfunction

  // Updates by read cycle
  logic         read_valid    [HISTORY];
  int           read_item     [HISTORY];
  logic [8:0]   read_conn     [HISTORY];
  logic [1:0]   read_kind     [HISTORY];
  logic [95:0]  read_event    [HISTORY];
  int           read_arrival  [HISTORY];
  logic [127:0] read_word0    [HISTORY];
  logic [127:0] read_word1    [HISTORY];
  logic         read_send     [HISTORY];
  int           read_send_item [HISTORY];
  logic         read_rewind   [HISTORY];
  int           read_rewind_item [HISTORY];
  int           last_read     [512];

  // Decisions seen and expected
  int           decided_source [HISTORY];
  int           decided_item   [HISTORY];
  logic         decided_stalled [HISTORY];
  int           expect_source  [HISTORY];
  int           expect_item    [HISTORY];
  logic         expect_arrival [HISTORY];
  logic         decided_send   [HISTORY];
  int           decided_send_item [HISTORY];
  int           decided_rewind_item [HISTORY];
  logic [63:0]  decided_rewind_fields [HISTORY];
  int           rewinds_applied = 0;
  logic         entry_owed     [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int           entry_owed_item [4];
  int           owed_hits = 0;
  int           lost_rides = 0;
  int           folded_owes = 0;
  int           ride_limit = 0;
  int           ride_late = 0;
  int           rode_sends = 0;
  int           rode_rewinds = 0;
  int           sending_holds = 0;
  int           ride_worst = 0;
  int           owed_at [512];
  int           rewind_waited [int];
  int           scan_run [2] = '{0, 0};

  // Expected control block contents
  int           shadow_count [512];
  int           shadow_item  [512];

  function automatic logic [127:0] shadow_word0(input logic [8:0] conn);
    if (shadow_count[conn] == 0) return '0;
    return {55'd0, conn, 32'(shadow_item[conn]), 32'(shadow_count[conn])};
  endfunction

  function automatic logic [127:0] shadow_word1(input logic [8:0] conn);
    if (shadow_count[conn] == 0) return '0;
    return {24'd0, next_send_of(shadow_item[conn]), 56'd0, 32'(shadow_count[conn])};
  endfunction

  // Figures of the cases
  int issues_bank [2] = '{0, 0};
  int pair_cycles = 0;
  int run_length = 0;
  int longest_run = 0;
  int blocked_beside [2] = '{0, 0};
  int cross_cycles [2] = '{0, 0};
  int cross_exposed [2] = '{0, 0};
  int crossed_rewinds [2] = '{0, 0};
  int rewinds_bank [2] = '{0, 0};
  int stalled_decides [2] = '{0, 0};
  int beside_decides [2] = '{0, 0};
  int beside_issued [2] = '{0, 0};
  int inserts_under_stall [2] = '{0, 0};
  int inserts_bank [2] = '{0, 0};
  int scans_bank [2] = '{0, 0};
  int dropped_hits = 0;
  int pending_edges = 0;
  int lost_turns = 0;
  int short_wins = 0;
  int longest_rewind_wait = 0;
  int arrival_holds = 0;
  int arrival_issues = 0;
  int entry_holds = 0;
  int sweep_cycles = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      entry_valid[k] = 1'b0;
      entry_blocked[k] = 1'b0;
      entry_freed[k] = 1'b0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      read_valid[i] = 1'b0;
      read_item[i] = 0;
      decided_source[i] = SOURCE_NONE;
      decided_stalled[i] = 1'b0;
      stall_expect[i] = 1'b0;
      stall_seen[i] = 1'b0;
      expect_source[i] = SOURCE_NONE;
    end
    for (int c = 0; c < 512; c++) begin
      last_read[c] = -100;
      owed_at[c] = -1;
      shadow_count[c] = 0;
      shadow_item[c] = 0;
      in_calendar[c] = 1'b0;
    end
  end

  // Model the control block macros
  // A read in a write cycle returns junk, so that a collision shows in the data. The macros start
  // with junk too, which the sweep must clear.
  logic [127:0] cb_memory [4][256];

  initial begin
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 256; a++) cb_memory[m][a] = POISON ^ 128'(a + 256 * m);
      cb_read_data[m] = '0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && !$isunknown(cb_enable)) begin
      for (int b = 0; b < 2; b++) begin
        logic [7:0] address;
        address = cb_address[8*b +: 8];
        if (cb_enable[b] && cb_write[b]) begin
          cb_memory[2*b][address] = cb_write_data0;
          cb_memory[2*b+1][address] = cb_write_data1;
          cb_read_data[2*b] <= POISON;
          cb_read_data[2*b+1] <= POISON;
        end
        else if (cb_enable[b]) begin
          cb_read_data[2*b] <= cb_memory[2*b][address];
          cb_read_data[2*b+1] <= cb_memory[2*b+1][address];
        end
      end
    end
  end

  // Return window results after five cycles
  logic         window_valid    [5];
  logic [1:0]   window_kind     [5];
  logic [8:0]   window_conn     [5];
  logic [127:0] window_word0    [5];
  logic [127:0] window_word1    [5];
  logic         window_eligible [5];
  logic         window_sends    [5];
  logic [79:0]  window_cand     [5];

  initial begin
    for (int i = 0; i < 5; i++) window_valid[i] = 1'b0;
  end

  always @(posedge core_clk) begin
    int id;
    id = (win_kind == KIND_SCAN || win_kind == KIND_REWIND) ? read_item[(cycle - 3) % HISTORY] : int'(win_event[63:32]);
    if (id <= 0 || id >= item_count) id = 0;
    window_valid[0]    <= win_valid === 1'b1 && core_rst_n;
    window_kind[0]     <= win_kind;
    window_conn[0]     <= win_conn;
    window_word0[0]    <= {55'd0, win_conn, 32'(id), win_word0[31:0] + 32'd1};
    window_word1[0]    <= {24'd0, next_send_of(id), 56'd0, win_word1[31:0] + 32'd1};
    window_eligible[0] <= item_eligible[id];
    window_sends[0]    <= win_send === 1'b1 && item_sends[read_send_item[(cycle - 3) % HISTORY]];
    window_cand[0]     <= {~32'(id), 32'(id), 16'(id % 1500 + 1)};
    for (int i = 1; i < 5; i++) begin
      window_valid[i]    <= window_valid[i-1] && core_rst_n;
      window_kind[i]     <= window_kind[i-1];
      window_conn[i]     <= window_conn[i-1];
      window_word0[i]    <= window_word0[i-1];
      window_word1[i]    <= window_word1[i-1];
      window_eligible[i] <= window_eligible[i-1];
      window_sends[i]    <= window_sends[i-1];
      window_cand[i]     <= window_cand[i-1];
    end
  end

  always_comb begin
    out_valid      = window_valid[4];
    out_kind       = window_kind[4];
    out_conn       = window_conn[4];
    out_word0      = window_word0[4];
    out_word1      = window_word1[4];
    out_eligible   = window_valid[4] && window_eligible[4];
    out_cand_valid = window_valid[4] && window_sends[4];
    out_cand       = window_cand[4];
  end

  // Drive the inputs of each cycle on the falling edge
  always @(negedge core_clk) begin
    cycle++;
    now = 32'(cycle);
    arrive_valid = '0;
    arrive_ack = '0;
    arrive_item = '{0, 0};
    arrive_slot = '{-1, -1};
    if (core_rst_n && sweep_done) begin
      feed_lanes();
      feed_rewinds();
      feed_hit();
    end
    drive_levels();
    scan_room = !room_toggle || $urandom_range(0, 3) != 0;
    for (int c = 0; c < 512; c++) sched[c] = in_calendar[c];
    show_table();
    drive_merge();
    stage_join_now = join_entry[cycle % 2] >= 0 && join_cycle[cycle % 2] == cycle;
  end

  // Keep the slice's four credits when asked
  // A credit comes back in the cycle after its event merges, after the decision to issue its
  // entry, or after its follower joins, and the next event on it reaches the intake no sooner
  // than five cycles after that event.
  localparam int CREDIT_BUSY = 32'h7FFF_FFFF;
  logic use_credits = 1'b0;
  int   credit_free_at [4] = '{0, 0, 0, 0};

  function automatic int take_credit(input int id);
    if (!use_credits) return 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (credit_free_at[c] <= cycle) begin
        credit_free_at[c] = CREDIT_BUSY;
        item_credit[id] = c;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void give_credit(input int id, input int at);
    if (item_credit[id] >= 0) credit_free_at[item_credit[id]] = at + 5;
    item_credit[id] = -1;
  endfunction

  // Enter planned events, one entry per connection
  // The lanes take turns for a single free entry, because lane 0 would otherwise fill the table
  // with its own bank.
  int lane_turn = 0;

  int merge_slot [$];
  int merge_item [$];

  function automatic int newest_entry(input logic [8:0] conn);
    int newest;
    newest = -1;
    for (int k = 0; k < 4; k++) begin
      if (entry_valid[k] && item_conn[entry_item[k]] == conn && (newest < 0 || entry_order[k] > entry_order[newest])) newest = k;
    end
    return newest;
  endfunction

  // Apply last cycle's merges
  // The first ACK of an entry sets its arrival, and the entry becomes an ACK entry that inserts.
  function automatic void apply_merges();
    while (merge_slot.size() > 0) begin
      int slot;
      int id;
      int target;
      slot = merge_slot.pop_front();
      id = merge_item.pop_front();
      if (!entry_valid[slot]) begin
        fail("merge", $sformatf("ACK item %0d merged into entry %0d, which left before the merge", id, slot));
        continue;
      end
      target = entry_item[slot];
      if (!item_ack[target]) begin
        item_arrival[target] = item_fed[id];
        entry_age_from[slot] = cycle;
      end
      item_ack[target] = 1'b1;
      item_carrier[id] = target;
      item_eligible[target] = 1'b1;
      item_bound[target] = item_bound[id];
    end
  endfunction

  function automatic void feed_lanes();
    logic ready [2];
    int   free;
    apply_merges();
    free = 0;
    for (int k = 0; k < 4; k++) if (!entry_valid[k]) free++;
    for (int lane = 0; lane < 2; lane++) begin
      ready[lane] = lane_plan[lane].size() > 0 && cycle >= item_not_before[lane_plan[lane][0]]
                    && (!conn_pending(item_conn[lane_plan[lane][0]]) || item_merge[lane_plan[lane][0]]
                        || item_follow[lane_plan[lane][0]]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      int newest;
      if (!ready[lane] || !item_merge[lane_plan[lane][0]]) continue;
      newest = newest_entry(item_conn[lane_plan[lane][0]]);
      if (newest >= 0 && ((load_valid && load_pending && int'(load_index) == newest) || (join_entry[cycle % 2] == newest && join_cycle[cycle % 2] == cycle))) ready[lane] = 1'b0;
    end
    // Enter a planned pair in one cycle, lane 1 behind lane 0, or else as two plain events
    if (lane_plan[0].size() > 0 && item_pair[lane_plan[0][0]]) begin
      if (item_fed[item_partner[lane_plan[0][0]]] >= 0) item_pair[lane_plan[0][0]] = 1'b0;
      else ready[0] = ready[0] && free >= 2 && lane_plan[1].size() > 0 && lane_plan[1][0] == item_partner[lane_plan[0][0]];
    end
    if (lane_plan[1].size() > 0 && item_pair[lane_plan[1][0]]) begin
      int partner;
      partner = item_partner[lane_plan[1][0]];
      if (item_fed[partner] < 0) begin
        ready[1] = ready[1] && ready[0] && lane_plan[0][0] == partner;
      end
      else begin
        item_pair[lane_plan[1][0]] = 1'b0;
        item_follow[lane_plan[1][0]] = 1'b0;
        ready[1] = ready[1] && !conn_pending(item_conn[lane_plan[1][0]]);
      end
    end
    if (ready[0] && ready[1] && item_conn[lane_plan[0][0]] == item_conn[lane_plan[1][0]] && !item_follow[lane_plan[1][0]]) ready[1] = 1'b0;
    if (ready[0] && ready[1] && free == 1) begin
      ready[lane_turn] = 1'b0;
      lane_turn = 1 - lane_turn;
    end

    // Allocate lane 0 first, so that it is the older of the two
    for (int lane = 0; lane < 2; lane++) begin
      int id;
      int slot;
      if (!ready[lane]) continue;

      // Merge a marked ACK into the newest entry of its connection from the next cycle on
      if (item_merge[lane_plan[lane][0]] && conn_pending(item_conn[lane_plan[lane][0]])) begin
        if (!take_credit(lane_plan[lane][0])) continue;
        id = lane_plan[lane].pop_front();
        give_credit(id, cycle);
        slot = newest_entry(item_conn[id]);
        item_fed[id] = cycle;
        item_dropped[id] = 1'b1;
        merge_slot.push_back(slot);
        merge_item.push_back(id);
        trace(item_conn[id], $sformatf("ACK item %0d on lane %0d merges into entry %0d (item %0d)", id, lane, slot, entry_item[slot]));
        arrive_valid[lane] = 1'b1;
        arrive_ack[lane] = 1'b1;
        arrive_conn[9*lane +: 9] = item_conn[id];
        arrive_item[lane] = id;
        continue;
      end
      // Take the lowest free entry on lane 0 and the highest on lane 1, as the intake does
      slot = -1;
      for (int k = 0; k < 4; k++) begin
        if (!entry_valid[k] && (slot < 0 || lane == 1)) slot = k;
      end
      if (slot < 0) continue;
      if (!take_credit(lane_plan[lane][0])) continue;
      id = lane_plan[lane].pop_front();
      entry_valid[slot]   = 1'b1;
      entry_owed[slot]    = 1'b0;
      entry_item[slot]    = id;
      entry_since[slot]   = cycle + 1;
      entry_age_from[slot] = cycle + 1;
      entry_order[slot]   = order_count++;
      entry_blocked[slot] = 1'b0;
      entry_freed[slot]   = 1'b0;
      item_fed[id] = cycle;
      if (item_arrival[id] < 0 && item_ack[id]) item_arrival[id] = cycle;
      trace(item_conn[id], $sformatf("item %0d (%s) on lane %0d takes entry %0d", id,
                                     item_ack[id] ? "ACK" : item_doorbell[id] ? "doorbell" : "append", lane, slot));

      // Take an inserting event's connection out of the calendar, as its slot would have served it,
      // so that every update of the event inserts and is measured
      if (item_eligible[id] && cycle - last_read[item_conn[id]] > 12 && !(hit_valid && hit_conn == item_conn[id])) in_calendar[item_conn[id]] = 1'b0;
      arrive_valid[lane] = 1'b1;
      arrive_ack[lane] = item_ack[id];
      arrive_conn[9*lane +: 9] = item_conn[id];
      arrive_item[lane] = id;
      arrive_slot[lane] = slot;
    end
  endfunction

  function automatic void feed_rewinds();
    while (rewind_plan.size() > 0 && rewind_plan_at[0] <= cycle && rewind_queue.size() < 16) begin
      int id;
      id = rewind_plan.pop_front();
      void'(rewind_plan_at.pop_front());
      item_fed[id] = cycle;
      rewind_queue.push_back(id);
    end
    rewind_valid = rewind_queue.size() > 0;
    rewind_conn = rewind_valid ? item_conn[rewind_queue[0]] : 9'd0;
    rewind_fields = rewind_valid ? rewind_fields_of(rewind_queue[0]) : 64'd0;
    if (rewind_valid && rewind_queue[0] % 2 == 1) rewind_fields[63:32] = 32'(shadow_item[rewind_conn]);
  endfunction

  // Hold a hit until taken, then leave the hit input low for at least one cycle
  // The slot scan clears the connection's sched bit as it finds the hit.
  function automatic void feed_hit();
    if (hit_clear) begin
      hit_valid = 1'b0;
      hit_clear = 1'b0;
      hit_ready_at = cycle + 1;
    end
    else if (!hit_valid && hit_plan.size() > 0 && cycle >= hit_ready_at && cycle >= item_not_before[hit_plan[0]]) begin
      hit_item = hit_plan.pop_front();
      hit_valid = 1'b1;
      hit_conn = item_conn[hit_item];
      item_fed[hit_item] = cycle;
      in_calendar[hit_conn] = 1'b0;
    end
  endfunction

  function automatic void show_table();
    for (int k = 0; k < 4; k++) begin
      logic shown;
      shown = entry_valid[k] && entry_since[k] <= cycle;
      pend_valid[k] = shown;
      pend_ack[k] = entry_valid[k] && item_ack[entry_item[k]];
      pend_conn[9*k +: 9] = entry_valid[k] ? item_conn[entry_item[k]] : 9'd0;
      pend_edge[32*k +: 32] = entry_valid[k] ? 32'(entry_item[k]) : 32'd0;
      pend_aged[k] = shown && (cycle - entry_since[k] >= 4);
      pend_age[4*k +: 4] = shown ? 4'(age_of(k, cycle)) : 4'd0;
`ifdef OLD_UPDATE_PORTS
      pend_blocked[k] = shown && (entry_blocked[k] || has_leader(k));
`else
      pend_blocked[k] = shown && entry_blocked[k];
      pend_follows[k] = shown && has_leader(k);
`endif
      pend_freed[k] = shown && entry_freed[k];
      for (int j = 0; j < 4; j++) begin
        pend_older[4*k + j] = entry_valid[j] && entry_valid[k] && entry_order[k] < entry_order[j];
      end
    end
    load_ack = entry_valid[load_index] && item_ack[entry_item[load_index]];
  endfunction

  // Count the bank's updates from issue to insertion request, with the decision of the cycle before
  function automatic int flight_of(input int bank, input int at);
    int count;
    count = 0;
    for (int s = 2; s <= 8; s += 2) begin
      if (read_valid[(at - s) % HISTORY] && read_conn[(at - s) % HISTORY][0] == 1'(bank)) count++;
    end
    if (bank_of_cycle(at - 1) == bank && decided_source[(at - 1) % HISTORY] != SOURCE_NONE) count++;
    return count;
  endfunction

  // Drive the insertion buffer levels
  // A bank in mode 0 shows a level that brings its count to a target, 8 in an aimed stall cycle, and
  // one in mode 1 sends every insertion through a buffer that drains an entry every two cycles, less
  // one drain in each 24-cycle slot for the prefetch and the write-back. A level in mode 0 is kept
  // through the other bank's decide cycle, so that a stall taken on the wrong level shows.
  function automatic void drive_levels();
    for (int b = 0; b < 2; b++) begin
      int level;
      if (level_mode[b] == 1) begin
        if (buffer_entries[b] > 0 && cycle % 2 == 0 && cycle % 24 != 0) buffer_entries[b]--;
        while (landing_at[b].size() > 0 && landing_at[b][0] <= cycle) begin
          void'(landing_at[b].pop_front());
          buffer_entries[b]++;
        end
        if (buffer_entries[b] > buffer_peak[b]) buffer_peak[b] = buffer_entries[b];
        if (buffer_entries[b] > 12) fail("overflow", $sformatf("insertion buffer of bank %0d holds %0d entries", b, buffer_entries[b]));
        level = buffer_entries[b];
      end
      else begin
        int target;
        target = level_target[b];
        while (aimed_stall[b].size() > 0 && aimed_stall[b][0] < cycle + 1) void'(aimed_stall[b].pop_front());
        if (aimed_stall[b].size() > 0 && aimed_stall[b][0] == cycle + 1) target = 8;
        level = (bank_of_cycle(cycle + 1) == b) ? target - flight_of(b, cycle) : int'(ins_level[4*b +: 4]);
      end
      if (level < 0) level = 0;
      if (level > 15) level = 15;
      ins_level[4*b +: 4] = 4'(level);
    end
    ins_stall = '0;
    ins_stall[bank_of_cycle(cycle)] = stall_expect[cycle % HISTORY];
  endfunction

  // Expect the stall of the next decide cycle from the count of this one
  function automatic void expect_stall(input int at);
    int   bank;
    int   count;
    logic spaced;
    bank = bank_of_cycle(at + 1);
    count = int'(ins_level[4*bank +: 4]);
    for (int s = 0; s <= 8; s += 2) begin
      if (read_valid[(at - s) % HISTORY] && read_conn[(at - s) % HISTORY][0] == 1'(bank)) count++;
    end
    spaced = 1'b1;
    for (int j = 1; j <= 5; j++) if (stall_seen[(at + 1 - 2 * j) % HISTORY]) spaced = 1'b0;
    stall_expect[(at + 1) % HISTORY] = count >= 12 || (count >= 8 && spaced);
    if (count >= 12 && !spaced && checking) begin
      fail("spacing", $sformatf("bank %0d count %0d forces a stall in cycle %0d within five decide cycles of the last", bank,
                                count, at + 1));
    end
  endfunction

  // Return the event at R+3 as the merge stage does
  function automatic void drive_merge();
    int r;
    r = (cycle - 3) % HISTORY;
    merged_event = read_valid[r] ? read_event[r] : 96'd0;
    merged_arrival = read_valid[r] ? 32'(read_arrival[r]) : 32'(cycle);
  endfunction

  // Model the decision
  // The deciding bank's updates in flight were read one, three, five and seven cycles before, and
  // the one read nine cycles before is written in the decide cycle.
  function automatic logic read_at(input logic [8:0] conn, input int at);
    return at > 0 && read_valid[at % HISTORY] && read_conn[at % HISTORY] == conn;
  endfunction

  function automatic logic in_flight(input logic [8:0] conn, input int at);
    return read_at(conn, at - 1) || read_at(conn, at - 3) || read_at(conn, at - 5) || read_at(conn, at - 7);
  endfunction

  // Find a send of the connection from its read to its write, the write cycle included
  function automatic logic sending(input logic [8:0] conn, input int at);
    for (int j = 1; j <= 9; j += 2) begin
      if (read_at(conn, at - j) && read_send[(at - j) % HISTORY]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int entry_of(input int id);
    for (int k = 0; k < 4; k++) if (entry_valid[k] && entry_item[k] == id) return k;
    return -1;
  endfunction

  function automatic logic ack_arriving(input logic [8:0] conn);
    return (arrive_ack[0] && arrive_conn[8:0] == conn) || (arrive_ack[1] && arrive_conn[17:9] == conn);
  endfunction

  // Find the lane of an entering ACK that takes an entry and is the one event of its connection
  function automatic int arrival_lane(input logic [8:0] conn);
    int lane;
    lane = -1;
    for (int i = 0; i < 2; i++) begin
      if (arrive_valid[i] && arrive_conn[9*i +: 9] == conn) begin
        if (lane >= 0 || !arrive_ack[i] || arrive_slot[i] < 0) return -1;
        lane = i;
      end
    end
    return lane;
  endfunction

  // Find whether an entry is the newest shown entry of its connection, which an entering ACK joins
  function automatic logic newest_shown(input int k, input int at);
    for (int j = 0; j < 4; j++) begin
      if (j != k && entry_valid[j] && entry_since[j] <= at && item_conn[entry_item[j]] == item_conn[entry_item[k]]
          && entry_order[j] > entry_order[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Find the oldest entry of the bank that is neither blocked nor held
  // A follower is blocked by the intake while its leader is pending, and an append or doorbell
  // entry that is the newest of its connection is held for a cycle while an ACK of its
  // connection enters.
  function automatic int oldest_ready(input int bank, input int at);
    int oldest;
    oldest = -1;
    for (int k = 0; k < 4; k++) begin
      logic [8:0] conn;
      if (!entry_valid[k] || entry_since[k] > at) continue;
      conn = item_conn[entry_item[k]];
      if (conn[0] != 1'(bank) || in_flight(conn, at) || has_leader(k)) continue;
      if (!item_ack[entry_item[k]] && ack_arriving(conn) && newest_shown(k, at)) continue;
      if (oldest < 0 || ahead_of(k, oldest, at)) oldest = k;
    end
    return oldest;
  endfunction

  // Find whether any due entry of the bank is short of decide cycles
  // Rank k counts the bank's shown due entries in deadline order, blocked ones and followers
  // included, and a deadline age g >= 9 - 2k is short.
  function automatic logic bank_short(input int bank, input int at);
    for (int k = 0; k < 4; k++) begin
      if (due_rank(k, bank, at) > 0 && due_age_of(k, at) >= 9 - 2 * due_rank(k, bank, at)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int due_rank(input int k, input int bank, input int at);
    int rank;
    if (!entry_valid[k] || entry_since[k] > at || item_conn[entry_item[k]][0] != 1'(bank) || !due_of(k, at)) return 0;
    rank = 1;
    for (int j = 0; j < 4; j++) begin
      if (j != k && entry_valid[j] && entry_since[j] <= at && item_conn[entry_item[j]][0] == 1'(bank)
          && due_of(j, at) && ahead_of(j, k, at)) rank++;
    end
    return rank;
  endfunction

  function automatic void expect_decision(input int at);
    int         bank;
    int         oldest;
    logic       short;
    logic       rewind_ok;
    logic       hit_ok;
    logic       hit_arriving;
    logic [8:0] head;
    bank = bank_of_cycle(at);
    expect_source[at % HISTORY] = SOURCE_NONE;
    expect_item[at % HISTORY] = 0;
    expect_arrival[at % HISTORY] = 1'b0;
    if (!sweep_done || stall_expect[at % HISTORY]) return;

    oldest = oldest_ready(bank, at);
    short = bank_short(bank, at);
    head = rewind_conn;
    rewind_ok = rewind_valid && head[0] == 1'(bank) && !in_flight(head, at) && !shown_pending(head, at) && !ack_arriving(head);
    hit_ok = hit_valid && hit_conn[0] == 1'(bank) && !in_flight(hit_conn, at) && !sending(hit_conn, at)
             && !shown_pending(hit_conn, at) && !ack_arriving(hit_conn) && scan_room;
    hit_arriving = (arrive_valid[0] && arrive_conn[8:0] == hit_conn) || (arrive_valid[1] && arrive_conn[17:9] == hit_conn);

    // Sources 1 to 7 in priority order
    if (oldest >= 0 && read_at(item_conn[entry_item[oldest]], at - 9)) begin
      expect_source[at % HISTORY] = SOURCE_PENDING;
    end
    else if (oldest >= 0 && short) begin
      expect_source[at % HISTORY] = SOURCE_PENDING;
      if (rewind_ok || hit_ok) short_wins++;
    end
    else if (rewind_ok) begin
      expect_source[at % HISTORY] = SOURCE_REWIND;
    end
    else if (oldest >= 0 && age_of(oldest, at) >= 4) begin
      expect_source[at % HISTORY] = SOURCE_PENDING;
    end
    else if (hit_ok && !hit_arriving && scan_run[bank] >= 3) begin
      expect_source[at % HISTORY] = SOURCE_SCAN;
    end
    else if (oldest >= 0) begin
      expect_source[at % HISTORY] = SOURCE_PENDING;
    end
    else if (hit_ok) begin
      expect_source[at % HISTORY] = SOURCE_SCAN;
    end
    else if (hit_valid && hit_conn[0] == 1'(bank) && !in_flight(hit_conn, at) && !sending(hit_conn, at)
             && !shown_pending(hit_conn, at) && arrival_lane(hit_conn) >= 0) begin
      expect_source[at % HISTORY] = SOURCE_PENDING;
      expect_arrival[at % HISTORY] = 1'b1;
    end
    if (hit_valid && hit_conn[0] == 1'(bank) && !shown_pending(hit_conn, at) && hit_arriving && scan_run[bank] >= 3 && oldest >= 0) lost_turns++;
    if (hit_valid && hit_conn[0] == 1'(bank) && ack_arriving(hit_conn) && !shown_pending(hit_conn, at)) arrival_holds++;
    if (rewind_valid && head[0] == 1'(bank) && ack_arriving(head) && !shown_pending(head, at)) arrival_holds++;
    for (int k = 0; k < 4; k++) begin
      if (entry_valid[k] && entry_since[k] <= at && item_conn[entry_item[k]][0] == 1'(bank) && !item_ack[entry_item[k]]
          && ack_arriving(item_conn[entry_item[k]])) entry_holds++;
    end
    case (expect_source[at % HISTORY])
      SOURCE_PENDING: begin
        expect_item[at % HISTORY] = expect_arrival[at % HISTORY] ? arrive_item[arrival_lane(hit_conn)] : entry_item[oldest];
        if (item_expected[expect_item[at % HISTORY]] < 0) item_expected[expect_item[at % HISTORY]] = at;
      end
      SOURCE_REWIND:  expect_item[at % HISTORY] = rewind_queue[0];
      SOURCE_SCAN:    expect_item[at % HISTORY] = hit_item;
      default: ;
    endcase
  endfunction

  function automatic string source_name(input int source);
    case (source)
      SOURCE_PENDING: return "event";
      SOURCE_REWIND:  return "rewind";
      SOURCE_SCAN:    return "scan hit";
      default:        return "nothing";
    endcase
  endfunction

  // Check the decision
  function automatic void check_decide(input int at);
    int   bank;
    int   source;
    int   taken;
    logic pending_hit;
    logic hit_held;
    logic owes;
    logic ride_send;
    logic ride_rewind;
    int   first;
    logic [8:0] issued_conn;
    bank = bank_of_cycle(at);
    expect_decision(at);
    source = issue_take ? SOURCE_PENDING : scan_reserve ? SOURCE_SCAN : rewind_pop ? SOURCE_REWIND : SOURCE_NONE;
    taken = int'(issue_take) + int'(scan_reserve && !issue_take) + int'(rewind_pop && !issue_take && !scan_reserve);
    pending_hit = hit_valid && hit_conn[0] == 1'(bank) && shown_pending(hit_conn, at);
    hit_held = pending_hit && sending(hit_conn, at);
    if (hit_held) sending_holds++;

    // Work out the sends and rewinds that ride this decision
    owes = pending_hit && !hit_held && sweep_done && !stall_expect[at % HISTORY];
    first = -1;
    issued_conn = 9'd0;
    case (expect_source[at % HISTORY])
      SOURCE_PENDING: begin
        issued_conn = expect_arrival[at % HISTORY] ? hit_conn : item_conn[expect_item[at % HISTORY]];
        if (!expect_arrival[at % HISTORY]) first = entry_of(expect_item[at % HISTORY]);
      end
      SOURCE_SCAN:   issued_conn = hit_conn;
      SOURCE_REWIND: issued_conn = rewind_conn;
      default: ;
    endcase
    ride_send = scan_room && expect_source[at % HISTORY] == SOURCE_PENDING
                && (expect_arrival[at % HISTORY] || (first >= 0 && (entry_owed[first] || (owes && issued_conn == hit_conn))));
    ride_rewind = rewind_valid && rewind_queue.size() > 0
                  && ((expect_source[at % HISTORY] == SOURCE_PENDING && issued_conn == rewind_conn)
                      || (expect_source[at % HISTORY] == SOURCE_SCAN && hit_conn == rewind_conn));

    if (taken > 1) fail("decide", $sformatf("bank %0d took %0d sources in one cycle", bank, taken));
    if (source == expect_source[at % HISTORY] && scan_reserve !== (source == SOURCE_SCAN || ride_send)) begin
      fail("ride", $sformatf("bank %0d scan_reserve %0b, expected a send riding %0b with conn %0d", bank, scan_reserve, ride_send,
                             issued_conn));
    end
    if (source == expect_source[at % HISTORY] && rewind_pop !== (source == SOURCE_REWIND || ride_rewind)) begin
      fail("ride", $sformatf("bank %0d rewind_pop %0b, expected the head rewind of conn %0d riding %0b", bank, rewind_pop,
                             rewind_conn, ride_rewind));
    end
    if (issue_take && expect_arrival[at % HISTORY]) arrival_issues++;
    if (source != expect_source[at % HISTORY]) begin
      fail("decide", $sformatf("bank %0d decided %s, expected %s (item %0d)", bank, source_name(source),
                               source_name(expect_source[at % HISTORY]), expect_item[at % HISTORY]));
    end
    if (hit_take != (source == SOURCE_SCAN || (pending_hit && sweep_done && !stall_expect[at % HISTORY])
                     || (issue_take && expect_arrival[at % HISTORY]))) begin
      fail("decide", $sformatf("hit_take %0b with scan_reserve %0b", hit_take, scan_reserve));
    end
    if (rewind_pop && !rewind_valid) fail("decide", "rewind popped from an empty queue");
    if (source == SOURCE_SCAN && !hit_valid) fail("decide", "scan hit reserved with no hit waiting");

    // Take only the deciding bank's sources
    if (rewind_pop && rewind_valid && rewind_conn[0] != 1'(bank)) begin
      fail("bank", $sformatf("rewind of conn %0d (bank %0d) popped in a decide cycle of bank %0d", rewind_conn,
                             rewind_conn[0], bank));
    end
    if (source == SOURCE_SCAN && hit_valid && hit_conn[0] != 1'(bank)) begin
      fail("bank", $sformatf("scan hit of conn %0d (bank %0d) taken in a decide cycle of bank %0d", hit_conn,
                             hit_conn[0], bank));
    end

    // Stop a stalled bank only
    if (stall_expect[at % HISTORY]) begin
      stalled_decides[bank]++;
      if (issue_take || rewind_pop || scan_reserve || hit_take) begin
        fail("stall_issue", $sformatf("bank %0d decided %s while its insertion stall was held", bank, source_name(source)));
      end
    end
    else if (stall_seen[(at - 1) % HISTORY]) begin
      beside_decides[bank]++;
      if (source != SOURCE_NONE) beside_issued[bank]++;
      else if (expect_source[at % HISTORY] != SOURCE_NONE) begin
        fail("beside", $sformatf("bank %0d issued nothing beside the held buffer of bank %0d, with a %s ready", bank,
                                 1 - bank, source_name(expect_source[at % HISTORY])));
      end
    end

    // Record the decision
    decided_source[at % HISTORY] = source;
    decided_stalled[at % HISTORY] = stall_expect[at % HISTORY];
    decided_item[at % HISTORY] = 0;
    decided_send[at % HISTORY] = scan_reserve;
    decided_send_item[at % HISTORY] = 0;
    decided_rewind_item[at % HISTORY] = 0;
    if (rewind_pop && rewind_queue.size() > 0) begin
      int id;
      id = rewind_queue.pop_front();
      if (source == SOURCE_REWIND) decided_item[at % HISTORY] = id;
      else begin
        decided_rewind_item[at % HISTORY] = id;
        item_dropped[id] = 1'b1;
        rode_rewinds++;
      end
      if (at - item_fed[id] > longest_rewind_wait) longest_rewind_wait = at - item_fed[id];
      rewind_waited[id] = at - item_fed[id];
      decided_rewind_fields[at % HISTORY] = rewind_fields;
      rewinds_bank[bank]++;
    end
    if (source == SOURCE_SCAN && hit_valid) begin
      decided_item[at % HISTORY] = hit_item;
      decided_send_item[at % HISTORY] = hit_item;
      scans_bank[bank]++;
    end
    if (source == SOURCE_PENDING && scan_reserve) begin
      decided_send_item[at % HISTORY] = (first >= 0 && entry_owed[first]) ? entry_owed_item[first] : hit_item;
      if (owed_at[issued_conn] >= 0 && at - owed_at[issued_conn] > ride_worst) ride_worst = at - owed_at[issued_conn];
      if (ride_limit > 0 && owed_at[issued_conn] >= 0 && at - owed_at[issued_conn] > ride_limit) begin
        fail("ride", $sformatf("send of conn %0d rode %0d cycles after its hit was dropped, limit %0d", issued_conn,
                               at - owed_at[issued_conn], ride_limit));
      end
      owed_at[issued_conn] = -1;
      rode_sends++;
    end
    if (hit_take && bank_hit_take != {hit_conn[0], !hit_conn[0]}) begin
      fail("bank", $sformatf("hit_take %b for the hit of conn %0d", bank_hit_take, hit_conn));
    end

    // Clear the marks of the issued connection, then owe a dropped hit to its connection's entries
    // An owed send that finds the candidate queue full is lost, as the event's update reinserts.
    if (source == SOURCE_PENDING && !scan_room && first >= 0 && entry_owed[first]) begin
      item_closes[entry_owed_item[first]]++;
      owed_at[issued_conn] = -1;
      lost_rides++;
    end
    if (source != SOURCE_NONE) begin
      int cleared;
      cleared = 0;
      for (int k = 0; k < 4; k++) begin
        if (entry_valid[k] && entry_owed[k] && item_conn[entry_item[k]] == issued_conn) begin
          if (entry_owed_item[k] != decided_send_item[at % HISTORY] && entry_owed_item[k] != cleared
              && !(!scan_room && k == first)) begin
            cleared = entry_owed_item[k];
            item_closes[cleared]++;
            folded_owes++;
          end
          entry_owed[k] = 1'b0;
        end
      end
    end
    if (hit_take) begin
      hit_clear = 1'b1;
      if (source != SOURCE_SCAN) item_dropped[hit_item] = 1'b1;
      if (owes) dropped_hits++;
      if (ride_send && issued_conn == hit_conn && decided_send_item[at % HISTORY] != hit_item) begin
        item_closes[hit_item]++;
        folded_owes++;
      end
      if (source != SOURCE_SCAN && !(ride_send && issued_conn == hit_conn)) begin
        if (owes && !(source != SOURCE_NONE && issued_conn == hit_conn)) begin
          // Fold an earlier owed hit of the connection into this one, as the marks are one bit
          int folded;
          folded = 0;
          for (int k = 0; k < 4; k++) begin
            if (entry_valid[k] && entry_owed[k] && item_conn[entry_item[k]] == hit_conn && entry_owed_item[k] != folded) begin
              folded = entry_owed_item[k];
              item_closes[folded]++;
            end
          end
          for (int k = 0; k < 4; k++) begin
            if (entry_valid[k] && entry_since[k] <= at && item_conn[entry_item[k]] == hit_conn) begin
              entry_owed[k] = 1'b1;
              entry_owed_item[k] = hit_item;
            end
          end
          owed_at[hit_conn] = at;
          owed_hits++;
        end
        else begin
          item_closes[hit_item]++;
        end
      end
      in_calendar[hit_conn] = 1'b0;
    end
    if (source == SOURCE_SCAN) scan_run[bank] = 0;
    else if (source != SOURCE_NONE && scan_run[bank] < 3) scan_run[bank]++;

    // Count issues beside a blocked event
    if (source != SOURCE_NONE) begin
      for (int k = 0; k < 4; k++) begin
        logic [8:0] conn;
        if (!entry_valid[k] || entry_since[k] > at) continue;
        conn = item_conn[entry_item[k]];
        if (conn[0] != 1'(bank) && at - last_read[conn] <= 8) begin
          blocked_beside[bank]++;
          break;
        end
      end
    end

    // Count rewinds that cross banks
    if (rewind_valid && rewind_queue.size() > 0 && rewind_conn[0] != 1'(bank) && !rewind_pop) begin
      int id;
      id = rewind_queue[0];
      cross_cycles[rewind_conn[0]]++;
      if (read_valid[(at - 8) % HISTORY] && read_conn[(at - 8) % HISTORY][0] == rewind_conn[0]) cross_exposed[rewind_conn[0]]++;
      if (!item_crossed[id]) crossed_rewinds[rewind_conn[0]]++;
      item_crossed[id] = 1'b1;
    end
  endfunction

  // Check the read at R
  function automatic void check_read(input int at);
    int   r;
    int   d;
    int   source;
    int   id;
    r = at % HISTORY;
    d = (at - 1) % HISTORY;
    source = decided_source[d];
    read_valid[r] = 1'b0;
    read_item[r] = 0;
    read_send[r] = 1'b0;
    read_send_item[r] = 0;
    read_rewind[r] = 1'b0;
    read_rewind_item[r] = 0;
    if (update_pulse !== load_valid) fail("load", "update_pulse differs from the read");
    if (!load_valid) begin
      if (source != SOURCE_NONE) fail("load", $sformatf("%s decided at %0d and not read", source_name(source), at - 1));
      return;
    end
    if (source == SOURCE_NONE) fail("load", $sformatf("conn %0d read with no decision", load_conn));

    if (load_conn[0] != 1'(at % 2 == 1)) begin
      fail("parity", $sformatf("conn %0d of bank %0d read in a read cycle of bank %0d", load_conn, load_conn[0], at % 2));
    end
    if (decided_stalled[d]) fail("stall_issue", $sformatf("conn %0d read from a decision under its bank's stall", load_conn));
    if (at - last_read[load_conn] < 10) begin
      fail("flight", $sformatf("conn %0d read while its update read at %0d is in flight", load_conn, last_read[load_conn]));
    end

    // Find the item read
    id = 0;
    if (source == SOURCE_PENDING) begin
      int k;
      k = int'(load_index);
      if (!load_pending) fail("load", "pending event read without load_pending");
      if (!entry_valid[k] || (entry_since[k] > at - 1 && !(expect_arrival[d] && entry_since[k] == at))) begin
        fail("load", $sformatf("entry %0d read while empty", k));
      end
      else begin
        id = entry_item[k];
        entry_valid[k] = 1'b0;
        give_credit(id, at - 1);
        if (id != expect_item[d] && expect_source[d] == SOURCE_PENDING) begin
          fail("decide", $sformatf("event item %0d of conn %0d issued, expected item %0d", id, item_conn[id], expect_item[d]));
        end
        if (load_kind != (item_ack[id] ? KIND_ACK : KIND_DOORBELL)) begin
          fail("load", $sformatf("event item %0d read as kind %0d", id, load_kind));
        end
      end
    end
    else begin
      id = decided_item[d];
      if (load_pending) fail("load", "rewind or scan hit read with load_pending");
      if (source == SOURCE_REWIND && (load_kind != KIND_REWIND || load_event != '0)) begin
        fail("load", $sformatf("rewind item %0d read as kind %0d with event %h", id, load_kind, load_event));
      end
      if (source == SOURCE_SCAN && load_kind != KIND_SCAN) fail("load", $sformatf("scan hit item %0d read as kind %0d", id, load_kind));
    end
    if (id > 0 && load_conn != item_conn[id]) begin
      fail("load", $sformatf("item %0d of conn %0d read as conn %0d", id, item_conn[id], load_conn));
    end

    // Find the follower that joins at R+1: the next entry of the connection behind the issued
    // entry, when it holds an ACK, with or without a doorbell. An entry further back keeps
    // waiting, as its own leader is still pending.
    if (source == SOURCE_PENDING && id > 0) begin
      int next;
      next = -1;
      for (int j = 0; j < 4; j++) begin
        if (entry_valid[j] && item_conn[entry_item[j]] == item_conn[id] && entry_order[j] > entry_order[int'(load_index)]
            && (next < 0 || entry_order[j] < entry_order[next])) next = j;
      end
      if (next >= 0 && entry_since[next] <= at && item_ack[entry_item[next]] && join_cycle[(at + 1) % 2] != at + 1) begin
        join_entry[(at + 1) % 2] = next;
        join_cycle[(at + 1) % 2] = at + 1;
        join_read[(at + 1) % 2] = r;
      end
    end

    // Record the update
    trace(load_conn, $sformatf("read of item %0d, %s", id, source_name(source)));
    if (id > 0) item_reads[id]++;
    if (id > 0) item_read_at[id] = at;
    read_valid[r] = 1'b1;
    read_item[r] = id;
    read_conn[r] = load_conn;
    read_kind[r] = load_kind;
    read_send[r] = decided_send[d];
    read_send_item[r] = decided_send_item[d];
    read_rewind[r] = source == SOURCE_REWIND || decided_rewind_item[d] > 0;
    read_rewind_item[r] = (source == SOURCE_REWIND) ? id : decided_rewind_item[d];
    read_event[r] = (source == SOURCE_PENDING) ? event_fields(id) : load_event;
    read_arrival[r] = (source == SOURCE_PENDING && id > 0 && item_arrival[id] >= 0) ? item_arrival[id] : at;
    read_word0[r] = shadow_word0(load_conn);

    // Rewind snd_nxt where the block still ends at the cut candidate and is not closed
    if (read_rewind[r] && shadow_count[load_conn] % 4 != 0
        && read_word0[r][63:32] == decided_rewind_fields[d][63:32]) begin
      read_word0[r][63:32] = decided_rewind_fields[d][63:32] - 32'(decided_rewind_fields[d][31:16])
                             + 32'(decided_rewind_fields[d][15:0]);
      rewinds_applied++;
    end
    read_word1[r] = shadow_word1(load_conn);
    last_read[load_conn] = at;
    issues_bank[load_conn[0]]++;
  endfunction

  // Join the follower at R+1, after the decision of that cycle, which still sees its entry
  // The other bank's update is read a cycle later, so a join is kept for each cycle parity.
  int join_entry [2] = '{-1, -1};
  int join_cycle [2] = '{-1, -1};
  int join_read [2] = '{0, 0};
  int joins = 0;

  function automatic void apply_join(input int at);
    int id;
    int slot;
    int r;
    slot = at % 2;
    if (join_entry[slot] < 0 || join_cycle[slot] != at) return;
    id = entry_item[join_entry[slot]];
    r = join_read[slot];
    trace(item_conn[id], $sformatf("item %0d joins the update of item %0d", id, read_item[r]));
    if (!item_ack[read_item[r]]) read_arrival[r] = item_arrival[id];
    read_kind[r] = KIND_ACK;
    item_joined[id] = 1'b1;
    item_dropped[id] = 1'b1;
    item_carrier[id] = read_item[r];
    give_credit(id, at);
    entry_valid[join_entry[slot]] = 1'b0;
    join_entry[slot] = -1;
    joins++;
  endfunction

  // Check the window start at R+3
  function automatic void check_window(input int at);
    int r;
    int id;
    r = (at - 3) % HISTORY;
    id = read_item[r];
    if (win_valid !== read_valid[r]) begin
      fail("window", $sformatf("win_valid %0b for a read valid %0b three cycles before", win_valid, read_valid[r]));
      return;
    end
    if (!win_valid) return;
    if (win_conn != read_conn[r] || win_kind != read_kind[r]) begin
      fail("window", $sformatf("window for conn %0d kind %0d, read conn %0d kind %0d", win_conn, win_kind, read_conn[r], read_kind[r]));
    end
    if (win_send !== read_send[r]) fail("window", $sformatf("win_send %0b for conn %0d, decided %0b", win_send, win_conn, read_send[r]));
    if (win_event != read_event[r]) fail("window", $sformatf("event %h of conn %0d, expected %h", win_event, win_conn, read_event[r]));
    if (win_word0 != read_word0[r] || win_word1 != read_word1[r]) begin
      fail("read_data", $sformatf("conn %0d read word0 %h word1 %h, its last write left %h %h", win_conn, win_word0,
                                  win_word1, read_word0[r], read_word1[r]));
    end
    if (id > 0) item_windows[id]++;
  endfunction

  // Check the results at R+8
  function automatic void check_result(input int at);
    int   r;
    int          id;
    int          newest;
    logic        expected_insert;
    logic [31:0] expected_edge;
    r = (at - 8) % HISTORY;
    id = read_item[r];
    if (write_valid !== read_valid[r] || (write_valid && write_conn != read_conn[r])) begin
      fail("result", $sformatf("write marker %0b conn %0d for a read valid %0b of conn %0d", write_valid, write_conn,
                               read_valid[r], read_conn[r]));
    end

    expected_insert = out_valid && out_eligible && !sched_before[out_conn];
    if (ins_valid !== expected_insert) begin
      fail("insert", $sformatf("ins_valid %0b for conn %0d, eligible %0b, in the calendar %0b", ins_valid, out_conn,
                               out_eligible, in_calendar[out_conn]));
    end
    if (ins_valid) begin
      if (ins_conn != out_conn || ins_next_send != out_word1[103:88]) begin
        fail("insert", $sformatf("insertion of conn %0d at %0d, expected conn %0d at %0d", ins_conn, ins_next_send,
                                 out_conn, out_word1[103:88]));
      end
      if (decided_stalled[(at - 9) % HISTORY]) begin
        fail("stall_insert", $sformatf("insertion of conn %0d from an update decided while bank %0d was stalled", ins_conn,
                                       ins_conn[0]));
      end
      if ((stall_seen[at % HISTORY] && bank_of_cycle(at) == int'(ins_conn[0]))
          || (stall_seen[(at - 1) % HISTORY] && bank_of_cycle(at - 1) == int'(ins_conn[0]))) inserts_under_stall[ins_conn[0]]++;
      if (level_mode[ins_conn[0]] == 1) landing_at[ins_conn[0]].push_back(at + 2);
      if (read_kind[r] == KIND_ACK) measure_latency(at, r);
      inserts_bank[ins_conn[0]]++;
      in_calendar[ins_conn] = 1'b1;
    end

    // Expect the newest pending ACK's edge
    expected_edge = out_cand[79:48];
    newest = -1;
    for (int k = 0; k < 4; k++) begin
      if (entry_valid[k] && entry_since[k] <= at && item_ack[entry_item[k]] && item_conn[entry_item[k]] == out_conn
          && (newest < 0 || entry_order[k] > entry_order[newest])) newest = k;
    end
    if (newest >= 0) expected_edge = 32'(entry_item[newest]);
    if (push_valid !== out_cand_valid || scan_release !== (out_valid && read_send[r] && !out_cand_valid)) begin
      fail("candidate", $sformatf("push %0b release %0b for a %0s result of conn %0d that sends %0b", push_valid,
                                  scan_release, out_valid ? "valid" : "missing", out_conn, out_cand_valid));
    end
    else if (push_valid && (push_conn != out_conn || push_len != out_cand[15:0] || push_seq != out_cand[47:16]
                            || push_edge != expected_edge)) begin
      fail("candidate", $sformatf("candidate of conn %0d len %0d seq %h edge %h, expected edge %h", push_conn, push_len,
                                  push_seq, push_edge, expected_edge));
    end
    if (push_valid && newest >= 0) pending_edges++;
    if ((push_valid || scan_release) && read_send_item[r] > 0) item_closes[read_send_item[r]]++;
  endfunction

  // Measure each inserting ACK update from the port cycle to the bit at R+11
  int latency_bound = 24;
  int phase_worst [2] = '{0, 0};
  int worst_latency [2] = '{0, 0};
  int latency_count [2] = '{0, 0};

  function automatic void measure_latency(input int at, input int r);
    int latency;
    int id;
    int bound;
    id = read_item[r];
    latency = at + 3 - read_arrival[r] + 1;
    if (latency > phase_worst[read_conn[r][0]]) phase_worst[read_conn[r][0]] = latency;
    if (latency > worst_latency[read_conn[r][0]]) worst_latency[read_conn[r][0]] = latency;
    latency_count[read_conn[r][0]]++;
    if (id > 0) item_latency[id] = latency;
    if (id > 0) item_measured[id] = 1'b1;
    bound = (id > 0 && item_bound[id] > 0) ? item_bound[id] : latency_bound;
    if (latency > bound) begin
      fail("latency", $sformatf("ACK update of conn %0d (item %0d) reached its bit %0d cycles after the port, expected at most %0d",
                                read_conn[r], id, latency, bound));
    end
    if (id > 0 && (item_expected[id] < 0 || item_expected[id] + 13 - read_arrival[r] != latency)) begin
      fail("predict", $sformatf("ACK update of conn %0d (item %0d) reached its bit in %0d cycles, the priority model gives %0d",
                                read_conn[r], id, latency, item_expected[id] < 0 ? -1 : item_expected[id] + 13 - read_arrival[r]));
    end
  endfunction

  // Check both banks' enables
  function automatic void check_write(input int at);
    int r;
    r = (at - 9) % HISTORY;
    for (int b = 0; b < 2; b++) begin
      logic       read_here;
      logic       write_here;
      logic [7:0] address;
      read_here = load_valid && load_conn[0] == 1'(b);
      write_here = read_valid[r] && read_conn[r][0] == 1'(b);
      address = cb_address[8*b +: 8];
      if (read_here && write_here) begin
        fail("collision", $sformatf("bank %0d read for conn %0d and written for conn %0d in one cycle", b, load_conn,
                                    read_conn[r]));
      end
      if (cb_enable[b] !== (read_here || write_here) || cb_write[b] !== write_here) begin
        fail("enable", $sformatf("bank %0d enable %0b write %0b, expected %0b %0b", b, cb_enable[b], cb_write[b],
                                 read_here || write_here, write_here));
      end
      else if (write_here && address != read_conn[r][8:1]) begin
        fail("enable", $sformatf("bank %0d written at %0d for conn %0d", b, address, read_conn[r]));
      end
      else if (read_here && !write_here && address != load_conn[8:1]) begin
        fail("enable", $sformatf("bank %0d read at %0d for conn %0d", b, address, load_conn));
      end
    end

    // Check the written words
    if (read_valid[r]) begin
      logic [8:0] conn;
      int         id;
      conn = read_conn[r];
      id = read_item[r];
      if (cb_write_data0 != {55'd0, conn, 32'(id), 32'(shadow_count[conn] + 1)}
          || cb_write_data1 != {24'd0, next_send_of(id), 56'd0, 32'(shadow_count[conn] + 1)}) begin
        fail("write", $sformatf("conn %0d written with %h %h for item %0d, update %0d of the conn", conn,
                                cb_write_data0, cb_write_data1, id, shadow_count[conn] + 1));
      end
      shadow_count[conn]++;
      shadow_item[conn] = id;
      if (id > 0) item_writes[id]++;
    end
    if (rewind_done !== (read_valid[r] && read_rewind[r])
        || (rewind_done && rewind_done_conn != read_conn[r])) begin
      fail("rewind_done", $sformatf("rewind_done %0b for conn %0d at the write of conn %0d kind %0d", rewind_done,
                                    rewind_done_conn, read_conn[r], read_kind[r]));
    end
    if (rewind_done && read_rewind_item[r] > 0) item_closes[read_rewind_item[r]]++;
  endfunction

  // Mark entries blocked or freed next cycle
  function automatic void update_table();
    for (int k = 0; k < 4; k++) begin
      logic [8:0] conn;
      if (!entry_valid[k]) continue;
      conn = item_conn[entry_item[k]];
      entry_freed[k] = write_valid && write_conn == conn;
      entry_blocked[k] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (busy_valid[s] && busy_conn[9*s +: 9] == conn) entry_blocked[k] = 1'b1;
      end
    end
  endfunction

  // Judge each cycle at its rising edge
  // Update control looks up the calendar bit at R+7, so the insertion is judged on that cycle's
  // sched.
  logic [511:0] sched_before = '0;
  logic sweep_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (!sweep_done) begin
        sweep_cycles++;
        if (issue_take || rewind_pop || scan_reserve || hit_take || load_valid) fail("sweep", "update control decided during the sweep");
      end
      else if (!sweep_seen) begin
        sweep_seen = 1'b1;
        check_sweep();
      end
      if (checking) begin
        check_write(cycle);
        check_result(cycle);
        check_window(cycle);
        check_read(cycle);
        check_decide(cycle);
        apply_join(cycle);
        if (load_valid && read_valid[(cycle - 1) % HISTORY]) begin
          pair_cycles++;
          run_length++;
          if (run_length > longest_run) longest_run = run_length;
        end
        else begin
          run_length = 0;
        end
      end
      stall_seen[cycle % HISTORY] = sweep_done && stall_expect[cycle % HISTORY];
      sched_before = sched;
      expect_stall(cycle);
      update_table();
    end
    else begin
      for (int i = 0; i < HISTORY; i++) begin
        stall_expect[i] = 1'b0;
        stall_seen[i] = 1'b0;
      end
      reset_cycles++;
      if (reset_cycles > 1) check_quiet("in reset");
    end
    if (core_rst_n) reset_cycles = 0;
    if (core_rst_n && !sweep_done && after_reset) check_quiet("in the sweep after a reset");
  end

  // Check that nothing from before a reset comes out of update control
  int   reset_cycles = 0;
  logic after_reset = 1'b0;
  int   quiet_cycles = 0;

  function automatic void check_quiet(input string when);
    quiet_cycles++;
    if (load_valid || update_pulse || win_valid || write_valid || ins_valid || push_valid || scan_release || rewind_done
        || issue_take || rewind_pop || scan_reserve || hit_take) begin
      fail("reset", $sformatf("%s: load %0b window %0b write %0b insert %0b push %0b release %0b rewind_done %0b decide %0b%0b%0b%0b",
                              when, load_valid, win_valid, write_valid, ins_valid, push_valid, scan_release, rewind_done,
                              issue_take, rewind_pop, scan_reserve, hit_take));
    end
    if (sweep_done) fail("reset", $sformatf("%s: sweep_done high", when));
  endfunction

  // Check the sweep
  function automatic void check_sweep();
    int dirty;
    dirty = 0;
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 256; a++) if (cb_memory[m][a] != '0) dirty++;
    end
    $display("update_ctl bench: swept at cycle %0d after %0d cycles, %0d words left open", cycle, sweep_cycles, dirty);
    if (dirty != 0) fail("sweep", $sformatf("%0d control block words not closed by the sweep", dirty));
    if (sweep_cycles != 256) fail("sweep", $sformatf("sweep took %0d cycles, expected 256", sweep_cycles));
  endfunction

  // Traffic helpers
  task automatic step(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Find the next feed cycle of a parity
  function automatic int next_of_parity(input int parity);
    return (cycle + 2) % 2 == parity ? cycle + 2 : cycle + 3;
  endfunction

  function automatic logic busy();
    if (lane_plan[0].size() > 0 || lane_plan[1].size() > 0) return 1'b1;
    if (rewind_plan.size() > 0 || rewind_queue.size() > 0 || hit_plan.size() > 0 || hit_valid) return 1'b1;
    for (int k = 0; k < 4; k++) if (entry_valid[k]) return 1'b1;
    for (int i = 0; i < 12; i++) if (read_valid[(cycle - i) % HISTORY]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle(input string what, input int limit);
    int waited;
    waited = 0;
    while (busy() && waited < limit) begin
      step(1);
      waited++;
    end
    if (busy()) fail("coverage", $sformatf("%s did not drain in %0d cycles", what, limit));
  endtask

  int phase_start;
  int phase_issues [2];

  task automatic begin_phase(input string what);
    phase_start = cycle;
    phase_issues = issues_bank;
    $display("update_ctl bench: %s", what);
  endtask

  task automatic end_phase(input string what);
    $display("update_ctl bench: %s, %0d cycles, %0d bank 0 and %0d bank 1 updates", what, cycle - phase_start,
             issues_bank[0] - phase_issues[0], issues_bank[1] - phase_issues[1]);
  endtask

  // Pick connections by use
  // Rewinds and scan hits have connections of their own, so that they meet events only where a
  // case asks for it.
  int rewind_next [2] = '{0, 0};
  int hit_next [2] = '{0, 0};

  function automatic logic [8:0] rewind_target(input int bank);
    rewind_next[bank] = (rewind_next[bank] + 1) % 64;
    return 9'(256 + 2 * rewind_next[bank] + bank);
  endfunction

  function automatic logic [8:0] hit_target(input int bank);
    hit_next[bank] = (hit_next[bank] + 1) % 64;
    return 9'(384 + 2 * hit_next[bank] + bank);
  endfunction


  // Aimed cases of the bound
  // Each trial starts idle, with the event connections out of the calendar, so that every ACK
  // update inserts and is measured.
  task automatic settle_aimed(input string what);
    settle(what, 500);
    for (int c = 0; c < 256; c++) in_calendar[c] = 1'b0;
  endtask

  function automatic int decide_parity(input int bank);
    return bank == 0 ? 1 : 0;
  endfunction

  function automatic int plan_ack(input int lane, input logic [8:0] conn, input int at);
    plan_event_at(lane, conn, 1'b1, at);
    item_eligible[item_count - 1] = 1'b1;
    return item_count - 1;
  endfunction

  // Blocked ACK entries freed one per decide cycle
  // Rewinds of four connections are decided in D-6, D-4, D-2 and D, and an ACK of each enters
  // after its rewind, so that each waits for the rewind's write. The aimed ACK enters in
  // a = D+1, D+2 or D+3, and a stall falls on one of the writes or on none. More rewinds and a
  // scan hit of the bank wait from D+1 on, and none may take a decide cycle between the writes.
  task automatic case_blocked(input int trials = 30);
    begin_phase("blocked ACK behind blocked ACK entries freed one per decide cycle");
    for (int trial = 0; trial < trials; trial++) begin
      int         bank;
      int         lag;
      int         stall_slot;
      int         decide;
      int         at;
      int         target;
      int         expected;
      logic [8:0] conns [4];
      bank = trial % 2;
      lag = 1 + (trial / 2) % 3;
      stall_slot = (trial / 6) % 5;
      settle_aimed("aimed blocked");
      decide = next_of_parity(decide_parity(bank)) + 8;
      at = decide + lag;
      for (int i = 0; i < 4; i++) conns[i] = 9'(2 * i + bank);
      for (int i = 0; i < 4; i++) plan_rewind(conns[i], decide - 6, 1'b0);
      for (int i = 0; i < 12; i++) plan_rewind(rewind_target(bank), decide + 1, 1'b1);
      plan_hit_at(hit_target(bank), decide + 1);
      void'(plan_ack(0, conns[0], decide - 5));
      void'(plan_ack(0, conns[1], decide - 3));
      void'(plan_ack(0, conns[2], decide - 1));
      target = plan_ack(0, conns[3], at);
      if (stall_slot > 0) aimed_stall[bank].push_back(decide + 2 + 2 * stall_slot);
      expected = (stall_slot > 0 ? 25 : 23) - lag;
      wait_aimed(target, at, $sformatf("blocked trial %0d bank %0d, last rewind in a-%0d, stall %s", trial, bank, lag,
                                       stall_slot > 0 ? $sformatf("in D+%0d", 2 + 2 * stall_slot) : "none"), expected);
    end
    settle("aimed blocked", 1000);
    end_phase("blocked ACK");
    report_aimed("blocked");
  endtask

  // Sequences of design review R5-1
  // First a doorbell follower F of an ACK entry L is freed by L's write in the aimed ACK's last
  // decide cycle a+11, after a stall in a+9, where the ACK was freed by the write of a rewind of
  // its connection decided in a-1. Then an ACK follows an append of its connection, either on
  // lane 1 beside the append or merged into an older append, behind two older ACK entries with
  // rewinds, scan hits and one aimed stall waiting.
  task automatic case_sequences();
    begin_phase("design review R5-1 sequences");
    for (int trial = 0; trial < 4; trial++) begin
      int         bank;
      int         decide;
      int         at;
      int         target;
      logic [8:0] conn;
      logic [8:0] leader;
      bank = trial % 2;
      settle_aimed("aimed sequences");
      decide = next_of_parity(decide_parity(bank)) + 8;
      at = decide + 1;
      conn = 9'(96 + bank);
      leader = 9'(98 + bank);
      plan_rewind(conn, decide, 1'b0);
      void'(plan_ack(0, leader, decide - 1));
      plan_doorbell_at(0, leader, decide);
      target = plan_ack(0, conn, at);
      if (trial < 2) aimed_stall[bank].push_back(at + 9);
      wait_aimed(target, at, $sformatf("doorbell follower trial %0d bank %0d, stall %s", trial, bank,
                                       trial < 2 ? "in a+9" : "none"), trial < 2 ? 24 : 22);
    end
    for (int trial = 0; trial < 48; trial++) begin
      int         bank;
      int         shape;
      int         at;
      int         target;
      logic [8:0] conn;
      bank = trial % 2;
      shape = (trial / 2) % 2;
      settle_aimed("aimed sequences");
      at = next_of_parity((trial / 4) % 2) + 8;
      conn = 9'(100 + 2 * shape + bank);
      for (int i = 0; i < 16; i++) plan_rewind(rewind_target(bank), at - 6, 1'b1);
      plan_hit_at(hit_target(bank), at - 6);
      plan_hit_at(hit_target(bank), at - 6);
      if (shape == 1) begin
        plan_event_at(0, conn, 1'b0, at - 3);
        item_eligible[item_count - 1] = 1'b1;
      end
      void'(plan_ack(0, 9'(104 + bank), at - 2));
      void'(plan_ack(1, 9'(106 + bank), at - 1));
      if (shape == 0) begin
        plan_event_at(0, conn, 1'b0, at);
        item_eligible[item_count - 1] = 1'b1;
        plan_follow_at(1, conn, 1'b1, at);
      end
      else begin
        plan_merge_at(1, conn, at);
      end
      target = item_count - 1;
      item_eligible[target] = 1'b1;
      aimed_stall[bank].push_back(at + (bank_of_cycle(at + 1) == bank ? 1 : 2) + 2 * ((trial / 8) % 6));
      wait_aimed(target, at, $sformatf("append trial %0d bank %0d %s, arrival parity %0d", trial, bank,
                                       shape == 0 ? "lane 1 follower" : "merged into an older append", at % 2));
    end
    settle("aimed sequences", 1000);
    end_phase("R5-1 sequences");
    report_aimed("R5-1 sequences");
  endtask

  // ACK in the cycle of a follower's join (design review R5-5)
  // A leader and its lane 1 follower enter in d-1, the leader is decided in d and the follower
  // joins in d+2 = a, where the aimed ACK takes a fresh entry behind the update decided in a-2.
  // The leader's update leaves the connection out of the calendar, so that the ACK's update
  // inserts.
  task automatic case_join();
    begin_phase("ACK in the cycle of a follower's join");
    for (int trial = 0; trial < 12; trial++) begin
      int         bank;
      int         decide;
      int         at;
      int         target;
      int         stall_slot;
      logic [8:0] conn;
      bank = trial % 2;
      stall_slot = (trial / 2) % 3;
      settle_aimed("aimed join");
      decide = next_of_parity(decide_parity(bank)) + 6;
      at = decide + 2;
      conn = 9'(108 + 2 * ((trial / 6) % 2) + bank);
      plan_event_at(0, conn, trial < 6, decide - 1);
      plan_follow_at(1, conn, 1'b1, decide - 1);
      plan_follow_at(0, conn, 1'b1, at);
      target = item_count - 1;
      item_eligible[target] = 1'b1;
      if (stall_slot > 0) aimed_stall[bank].push_back(at + 6 + 2 * stall_slot);
      wait_aimed(target, at, $sformatf("join trial %0d bank %0d, %s leader, stall %s", trial, bank,
                                       trial >= 6 ? "append" : "ACK",
                                       stall_slot > 0 ? $sformatf("in a+%0d", 6 + 2 * stall_slot) : "none"),
                 stall_slot == 1 ? 23 : 21);
    end
    settle("aimed join", 1000);
    end_phase("join");
    $display("update_ctl bench: %0d followers joined their leader's update so far", joins);
    report_aimed("join");
  endtask

  // Arrival holds
  // An ACK of connection C enters in a decide cycle d of its bank beside a scan hit of C, a
  // rewind of C at the queue head, or a pending append or doorbell of C that it merges into.
  // Each is held in d, and the ACK's update is decided in d+2 with nothing of C in flight. The
  // bank has nothing else to issue, so the ACK beside the scan hit is itself decided in d and
  // the hit is dropped.

  // Stream the connection's own ACKs under its scan hits. Each ACK waits for the last one's
  // issue, so the connection nearly always has one pending and its hits are dropped. Each owed
  // send must ride the next update of the connection, which comes after at most its update in
  // flight (10 cycles) and the issue of its next event (an ACK is due by age 10), so the bench
  // bounds the wait from the drop to the ride at 20 decide cycles.
  task automatic case_ride(input logic with_room);
    int before_owed;
    int before_rode;
    begin_phase(with_room ? "sends riding an ACK stream" : "sends riding an ACK stream, candidate queue often full");
    before_owed = owed_hits;
    before_rode = rode_sends;
    ride_limit = 20;
    room_toggle = !with_room;
    for (int trial = 0; trial < 8; trial++) begin
      logic [8:0] conn;
      int         at;
      conn = hit_target(trial % 2);
      at = cycle + 4;
      for (int t = 0; t < 240; t += random_range(1, 8)) plan_event_at(t % 2, conn, 1'b1, at + t);
      for (int t = 6; t < 240; t += random_range(3, 40)) plan_hit_at(conn, at + t);
      settle("ride stream", 2000);
    end
    room_toggle = 1'b0;
    ride_limit = 0;
    end_phase("ride");
    $display("update_ctl bench: %0d hits owed, %0d sends rode, %0d lost for a full queue, %0d hits held for a send in flight, a send rode at most %0d cycles after its drop",
             owed_hits - before_owed, rode_sends - before_rode, lost_rides, sending_holds, ride_worst);
    if (sending_holds == 0) fail("coverage", "no hit met a send of its connection in flight");
    if (owed_hits - before_owed < 20) fail("coverage", "too few hits of an ACK stream were owed to its events");
    if (with_room && rode_sends - before_rode < 20) fail("coverage", "too few sends rode an event of their connection");
    if (!with_room && lost_rides == 0) fail("coverage", "no owed send met a full candidate queue");
  endtask

  // Queue a head rewind of a connection with a dense event stream, and rewinds of other
  // connections of both banks behind it. The head must ride an update of its connection within
  // the same bound, and the others must follow.
  task automatic case_rewind_ride();
    int worst_head;
    int worst_behind;
    int before_rode;
    begin_phase("rewinds riding an event stream");
    worst_head = 0;
    worst_behind = 0;
    before_rode = rode_rewinds;
    for (int trial = 0; trial < 8; trial++) begin
      logic [8:0] conn;
      int         at;
      int         head;
      int         behind [3];
      conn = rewind_target(trial % 2);
      at = cycle + 4;
      for (int t = 0; t < 120; t += random_range(1, 6)) plan_event_at(t % 2, conn, 1'b1, at + t);
      plan_rewind(conn, at + 10, 1'b0);
      head = item_count - 1;
      for (int i = 0; i < 3; i++) begin
        plan_rewind(rewind_target(i % 2), at + 10, 1'b0);
        behind[i] = item_count - 1;
      end
      settle("rewind ride", 2000);
      if (rewind_waited[head] > worst_head) worst_head = rewind_waited[head];
      for (int i = 0; i < 3; i++) if (rewind_waited[behind[i]] > worst_behind) worst_behind = rewind_waited[behind[i]];
      if (rewind_waited[head] > 20) begin
        fail("ride", $sformatf("head rewind of conn %0d with an event stream left the queue %0d cycles after it was queued, limit 20",
                               conn, rewind_waited[head]));
      end
      for (int i = 0; i < 3; i++) begin
        if (rewind_waited[behind[i]] > 26) begin
          fail("ride", $sformatf("rewind of conn %0d behind the head left the queue %0d cycles after it was queued, limit 26",
                                 item_conn[behind[i]], rewind_waited[behind[i]]));
        end
      end
    end
    end_phase("rewind ride");
    $display("update_ctl bench: %0d rewinds rode an event, head rewind out at most %0d cycles after it was queued, the ones behind at most %0d",
             rode_rewinds - before_rode, worst_head, worst_behind);
    if (rode_rewinds - before_rode < 4) fail("coverage", "too few head rewinds rode an event of their connection");
  endtask

  task automatic case_holds();
    begin_phase("ACK arrival holds");
    for (int trial = 0; trial < 8; trial++) begin
      int         bank;
      int         kind;
      int         at;
      int         target;
      logic [8:0] conn;
      bank = trial % 2;
      kind = trial / 2;
      settle_aimed("aimed holds");
      at = next_of_parity(decide_parity(bank)) + 6;
      conn = 9'(112 + 2 * kind + bank);
      case (kind)
        0: plan_hit_at(conn, at);
        1: plan_rewind(conn, at, 1'b0);
        2: begin
          plan_event_at(0, conn, 1'b0, at - 1);
          item_eligible[item_count - 1] = 1'b1;
        end
        default: begin
          plan_doorbell_at(0, conn, at - 1);
          item_eligible[item_count - 1] = 1'b1;
        end
      endcase
      if (kind >= 2) begin
        plan_merge_at(1, conn, at);
        target = item_count - 1;
        item_eligible[target] = 1'b1;
      end
      else begin
        target = plan_ack(1, conn, at);
      end
      wait_aimed(target, at, $sformatf("hold trial %0d bank %0d beside a %s", trial, bank,
                                       kind == 0 ? "scan hit" : kind == 1 ? "rewind" : kind == 2 ? "pending append" : "pending doorbell"),
                 kind == 0 ? 13 : 15);
    end
    settle("aimed holds", 1000);
    end_phase("holds");
    report_aimed("holds");
  endtask

  // Short-of-cycles thresholds
  // With rewinds waiting, k ACK entries enter so that the youngest, of rank k, reaches age 9 - 2k
  // in a decide cycle, which must go to the first entry. The first ACK and the last are
  // measured. Then the worst unblocked case: the ACK alone, four rewinds or four scan hits while
  // it is first and young, and a stall in a+9.
  task automatic case_short();
    begin_phase("short-of-cycles thresholds");
    for (int trial = 0; trial < 16; trial++) begin
      int bank;
      int rank;
      int start;
      int first;
      int last;
      bank = trial % 2;
      rank = 1 + (trial / 2) % 4;
      settle_aimed("aimed short");
      start = next_of_parity(decide_parity(bank)) + 8;
      for (int i = 0; i < 16; i++) plan_rewind(rewind_target(bank), start - 6, 1'b1);
      if (rank >= 3) begin
        first = plan_ack(0, 9'(8 + bank), start - 2);
        void'(plan_ack(1, 9'(10 + bank), start - 2));
        if (rank == 4) void'(plan_ack(0, 9'(12 + bank), start));
        last = plan_ack(1, 9'(14 + bank), start);
      end
      else begin
        first = plan_ack(0, 9'(8 + bank), start);
        last = rank == 2 ? plan_ack(1, 9'(10 + bank), start) : first;
      end
      wait_aimed(first, rank >= 3 ? start - 2 : start, $sformatf("rank %0d threshold trial %0d bank %0d, first ACK", rank, trial, bank),
                 rank == 1 ? 21 : rank == 4 ? 17 : 19);
      if (last != first) wait_aimed(last, start, $sformatf("rank %0d threshold trial %0d bank %0d, youngest ACK", rank, trial, bank), 21);
    end
    settle("aimed short", 1000);
    report_aimed("thresholds");
    for (int trial = 0; trial < 4; trial++) begin
      int bank;
      int at;
      int target;
      bank = trial % 2;
      settle_aimed("aimed short");
      at = next_of_parity(1 - decide_parity(bank)) + 8;
      if (trial < 2) begin
        for (int i = 0; i < 4; i++) plan_rewind(rewind_target(bank), at, 1'b1);
      end
      else begin
        for (int i = 0; i < 4; i++) plan_hit_at(hit_target(bank), at + 1);
      end
      target = plan_ack(0, 9'(32 + bank), at);
      aimed_stall[bank].push_back(at + 9);
      wait_aimed(target, at, $sformatf("worst unblocked trial %0d bank %0d, four %s then a stall", trial, bank,
                                       trial < 2 ? "rewinds" : "scan hits"), trial < 2 ? 24 : -1);
    end
    settle("aimed short", 1000);
    end_phase("short-of-cycles");
    report_aimed("worst unblocked");
  endtask

  // Doorbell that follows a pending event of its connection, joined by an ACK
  // An append L of C enters, then a doorbell D of C, which follows L, then the aimed ACK merges
  // into D. L takes the ACK's deadline and D joins L's update at R+1.
  task automatic case_doorbell();
    begin_phase("ACK joining a doorbell that follows a pending event of its connection");
    for (int trial = 0; trial < 8; trial++) begin
      int         bank;
      int         shape;
      int         at;
      int         target;
      logic [8:0] conn;
      bank = trial % 2;
      shape = (trial / 2) % 4;
      settle_aimed("aimed doorbell");
      at = next_of_parity((trial / 2) % 2) + 8;
      conn = 9'(216 + bank);
      for (int i = 0; i < 16; i++) plan_rewind(rewind_target(bank), at - 6, 1'b1);
      if (shape >= 2) begin
        void'(plan_ack(0, 9'(132 + bank), at - 3));
        void'(plan_ack(1, 9'(134 + bank), at - 3));
      end
      // Make the leader's update insert, since the doorbell and the ACK ride it
      plan_event_at(0, conn, 1'b0, at - 2);
      item_eligible[item_count - 1] = 1'b1;
      plan_doorbell_at(0, conn, at - 1);
      item_eligible[item_count - 1] = 1'b1;
      plan_merge_at(0, conn, at);
      target = item_count - 1;
      item_eligible[target] = 1'b1;
      if (shape == 3 || shape == 1) aimed_stall[bank].push_back(at + 10 + (bank_of_cycle(at + 1) == bank ? 1 : 2));
      wait_aimed(target, at, $sformatf("doorbell trial %0d bank %0d, %s, arrival parity %0d", trial, bank,
                                       shape >= 2 ? "two older ACK entries" : "no other entry", at % 2));
    end
    settle("aimed doorbell", 1000);
    end_phase("doorbell");
    report_aimed("doorbell");
  endtask


  // Leader without an ACK while ACKs of its connection keep entering (design review R6-1 to R6-3)
  // A doorbell L of C enters in a-2, an append F of C that follows it in a-1, and the aimed ACK
  // merges into F in a. More ACKs of C then enter as fast as the credits allow and merge into F.
  // L is not the newest entry of C, so no entering ACK holds it, and it issues by its deadline.
  task automatic case_leader_hold();
    begin_phase("leader without an ACK while ACKs of its connection enter");
    use_credits = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      int         bank;
      int         at;
      int         target;
      logic [8:0] conn;
      bank = trial % 2;
      settle_aimed("aimed leader hold");
      at = next_of_parity((trial / 2) % 2) + 8;
      conn = 9'(208 + bank);
      for (int i = 0; i < 16; i++) plan_rewind(rewind_target(bank), at - 6, 1'b1);
      plan_doorbell_at(0, conn, at - 2);
      item_follow[item_count - 1] = 1'b0;
      item_eligible[item_count - 1] = 1'b1;
      plan_follow_at(0, conn, 1'b0, at - 1);
      plan_merge_at(0, conn, at);
      target = item_count - 1;
      item_eligible[target] = 1'b1;
      for (int i = 0; i < 6; i++) plan_merge_at(1, conn, at + 1);
      if (trial >= 4) aimed_stall[bank].push_back(at + 9 + (bank_of_cycle(at + 1) == bank ? 0 : 1));
      wait_aimed(target, at, $sformatf("leader hold trial %0d bank %0d, arrival parity %0d%s", trial, bank, at % 2,
                                       trial >= 4 ? ", stall" : ""));
    end
    settle("aimed leader hold", 1000);
    use_credits = 1'b0;
    end_phase("leader hold");
    report_aimed("leader hold");
  endtask

  // ACK behind a third chained entry of its connection
  // An append L of C enters in a-3, a doorbell D1 of C in a-2 and a doorbell D2 of C in a-1, each
  // following the one before, and the aimed ACK merges into D2 in a while rewinds keep L waiting.
  // D1 holds no ACK and does not join L's update, so D2 waits for that write. L's update leaves
  // C out of the calendar, so that the update carrying the ACK inserts. The guide leaves this case
  // outside its bound.
  task automatic case_chain();
    begin_phase("ACK behind a third chained entry of its connection");
    for (int trial = 0; trial < 8; trial++) begin
      int         bank;
      int         at;
      int         target;
      logic [8:0] conn;
      bank = trial % 2;
      settle_aimed("aimed chain");
      at = next_of_parity((trial / 2) % 2) + 8;
      conn = 9'(212 + bank);
      for (int i = 0; i < 16; i++) plan_rewind(rewind_target(bank), at - 6, 1'b1);
      if (trial >= 4) void'(plan_ack(1, 9'(132 + bank), at - 3));
      plan_event_at(0, conn, 1'b0, at - 3);
      plan_doorbell_at(0, conn, at - 2);
      item_eligible[item_count - 1] = 1'b1;
      plan_doorbell_at(0, conn, at - 1);
      item_eligible[item_count - 1] = 1'b1;
      plan_merge_at(0, conn, at);
      target = item_count - 1;
      item_eligible[target] = 1'b1;
      wait_aimed(target, at, $sformatf("chain trial %0d bank %0d, arrival parity %0d, %s", trial, bank, at % 2,
                                       trial >= 4 ? "an older ACK entry" : "no other entry"));
    end
    settle("aimed chain", 1000);
    end_phase("chain");
    report_aimed("chain");
  endtask

  // ACK follower of an entry without an ACK, beside younger ACK entries
  // Older ACKs of the bank enter in a-1 with rewinds waiting, two or, where the leader's own
  // entries take two credits, one. The aimed ACK then follows a leader
  // of its connection that holds no ACK: either an append of C on lane 0 beside the ACK on lane 1
  // in a, or a doorbell of C in a-3 followed by an append of C in a-2 that the ACK merges into in
  // a. ACKs of other connections of the bank enter as fast as the credits allow after the aimed
  // one, and the leader, which takes the aimed ACK's deadline, must stay ahead of them.
  task automatic case_append_follower();
    begin_phase("ACK follower of an append beside younger ACK entries, with the credits kept");
    use_credits = 1'b1;
    for (int trial = 0; trial < 32; trial++) begin
      int         bank;
      int         at;
      int         target;
      logic       doorbell;
      logic [8:0] conn;
      bank = trial % 2;
      doorbell = trial >= 16;
      settle_aimed("aimed append follower");
      at = next_of_parity((trial / 2) % 2) + 8;
      conn = 9'(220 + bank);
      for (int i = 0; i < 16; i++) plan_rewind(rewind_target(bank), at - 6, 1'b1);
      if (doorbell) begin
        plan_doorbell_at(1, conn, at - 3);
        item_follow[item_count - 1] = 1'b0;
        item_eligible[item_count - 1] = 1'b1;
        plan_follow_at(1, conn, 1'b0, at - 2);
      end
      void'(plan_ack(0, 9'(236 + bank), at - 1));
      if (!doorbell) void'(plan_ack(1, 9'(238 + bank), at - 1));
      if (doorbell) begin
        plan_merge_at(0, conn, at);
      end
      else begin
        plan_event_at(0, conn, 1'b0, at);
        item_eligible[item_count - 1] = 1'b1;
        plan_follow_at(1, conn, 1'b1, at);
      end
      target = item_count - 1;
      item_eligible[target] = 1'b1;
      for (int i = 0; i < 12; i++) void'(plan_ack(i % 2, 9'(224 + 2 * (i % 6) + bank), at + 1 + (trial / 4) % 2));
      if (trial % 16 >= 8) aimed_stall[bank].push_back(at + 9 + (bank_of_cycle(at + 1) == bank ? 0 : 1));
      wait_aimed(target, at, $sformatf("%s trial %0d bank %0d, arrival parity %0d, stream from a+%0d%s",
                                       doorbell ? "doorbell leader" : "append leader", trial, bank, at % 2, 1 + (trial / 4) % 2,
                                       trial % 16 >= 8 ? ", stall" : ""));
    end
    settle("aimed append follower", 1000);
    use_credits = 1'b0;
    end_phase("append follower");
    report_aimed("append follower");
  endtask

  // Reset of update control in mid-traffic
  // Events are pending and updates in flight when the reset falls. Nothing may come out of update
  // control in the reset or the sweep after it, the sweep must close every word again, and the
  // aimed blocked ACK must then reach its bound.
  int reset_boundary = 1;

  task automatic apply_reset(input int cycles);
    int pending;
    int flying;
    pending = 0;
    flying = 0;
    for (int k = 0; k < 4; k++) if (entry_valid[k]) pending++;
    for (int i = 0; i < 10; i++) if (read_valid[(cycle - i) % HISTORY]) flying++;
    $display("update_ctl bench: reset at cycle %0d with %0d events pending, %0d updates read in the last 10 cycles, %0d rewinds queued",
             cycle, pending, flying, rewind_queue.size());
    if (pending == 0 || flying == 0) fail("coverage", "the reset found no pending event or no update in flight");

    // Drop every item that is not written yet
    @(negedge core_clk);
    checking = 1'b0;
    core_rst_n = 1'b0;
    for (int id = 1; id < item_count; id++) if (item_writes[id] == 0 && !item_dropped[id]) item_reset[id] = 1'b1;
    for (int id = 1; id < item_count; id++) if (item_dropped[id] && item_reset[carrier_of(id)]) item_reset[id] = 1'b1;
    reset_boundary = item_count;
    for (int lane = 0; lane < 2; lane++) lane_plan[lane].delete();
    rewind_plan.delete();
    rewind_plan_at.delete();
    rewind_queue.delete();
    hit_plan.delete();
    hit_valid = 1'b0;
    hit_clear = 1'b0;
    merge_slot.delete();
    merge_item.delete();
    join_entry = '{-1, -1};
    credit_free_at = '{0, 0, 0, 0};
    for (int k = 0; k < 4; k++) begin
      entry_valid[k] = 1'b0;
      entry_owed[k] = 1'b0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      read_valid[i] = 1'b0;
      read_item[i] = 0;
      read_send[i] = 1'b0;
      decided_send[i] = 1'b0;
      decided_source[i] = SOURCE_NONE;
      decided_stalled[i] = 1'b0;
      expect_source[i] = SOURCE_NONE;
    end
    for (int c = 0; c < 512; c++) begin
      last_read[c] = -100;
      owed_at[c] = -1;
      shadow_count[c] = 0;
      shadow_item[c] = 0;
      in_calendar[c] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      aimed_stall[b].delete();
      landing_at[b].delete();
      buffer_entries[b] = 0;
      level_target[b] = 0;
      level_mode[b] = 0;
      scan_run[b] = 0;
    end
    sweep_seen = 1'b0;
    sweep_cycles = 0;
    after_reset = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int waited = 0; !sweep_done; waited++) begin
      if (waited == 1000) begin
        fail("sweep", "sweep_done did not rise in 1000 cycles after the reset");
        break;
      end
      step(1);
    end
    step(1);
    after_reset = 1'b0;
    checking = 1'b1;
  endtask

  task automatic case_reset();
    int quiet;
    begin_phase("reset of update control in mid-traffic");
    quiet = quiet_cycles;
    for (int round = 0; round < 2; round++) begin
      settle_aimed("reset");
      for (int i = 0; i < 60; i++) begin
        plan_event(0, 9'(156 + i % 4), 1'b1, 1'b1);
        plan_event(1, 9'(172 + i % 8), i % 3 != 0, 1'b1);
      end
      for (int i = 0; i < 24; i++) plan_rewind(rewind_target(i % 2), cycle + 20, 1'b1);
      for (int i = 0; i < 6; i++) plan_hit(hit_target(i % 2), 1'b1);
      step(40 + 7 * round);
      apply_reset(3 + round);
    end
    $display("update_ctl bench: %0d cycles checked quiet in the resets and the sweeps after them", quiet_cycles - quiet);
    end_phase("reset");
    case_blocked(10);
  endtask

  // Random stress of both banks
  // Both lanes try an event in every cycle, the rewind queue is kept full and scan hits wait in
  // turn. In the first two seeds each bank's stall count is held at 9 for the spaced stall at its
  // highest rate, or at a random level. In the others every insertion goes through the bench's
  // buffer model, which must never overflow or force a stall out of its spacing. Every inserting
  // ACK update is checked against the model and the limit.
  task automatic case_stress(input int seeds, input int length);
    begin_phase("random stress of both banks");
    for (int seed = 1; seed <= seeds; seed++) begin
      int measured [2];
      int worst [2];
      int rewinds [2];
      int stalls [2];
      int joined;
      measured = latency_count;
      worst = worst_latency;
      rewinds = rewinds_bank;
      stalls = stalled_decides;
      joined = joins;
      settle_aimed("stress");
      use_credits = 1'b1;
      for (int b = 0; b < 2; b++) begin
        level_mode[b] = seed > 2 ? 1 : 0;
        buffer_entries[b] = 0;
        buffer_peak[b] = 0;
      end
      worst_latency = '{0, 0};
      rng_state = 32'h9E37_79B9 * 32'(seed) ^ 32'h5A5A_1234;
      for (int at = cycle; cycle < at + length; ) begin
        @(negedge core_clk);
        if (cycle % 50 == 0 && seed <= 2) begin
          for (int b = 0; b < 2; b++) level_target[b] = (cycle / 50) % 2 == 0 ? 9 : random_range(0, 9);
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (lane_plan[lane].size() == 0) stress_event(lane);
        end
        if (rewind_plan.size() < 4) begin
          int bank;
          bank = random_range(0, 1);
          plan_rewind(random_range(0, 4) == 0 ? 9'(2 * random_range(0, 11) + 64 + bank) : rewind_target(bank), cycle,
                      random_range(0, 1) == 1);
        end
        if (hit_plan.size() < 2) begin
          int bank;
          bank = random_range(0, 1);
          plan_hit(random_range(0, 4) == 0 ? 9'(2 * random_range(0, 11) + 64 + bank) : hit_target(bank), random_range(0, 1) == 1);
        end
      end
      level_target = '{0, 0};
      settle("stress", 3000);
      use_credits = 1'b0;
      level_mode = '{0, 0};
      $display("update_ctl bench: stress seed %0d (%s): %0d and %0d inserting ACK updates checked, worst %0d and %0d cycles, %0d and %0d rewinds, %0d and %0d stalled decide cycles, %0d joins",
               seed, seed > 2 ? $sformatf("buffers peaked at %0d and %0d", buffer_peak[0], buffer_peak[1]) : "count held", latency_count[0] - measured[0], latency_count[1] - measured[1], worst_latency[0], worst_latency[1],
               rewinds_bank[0] - rewinds[0], rewinds_bank[1] - rewinds[1], stalled_decides[0] - stalls[0],
               stalled_decides[1] - stalls[1], joins - joined);
      for (int b = 0; b < 2; b++) if (worst_latency[b] > worst[b]) worst[b] = worst_latency[b];
      worst_latency = worst;
    end
    end_phase("stress");
  endtask

  // Plan one random event on a lane, or a lane 0 event with an ACK follower on lane 1
  function automatic void stress_event(input int lane);
    int         pick;
    logic [8:0] conn;
    pick = random_range(0, 99);
    conn = 9'(64 + random_range(0, 23));
    if (lane == 0 && pick < 12) begin
      plan_event_at(0, conn, random_range(0, 1) == 1, cycle);
      item_eligible[item_count - 1] = random_range(0, 1) == 1;
      item_pair[item_count - 1] = 1'b1;
      item_partner[item_count - 1] = item_count;
      plan_follow_at(1, conn, 1'b1, cycle);
      item_pair[item_count - 1] = 1'b1;
      item_partner[item_count - 1] = item_count - 2;
      item_eligible[item_count - 1] = 1'b1;
    end
    else if (pick < 40) begin
      plan_merge_at(lane, conn, cycle);
      item_eligible[item_count - 1] = random_range(0, 3) != 0;
    end
    else if (pick < 80) begin
      void'(plan_ack(lane, conn, cycle));
      item_eligible[item_count - 1] = random_range(0, 3) != 0;
    end
    else begin
      plan_event_at(lane, conn, 1'b0, cycle);
      item_doorbell[item_count - 1] = pick >= 90;
      item_eligible[item_count - 1] = random_range(0, 1) == 1;
    end
  endfunction

  string only;

  // Wait for an aimed ACK to land and check it against the model's cycle and the limit
  int aimed_trials = 0;
  int aimed_worst = 0;
  int aimed_at_limit = 0;
  int aimed_figures [$];

  task automatic wait_aimed(input int target, input int at, input string what, input int expected = -1);
    int latency;
    int predicted;
    for (int waited = 0; latency_of(target) < 0 && waited < 300; waited++) step(1);
    step(12);
    latency = latency_of(target);
    predicted = predicted_of(target);
    aimed_trials++;
    if (item_fed[target] != at) fail("coverage", $sformatf("%s: aimed ACK entered at %0d, planned for %0d", what, item_fed[target], at));
    if (latency < 0) begin
      fail("aimed", $sformatf("%s: aimed ACK item %0d never reached its bit", what, target));
      return;
    end
    if (!item_measured[carrier_of(target)]) begin
      fail("aimed", $sformatf("%s: the update that carried the aimed ACK did not insert", what));
    end
    if (latency != predicted) begin
      fail("aimed", $sformatf("%s: ACK reached its bit in %0d cycles, the priority model gives %0d", what, latency, predicted));
    end
    if (expected > 0 && latency != expected) begin
      fail("aimed", $sformatf("%s: ACK reached its bit in %0d cycles, the construction gives %0d", what, latency, expected));
    end
    if (latency > 24) begin
      fail("aimed", $sformatf("%s: ACK reached its bit in %0d cycles, limit 24", what, latency));
    end
    if (latency > aimed_worst) aimed_worst = latency;
    if (latency == 24) aimed_at_limit++;
    aimed_figures.push_back(latency);
    $display("update_ctl bench: %s: ACK reached its bit in %0d cycles, model %0d%s", what, latency, predicted,
             expected > 0 ? $sformatf(", construction %0d", expected) : "");
  endtask

  task automatic report_aimed(input string what);
    $display("update_ctl bench: %s: %0d trials, worst %0d cycles, %0d at 24", what, aimed_trials, aimed_worst, aimed_at_limit);
    aimed_trials = 0;
    aimed_worst = 0;
    aimed_at_limit = 0;
    aimed_figures.delete();
  endtask

  initial begin
    int baseline [2];
    int counted [2];

    if ($value$plusargs("error_limit=%d", error_limit)) $display("update_ctl bench: stopping after %0d errors", error_limit);
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int waited = 0; !sweep_done; waited++) begin
      if (waited == 1000) begin
        fail("sweep", "sweep_done did not rise in 1000 cycles");
        break;
      end
      step(1);
    end
    step(1);
    checking = 1'b1;
    if (!$value$plusargs("only=%s", only)) only = "";
    void'($value$plusargs("trace_conn=%d", trace_conn));

    // Run the cases of the old priority's bench
    if (only == "") begin

    // Issue both banks back to back
    begin_phase("both banks back to back");
    baseline[0] = pair_cycles;
    for (int i = 0; i < 600; i++) begin
      plan_event(0, 9'(16 + 2 * (i % 8)), 1'b1, 1'b1);
      plan_event(1, 9'(17 + 2 * (i % 8)), 1'b1, 1'b1);
    end
    settle("back to back", 3000);
    end_phase("both banks back to back");
    $display("update_ctl bench: %0d cycles read right after a read of the other bank, longest run %0d cycles",
             pair_cycles - baseline[0], longest_run);
    if (longest_run < 200) fail("coverage", $sformatf("longest run of reads in both banks %0d cycles, expected 200", longest_run));

    // Block one bank beside free issue
    for (int hot = 0; hot < 2; hot++) begin
      begin_phase($sformatf("blocked event in bank %0d beside free issue in bank %0d", hot, 1 - hot));
      counted = blocked_beside;
      for (int i = 0; i < 60; i++) plan_event(hot, 9'(40 + hot), i % 2 == 0, 1'b0);
      for (int i = 0; i < 300; i++) plan_event(1 - hot, 9'(48 + 2 * (i % 6) + (1 - hot)), 1'b1, 1'b0);
      settle("blocked beside free", 3000);
      end_phase($sformatf("blocked event in bank %0d", hot));
      $display("update_ctl bench: bank %0d issued in %0d decide cycles beside a blocked bank %0d event", 1 - hot,
               blocked_beside[1 - hot] - counted[1 - hot], hot);
      if (blocked_beside[1 - hot] - counted[1 - hot] < 100) fail("coverage", "too few issues beside a blocked event");
    end

    // Cross rewinds between banks
    begin_phase("rewinds of each bank at the queue head in the other bank's cycles");
    counted = crossed_rewinds;
    for (int round = 0; round < 60; round++) begin
      int         first;
      int         at;
      int         last;
      logic [8:0] shared;
      first = round % 2;
      for (int i = 0; i < 6; i++) begin
        plan_event(0, 9'(64 + 2 * ((round + i) % 8)), 1'b1, 1'b1);
        plan_event(1, 9'(65 + 2 * ((round + i) % 8)), 1'b1, 1'b1);
      end
      step(random_range(2, 6));

      // Place the first rewind at the head in a decide cycle of the other bank
      for (int waited = 0; rewind_queue.size() > 0 || rewind_plan.size() > 0; waited++) begin
        if (waited == 500) begin
          fail("coverage", "the rewind queue did not empty in 500 cycles");
          break;
        end
        step(1);
      end
      at = next_of_parity(first == 1 ? 1 : 0);
      case ((round / 2) % 5)
        0: plan_rewind(rewind_target(first), at, 1'b1);
        1: begin
          plan_rewind(rewind_target(first), at, 1'b1);
          plan_rewind(rewind_target(1 - first), at, 1'b1);
        end
        2: begin
          plan_rewind(rewind_target(first), at, 1'b0);
          plan_rewind(rewind_target(first), at, 1'b1);
          plan_rewind(rewind_target(1 - first), at, 1'b1);
        end
        default: begin
          // Put a rewind at the head while its connection's event is pending, or while that
          // event's update is in flight, so that it waits until the write frees it
          shared = 9'(88 + 2 * (round % 4) + first);
          plan_event(first, shared, 1'b0, 1'b1);
          last = item_count - 1;
          for (int waited = 0; (round / 2) % 5 == 3 ? item_fed[last] < 0 : item_reads[last] == 0; waited++) begin
            if (waited == 500) begin
              fail("coverage", $sformatf("event of conn %0d did not enter in 500 cycles", shared));
              break;
            end
            step(1);
          end
          at = next_of_parity(first == 1 ? 1 : 0);
          plan_rewind(shared, at, 1'b1);
          plan_rewind(rewind_target(1 - first), at, 1'b1);
        end
      endcase
      step(random_range(8, 20));
    end
    settle("rewinds", 3000);
    end_phase("rewinds at the head");
    $display("update_ctl bench: rewinds at the head in the other bank's decide cycles: %0d of bank 1, %0d of bank 0",
             crossed_rewinds[1] - counted[1], crossed_rewinds[0] - counted[0]);
    $display("update_ctl bench: %0d and %0d such decide cycles, %0d and %0d of them with a write of the rewind's bank in the next cycle",
             cross_cycles[1], cross_cycles[0], cross_exposed[1], cross_exposed[0]);
    for (int b = 0; b < 2; b++) begin
      if (crossed_rewinds[b] - counted[b] < 30) begin
        fail("coverage", $sformatf("only %0d bank %0d rewinds crossed banks", crossed_rewinds[b] - counted[b], b));
      end
      if (cross_exposed[b] == 0) fail("coverage", $sformatf("no bank %0d rewind crossed with a write of its bank next", b));
    end

    // Hold one insertion buffer
    for (int stalled = 0; stalled < 2; stalled++) begin
      int other;
      int held_from;
      int decides;
      int last;
      other = 1 - stalled;
      begin_phase($sformatf("bank %0d held on its insertion buffer, bank %0d issuing", stalled, other));
      counted = beside_issued;
      decides = beside_decides[other];
      baseline = inserts_under_stall;

      // Raise the stall as soon as the last of three updates of the stalled bank is read, so that
      // they are in flight and no more than two of its events hold entries beside the other bank
      for (int i = 0; i < 3; i++) plan_event(stalled, 9'(120 + 2 * i + stalled), 1'b0, 1'b1);
      last = item_count - 1;
      for (int i = 0; i < 400; i++) plan_event(other, 9'(140 + 2 * (i % 8) + other), 1'b1, 1'b1);
      for (int waited = 0; item_reads[last] == 0; waited++) begin
        if (waited == 500) begin
          fail("coverage", "the updates of the stalled bank were not read in 500 cycles");
          break;
        end
        step(1);
      end
      @(negedge core_clk);
      level_target[stalled] = 8;
      held_from = cycle;

      // Keep events, rewinds and scan hits of the other bank coming, with events of the stalled bank
      // waiting. A rewind every seven cycles beside the other bank's ACKs at its full rate is the
      // trial that took an ACK past 24 cycles on the old priority.
      for (int i = 0; i < 2; i++) plan_event(stalled, 9'(126 + 2 * i + stalled), 1'b0, 1'b1);
      for (int i = 0; i < 20; i++) plan_rewind(rewind_target(other), cycle + 4 + 7 * i, 1'b1);
      for (int i = 0; i < 20; i++) plan_hit(hit_target(other), i % 2 == 0);
      step(140);
      plan_rewind(rewind_target(stalled), cycle, 1'b1);
      plan_hit(hit_target(stalled), 1'b1);
      step(20);
      @(negedge core_clk);
      level_target[stalled] = 0;
      $display("update_ctl bench: stall of bank %0d held %0d cycles, bank %0d issued in %0d of its %0d decide cycles beside it",
               stalled, cycle - held_from, other, beside_issued[other] - counted[other], beside_decides[other] - decides);
      $display("update_ctl bench: %0d insertions of bank %0d landed under its stall, all from updates decided before it",
               inserts_under_stall[stalled] - baseline[stalled], stalled);
      if (beside_issued[other] - counted[other] < 10) fail("coverage", $sformatf("bank %0d issued only %0d times beside the held buffer", other, beside_issued[other] - counted[other]));
      if (inserts_under_stall[stalled] - baseline[stalled] < 0) fail("coverage", "no update of the stalled bank was in flight as the stall rose");
      settle("stall", 3000);
      end_phase($sformatf("bank %0d held", stalled));
    end

    // Pulse the stalls
    begin_phase("short stalls of either bank or both");
    for (int i = 0; i < 200; i++) begin
      plan_event(0, 9'(160 + 2 * (i % 6)), 1'b1, i % 3 == 0);
      plan_event(1, 9'(161 + 2 * (i % 6)), 1'b1, i % 3 == 1);
    end
    for (int i = 0; i < 40; i++) plan_rewind(rewind_target(i % 2), cycle + 10 * i + random_range(0, 9), 1'b1);
    for (int i = 0; i < 40; i++) plan_hit(hit_target(random_range(0, 1)), i % 3 == 0);
    for (int i = 0; i < 60; i++) begin
      int b;
      @(negedge core_clk);
      b = random_range(0, 1);
      aimed_stall[b].push_back(next_of_parity(b == 0 ? 1 : 0) + 2 * random_range(0, 3));
      step(random_range(4, 14));
    end
    settle("short stalls", 3000);
    end_phase("short stalls");

    // Mix scan hits and events
    for (int flooded = 0; flooded < 2; flooded++) begin
      begin_phase($sformatf("bank %0d flooded with events, bank %0d scan hits", flooded, 1 - flooded));
      counted = scans_bank;
      for (int i = 0; i < 60; i++) plan_hit(hit_target(1 - flooded), i % 2 == 0);
      for (int i = 0; i < 300; i++) plan_event(i % 2, 9'(180 + 2 * (i % 4) + flooded), 1'b1, 1'b0);
      settle("flood", 3000);
      end_phase($sformatf("bank %0d flooded", flooded));
      if (scans_bank[1 - flooded] - counted[1 - flooded] != 60) fail("coverage", "scan hits of the quiet bank were not all served");
    end
    begin_phase("scan hits and events in both banks");
    counted = scans_bank;
    for (int i = 0; i < 80; i++) plan_hit(hit_target(i % 2), i % 4 != 3);
    for (int i = 0; i < 300; i++) plan_event(i % 2, 9'(200 + 2 * (i % 4) + i % 2), 1'b1, 1'b1);
    settle("scan hits", 3000);
    end_phase("scan hits and events");
    $display("update_ctl bench: %0d bank 0 and %0d bank 1 scan hits", scans_bank[0] - counted[0], scans_bank[1] - counted[1]);

    // Meet scan hits with their events
    // The event enters in the decide cycle beside an older event of the bank, so that the hit
    // loses its reserved turn and is then dropped for the pending event. Half of the events are
    // appends, because an arriving ACK holds the hit in any case.
    begin_phase("scan hits meeting events of their connection");
    for (int round = 0; round < 24; round++) begin
      int         bank;
      int         at;
      logic [8:0] target;
      bank = round % 2;
      settle("hit rounds", 500);
      for (int i = 0; i < 3; i++) plan_event(bank, 9'(220 + 2 * i + bank), 1'b1, 1'b0);
      settle("hit rounds", 500);
      at = next_of_parity(bank == 0 ? 1 : 0) + 2;
      target = hit_target(bank);
      plan_event_at(0, 9'(230 + 2 * (round % 4) + bank), 1'b1, at - 2);
      plan_event_at(1, target, round % 4 < 2, at);
      plan_hit_at(target, at);
    end
    settle("hit rounds", 500);

    // Send ACKs behind scan hits
    for (int round = 0; round < 12; round++) begin
      int         bank;
      int         at;
      logic [8:0] target;
      bank = round % 2;
      at = next_of_parity(bank == 0 ? 1 : 0);
      target = hit_target(bank);
      plan_hit_at(target, at);
      plan_event_at(bank, target, 1'b1, at + 2 + round % 5);
      settle("hit rounds", 500);
    end
    end_phase("scan hits meeting events");
    $display("update_ctl bench: %0d scan hits lost their reserved turn to an arriving event, %0d were dropped for a pending event",
             lost_turns, dropped_hits);
    $display("update_ctl bench: %0d candidates took the edge of a pending ACK", pending_edges);
    $display("update_ctl bench: %0d hits owed to their connection's events, %0d sends and %0d rewinds rode an event, %0d hits held for a send in flight, a send rode at most %0d cycles after its drop",
             owed_hits, rode_sends, rode_rewinds, sending_holds, ride_worst);
    if (lost_turns < 20 || dropped_hits < 20) fail("coverage", "too few scan hits met an event of their connection");
    if (pending_edges < 10) fail("coverage", "too few candidates met a pending ACK of their connection");

    end

    // Aim an unblocked ACK behind three older events of its bank
    // The ACK enters at a beside the third older event, with rewinds and a scan hit of its bank
    // waiting and one stall aimed at each of its decide cycles in turn, at both parities of a.
    if (only == "" || only == "unblocked") begin
    begin_phase("unblocked ACK behind three older events, rewinds, scan hits and a stall");
    phase_worst = '{0, 0};
    for (int trial = 0; trial < 48; trial++) begin
      int         bank;
      int         at;
      int         shape;
      int         target;
      bank = trial % 2;
      shape = (trial / 2) % 2;
      settle("aimed unblocked", 500);
      at = next_of_parity((trial / 4) % 2) + 8;
      for (int i = 0; i < 16; i++) plan_rewind(rewind_target(bank), at - 6, 1'b1);
      plan_hit_at(hit_target(bank), at - 6);
      plan_hit_at(hit_target(bank), at - 6);
      plan_event_at(0, 9'(240 + 8 * shape + bank), 1'b1, at - 1 - 2 * shape);
      plan_event_at(1, 9'(242 + 8 * shape + bank), 1'b1, at - 1 - 2 * shape);
      plan_event_at(0, 9'(244 + 8 * shape + bank), 1'b1, at - 2 * shape);
      plan_event_at(1, 9'(246 + 8 * shape + bank), 1'b1, at);
      target = item_count - 1;
      for (int id = target - 3; id <= target; id++) item_eligible[id] = 1'b1;
      aimed_stall[bank].push_back(at + (bank_of_cycle(at + 1) == bank ? 1 : 2) + 2 * ((trial / 8) % 6));
      wait_aimed(target, at, $sformatf("unblocked trial %0d bank %0d arrival parity %0d", trial, bank, at % 2));
    end
    settle("aimed unblocked", 1000);
    end_phase("unblocked ACK");
    report_aimed("unblocked");

    end

    if (only == "" || only == "blocked") case_blocked();
    if (only == "" || only == "sequences") case_sequences();
    if (only == "" || only == "join") case_join();
    if (only == "" || only == "holds") case_holds();
    if (only == "" || only == "short") case_short();
    if (only == "doorbell") case_doorbell();
    if (only == "leader") case_append_follower();
    if (only == "" || only == "hold") case_leader_hold();
    if (only == "" || only == "ride") begin
      case_ride(1'b1);
      case_ride(1'b0);
      case_rewind_ride();
    end
    if (only == "chain") case_chain();
    if (only == "" || only == "reset") case_reset();
    if (only == "" || only == "stress") case_stress(4, 1500);

    // Run rewinds at one a cycle beside full-rate events into one bank
    for (int bank = 0; bank < 2 && (only == "" || only == "rate"); bank++) begin
      int stalls_before;
      begin_phase($sformatf("rewinds at one a cycle beside full-rate ACKs of bank %0d", bank));
      phase_worst = '{0, 0};
      longest_rewind_wait = 0;
      stalls_before = stalled_decides[bank];
      for (int i = 0; i < 300; i++) plan_event(i % 2, 9'(260 + 2 * (i % 8) + bank), 1'b1, 1'b1);
      for (int i = 0; i < 60; i++) plan_rewind(rewind_target(bank), cycle + 2 + i, 1'b1);
      level_target[bank] = 9;
      settle("rewind rate", 3000);
      level_target[bank] = 0;
      end_phase("rewind rate");
      $display("update_ctl bench: worst ACK latency %0d cycles in bank %0d, longest rewind wait %0d cycles, %0d stalls",
               phase_worst[bank], bank, longest_rewind_wait, stalled_decides[bank] - stalls_before);
    end

    // Account for every item
    step(20);
    check_items();
    $display("update_ctl bench: %0d updates, %0d bank 0 and %0d bank 1, %0d insertions, %0d cycles", issues_bank[0] + issues_bank[1],
             issues_bank[0], issues_bank[1], inserts_bank[0] + inserts_bank[1], cycle);
    $display("update_ctl bench: worst ACK latency %0d cycles in bank 0 and %0d in bank 1 over %0d and %0d inserting ACK updates",
             worst_latency[0], worst_latency[1], latency_count[0], latency_count[1]);
    $display("update_ctl bench: %0d decisions went to a short entry over a rewind or scan hit, %0d arrival holds of hits and rewinds",
             short_wins, arrival_holds);
    $display("update_ctl bench: %0d entering ACKs issued beside the held hit of their connection", arrival_issues);
    $display("update_ctl bench: %0d decide cycles stalled in bank 0 and %0d in bank 1, %0d and %0d rewinds", stalled_decides[0],
             stalled_decides[1], rewinds_bank[0], rewinds_bank[1]);
    if (errors > 0) report_checks();
    $display("update_ctl bench: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  // Check every item once
  // Each item is read, windowed and written once, each rewind and scan hit is closed once, and each
  // connection's control block counts all of its updates.
  function automatic void check_items();
    int counts [512];
    int lost;
    for (int c = 0; c < 512; c++) counts[c] = 0;
    lost = 0;
    for (int id = 1; id < item_count; id++) begin
      int closes;
      int passes;
      if (item_reset[id]) continue;
      closes = (item_source[id] == SOURCE_PENDING) ? 0 : 1;
      passes = item_dropped[id] ? 0 : 1;
      if (item_fed[id] < 0 || item_reads[id] != passes || item_windows[id] != passes || item_writes[id] != passes
          || item_closes[id] != closes) begin
        lost++;
        if (lost <= 5) begin
          fail("scoreboard", $sformatf("%s item %0d of conn %0d fed at %0d: read %0d, windowed %0d, written %0d, closed %0d times",
                                       source_name(item_source[id]), id, item_conn[id], item_fed[id], item_reads[id],
                                       item_windows[id], item_writes[id], item_closes[id]));
        end
      end
      if (!item_dropped[id] && id >= reset_boundary) counts[item_conn[id]]++;
    end
    for (int c = 0; c < 512; c++) begin
      logic [127:0] word0;
      logic [127:0] word1;
      word0 = cb_memory[2 * (c % 2)][c / 2];
      word1 = cb_memory[2 * (c % 2) + 1][c / 2];
      if (word0[31:0] != 32'(counts[c]) || word1[31:0] != 32'(counts[c])) begin
        fail("scoreboard", $sformatf("conn %0d control block counts %0d and %0d updates, %0d were fed", c, word0[31:0],
                                     word1[31:0], counts[c]));
      end
    end
    $display("update_ctl bench: %0d items fed, %0d not accounted for exactly once, %0d rewinds applied to the block", item_count - 1,
             lost, rewinds_applied);
  endfunction

endmodule
