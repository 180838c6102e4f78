// Slice race cases

`timescale 1ns / 1ps

module tb_slice_races;

  localparam logic [2:0] SLICE     = 3'd2;
  localparam int         CONNS     = 512;
  localparam int         BURST     = 1500;
  localparam int         WATCHDOG  = 60000;
  localparam int         SCHEDULE  = 65536;
  localparam int         SEND_LIMIT = 300;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lane0_valid = 1'b0;
  logic [96:0]  lane0_event = '0;
  logic         lane1_valid = 1'b0;
  logic [96:0]  lane1_event = '0;
  logic [1:0]   credit;
  logic         cand_push;
  logic         cand_grant = 1'b0;
  logic         cand_valid;
  logic [91:0]  cand_data;
  logic         cmpl_valid = 1'b0;
  logic [73:0]  cmpl_data = '0;
  logic [95:0]  cfg;
  logic         update_pulse;
  logic [1:0]   scan_out;

  real period_ns = 1.066667;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  // Register defaults except INIT_CWND 0xFFFF and BURST 1500, so that the peer window and the
  // data end alone bound a connection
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

  // Event words
  function automatic logic [96:0] ack_event(input int c, input logic [31:0] ack, input logic [23:0] acked,
                                            input logic [15:0] rwnd);
    return {1'b0, 8'd0, rwnd, acked, ack, 4'd0, 9'(c), SLICE};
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
  int    stream_conn = -1;
  int    stream_sends = 0;
  int    stream_last = 0;
  int    stream_gap = 0;
  int    cycle = 0;
  int    errors = 0;
  int    candidates = 0;
  int    credits = 0;
  int    last_cand_cycle = 0;
  int    last_event_cycle = 0;
  int    planned = 0;
  int    driven = 0;
  string phase = "all";

  function automatic void fail(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // Connection model: what the peer announced and what the slice sent
  logic        conn_open [CONNS];
  logic [31:0] conn_end  [CONNS];
  logic [31:0] conn_edge [CONNS];
  logic [31:0] conn_announced [CONNS];
  logic [31:0] conn_edge_before [CONNS];
  int          conn_edge_cycle [CONNS];
  logic [31:0] conn_next [CONNS];
  logic [31:0] conn_una  [CONNS];

  // Lane words by cycle, driven at the falling edge
  logic        plan_valid0 [SCHEDULE];
  logic [96:0] plan_event0 [SCHEDULE];
  logic        plan_valid1 [SCHEDULE];
  logic [96:0] plan_event1 [SCHEDULE];

  // Completions: full ones three cycles after the candidate, or held for one connection
  logic        cmpl_line_valid [3];
  logic [73:0] cmpl_line_data  [3];
  int          hold_conn = -1;
  logic        held_valid = 1'b0;
  logic [31:0] held_seq;
  logic [15:0] held_len;
  int          held_cycle;
  int          short_cycle = -1;
  logic [73:0] short_data;
  int          hold_other = -1;
  logic        other_valid = 1'b0;
  logic [31:0] other_seq;
  logic [15:0] other_len;
  int          other_short_cycle = -1;
  logic [73:0] other_short_data;
  int          cands_queued = 0;

  initial begin
    for (int c = 0; c < CONNS; c++) begin
      conn_open[c] = 1'b0;
      conn_end[c]  = '0;
      conn_edge[c] = '0;
      conn_announced[c] = '0;
      conn_edge_before[c] = '0;
      conn_edge_cycle[c] = 0;
      conn_next[c] = '0;
      conn_una[c]  = '0;
    end
    for (int i = 0; i < SCHEDULE; i++) begin
      plan_valid0[i] = 1'b0;
      plan_valid1[i] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      cmpl_line_valid[i] = 1'b0;
      cmpl_line_data[i]  = '0;
    end
  end

  // Place an event on a lane at a cycle. The cycle count moves on at each falling edge, where the
  // lanes are driven, so a plan must name a later cycle.
  function automatic void plan(input int at, input int lane, input logic [96:0] word);
    if (at <= cycle) fail($sformatf("bench: lane %0d planned for past cycle %0d", lane, at));
    planned++;
    if (lane == 0) begin
      if (plan_valid0[at % SCHEDULE]) fail($sformatf("bench: lane 0 planned twice at cycle %0d", at));
      plan_valid0[at % SCHEDULE] = 1'b1;
      plan_event0[at % SCHEDULE] = word;
    end
    else begin
      if (plan_valid1[at % SCHEDULE]) fail($sformatf("bench: lane 1 planned twice at cycle %0d", at));
      plan_valid1[at % SCHEDULE] = 1'b1;
      plan_event1[at % SCHEDULE] = word;
    end
  endfunction

  // Make an ACK at ack whose edge is ack + 256 * rwnd, and note the edge that it announces
  function automatic logic [96:0] peer_ack(input int c, input logic [31:0] ack, input logic [15:0] rwnd);
    logic [23:0] acked;
    acked = serial_after(ack, conn_una[c]) ? 24'(ack - conn_una[c]) : 24'd0;
    if (serial_after(ack, conn_una[c])) conn_una[c] = ack;
    if (!serial_after(conn_una[c], ack)) conn_announced[c] = ack + {8'd0, rwnd, 8'd0};
    return ack_event(c, ack, acked, rwnd);
  endfunction

  // Apply the edge of an ACK as it crosses the slice port. A candidate whose scan hit was decided
  // before the ACK reached the intake may still end at the edge before it, and leaves the port up
  // to 16 cycles after the ACK.
  logic [31:0] edge_una [CONNS];

  function automatic void port_ack(input logic [96:0] word);
    int c;
    logic [31:0] ack;
    logic [31:0] edge_value;
    c = int'(word[11:3]);
    ack = word[47:16];
    edge_value = ack + {8'd0, word[87:72], 8'd0};
    if (serial_after(ack, edge_una[c])) edge_una[c] = ack;
    if (!serial_after(edge_una[c], ack)) begin
      conn_edge_before[c] = conn_edge[c];
      conn_edge[c] = edge_value;
      conn_edge_cycle[c] = cycle;
    end
  endfunction

  function automatic logic [31:0] edge_bound(input int c);
    if (cycle - conn_edge_cycle[c] <= 16 && serial_after(conn_edge_before[c], conn_edge[c])) return conn_edge_before[c];
    return conn_edge[c];
  endfunction

  // Drive the ports on the falling edge
  always @(negedge core_clk) begin
    cycle++;
    lane0_valid = plan_valid0[cycle % SCHEDULE];
    lane0_event = plan_event0[cycle % SCHEDULE];
    lane1_valid = plan_valid1[cycle % SCHEDULE];
    lane1_event = plan_event1[cycle % SCHEDULE];
    plan_valid0[cycle % SCHEDULE] = 1'b0;
    plan_valid1[cycle % SCHEDULE] = 1'b0;
    if (lane0_valid || lane1_valid) last_event_cycle = cycle;
    if (lane0_valid && !lane0_event[96]) port_ack(lane0_event);
    if (lane1_valid && !lane1_event[96]) port_ack(lane1_event);
    driven = driven + int'(lane0_valid) + int'(lane1_valid);
    credits = credits - int'(lane0_valid) - int'(lane1_valid);
    if (credits < 0) fail("bench sent an event without a credit");

    cand_grant = 1'b0;
    if (cands_queued > 0) begin
      cand_grant = 1'b1;
      cands_queued--;
    end

    cmpl_valid = cmpl_line_valid[2];
    cmpl_data  = cmpl_line_data[2];
    if (cycle == short_cycle) begin
      if (cmpl_valid) fail("bench: two completions in one cycle");
      cmpl_valid = 1'b1;
      cmpl_data  = short_data;
    end
    if (cycle == other_short_cycle) begin
      if (cmpl_valid) fail("bench: two completions in one cycle");
      cmpl_valid = 1'b1;
      cmpl_data  = other_short_data;
    end
    cmpl_line_valid[2] = cmpl_line_valid[1];
    cmpl_line_data[2]  = cmpl_line_data[1];
    cmpl_line_valid[1] = cmpl_line_valid[0];
    cmpl_line_data[1]  = cmpl_line_data[0];
    cmpl_line_valid[0] = 1'b0;
  end

  // Watch the outputs at the rising edge
  always @(posedge core_clk) begin
    if (cycle > WATCHDOG) begin
      fail("watchdog");
      $display("races: 0 passed, 1 failed");
      $display("BENCH FAIL");
      $finish;
    end
    if (core_rst_n) begin
      credits = credits + int'(credit[0]) + int'(credit[1]);
      if (credits > 4) fail($sformatf("%0d credits returned", credits));
      if (cand_push) cands_queued++;
      if (cand_valid) check_candidate(cand_data);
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
    if (d[2:0] != SLICE) fail($sformatf("candidate of another slice %h", d[11:0]));
    if (!conn_open[c]) fail($sformatf("candidate of closed connection %0d", c));
    if (seq != conn_next[c]) fail($sformatf("conn %0d: candidate at %h, expected %h", c, seq, conn_next[c]));
    if (len == 16'd0 || len > 16'(BURST)) fail($sformatf("conn %0d: candidate of %0d bytes", c, len));
    if (serial_after(stop, conn_end[c])) fail($sformatf("conn %0d: candidate ends at %h past the data end %h", c, stop, conn_end[c]));
    if (serial_after(stop, edge_bound(c))) fail($sformatf("conn %0d: candidate ends at %h past the edge %h", c, stop, edge_bound(c)));
    conn_next[c] = stop;
    if (c == stream_conn) begin
      stream_sends++;
      if (cycle - stream_last > stream_gap) stream_gap = cycle - stream_last;
      stream_last = cycle;
    end
    if (c == hold_other && !other_valid) begin
      other_valid = 1'b1;
      other_seq = seq;
      other_len = len;
    end
    else if (c == hold_conn) begin
      held_valid = 1'b1;
      held_seq = seq;
      held_len = len;
      held_cycle = cycle;
    end
    else begin
      cmpl_line_valid[0] = 1'b1;
      cmpl_line_data[0]  = {stop, len, len, 1'b0, 9'(c)};
    end
  endfunction

  // Count the cycles in which a lane ACK enters the intake while the follower of its connection
  // joins the update in flight
  int   aimed = 0;
  logic load_seen = 1'b0;
  logic [8:0] load_conn_seen;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (load_seen && dut.u_intake.stage_join_now) begin
        if ((dut.u_intake.lane0_valid && !dut.u_intake.lane0_event[96] && dut.u_intake.lane0_event[11:3] == load_conn_seen) ||
            (dut.u_intake.lane1_valid && !dut.u_intake.lane1_event[96] && dut.u_intake.lane1_event[11:3] == load_conn_seen)) begin
          aimed++;
        end
      end
      load_seen = dut.u_intake.load_valid;
      load_conn_seen = dut.u_intake.load_conn;
    end
  end

  // Time the ACK of a rewind trial against the rewind: the cycle in which the completion, the
  // ACK and the rewind's decision reach update control, and the rewind's CB write
  int   race_conn = -1;
  int   race_cmpl = -1;
  int   race_ack = -1;
  int   race_pop = -1;
  int   race_write = -1;
  int   race_classes [4] = '{0, 0, 0, 0};

  always @(negedge core_clk) begin
    if (core_rst_n && race_conn >= 0) begin
      if (dut.u_intake.lane0_valid && !dut.u_intake.lane0_event[96] && dut.u_intake.lane0_event[11:3] == 9'(race_conn)) race_ack = cycle;
      if (dut.u_update_ctl.rewind_valid && race_cmpl < 0) race_cmpl = cycle;
      if (dut.u_update_ctl.rewind_pop && dut.u_update_ctl.rewind_conn == 9'(race_conn)) race_pop = cycle;
      if (dut.u_update_ctl.rewind_done && dut.u_update_ctl.rewind_done_conn == 9'(race_conn)) race_write = cycle;
    end
  end

  function automatic void race_class();
    int index;
    if (race_ack < race_cmpl) index = 0;
    else if (race_ack <= race_pop) index = 1;
    else if (race_ack <= race_write) index = 2;
    else index = 3;
    race_classes[index]++;
  endfunction

  // Wait until the slice is quiet, then check that each listed connection sent all that its
  // window and data allow
  task automatic settle(input string what, input int first, input int count);
    int waited;
    logic [31:0] target;
    waited = 0;
    while ((driven != planned || credits != 4 || cycle - last_event_cycle < 40 || cycle - last_cand_cycle < 40) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("%s: slice did not fall quiet", what));
    for (int c = first; c < first + count; c++) begin
      target = serial_min(conn_end[c], conn_announced[c]);
      if (conn_open[c] && serial_after(target, conn_next[c])) begin
        fail($sformatf("%s: conn %0d stopped at %h, data end %h, edge %h", what, c, conn_next[c], conn_end[c], conn_announced[c]));
      end
    end
  endtask

  // Wait for a connection to reach a point, at most limit cycles
  task automatic wait_sent(input int c, input logic [31:0] target, input int limit, input string what);
    int waited;
    waited = 0;
    while (serial_after(target, conn_next[c]) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (serial_after(target, conn_next[c])) begin
      fail($sformatf("%s: conn %0d at %h, expected %h within %0d cycles", what, c, conn_next[c], target, limit));
    end
  endtask

  // Open connections with a window of 4,096 bytes and 1 MiB of data, two cycles apart
  task automatic open_range(input int first, input int count);
    int at;
    at = cycle + 2;
    for (int c = first; c < first + count; c++) begin
      logic [31:0] isn;
      isn = 32'h0100_0000 * 32'(c) + 32'hFFFF_F000 + 32'(c * 37);
      conn_open[c] = 1'b1;
      conn_next[c] = isn;
      conn_una[c]  = isn;
      edge_una[c]  = isn;
      conn_edge[c] = isn + 32'd4096;
      conn_announced[c] = isn + 32'd4096;
      conn_end[c]  = isn + 32'h0010_0000;
      while (credits < 2) @(posedge core_clk);
      at = (cycle + 2 > at) ? cycle + 2 : at;
      plan(at, 0, doorbell(c, 4'd1, isn, 16'd16));
      plan(at + 1, 0, doorbell(c, 4'd0, conn_end[c], 16'd0));
      at += 2;
      while (cycle < at) @(posedge core_clk);
    end
    settle("open", first, count);
  endtask

  // Follower link. Two ACKs of connection A in one cycle make a leader and a follower. The
  // leader issues at R and the follower joins at R+1. A third ACK of A that enters the intake
  // at R+1 must not keep a link to the follower, which leaves in that cycle. An ACK of B on
  // lane 1 then takes the entry that the follower freed and issues while A's third ACK waits
  // for A's write. The third ACK opens 4,096 more bytes of A, so A stops short if it is lost,
  // and B sends past its own edge if it takes A's window.
  localparam int FOLLOW_A = 16;
  localparam int FOLLOW_B = 64;

  task automatic run_follower();
    int trial;
    int start;
    int aimed_before;
    logic [31:0] point;
    $display("races: follower link, opening connections");
    open_range(FOLLOW_A, 18);
    open_range(FOLLOW_B, 18);
    aimed_before = aimed;
    trial = 0;
    for (int offset = 1; offset <= 6; offset++) begin
      for (int later = 1; later <= 3; later++) begin
        int a;
        int b;
        a = FOLLOW_A + trial;
        b = FOLLOW_B + trial;
        while (credits != 4) @(posedge core_clk);
        start = cycle + 2 + trial % 2;
        point = conn_una[a] + 32'd1000;
        plan(start, 0, peer_ack(a, point, 16'((conn_announced[a] - point) >> 8)));
        plan(start, 1, peer_ack(a, point + 32'd1000, 16'((conn_announced[a] - point - 32'd1000) >> 8)));
        plan(start + offset, 0, peer_ack(a, conn_una[a], 16'(((conn_announced[a] - conn_una[a]) >> 8) + 16)));
        plan(start + offset + later, 1, peer_ack(b, conn_una[b], 16'((conn_announced[b] - conn_una[b]) >> 8)));
        wait_sent(a, serial_min(conn_end[a], conn_announced[a]), SEND_LIMIT,
                  $sformatf("follower link, third ACK %0d cycles after the pair, B %0d after it", offset, later));
        settle("follower link", a, 1);
        settle("follower link", b, 1);
        trial++;
      end
    end
    settle("follower link", FOLLOW_A, 18);
    settle("follower link", FOLLOW_B, 18);

    // Send more data on every B, whose stream must carry on where it stopped
    for (int b = FOLLOW_B; b < FOLLOW_B + 18; b++) begin
      while (credits < 1) @(posedge core_clk);
      plan(cycle + 2, 0, peer_ack(b, conn_next[b], 16'd16));
      repeat (3) @(posedge core_clk);
    end
    settle("follower link, B streams", FOLLOW_B, 18);
    $display("races: follower link, %0d trials, the aimed cycle reached %0d times", trial, aimed - aimed_before);
    if (aimed == aimed_before) fail("follower link: no ACK entered the intake in its follower's join cycle");
  endtask

  // Rewind race. Connection C sends one candidate, which the bench completes short at cycle t.
  // An ACK of C reaches the slice port at t + offset, from 4 cycles before to 16 after, so that
  // it lands before the rewind issues, while it is in flight or after its write. Its edge lies
  // below the issued end, between the issued end and the candidate's end, or past the
  // candidate's end. After the rewind and the ACK the connection must send exactly up to its
  // edge.
  localparam int REWIND_C = 128;
  localparam int REWIND_CONNS = 21;

  task automatic run_rewind();
    int trial;
    $display("races: rewind race, opening connections");
    open_range(REWIND_C, REWIND_CONNS);
    trial = 0;
    for (int offset = -4; offset <= 16; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int c;
        int t;
        logic [31:0] seq;
        logic [15:0] len;
        logic [15:0] issued;
        logic [15:0] rwnd;
        c = REWIND_C + (offset + 4);
        while (credits != 4) @(posedge core_clk);

        // Open 1,024 bytes of window, which the slice sends as one candidate
        race_conn = -1;
        hold_conn = c;
        held_valid = 1'b0;
        plan(cycle + 2, 0, peer_ack(c, conn_next[c], 16'd4));
        while (!held_valid && cycle < WATCHDOG) @(posedge core_clk);
        seq = held_seq;
        len = held_len;
        issued = len / 2;

        // Complete it short a few cycles later, with the ACK around it
        t = cycle + 5 + trial % 2;
        short_data = {seq + 32'(len), len, issued, 1'b1, 9'(c)};
        short_cycle = t;
        case (kind)
          0: rwnd = 16'd1;
          1: rwnd = 16'd3;
          default: rwnd = 16'd8;
        endcase
        race_conn = c;
        race_cmpl = -1;
        race_ack = -1;
        race_pop = -1;
        race_write = -1;
        plan(t + offset, 0, peer_ack(c, seq + 32'd100, rwnd));
        conn_next[c] = seq + 32'(issued);
        while (cycle <= t || cycle <= t + offset) @(posedge core_clk);
        hold_conn = -1;
        wait_sent(c, serial_min(conn_end[c], conn_announced[c]), SEND_LIMIT,
                  $sformatf("rewind race, ACK %0d cycles from the short completion, edge kind %0d", offset, kind));
        settle("rewind race", c, 1);
        race_class();
        race_conn = -1;

        // Take the window back to what was sent
        while (credits != 4) @(posedge core_clk);
        plan(cycle + 2, 0, peer_ack(c, conn_next[c], 16'd0));
        settle("rewind race", c, 1);
        trial++;
      end
    end
    $display("races: rewind race, %0d trials, the ACK reached update control %0d times before the completion, %0d while the rewind waited, %0d while it was in flight, %0d after its write",
             trial, race_classes[0], race_classes[1], race_classes[2], race_classes[3]);
    for (int index = 0; index < 4; index++) begin
      if (race_classes[index] == 0) fail("rewind race: one placement of the ACK was never reached");
    end
  endtask

  // ACK in the decide cycle of its connection's scan hit. An ACK of connection S opens 1,024
  // bytes, which S sends in one candidate from one scan hit, and that hit leaves S out of the
  // calendar. A second ACK of S reaches the port 8 to 31 cycles after the first, at both cycle
  // parities, and opens 2,048 more bytes, so that in some trials it enters the intake in the
  // cycle in which update control
  // would decide the hit. Update control must then hold the hit for that cycle, so that the ACK
  // never waits for the hit's write, and the ACK's update must put S back in the calendar within
  // 24 cycles of the port. The bench measures that for every ACK update of S
  // that inserts it, to the insertion request plus the three cycles of the calendar, beside the
  // DR-2 assertion of update control. An ACK that finds S still in the calendar inserts nothing.
  localparam int SCAN_S = 192;
  localparam int SCAN_CONNS = 24;

  int   scan_aimed = 0;
  int   scan_worst = 0;
  int   scan_inserted = 0;
  int   scan_conn = -1;
  int   scan_port = -1;
  int   scan_landed = -1;

  always @(negedge core_clk) begin
    if (core_rst_n && scan_conn >= 0) begin
      if (dut.u_update_ctl.bank_hit_valid && dut.u_update_ctl.bank_hit_conn == 9'(scan_conn)
          && dut.u_update_ctl.decide
          && ((dut.u_update_ctl.arrive_ack[0] && dut.u_update_ctl.arrive_conn[8:0] == 9'(scan_conn))
              || (dut.u_update_ctl.arrive_ack[1] && dut.u_update_ctl.arrive_conn[17:9] == 9'(scan_conn)))) begin
        scan_aimed++;
        if (dut.u_update_ctl.use_scan) begin
          fail($sformatf("scan hit and ACK: hit of conn %0d issued in the cycle its ACK entered the intake", scan_conn));
        end
      end
      if (scan_port >= 0 && cycle > scan_port && scan_landed < 0 && dut.u_update_ctl.ins_valid
          && dut.u_update_ctl.ins_conn == 9'(scan_conn) && dut.u_update_ctl.out_kind == 2'd0) begin
        scan_landed = cycle + 3;
      end
    end
  end

  task automatic run_scan_ack();
    int trial;
    $display("races: ACKs in the decide cycle of a scan hit, opening connections");
    open_range(SCAN_S, SCAN_CONNS);
    trial = 0;
    for (int round = 0; round < 2 * SCAN_CONNS; round++) begin
      int c;
      int t;
      int offset;
      offset = 8 + round % SCAN_CONNS;
      c = SCAN_S + round % SCAN_CONNS;
      while (credits != 4) @(posedge core_clk);
      t = cycle + 2 + round / SCAN_CONNS;
      scan_conn = c;
      scan_port = -1;
      scan_landed = -1;
      plan(t, 0, peer_ack(c, conn_next[c], 16'd4));
      plan(t + offset, 0, peer_ack(c, conn_next[c], 16'd12));
      while (cycle <= t + offset) @(posedge core_clk);
      scan_port = t + offset;
      wait_sent(c, serial_min(conn_end[c], conn_announced[c]), SEND_LIMIT,
                $sformatf("scan hit and ACK, second ACK %0d cycles after the first", offset));
      settle("scan hit and ACK", c, 1);
      if (scan_landed >= 0) begin
        scan_inserted++;
        if (scan_landed - scan_port > scan_worst) scan_worst = scan_landed - scan_port;
        if (scan_landed - scan_port > 24) begin
          fail($sformatf("scan hit and ACK: conn %0d reached its calendar bit %0d cycles after the port", c, scan_landed - scan_port));
        end
      end
      scan_conn = -1;
      trial++;
    end
    $display("races: scan hit and ACK, %0d trials, the hit held in its decide cycle %0d times, %0d insertions by the second ACK, calendar bit at most %0d cycles after the port",
             trial, scan_aimed, scan_inserted, scan_worst);
    if (scan_aimed == 0) fail("scan hit and ACK: no ACK entered the intake in a decide cycle of its waiting scan hit");
  endtask


  // Sends under a stream of the connection's own ACKs. Each ACK acknowledges all that was sent
  // and opens 4,096 bytes past it, and the next one follows 1 to 8 cycles later, as far as the
  // credits allow. A scan hit of the connection then mostly finds an ACK pending and is dropped,
  // and its send must ride the next update of the connection. The connection must keep sending
  // through the stream, with no two candidates more than four slots (96 cycles) apart.
  localparam int STREAM_S = 320;
  localparam int STREAM_CYCLES = 1200;
  localparam int STREAM_GAP_LIMIT = 96;

  int stream_worst = 0;

  task automatic run_stream();
    int trial;
    $display("races: ACK streams of a sending connection");
    open_range(STREAM_S, 2);
    trial = 0;
    for (int spacing = 0; spacing <= 8; spacing++) begin
      int c;
      int start;
      int next_at;
      int acks;
      c = STREAM_S + trial % 2;
      while (credits != 4) @(posedge core_clk);
      stream_conn = c;
      stream_sends = 0;
      stream_gap = 0;
      start = cycle;
      stream_last = cycle;
      next_at = cycle + 2;
      acks = 0;

      // Offer an ACK every spacing cycles, or every 1 to 8 at random for spacing 0
      while (cycle < start + STREAM_CYCLES) begin
        if (cycle + 1 >= next_at && credits - (planned - driven) >= 1) begin
          plan(cycle + 1, acks % 2, peer_ack(c, conn_next[c], 16'd16));
          acks++;
          next_at = cycle + 1 + ((spacing == 0) ? $urandom_range(1, 8) : spacing);
        end
        @(posedge core_clk);
      end
      if (cycle - stream_last > stream_gap) stream_gap = cycle - stream_last;
      stream_conn = -1;
      if (stream_gap > stream_worst) stream_worst = stream_gap;
      $display("races: stream trial %0d, conn %0d, ACK every %s cycles, %0d ACKs, %0d candidates in %0d cycles, longest gap %0d cycles",
               trial, c, (spacing == 0) ? "1 to 8" : $sformatf("%0d", spacing), acks, stream_sends, STREAM_CYCLES, stream_gap);
      if (stream_gap > STREAM_GAP_LIMIT) begin
        fail($sformatf("ACK stream: conn %0d went %0d cycles without a candidate under ACKs every %s cycles (limit %0d)",
                       c, stream_gap, (spacing == 0) ? "1 to 8" : $sformatf("%0d", spacing), STREAM_GAP_LIMIT));
      end
      plan(cycle + 2, 0, peer_ack(c, conn_next[c], 16'd16));
      settle("ACK stream", c, 1);
      trial++;
    end
    $display("races: ACK stream, %0d trials, longest gap between candidates %0d cycles (limit %0d)", trial, stream_worst,
             STREAM_GAP_LIMIT);
  endtask

  // Rewinds under a stream of the connection's own events. Connection C sends a candidate of
  // 1,024 bytes and the bench completes it short, and connection D of the same bank does the same
  // two cycles later, so that D's rewind queues behind C's. Window-update ACKs of C follow every
  // 1 to 6 cycles from the completion on. C's rewind must ride one of C's updates and leave the
  // queue within the bound below, D's must follow, and C must send again during the stream.
  localparam int CUT_C = 352;
  localparam int CUT_CONNS = 4;
  localparam int CUT_STREAM = 400;
  localparam int CUT_POP_LIMIT = 32;

  int cut_conns [2] = '{-1, -1};
  int cut_pop [2];
  int cut_worst [2] = '{0, 0};

  always @(negedge core_clk) begin
    if (core_rst_n && dut.u_update_ctl.rewind_pop) begin
      for (int k = 0; k < 2; k++) begin
        if (cut_conns[k] >= 0 && dut.u_update_ctl.rewind_conn == 9'(cut_conns[k]) && cut_pop[k] < 0) cut_pop[k] = cycle;
      end
    end
  end

  task automatic run_cut_stream();
    int trial;
    $display("races: rewinds under an event stream of their connection");
    open_range(CUT_C, CUT_CONNS);
    trial = 0;
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int bank = 0; bank < 2; bank++) begin
        int c;
        int d;
        int t;
        int next_at;
        int acks;
        int cut_at;
        logic [15:0] issued;
        logic [15:0] other_issued;
        c = CUT_C + bank;
        d = CUT_C + 2 + bank;
        while (credits != 4) @(posedge core_clk);

        // Open 1,024 bytes of C and of D, and hold both candidates
        hold_conn = c;
        hold_other = d;
        held_valid = 1'b0;
        other_valid = 1'b0;
        cut_pop = '{-1, -1};
        plan(cycle + 2, 0, peer_ack(c, conn_next[c], 16'd4));
        plan(cycle + 2, 1, peer_ack(d, conn_next[d], 16'd4));
        while (!(held_valid && other_valid) && cycle < WATCHDOG) @(posedge core_clk);
        issued = held_len / 2;
        other_issued = other_len / 2;
        hold_conn = -1;
        hold_other = -1;
        cut_conns = '{c, d};

        // Complete both short, C first
        cut_at = cycle + 4;
        short_data = {held_seq + 32'(held_len), held_len, issued, 1'b1, 9'(c)};
        short_cycle = cut_at;
        other_short_data = {other_seq + 32'(other_len), other_len, other_issued, 1'b1, 9'(d)};
        other_short_cycle = cut_at + 2;
        conn_next[c] = held_seq + 32'(issued);
        conn_next[d] = other_seq + 32'(other_issued);

        // Stream window-update ACKs of C from the completion on
        next_at = cut_at;
        acks = 0;
        while (cycle < cut_at + CUT_STREAM) begin
          if (cycle + 1 >= next_at && credits - (planned - driven) >= 1) begin
            plan(cycle + 1, acks % 2, peer_ack(c, conn_una[c], 16'd8 + 16'(acks % 2)));
            acks++;
            next_at = cycle + 1 + spacing;
          end
          @(posedge core_clk);
        end
        cut_conns = '{-1, -1};

        $display("races: cut trial %0d, conns %0d and %0d, ACK every %0d cycles, %0d ACKs, rewinds left the queue %0d and %0d cycles after the completion of C",
                 trial, c, d, spacing, acks, (cut_pop[0] < 0) ? -1 : cut_pop[0] - cut_at,
                 (cut_pop[1] < 0) ? -1 : cut_pop[1] - cut_at);
        if (cut_pop[0] < 0 || cut_pop[0] - cut_at > CUT_POP_LIMIT) begin
          fail($sformatf("rewind stream: head rewind of conn %0d left the queue %0d cycles after its completion under ACKs every %0d cycles (limit %0d)",
                         c, (cut_pop[0] < 0) ? CUT_STREAM : cut_pop[0] - cut_at, spacing, CUT_POP_LIMIT));
        end
        if (cut_pop[1] < 0 || cut_pop[1] - cut_at > CUT_POP_LIMIT + 2) begin
          fail($sformatf("rewind stream: rewind of conn %0d behind the head left the queue %0d cycles after the head's completion (limit %0d)",
                         d, (cut_pop[1] < 0) ? CUT_STREAM : cut_pop[1] - cut_at, CUT_POP_LIMIT + 2));
        end
        for (int k = 0; k < 2; k++) begin
          if (cut_pop[k] >= 0 && cut_pop[k] - cut_at > cut_worst[k]) cut_worst[k] = cut_pop[k] - cut_at;
        end
        if (conn_next[c] == held_seq + 32'(issued)) begin
          fail($sformatf("rewind stream: conn %0d sent nothing in the %0d cycles of the stream after its rewind", c, CUT_STREAM));
        end

        // Take the windows back to what was sent
        settle("rewind stream", c, 1);
        while (credits != 4) @(posedge core_clk);
        plan(cycle + 2, 0, peer_ack(c, conn_next[c], 16'd0));
        plan(cycle + 2, 1, peer_ack(d, conn_next[d], 16'd0));
        settle("rewind stream", CUT_C, CUT_CONNS);
        trial++;
      end
    end
    $display("races: rewind stream, %0d trials, head rewind out at most %0d cycles after its completion, the one behind it at most %0d (limits %0d and %0d)",
             trial, cut_worst[0], cut_worst[1], CUT_POP_LIMIT, CUT_POP_LIMIT + 2);
  endtask

  initial begin
    int phase_errors;
    int passed;
    int failed;
    void'($value$plusargs("phase=%s", phase));
    passed = 0;
    failed = 0;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (credits != 4) @(posedge core_clk);
    $display("races: slice %0d out of reset and swept at cycle %0d", SLICE, cycle);

    if (phase == "all" || phase == "follower") begin
      phase_errors = errors;
      run_follower();
      if (errors == phase_errors) passed++;
      else failed++;
      $display("races: follower link %s", (errors == phase_errors) ? "passed" : "FAILED");
    end
    if (phase == "all" || phase == "rewind") begin
      phase_errors = errors;
      run_rewind();
      if (errors == phase_errors) passed++;
      else failed++;
      $display("races: rewind race %s", (errors == phase_errors) ? "passed" : "FAILED");
    end
    if (phase == "all" || phase == "scan") begin
      phase_errors = errors;
      run_scan_ack();
      if (errors == phase_errors) passed++;
      else failed++;
      $display("races: scan hit and ACK %s", (errors == phase_errors) ? "passed" : "FAILED");
    end
    if (phase == "all" || phase == "stream") begin
      phase_errors = errors;
      run_stream();
      if (errors == phase_errors) passed++;
      else failed++;
      $display("races: ACK stream %s", (errors == phase_errors) ? "passed" : "FAILED");
    end
    if (phase == "all" || phase == "cut") begin
      phase_errors = errors;
      run_cut_stream();
      if (errors == phase_errors) passed++;
      else failed++;
      $display("races: rewind stream %s", (errors == phase_errors) ? "passed" : "FAILED");
    end
    $display("races: %0d candidates, %0d errors, %0d cycles", candidates, errors, cycle);
    $display("races: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
