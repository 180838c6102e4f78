// Calendar unit testbench

`timescale 1ns / 1ps

module tb_txs_calendar;

  localparam int CONNS = 512;
  localparam int POOL_SIZE = 256;
  localparam int MAX_TAKE_DELAY = 5;
  localparam int RANDOM_CYCLES = 12000;
  localparam int DRAIN_LIMIT = 26000;
  localparam int PASS_LIMIT = POOL_SIZE + 2;
  localparam int READY_LIMIT = 3000;
  localparam int STRICT_SLACK = 8;
  localparam int ERROR_LIMIT = 10;

  localparam int IDLE = 0;
  localparam int ISSUED = 1;
  localparam int SCHEDULED = 2;
  localparam int WAITING = 3;

  localparam int PLAN_NONE = 0;
  localparam int PLAN_WORD = 1;
  localparam int PLAN_OFFSET = 2;

  // Clock and design
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [15:0]  slot_now = '0;
  logic [4:0]   slot_cycle = '0;
  logic         ins_valid = 1'b0;
  logic [8:0]   ins_conn = '0;
  logic [15:0]  ins_next_send = '0;
  logic [7:0]   ins_level;
  logic [1:0]   ins_stall = 2'b00;
  logic [511:0] sched;
  logic [511:0] outstanding = '0;
  logic [1:0]   hit_valid;
  logic [17:0]  hit_conn;
  logic [1:0]   hit_take = 2'b00;

  always #0.5 core_clk = ~core_clk;

  txs_calendar dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .slot_now      (slot_now),
    .slot_cycle    (slot_cycle),
    .ins_valid     (ins_valid),
    .ins_conn      (ins_conn),
    .ins_next_send (ins_next_send),
    .ins_level     (ins_level),
    .sched         (sched),
    .outstanding   (outstanding),
    .hit_valid     (hit_valid),
    .hit_conn      (hit_conn),
    .hit_take      (hit_take)
  );

  // Keep the bench's own count of each insertion buffer
  // The count steps on the buffer's pushes and drains, and the level must equal it plus the
  // landing being pushed.
  logic [1:0] push_now;
  logic [1:0] drain_now;

  assign push_now  = {dut.g_macro[1].push, dut.g_macro[0].push};
  assign drain_now = {dut.g_macro[1].pick_enable && (dut.g_macro[1].entry_valid != '0),
                      dut.g_macro[0].pick_enable && (dut.g_macro[0].entry_valid != '0)};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      buffer_count = '{0, 0};
    end
    else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (int'(ins_level[4*macro +: 4]) != buffer_count[macro] + int'(push_now[macro])) begin
          level_errors++;
          fail($sformatf("ins_level of CAL%0d is %0d, the buffer holds %0d and pushes %0d", macro,
                         ins_level[4*macro +: 4], buffer_count[macro], push_now[macro]));
        end
        buffer_count[macro] = buffer_count[macro] + int'(push_now[macro]) - int'(drain_now[macro]);
        if (buffer_count[macro] > buffer_most[macro]) begin
          buffer_most[macro] = buffer_count[macro];
        end
        if (buffer_count[macro] > 12) begin
          fail($sformatf("insertion buffer of CAL%0d holds %0d entries", macro, buffer_count[macro]));
        end
      end
    end
  end

  // Reference state per connection
  int           state [CONNS];
  int           land_cycle [CONNS];
  logic [15:0]  due_slot [CONNS];
  int           passed [CONNS];
  int           ready_run [CONNS];
  int           out_timer [CONNS];
  int           take_cycle [CONNS];
  logic [CONNS-1:0] expected_sched = '0;
  logic [CONNS-1:0] ready_now = '0;
  logic [CONNS-1:0] ready_last = '0;
  int           pool [POOL_SIZE];

  // Issued updates waiting for their insertion request
  logic         line_valid [16];
  logic [8:0]   line_conn [16];
  int           line_kind [16];
  int           line_value [16];

  // Bench counters
  int           cycle = 0;
  int           now_count = -1;
  int           reset_left = 0;
  int           dropped = 0;
  int           last_issue = -10;
  int           errors = 0;
  int           hits = 0;
  int           insertions = 0;
  int           stall_cycles = 0;
  int           max_passed = 0;
  int           max_ready_run = 0;
  int           max_late_slots = 0;
  logic [1:0]   hit_seen = 2'b00;
  logic [1:0]   hit_taken = 2'b00;
  int           seen_conn [2];
  int           hit_drops = 0;
  logic         random_insert = 1'b0;
  logic         random_outstanding = 1'b0;
  logic         reinsert = 1'b0;
  logic         dense = 1'b0;
  logic         strict = 1'b0;
  int           plan_kind = PLAN_NONE;
  int           plan_value = 0;
  int           plan_conn = -1;
  int           plan_cycle = -1;
  int           direct_kind = PLAN_NONE;
  int           direct_value = 0;
  int           direct_conn = -1;
  int           issue_delay = 8;
  logic         flood = 1'b0;
  int           flood_list [$];
  int           flood_next = 0;
  int           flood_held = 0;
  int           flood_most = 0;
  int           flood_stall_cycles = 0;
  int           flood_stopped = 0;
  int           flood_word [CONNS];
  int           buffer_count [2] = '{0, 0};
  int           buffer_most [2] = '{0, 0};
  int           stall_count_most [2] = '{0, 0};
  int           last_stall [2] = '{-100, -100};
  int           level_errors = 0;

  function automatic logic [15:0] slot_at(input int count);
    return 16'(count / 24);
  endfunction

  function automatic int signed_slots(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Choose a next-send value from one of the ranges, mostly near ones in
  // dense traffic
  function automatic int random_offset();
    int pick;
    if (dense && $urandom_range(0, 9) < 9) begin
      return int'($urandom_range(0, 16)) - 3;
    end
    pick = $urandom_range(0, 99);
    if (pick < 8) begin
      return -int'($urandom_range(1, 40));
    end
    else if (pick < 10) begin
      return -int'($urandom_range(1000, 30000));
    end
    else if (pick < 22) begin
      return 0;
    end
    else if (pick < 34) begin
      return 1;
    end
    else if (pick < 82) begin
      return int'($urandom_range(2, 63));
    end
    else if (pick < 94) begin
      return int'($urandom_range(64, 320));
    end
    else if (pick < 98) begin
      return int'($urandom_range(321, 959));
    end
    else begin
      return int'($urandom_range(960, 20000));
    end
  endfunction

  // Find an idle connection of the pool, or -1
  function automatic int idle_conn(input int first, input int count);
    int start;
    int index;
    start = $urandom_range(0, count - 1);
    for (int step = 0; step < count; step++) begin
      index = pool[first + (start + step) % count];
      if (state[index] == IDLE) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Count a bank's updates from the issue to the insertion request
  function automatic int flight_of(input int bank);
    int count;
    count = 0;
    for (int tap = 0; tap < 16; tap++) begin
      if (line_valid[tap] && line_conn[tap][0] == 1'(bank)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Place an update on the delay line
  task automatic issue(input int conn, input int kind, input int value);
    int tap;
    tap = (cycle + issue_delay) % 16;
    line_valid[tap] = 1'b1;
    line_conn[tap] = 9'(conn);
    line_kind[tap] = kind;
    line_value[tap] = value;
    state[conn] = ISSUED;
    last_issue = cycle;
  endtask

  // Present an insertion request this cycle and record its due slot
  task automatic request(input int conn, input int kind, input int value);
    logic [15:0] next_send;
    logic [15:0] land;
    logic [15:0] diff;
    int          laps;
    land = slot_at(now_count + 3);
    if (kind == PLAN_WORD) begin
      next_send = slot_now + 16'(((value - int'(slot_now[5:0]) - 3) % 64 + 64) % 64) + 16'd3;
    end
    else begin
      next_send = slot_now + 16'(value);
    end
    diff = next_send - land;
    if (signed_slots(diff) <= 0) begin
      due_slot[conn] = land;
    end
    else begin
      laps = int'(diff[15:6]);
      if (laps > 15) begin
        laps = 15;
      end
      due_slot[conn] = land + 16'(diff[5:0]) + 16'(64 * laps);
    end
    ins_valid = 1'b1;
    ins_conn = 9'(conn);
    ins_next_send = next_send;
    state[conn] = SCHEDULED;
    land_cycle[conn] = cycle + 3;
    passed[conn] = 0;
    ready_run[conn] = 0;
    expected_sched[conn] = 1'b1;
    insertions++;
  endtask

  // Clear the reference after a reset
  task automatic clear_reference();
    for (int conn = 0; conn < CONNS; conn++) begin
      state[conn] = IDLE;
      out_timer[conn] = 0;
      passed[conn] = 0;
      ready_run[conn] = 0;
    end
    for (int tap = 0; tap < 16; tap++) begin
      line_valid[tap] = 1'b0;
    end
    expected_sched = '0;
    ready_now = '0;
    ready_last = '0;
    hit_seen = 2'b00;
    hit_taken = 2'b00;
  endtask

  // One cycle of the bench, at the falling edge
  task automatic tick();
    int          hit;
    int          tap;
    int          conn;
    logic [15:0] slot_before;
    int          late;

    @(negedge core_clk);
    cycle++;
    core_rst_n = (reset_left == 0);
    if (reset_left > 0) begin
      reset_left--;
      now_count = -1;
      slot_now = '0;
      slot_cycle = '0;
    end
    else begin
      now_count++;
      slot_now = slot_at(now_count);
      slot_cycle = 5'(now_count % 24);
    end
    ins_valid = 1'b0;
    hit_taken = hit_take;
    hit_take = 2'b00;

    if (core_rst_n) begin
      // Compare the scheduled set
      if (sched !== expected_sched) begin
        fail("sched differs from the reference");
        expected_sched = sched;
      end

      // Return a dropped hit to the calendar
      // A waiting hit leaves without a take only when its connection got a candidate outstanding.
      for (int bank = 0; bank < 2; bank++) begin
        if (hit_seen[bank] && !hit_taken[bank] && (!hit_valid[bank] || int'(hit_conn[9*bank +: 9]) != seen_conn[bank])) begin
          hit = seen_conn[bank];
          hit_drops++;
          if (!outstanding[hit]) begin
            fail($sformatf("hit of connection %0d dropped while it has no candidate outstanding", hit));
          end
          if (state[hit] == WAITING) begin
            state[hit] = SCHEDULED;
          end
        end
      end

      // Check a new hit of each bank against the cycle in which the scan saw it
      for (int bank = 0; bank < 2; bank++) begin
      if (hit_valid[bank] && (!hit_seen[bank] || hit_taken[bank] || int'(hit_conn[9*bank +: 9]) != seen_conn[bank])) begin
        hit = int'(hit_conn[9*bank +: 9]);
        if (hit % 2 != bank) begin
          fail($sformatf("hit of connection %0d from the scan of bank %0d", hit, bank));
        end
        hits++;
        slot_before = slot_at(now_count - 2);
        if (state[hit] != SCHEDULED) begin
          fail($sformatf("hit of connection %0d that is not scheduled", hit));
        end
        else if (!ready_last[hit]) begin
          fail($sformatf("hit of connection %0d before it was due and free (due slot %0d, seen in slot %0d)",
                         hit, due_slot[hit], slot_before));
        end
        else if (passed[hit] > PASS_LIMIT) begin
          fail($sformatf("connection %0d was passed over %0d times", hit, passed[hit]));
        end
        else if (strict && ready_run[hit] > 2 * passed[hit] + STRICT_SLACK) begin
          fail($sformatf("connection %0d was due for %0d cycles and passed over %0d times before its hit (due slot %0d)",
                         hit, ready_run[hit], passed[hit], due_slot[hit]));
        end
        if (passed[hit] > max_passed) begin
          max_passed = passed[hit];
        end
        late = signed_slots(slot_before - due_slot[hit]);
        if (late > max_late_slots) begin
          max_late_slots = late;
        end
        for (int index = 0; index < POOL_SIZE; index++) begin
          conn = pool[index];
          if (ready_last[conn] && (conn != hit) && (conn % 2 == bank)) begin
            passed[conn]++;
          end
        end
        state[hit] = WAITING;
        take_cycle[hit] = strict ? cycle : cycle + $urandom_range(0, MAX_TAKE_DELAY);
      end
      end
      for (int bank = 0; bank < 2; bank++) begin
        seen_conn[bank] = int'(hit_conn[9*bank +: 9]);
      end
      hit_seen = hit_valid;

      // Emulate update control: at most one issue every two cycles, none of a stalled bank
      if (ins_stall != 2'b00) begin
        stall_cycles++;
      end
      if (flood) begin
        flood_held = buffer_count[0];
        if (flood_held > flood_most) begin
          flood_most = flood_held;
        end
        if (ins_stall[0]) begin
          flood_stall_cycles++;
          if ((now_count % 2 == 1) && flood_next < flood_list.size()) begin
            flood_stopped++;
          end
        end
      end
      if (cycle - last_issue >= 2) begin
        int bank;
        bank = (now_count % 2 == 1) ? 0 : 1;
        if (!(hit_valid[bank] && state[int'(hit_conn[9*bank +: 9])] == WAITING)) begin
          bank = 1 - bank;
        end
        if (hit_valid[bank] && state[int'(hit_conn[9*bank +: 9])] == WAITING && cycle >= take_cycle[int'(hit_conn[9*bank +: 9])]
            && !ins_stall[bank] && !outstanding[int'(hit_conn[9*bank +: 9])]) begin
          hit = int'(hit_conn[9*bank +: 9]);
          hit_take[bank] = 1'b1;
          expected_sched[hit] = 1'b0;
          if (random_outstanding && $urandom_range(0, 1) == 1) begin
            out_timer[hit] = $urandom_range(5, 60);
          end
          if (reinsert && $urandom_range(0, 9) < 6) begin
            issue(hit, PLAN_OFFSET, random_offset());
          end
          else begin
            state[hit] = IDLE;
            last_issue = cycle;
          end
        end
        else if (plan_kind != PLAN_NONE && (plan_cycle < 0 || (now_count + issue_delay) % 24 == plan_cycle)
                 && !ins_stall[plan_conn % 2]) begin
          issue(plan_conn, plan_kind, plan_value);
          plan_kind = PLAN_NONE;
        end
        else if (flood && (now_count % 2 == 1) && flood_next < flood_list.size() && !ins_stall[0]) begin
          issue(flood_list[flood_next], PLAN_WORD, flood_word[flood_list[flood_next]]);
          flood_next++;
        end
        else if (random_insert && $urandom_range(0, 9) < 6) begin
          conn = idle_conn(0, POOL_SIZE);
          if (conn >= 0 && !ins_stall[conn % 2]) begin
            issue(conn, PLAN_OFFSET, random_offset());
          end
        end
      end

      // Take the count of the next cycle's bank a cycle ahead and register its stall. Bank 0
      // decides in odd cycles and bank 1 in even ones. The count holds the buffer level and the
      // bank's updates in flight. A bank stalls at 8 when none of its last five decide cycles
      // stalled, and at 12 in any case, which must never break the spacing.
      ins_stall = 2'b00;
      for (int bank = 0; bank < 2; bank++) begin
        int   count;
        logic spaced;
        if ((now_count + 1) % 2 != 1 - bank) begin
          continue;
        end
        count = int'(ins_level[4*bank +: 4]) + flight_of(bank);
        spaced = cycle + 1 - last_stall[bank] > 10;
        if (count > stall_count_most[bank]) begin
          stall_count_most[bank] = count;
        end
        if (count >= 12 && !spaced) begin
          fail($sformatf("bank %0d count %0d forces a stall within five decide cycles of the last", bank, count));
        end
        ins_stall[bank] = (count >= 12) || (count >= 8 && spaced);
        if (ins_stall[bank]) begin
          last_stall[bank] = cycle + 1;
        end
      end

      // Present the request of an update issued earlier, or a direct one
      tap = cycle % 16;
      if (direct_kind != PLAN_NONE) begin
        request(direct_conn, direct_kind, direct_value);
        direct_kind = PLAN_NONE;
      end
      else if (line_valid[tap]) begin
        request(int'(line_conn[tap]), line_kind[tap], line_value[tap]);
        line_valid[tap] = 1'b0;
      end

      // Raise and drop outstanding bits
      if (random_outstanding && $urandom_range(0, 7) == 0) begin
        conn = pool[$urandom_range(0, POOL_SIZE - 1)];
        if (out_timer[conn] == 0) begin
          out_timer[conn] = $urandom_range(1, 150);
        end
      end
      for (int index = 0; index < POOL_SIZE; index++) begin
        conn = pool[index];
        if (out_timer[conn] > 0) begin
          out_timer[conn]--;
        end
        outstanding[conn] = (out_timer[conn] > 0);
      end

      // Work out which connections the scan must see as due this cycle
      ready_last = ready_now;
      for (int index = 0; index < POOL_SIZE; index++) begin
        conn = pool[index];
        ready_now[conn] = (state[conn] == SCHEDULED) && (cycle >= land_cycle[conn])
                          && (signed_slots(slot_now - due_slot[conn]) >= 0) && !outstanding[conn];
        if (ready_now[conn]) begin
          ready_run[conn]++;
          if (ready_run[conn] > max_ready_run) begin
            max_ready_run = ready_run[conn];
          end
          if (ready_run[conn] == READY_LIMIT) begin
            fail($sformatf("connection %0d due for %0d cycles without a hit", conn, READY_LIMIT));
          end
        end
        else begin
          ready_run[conn] = 0;
          passed[conn] = 0;
        end
      end

    end
  endtask

  // Run a number of cycles
  task automatic run(input int count);
    for (int step = 0; step < count; step++) begin
      tick();
    end
  endtask

  // Issue one planned insertion and wait until it has gone out
  task automatic plan(input int conn, input int kind, input int value, input int at_cycle);
    plan_conn = conn;
    plan_kind = kind;
    plan_value = value;
    plan_cycle = at_cycle;
    while (plan_kind != PLAN_NONE) begin
      tick();
    end
  endtask

  // Count the connections still in the calendar
  function automatic int busy_count();
    int count;
    count = 0;
    for (int conn = 0; conn < CONNS; conn++) begin
      if (state[conn] != IDLE) begin
        count++;
      end
    end
    return count;
  endfunction

  // Hold reset for some cycles and forget what the calendar held
  task automatic apply_reset(input int cycles);
    for (int conn = 0; conn < CONNS; conn++) begin
      if (state[conn] == SCHEDULED) begin
        dropped++;
      end
    end
    clear_reference();
    outstanding = '0;
    reset_left = cycles;
    run(cycles);
  endtask

  int word_conn [4][12];
  int base_word;
  int start_hits;
  int start_stalls;
  int offsets [8];
  int edge_cycles [5];

  initial begin
    // Take half of the pool from each macro, even connections from CAL0 and odd ones from CAL1
    for (int index = 0; index < POOL_SIZE; index++) begin
      int candidate;
      logic taken;
      do begin
        candidate = 2 * $urandom_range(0, 255) + ((index < POOL_SIZE / 2) ? 0 : 1);
        taken = 1'b0;
        for (int other = 0; other < index; other++) begin
          if (pool[other] == candidate) begin
            taken = 1'b1;
          end
        end
      end while (taken);
      pool[index] = candidate;
    end

    $display("calendar bench: reset");
    apply_reset(6);

    // Fill twelve words of one macro, then insert into all twelve in one slot
    $display("calendar bench: worst slot");
    strict = 1'b1;
    start_stalls = stall_cycles;
    base_word = int'(slot_now[5:0]) + 16;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 12; column++) begin
        word_conn[row][column] = pool[12 * row + column];
      end
    end
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 12; column++) begin
        plan(word_conn[row][column], PLAN_WORD, (base_word + column) % 64, -1);
      end
    end
    while ((now_count + issue_delay) % 24 != 0) begin
      tick();
    end
    for (int column = 0; column < 12; column++) begin
      plan(word_conn[3][column], PLAN_WORD, (base_word + column) % 64, -1);
    end
    random_insert = 1'b0;
    while (busy_count() > 0 && cycle < 2500) begin
      tick();
    end
    if (busy_count() != 0) begin
      fail("worst slot: connections were not served");
    end
    $display("calendar bench: worst slot served %0d hits, %0d stall cycles", hits, stall_cycles - start_stalls);

    // Land insertions in the last cycles of a slot
    $display("calendar bench: slot edges");
    offsets = '{-2, 0, 1, 2, 63, 64, 65, 129};
    edge_cycles = '{20, 21, 22, 23, 0};
    start_hits = hits;
    for (int position = 0; position < 5; position++) begin
      for (int index = 0; index < 8; index++) begin
        int conn;
        conn = idle_conn(0, POOL_SIZE);
        while (conn < 0) begin
          tick();
          conn = idle_conn(0, POOL_SIZE);
        end
        plan(conn, PLAN_OFFSET, offsets[index], edge_cycles[position]);
      end
    end
    while (busy_count() > 0 && cycle < 12000) begin
      tick();
    end
    if (busy_count() != 0) begin
      fail("slot edges: connections were not served");
    end
    $display("calendar bench: slot edges served %0d hits", hits - start_hits);

    // Queue two read-modify-writes of one word across the reserved cycles
    $display("calendar bench: one word across the reserved cycles");
    start_hits = hits;
    for (int round = 0; round < 6; round++) begin
      int word;
      int conn;
      word = (int'(slot_now[5:0]) + 10) % 64;
      for (int index = 0; index < 6; index++) begin
        conn = idle_conn((round % 2) * POOL_SIZE / 2, POOL_SIZE / 2);
        while (conn < 0) begin
          tick();
          conn = idle_conn((round % 2) * POOL_SIZE / 2, POOL_SIZE / 2);
        end
        plan(conn, PLAN_WORD, word, (index < 2) ? -1 : 11 + 2 * index);
      end
    end
    while (busy_count() > 0 && cycle < 20000) begin
      tick();
    end
    if (busy_count() != 0) begin
      fail("one word: connections were not served");
    end
    $display("calendar bench: one word served %0d hits", hits - start_hits);
    strict = 1'b0;

    // Bring CAL0 to its stall count. Thirty-two words of CAL0 are written once and given a held
    // connection, then take one insertion each at the full issue rate, every one a
    // read-modify-write through the buffer. The decisions fall on odd cycles only, with the
    // request nine cycles after the decision, so the updates in flight keep landing after the
    // stall rises.
    $display("calendar bench: insertion buffer at its stall level");
    start_hits = hits;
    start_stalls = stall_cycles;
    issue_delay = 9;
    base_word = int'(slot_now[5:0]) + 16;
    for (int round = 0; round < 4; round++) begin
      for (int word = 0; word < 32; word++) begin
        int conn;
        conn = pool[32 * round + word];
        flood_word[conn] = (base_word + word) % 64;
        if (round < 3) begin
          plan(conn, PLAN_WORD, flood_word[conn], -1);
        end
        else begin
          flood_list.push_back(conn);
        end
      end
    end
    flood = 1'b1;
    while (flood_next < flood_list.size() && cycle < 40000) begin
      tick();
    end
    run(24);
    flood = 1'b0;
    while (busy_count() > 0 && cycle < 40000) begin
      tick();
    end
    issue_delay = 8;
    if (busy_count() != 0) begin
      fail("stall level: connections were not served");
    end
    $display("calendar bench: stall level served %0d hits; CAL0 buffer held at most %0d of 12 entries, count at most %0d, %0d stall cycles, %0d issue slots stopped",
             hits - start_hits, flood_most, stall_count_most[0], flood_stall_cycles, flood_stopped);
    if (stall_count_most[0] < 8 || flood_stopped == 0) begin
      fail("stall level: the count never stopped update issue");
    end

    // Random traffic with outstanding masks and reinsertion
    $display("calendar bench: random traffic");
    random_insert = 1'b1;
    random_outstanding = 1'b1;
    reinsert = 1'b1;
    for (int block = 0; block < RANDOM_CYCLES / 3000; block++) begin
      dense = (block % 2 == 0);
      run(3000);
      $display("calendar bench: cycle %0d, %0s traffic, %0d insertions, %0d hits, %0d stall cycles, %0d in the calendar",
               cycle, dense ? "dense" : "wide", insertions, hits, stall_cycles, busy_count());
    end
    dense = 1'b0;

    // Reset in mid-traffic and insert in the first cycle after it
    $display("calendar bench: reset in traffic");
    apply_reset(3);
    direct_conn = pool[0];
    direct_kind = PLAN_OFFSET;
    direct_value = 0;
    tick();
    run(RANDOM_CYCLES / 2);
    $display("calendar bench: cycle %0d, %0d insertions, %0d hits, %0d in the calendar",
             cycle, insertions, hits, busy_count());

    // Stop inserting and wait for every connection to be served
    $display("calendar bench: drain");
    random_insert = 1'b0;
    reinsert = 1'b0;
    random_outstanding = 1'b0;
    for (int step = 0; step < DRAIN_LIMIT && busy_count() > 0; step++) begin
      tick();
    end
    if (busy_count() != 0) begin
      for (int conn = 0; conn < CONNS; conn++) begin
        if (state[conn] != IDLE) begin
          fail($sformatf("connection %0d never served (state %0d, due slot %0d)", conn, state[conn], due_slot[conn]));
        end
      end
    end
    run(4);
    if (sched !== '0) begin
      fail("sched not empty after the drain");
    end

    $display("calendar bench: %0d cycles, %0d insertions, %0d hits, %0d cleared by reset, %0d stall cycles",
             cycle, insertions, hits, dropped, stall_cycles);
    $display("calendar bench: %0d waiting hits dropped for a candidate outstanding", hit_drops);
    $display("calendar bench: buffers held at most %0d and %0d entries, counts at most %0d and %0d, %0d level mismatches",
             buffer_most[0], buffer_most[1], stall_count_most[0], stall_count_most[1], level_errors);
    $display("calendar bench: most passes over a due connection %0d (limit %0d), longest due run %0d cycles, latest hit %0d slots",
             max_passed, PASS_LIMIT, max_ready_run, max_late_slots);
    if (errors == 0 && hits - hit_drops == insertions - dropped) begin
      $display("calendar bench: PASS");
    end
    else begin
      $fatal(1, "calendar bench: FAIL, %0d errors, %0d insertions, %0d hits", errors, insertions, hits);
    end
    $finish;
  end

endmodule
