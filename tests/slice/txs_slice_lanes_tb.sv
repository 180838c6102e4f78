// Slice bench for two lanes of one connection

`timescale 1ns / 1ps

module txs_slice_lanes_tb;

  localparam logic [2:0] SLICE      = 3'd3;
  localparam int         CONNS      = 8;
  localparam int         BURST      = 1500;
  localparam int         WATCHDOG   = 40000;
  localparam int         QUEUE_SIZE = 4096;

  logic         core_clk;
  logic         core_rst_n;
  logic         lane0_valid;
  logic [96:0]  lane0_event;
  logic         lane1_valid;
  logic [96:0]  lane1_event;
  logic [1:0]   credit;
  logic         cand_push;
  logic         cand_grant;
  logic         cand_valid;
  logic [91:0]  cand_data;
  logic         cmpl_valid;
  logic [73:0]  cmpl_data;
  logic [95:0]  cfg;
  logic         update_pulse;
  logic [1:0]   scan_out;
  real          period_ns;

  // Register defaults except INIT_CWND 0xFFFF and BURST 1500, so that only the peer window
  // and the data end bound a connection. mss_u2 is 2 * ceil(1460 / 64).
  assign cfg = {16'd46, 16'(BURST), 8'd20, 16'd640, 8'd179, 16'd410, 16'hFFFF};

  txs_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .slice_index  (SLICE),
    .lane0_valid  (lane0_valid),
    .lane0_event  (lane0_event),
    .lane1_valid  (lane1_valid),
    .lane1_event  (lane1_event),
    .credit       (credit),
    .cand_push    (cand_push),
    .cand_grant   (cand_grant),
    .cand_valid   (cand_valid),
    .cand_data    (cand_data),
    .cmpl_valid   (cmpl_valid),
    .cmpl_data    (cmpl_data),
    .cfg          (cfg),
    .update_pulse (update_pulse),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  initial begin
    period_ns = 1.066667;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  // Event words
  function automatic logic [96:0] ack_event(input int c, input logic dup, input logic [31:0] ack,
                                            input logic [23:0] acked, input logic [15:0] rwnd);
    return {1'b0, 8'd0, rwnd, acked, ack, 2'b00, 1'b0, dup, 9'(c), SLICE};
  endfunction

  function automatic logic [96:0] doorbell(input int c, input logic [3:0] op, input logic [31:0] value,
                                           input logic [15:0] rwnd);
    return {1'b1, 32'd0, rwnd, value, op, 9'(c), SLICE};
  endfunction

  function automatic logic serial_after(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return a != b && !difference[31];
  endfunction

  function automatic logic [31:0] serial_min(input logic [31:0] a, input logic [31:0] b);
    return serial_after(a, b) ? b : a;
  endfunction

  // Bench state
  int          cycle;
  int          errors;
  int          last_cand_cycle;
  int          last_event_cycle;
  int          candidates;
  int          updates;
  logic [31:0] rng_state;
  logic        trace;
  int          seed;

  function automatic int random_range(input int low, input int high);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return low + int'(rng_state % 32'(high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // What each connection may send: the data end, the newest window edge and the next byte
  logic        conn_open  [CONNS];
  logic [31:0] conn_end   [CONNS];
  logic [31:0] conn_edge  [CONNS];
  logic [31:0] conn_next  [CONNS];
  logic [31:0] conn_una   [CONNS];
  logic [15:0] conn_rwnd  [CONNS];

  // Cycles of lane words, sent back to back once enough credits are free
  logic        plan_valid0 [QUEUE_SIZE];
  logic [96:0] plan_event0 [QUEUE_SIZE];
  logic        plan_valid1 [QUEUE_SIZE];
  logic [96:0] plan_event1 [QUEUE_SIZE];
  int          plan_head;
  int          plan_tail;
  int          group_left;

  function automatic void plan(input logic valid0, input logic [96:0] event0, input logic valid1,
                               input logic [96:0] event1);
    plan_valid0[plan_tail % QUEUE_SIZE] = valid0;
    plan_event0[plan_tail % QUEUE_SIZE] = event0;
    plan_valid1[plan_tail % QUEUE_SIZE] = valid1;
    plan_event1[plan_tail % QUEUE_SIZE] = event1;
    plan_tail++;
  endfunction

  // Make an ACK that moves the acknowledged point to ack and the edge at least to edge_at_least
  function automatic logic [96:0] next_ack(input int c, input logic dup, input logic [31:0] ack,
                                           input logic [31:0] edge_at_least);
    logic [31:0] room;
    logic [23:0] acked;
    room = edge_at_least - ack + 32'd255;
    conn_rwnd[c] = 16'(room >> 8);
    acked = serial_after(ack, conn_una[c]) ? 24'(ack - conn_una[c]) : 24'd0;
    if (serial_after(ack, conn_una[c])) conn_una[c] = ack;
    if (serial_after(ack + {8'd0, conn_rwnd[c], 8'd0}, conn_edge[c])) conn_edge[c] = ack + {8'd0, conn_rwnd[c], 8'd0};
    return ack_event(c, dup, ack, acked, conn_rwnd[c]);
  endfunction

  // Pick an acknowledged point that ends in the given nibble, past the last one and not past
  // what was sent
  function automatic logic [31:0] ack_point(input int c, input logic [3:0] nibble);
    logic [31:0] point;
    point = {conn_next[c][31:4], nibble};
    if (serial_after(point, conn_next[c])) point = point - 32'd16;
    if (serial_after(conn_una[c], point)) point = conn_una[c];
    return point;
  endfunction

  // Credits: a returned credit is used three cycles after the slice shows it, as over the spine
  logic [2:0] credit_line [3];
  int         credits;

  // Candidates are granted as they are pushed and completed in full three cycles after they leave
  int          cands_queued;
  logic        cmpl_line_valid [3];
  logic [73:0] cmpl_line_data  [3];

  initial begin
    cycle = 0;
    errors = 0;
    last_cand_cycle = 0;
    last_event_cycle = 0;
    candidates = 0;
    updates = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h1234_5679 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;
    trace = $test$plusargs("trace");
    plan_head = 0;
    plan_tail = 0;
    group_left = 0;
    credits = 0;
    cands_queued = 0;
    for (int i = 0; i < 3; i++) begin
      credit_line[i] = 3'd0;
      cmpl_line_valid[i] = 1'b0;
      cmpl_line_data[i] = '0;
    end
    for (int c = 0; c < CONNS; c++) begin
      conn_open[c] = 1'b0;
      conn_end[c] = '0;
      conn_edge[c] = '0;
      conn_next[c] = '0;
      conn_una[c] = '0;
      conn_rwnd[c] = '0;
    end
    core_rst_n = 1'b0;
    lane0_valid = 1'b0;
    lane0_event = '0;
    lane1_valid = 1'b0;
    lane1_event = '0;
    cand_grant = 1'b0;
    cmpl_valid = 1'b0;
    cmpl_data = '0;
  end

  // Drive the ports on the falling edge
  always @(negedge core_clk) begin
    logic [31:0] room;
    lane0_valid = 1'b0;
    lane1_valid = 1'b0;
    cand_grant = 1'b0;

    // Start a group only when every credit is back, then send its cycles back to back
    if (core_rst_n && plan_head != plan_tail) begin
      if (group_left == 0 && credits == 4) begin
        group_left = 1;
        while (plan_head + group_left < plan_tail &&
               (plan_valid0[(plan_head + group_left) % QUEUE_SIZE] || plan_valid1[(plan_head + group_left) % QUEUE_SIZE]))
          group_left++;
      end
      if (group_left > 0) begin
        lane0_valid = plan_valid0[plan_head % QUEUE_SIZE];
        lane0_event = plan_event0[plan_head % QUEUE_SIZE];
        lane1_valid = plan_valid1[plan_head % QUEUE_SIZE];
        lane1_event = plan_event1[plan_head % QUEUE_SIZE];
        credits = credits - int'(lane0_valid) - int'(lane1_valid);
        if (lane0_valid || lane1_valid) last_event_cycle = cycle;
        if (trace && lane0_valid) $display("cycle %0d: lane 0 %h", cycle, lane0_event);
        if (trace && lane1_valid) $display("cycle %0d: lane 1 %h", cycle, lane1_event);
        if (credits < 0) fail("bench sent an event without a credit");
        plan_head++;
        group_left--;
        // An empty cycle ends the group
        if (!lane0_valid && !lane1_valid) group_left = 0;
      end
    end

    if (cands_queued > 0) begin
      cand_grant = 1'b1;
      cands_queued--;
    end

    cmpl_valid = cmpl_line_valid[2];
    cmpl_data = cmpl_line_data[2];
    cmpl_line_valid[2] = cmpl_line_valid[1];
    cmpl_line_data[2] = cmpl_line_data[1];
    cmpl_line_valid[1] = cmpl_line_valid[0];
    cmpl_line_data[1] = cmpl_line_data[0];
    cmpl_line_valid[0] = 1'b0;
  end

  // Watch the outputs at the rising edge
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
    if (core_rst_n) begin
      credits = credits + int'(credit_line[2]);
      credit_line[2] = credit_line[1];
      credit_line[1] = credit_line[0];
      credit_line[0] = 3'(credit[0]) + 3'(credit[1]);
      if (credits > 4) fail($sformatf("%0d credits returned", credits));
      if (cand_push) cands_queued++;
      if (cand_valid) check_candidate(cand_data);
      if (update_pulse) updates++;
    end
  end

  function automatic void check_candidate(input logic [91:0] d);
    int c;
    logic [15:0] len;
    logic [31:0] seq;
    logic [31:0] stop;
    c = int'(d[11:3]);
    len = d[27:12];
    seq = d[59:28];
    stop = seq + 32'(len);
    candidates++;
    last_cand_cycle = cycle;
    if (d[2:0] != SLICE || c >= CONNS) begin
      fail($sformatf("candidate of unknown connection %h", d[11:0]));
      return;
    end
    if (!conn_open[c]) fail($sformatf("candidate of closed connection %0d", c));
    if (seq != conn_next[c]) fail($sformatf("conn %0d: candidate at %h, expected %h", c, seq, conn_next[c]));
    if (len == 16'd0 || len > 16'(BURST)) fail($sformatf("conn %0d: candidate of %0d bytes", c, len));
    if (serial_after(stop, conn_end[c])) fail($sformatf("conn %0d: candidate ends at %h past the data end %h", c, stop, conn_end[c]));
    if (serial_after(stop, conn_edge[c])) fail($sformatf("conn %0d: candidate ends at %h past the edge %h", c, stop, conn_edge[c]));
    conn_next[c] = stop;
    cmpl_line_valid[0] = 1'b1;
    cmpl_line_data[0] = {stop, len, len, 1'b0, 9'(c)};
  endfunction

  // Wait for the planned cycles to go out and the slice to fall quiet, then check that every
  // connection sent all that its window and data allow
  task automatic settle(input string what);
    int waited;
    waited = 0;
    while ((plan_head != plan_tail || credits != 4 || cycle - last_event_cycle < 60 || cycle - last_cand_cycle < 60)
           && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("%s: slice did not fall quiet", what));
    for (int c = 0; c < CONNS; c++) begin
      if (conn_open[c] && conn_next[c] != serial_min(conn_end[c], conn_edge[c])) begin
        fail($sformatf("%s: conn %0d stopped at %h, data end %h, edge %h", what, c, conn_next[c], conn_end[c], conn_edge[c]));
      end
    end
  endtask

  // Open a connection with a window and more data than the window
  function automatic void open_conn(input int c, input logic [31:0] isn, input logic [15:0] rwnd, input int bytes);
    conn_open[c] = 1'b1;
    conn_next[c] = isn;
    conn_una[c] = isn;
    conn_rwnd[c] = rwnd;
    conn_edge[c] = isn + {8'd0, rwnd, 8'd0};
    conn_end[c] = isn + 32'(bytes);
    plan(1'b1, doorbell(c, 4'd1, isn, rwnd), 1'b0, '0);
    plan(1'b0, '0, 1'b0, '0);
    plan(1'b1, doorbell(c, 4'd0, conn_end[c], 16'd0), 1'b0, '0);
    plan(1'b0, '0, 1'b0, '0);
  endfunction

  // Put idle cycles ahead of the next group to vary its phase against the update slots
  function automatic void gap(input int count);
    for (int i = 0; i < count; i++) plan(1'b0, '0, 1'b0, '0);
  endfunction

  task automatic run();
    logic [96:0] first;
    logic [96:0] second;
    logic [96:0] third;
    logic [31:0] point;

    // Reset and sweep
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("lanes: seed %0d, slice %0d out of reset, %0d connections, BURST %0d", seed, SLICE, CONNS, BURST);

    for (int c = 0; c < CONNS; c++) open_conn(c, 32'h1000_0000 * c + 32'hFFFF_E000 + 32'(c * 13), 16'd16, 1 << 20);
    settle("open");

    // Two ACKs of one connection in one cycle, the first ending in 1 or 2, so that the second
    // joins the first one's update as a follower
    $display("lanes: ACK pairs in one cycle");
    for (int round = 0; round < 16; round++) begin
      int c;
      c = round % CONNS;
      gap(round % 4);
      point = ack_point(c, 4'(1 + round % 2));
      first = next_ack(c, 1'b0, point, conn_edge[c] + 32'd512);
      second = next_ack(c, 1'b0, conn_next[c], conn_edge[c] + 32'd1024);
      plan(1'b1, first, 1'b1, second);
      plan(1'b0, '0, 1'b0, '0);
      settle("pair");
    end

    // An ACK, then a pair of the same connection in the next cycle: the first of the pair merges
    // into the pending ACK and the second takes an entry of its own
    $display("lanes: ACK pairs behind a pending ACK");
    for (int round = 0; round < 16; round++) begin
      int c;
      c = (round * 3) % CONNS;
      gap(round % 4);
      first = next_ack(c, 1'b0, ack_point(c, 4'(round)), conn_edge[c] + 32'd256);
      second = next_ack(c, 1'b0, conn_next[c] - 32'd7, conn_edge[c] + 32'd512);
      third = next_ack(c, 1'b0, conn_next[c], conn_edge[c] + 32'd2048);
      if (round % 2 == 0) plan(1'b1, first, 1'b0, '0);
      else plan(1'b0, '0, 1'b1, first);
      plan(1'b1, second, 1'b1, third);
      plan(1'b0, '0, 1'b0, '0);
      settle("pair behind an ACK");
    end

    // Two duplicate ACKs around a pair that duplicates nothing. A third duplicate would start a
    // loss, so any duplicate counted twice shows as a retransmission.
    $display("lanes: duplicate ACKs around a pair");
    for (int round = 0; round < 16; round++) begin
      int c;
      c = (round * 5 + 1) % CONNS;
      gap(round % 4);
      point = conn_next[c] - 32'd100;
      first = next_ack(c, 1'b0, point, conn_edge[c]);
      plan(1'b1, first, 1'b0, '0);
      plan(1'b0, '0, 1'b0, '0);
      gap(8);
      first = next_ack(c, 1'b1, point, conn_edge[c]);
      second = next_ack(c, 1'b0, point, conn_edge[c]);
      third = next_ack(c, 1'b1, point, conn_edge[c]);
      if (round % 2 == 0) plan(1'b0, '0, 1'b1, first);
      else plan(1'b1, first, 1'b0, '0);
      plan(1'b1, second, 1'b1, second);
      plan(1'b1, third, 1'b0, '0);
      plan(1'b0, '0, 1'b0, '0);
      // Move the acknowledged point on, which clears the count
      gap(6);
      plan(1'b1, next_ack(c, 1'b0, conn_next[c], conn_edge[c] + 32'd1500), 1'b0, '0);
      plan(1'b0, '0, 1'b0, '0);
      settle("duplicates around a pair");
    end

    // An ACK of C, a pair of A on both lanes in the next cycle, and a second ACK of C in the
    // cycle after. The second ACK of C must merge into C's entry, the newest of C, although a
    // pair of another connection came between, and the pair of A shares one update. Every ACK
    // repeats the last acknowledged point and window of its connection, so nothing is sent and
    // no scan hit issues, and the slice must make exactly two updates.
    $display("lanes: an ACK on either side of another connection's pair");
    for (int round = 0; round < 16; round++) begin
      int c;
      int a;
      int updates_before;
      c = round % CONNS;
      a = (round + 3) % CONNS;
      gap(round % 4);
      settle("before a pair between ACKs");
      first = ack_event(c, 1'b0, conn_una[c], 24'd0, conn_rwnd[c]);
      second = ack_event(a, 1'b0, conn_una[a], 24'd0, conn_rwnd[a]);
      third = first;
      updates_before = updates;
      if (round % 2 == 0) plan(1'b0, '0, 1'b1, first);
      else plan(1'b1, first, 1'b0, '0);
      plan(1'b1, second, 1'b1, second);
      plan(1'b1, third, 1'b0, '0);
      plan(1'b0, '0, 1'b0, '0);
      settle("pair between ACKs");
      if (updates - updates_before != 2) begin
        fail($sformatf("pair between ACKs: %0d updates for two ACKs of conn %0d around a pair of conn %0d, expected 2",
                       updates - updates_before, c, a));
      end
    end

    // Random cycles of ACKs and appends on one or both lanes. Each cycle waits for every credit,
    // because a chain of three entries of one connection can wait out a write and pass the
    // latency limit of the ACK path.
    $display("lanes: random pairs");
    for (int round = 0; round < 200; round++) begin
      int c;
      logic [96:0] words [2];
      logic        valid [2];
      c = random_range(0, CONNS - 1);
      words[0] = '0;
      words[1] = '0;
      valid[0] = random_range(0, 3) != 0;
      valid[1] = !valid[0] || random_range(0, 3) != 0;
      for (int lane = 0; lane < 2; lane++) begin
        if (valid[lane]) begin
          if (random_range(0, 4) == 0) begin
            conn_end[c] = conn_end[c] + 32'(random_range(1, 3000));
            words[lane] = doorbell(c, 4'd0, conn_end[c], 16'd0);
          end
          else begin
            words[lane] = next_ack(c, 1'b0, ack_point(c, 4'(random_range(0, 15))), conn_edge[c] + 32'(random_range(0, 2000)));
          end
        end
      end
      gap(random_range(0, 3));
      plan(valid[0], words[0], valid[1], words[1]);
      plan(1'b0, '0, 1'b0, '0);
      if (round % 40 == 39) settle("random pairs");
    end
    settle("end");

    // An append and an ACK of one connection in one cycle, then a second append in the next. The
    // ACK follows the first append's entry and takes the second append, so it joins the update of
    // the first with the later data end, which the join must keep. In every other round the leader
    // is an ACK that the first append merges into. Each connection is opened again first with a
    // short stream, so that the data end limits it.
    $display("lanes: appends joined by a follower that carries a later data end");
    for (int c = 0; c < CONNS; c++) open_conn(c, 32'h7000_0000 + 32'(c * 4099), 16'd16, 1000);
    settle("open again");
    for (int round = 0; round < 32; round++) begin
      int c;
      logic [31:0] end_first;
      logic [31:0] end_second;
      c = round % CONNS;
      gap(round % 4);
      end_first = conn_end[c] + 32'(700 + 13 * round);
      end_second = end_first + 32'd1200;
      conn_end[c] = end_second;
      if ((round / CONNS) % 2 == 1) plan(1'b1, next_ack(c, 1'b0, conn_next[c], conn_edge[c]), 1'b0, '0);
      plan(1'b1, doorbell(c, 4'd0, end_first, 16'd0), 1'b1, next_ack(c, 1'b0, conn_next[c], end_second + 32'd4096));
      plan(1'b1, doorbell(c, 4'd0, end_second, 16'd0), 1'b0, '0);
      plan(1'b0, '0, 1'b0, '0);
      settle((round / CONNS) % 2 == 1 ? "follower of an ACK with a data end" : "follower of an append");
    end

    $display("lanes: %0d candidates, %0d errors", candidates, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial run();

endmodule
