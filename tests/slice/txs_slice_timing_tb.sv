// Slice bench for update order and timing

`timescale 1ns / 1ps

module txs_slice_timing_tb;

  localparam logic [2:0] SLICE    = 3'd5;
  localparam int         CONNS    = 512;
  localparam int         BURST    = 1000;
  localparam int         WATCHDOG = 20000;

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

  // Register defaults except INIT_CWND 0xFFFF and BURST 1000, so that only the peer window and
  // the data end bound a connection. mss_u2 is 2 * ceil(1460 / 64).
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
  function automatic logic [96:0] ack_event(input int c, input logic [31:0] ack, input logic [15:0] rwnd);
    return {1'b0, 8'd0, rwnd, 24'd0, ack, 2'b00, 1'b0, 1'b0, 9'(c), SLICE};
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
  int          seed;
  logic        trace;
  logic [31:0] rng_state;
  int          credits;
  int          cands_queued;
  int          last_activity;
  int          pulses [$];
  int          credit_cycles [$];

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

  // What each connection may send, and its candidate outstanding at the bench
  logic        conn_open    [CONNS];
  logic [31:0] conn_isn     [CONNS];
  logic [31:0] conn_end     [CONNS];
  logic [31:0] conn_edge    [CONNS];
  logic [31:0] conn_next    [CONNS];
  logic        conn_hold    [CONNS];
  logic        conn_out     [CONNS];
  logic [73:0] conn_cmpl    [CONNS];
  int          conn_cands   [CONNS];
  logic [15:0] conn_len     [CONNS];

  // Lane words and completions planned for exact cycles, and a stream sent as credits allow
  logic [96:0] plan_lane0 [int];
  logic [96:0] plan_lane1 [int];
  logic [73:0] plan_cmpl  [int];
  logic [96:0] stream     [$];
  int          last_plan;

  function automatic void send_at(input int at, input int lane, input logic [96:0] word);
    if (at <= cycle) fail($sformatf("bench planned a lane word for cycle %0d in the past", at));
    if (lane == 0) plan_lane0[at] = word;
    else plan_lane1[at] = word;
    if (at > last_plan) last_plan = at;
  endfunction

  function automatic void complete_at(input int at, input logic [73:0] data);
    if (at <= cycle) fail($sformatf("bench planned a completion for cycle %0d in the past", at));
    while (plan_cmpl.exists(at)) at++;
    plan_cmpl[at] = data;
    if (at > last_plan) last_plan = at;
  endfunction

  initial begin
    cycle = 0;
    errors = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;
    trace = $test$plusargs("trace");
    credits = 0;
    cands_queued = 0;
    last_activity = 0;
    last_plan = 0;
    for (int c = 0; c < CONNS; c++) begin
      conn_open[c] = 1'b0;
      conn_isn[c] = '0;
      conn_end[c] = '0;
      conn_edge[c] = '0;
      conn_next[c] = '0;
      conn_hold[c] = 1'b0;
      conn_out[c] = 1'b0;
      conn_cmpl[c] = '0;
      conn_cands[c] = 0;
      conn_len[c] = '0;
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
    lane0_valid = 1'b0;
    lane0_event = '0;
    lane1_valid = 1'b0;
    lane1_event = '0;
    if (plan_lane0.exists(cycle)) begin
      lane0_valid = 1'b1;
      lane0_event = plan_lane0[cycle];
      plan_lane0.delete(cycle);
    end
    if (plan_lane1.exists(cycle)) begin
      lane1_valid = 1'b1;
      lane1_event = plan_lane1[cycle];
      plan_lane1.delete(cycle);
    end
    if (!lane0_valid && credits > 0 && stream.size() > 0) begin
      lane0_valid = 1'b1;
      lane0_event = stream.pop_front();
    end
    credits = credits - int'(lane0_valid) - int'(lane1_valid);
    if (credits < 0) fail("bench sent an event without a credit");
    if (lane0_valid || lane1_valid) last_activity = cycle;
    if (trace && lane0_valid) $display("cycle %0d: lane 0 %h", cycle, lane0_event);
    if (trace && lane1_valid) $display("cycle %0d: lane 1 %h", cycle, lane1_event);

    cand_grant = cands_queued > 0;
    if (cand_grant) cands_queued--;

    cmpl_valid = 1'b0;
    cmpl_data = '0;
    if (plan_cmpl.exists(cycle)) begin
      cmpl_valid = 1'b1;
      cmpl_data = plan_cmpl[cycle];
      if (trace) $display("cycle %0d: completion %h", cycle, cmpl_data);
      plan_cmpl.delete(cycle);
      conn_out[int'(cmpl_data[8:0])] = 1'b0;
    end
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
      credits = credits + int'(credit[0]) + int'(credit[1]);
      if (credit != 2'b00) credit_cycles.push_back(cycle);
      if (credits > 4) fail($sformatf("%0d credits returned", credits));
      if (update_pulse) begin
        pulses.push_back(cycle);
        if (trace) $display("cycle %0d: update", cycle);
        last_activity = cycle;
      end
      if (cand_push) begin
        cands_queued++;
        last_activity = cycle;
      end
      if (cand_valid) check_candidate(cand_data);
      else if (cand_data != '0) fail("cand_data is not zero without cand_valid");
    end
  end

  // Check a candidate against its connection and complete it, now or when released
  function automatic void check_candidate(input logic [91:0] d);
    int c;
    logic [15:0] len;
    logic [31:0] seq;
    logic [31:0] stop;
    c = int'(d[11:3]);
    len = d[27:12];
    seq = d[59:28];
    stop = seq + 32'(len);
    if (trace) $display("cycle %0d: candidate conn %0d seq %h len %0d edge %h", cycle, c, seq, len, d[91:60]);
    if (d[2:0] != SLICE) begin
      fail($sformatf("candidate of another slice %h", d[11:0]));
      return;
    end
    if (!conn_open[c]) fail($sformatf("candidate of closed connection %0d", c));
    if (conn_out[c]) fail($sformatf("conn %0d: second candidate while one is outstanding", c));
    if (seq != conn_next[c]) fail($sformatf("conn %0d: candidate at %h, expected %h", c, seq, conn_next[c]));
    if (len == 16'd0 || len > 16'(BURST)) fail($sformatf("conn %0d: candidate of %0d bytes", c, len));
    if (serial_after(stop, conn_end[c])) fail($sformatf("conn %0d: candidate ends at %h past the data end %h", c, stop, conn_end[c]));
    if (serial_after(stop, conn_edge[c])) fail($sformatf("conn %0d: candidate ends at %h past the edge %h", c, stop, conn_edge[c]));
    conn_next[c] = stop;
    conn_out[c] = 1'b1;
    conn_cands[c]++;
    conn_len[c] = len;
    conn_cmpl[c] = {stop, len, len, 1'b0, 9'(c)};
    if (!conn_hold[c]) complete_at(cycle + 3, conn_cmpl[c]);
  endfunction

  // Return a held completion and let later ones go back at once
  function automatic void release_conn(input int c, input int at);
    conn_hold[c] = 1'b0;
    if (conn_out[c]) complete_at(at, conn_cmpl[c]);
  endfunction

  // Wait for every planned word and credit, then for the slice to fall quiet
  task automatic settle(input string what);
    int waited;
    waited = 0;
    while ((stream.size() != 0 || cycle <= last_plan || credits != 4 || cands_queued != 0 ||
            cycle - last_activity < 40) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 3000) fail($sformatf("%s: slice did not fall quiet", what));
  endtask

  function automatic int pulses_between(input int first, input int last);
    int count;
    count = 0;
    foreach (pulses[i]) if (pulses[i] >= first && pulses[i] <= last) count++;
    return count;
  endfunction

  function automatic int first_pulse_from(input int first);
    foreach (pulses[i]) if (pulses[i] >= first) return pulses[i];
    return -1;
  endfunction

  task automatic wait_for(input int at);
    while (cycle < at) @(posedge core_clk);
  endtask

  // Open a connection with a window of 16 KiB and some data behind it
  function automatic void open_conn(input int c, input int bytes, input logic hold);
    logic [31:0] isn;
    isn = 32'(random_range(0, 32'h3FFF_FFFF)) * 4 + 32'hA000_0000;
    conn_open[c] = 1'b1;
    conn_isn[c] = isn;
    conn_next[c] = isn;
    conn_edge[c] = isn + 32'd16384;
    conn_end[c] = isn + 32'(bytes);
    conn_hold[c] = hold;
    conn_cands[c] = 0;
    stream.push_back(doorbell(c, 4'd1, isn, 16'd64));
    stream.push_back(doorbell(c, 4'd0, conn_end[c], 16'd0));
  endfunction

  function automatic void check_sent(input string what, input int c);
    if (conn_open[c] && conn_next[c] != serial_min(conn_end[c], conn_edge[c])) begin
      fail($sformatf("%s: conn %0d stopped at %h, data end %h, edge %h", what, c, conn_next[c], conn_end[c], conn_edge[c]));
    end
  endfunction

  // Decide cycles of bank 0 have this parity of the bench cycle
  int bank0_parity;

  function automatic logic decides(input int bank, input int at);
    return ((at % 2) == bank0_parity) ^ (bank != 0);
  endfunction

  // A lone ACK of a closed connection into the idle slice is pending from the second cycle after
  // its port cycle and issues at the first decide cycle of its bank (Update control), so its
  // update_pulse comes 3 or 4 cycles after the port, and its credit in the cycle after the
  // decision (Intake), which is the cycle of the pulse.
  task automatic find_parity();
    int port;
    int pulse;
    int parity [2];
    for (int bank = 0; bank < 2; bank++) begin
      settle("parity");
      port = cycle + 2;
      send_at(port, 0, ack_event(10 + bank, 32'd0, 16'd0));
      wait_for(port + 30);
      pulse = first_pulse_from(port);
      if (pulse != port + 3 && pulse != port + 4) fail($sformatf("parity: lone ACK of bank %0d at %0d updated at %0d", bank, port, pulse));
      if (pulses_between(port, port + 30) != 1) fail($sformatf("parity: %0d updates for one ACK", pulses_between(port, port + 30)));
      if (credit_cycles.size() == 0 || credit_cycles[$] != pulse) fail($sformatf("parity: credit of the ACK not returned in cycle %0d", pulse));
      parity[bank] = (pulse - 1) % 2;
    end
    bank0_parity = parity[0];
    // The banks decide in alternate cycles
    if (parity[0] == parity[1]) fail("parity: both banks decide on the same parity");
    $display("timing: bank 0 decides on cycles of parity %0d", bank0_parity);
  endtask

  // Four ACKs of closed connections A, B, C and D of one bank enter in two cycles, A and B in a
  // decide cycle a of the bank. The pending events are served in deadline order, the larger age
  // first and the older entry in a tie (Update control), so they issue at a+2, a+4, a+6 and a+8,
  // and the pulses come one cycle later. Second ACKs of C and D enter at a+8, C's while its update
  // is in the early stage and D's in D's decide cycle, so both merge (Intake) and make no update
  // of their own. D takes entry 2, since lane 1 takes the highest free entry.
  task automatic deadline_order(input int bank);
    int port;
    int c [4];
    string name;
    name = $sformatf("deadline order, bank %0d", bank);
    for (int k = 0; k < 4; k++) c[k] = 20 + 2 * k + bank;
    settle(name);
    port = cycle + 2;
    if (!decides(bank, port + 1)) port++;
    send_at(port, 0, ack_event(c[0], 32'd0, 16'd0));
    send_at(port, 1, ack_event(c[1], 32'd0, 16'd0));
    send_at(port + 1, 0, ack_event(c[2], 32'd0, 16'd0));
    send_at(port + 1, 1, ack_event(c[3], 32'd0, 16'd0));
    send_at(port + 8, 0, ack_event(c[2], 32'd0, 16'd0));
    send_at(port + 8, 1, ack_event(c[3], 32'd0, 16'd0));
    wait_for(port + 60);
    for (int k = 0; k < 4; k++) begin
      if (pulses_between(port + 4 + 2 * k, port + 4 + 2 * k) != 1) fail($sformatf("%s: no update in cycle %0d", name, port + 4 + 2 * k));
    end
    if (pulses_between(port, port + 60) != 4) fail($sformatf("%s: %0d updates for six ACKs, expected 4", name, pulses_between(port, port + 60)));
  endtask

  // Each connection keeps at most one candidate outstanding (Candidate queue, Calendar and slot
  // scan), so while its completion is held back no second candidate may come, although it stays
  // eligible and in the calendar.
  task automatic one_outstanding();
    for (int c = 96; c < 104; c++) open_conn(c, 3 * BURST, 1'b1);
    settle("held completions");
    wait_for(cycle + 300);
    for (int c = 96; c < 104; c++) begin
      if (conn_cands[c] != 1) fail($sformatf("held completions: conn %0d made %0d candidates, expected 1", c, conn_cands[c]));
      release_conn(c, cycle + 2 + c - 96);
    end
    settle("held completions released");
    for (int c = 96; c < 104; c++) check_sent("held completions", c);
  endtask

  // Connection X has its first candidate held, so it waits in the calendar. An ACK of X makes
  // update U, which is planned to be pending in a decide cycle of its bank and so has its pulse
  // in cycle R, three cycles after its port cycle. The completion goes back in cycle R, so the
  // scan finds X while U is in flight, and U blocks the hit up to its write in decide cycle R+9
  // (Update control). Events of X enter in that decide cycle, and the hit is held for their ACK:
  //   0, 1  a lone ACK on lane 0 or 1, issued at once with the send riding it (source 8)
  //   2     an ACK pair, whose leader carries the send and the follower joins it
  //   3     an ACK and an append, the append a follower that issues after the ACK's write
  //   4     an append and an ACK, the ACK a follower that joins the append's update
  // Only these updates follow U, and the first makes X's second candidate.
  task automatic freed_hit(input int x, input int variant);
    int port;
    int update;
    int expected;
    logic [96:0] ack;
    logic [96:0] append;
    string name;
    string how [5];
    how = '{"lane 0", "lane 1", "ACK pair", "ACK and append", "append and ACK"};
    name = $sformatf("hit freed by a write, conn %0d, %s", x, how[variant]);
    open_conn(x, 4 * BURST, 1'b1);
    settle(name);
    if (conn_cands[x] != 1) fail($sformatf("%s: %0d candidates before the ACKs", name, conn_cands[x]));
    port = cycle + 2;
    if (!decides(x % 2, port + 2)) port++;
    update = port + 3;
    ack = ack_event(x, conn_isn[x], 16'd64);
    send_at(port, 0, ack);
    complete_at(update, conn_cmpl[x]);
    if (variant >= 3) begin
      conn_end[x] = conn_end[x] + 32'(BURST);
      append = doorbell(x, 4'd0, conn_end[x], 16'd0);
    end
    case (variant)
      0: send_at(update + 8, 0, ack);
      1: send_at(update + 8, 1, ack);
      2: begin send_at(update + 8, 0, ack); send_at(update + 8, 1, ack); end
      3: begin send_at(update + 8, 0, ack); send_at(update + 8, 1, append); end
      default: begin send_at(update + 8, 0, append); send_at(update + 8, 1, ack); end
    endcase
    expected = variant == 3 ? 2 : 1;
    wait_for(update + 50);
    if (first_pulse_from(port) != update) fail($sformatf("%s: first ACK updated at %0d, expected %0d", name, first_pulse_from(port), update));
    if (pulses_between(update + 1, update + 50) != expected) begin
      fail($sformatf("%s: %0d updates after the first ACK, expected %0d", name, pulses_between(update + 1, update + 50), expected));
    end
    if (conn_cands[x] != 2) fail($sformatf("%s: %0d candidates, expected 2", name, conn_cands[x]));
    release_conn(x, cycle + 2);
    settle(name);
    check_sent(name, x);
  endtask

  // As above, but a close of X waits behind U instead of a second ACK. The hit of X is dropped
  // for the pending close and its send is owed to the close, whose update leaves out the send
  // (Scan hit), and a close stops new descriptors (Doorbells), so X makes no second candidate.
  task automatic close_owed(input int x);
    int port;
    int update;
    string name;
    name = $sformatf("close behind a dropped hit, conn %0d", x);
    open_conn(x, 4 * BURST, 1'b1);
    settle(name);
    port = cycle + 2;
    if (!decides(x % 2, port + 2)) port++;
    update = port + 3;
    send_at(port, 0, ack_event(x, conn_isn[x], 16'd64));
    complete_at(update, conn_cmpl[x]);
    send_at(update + 2, 0, doorbell(x, 4'd2, 32'd0, 16'd0));
    wait_for(update + 2);
    if (first_pulse_from(port) != update) fail($sformatf("%s: ACK updated at %0d, expected %0d", name, first_pulse_from(port), update));
    conn_open[x] = 1'b0;
    conn_hold[x] = 1'b0;
    settle(name);
    if (conn_cands[x] != 1) fail($sformatf("%s: %0d candidates, expected 1", name, conn_cands[x]));
  endtask

  task automatic run();
    int first_bank;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    first_bank = seed % 2;
    $display("timing: seed %0d, slice %0d out of reset, BURST %0d", seed, SLICE, BURST);

    find_parity();

    $display("timing: deadline order");
    deadline_order(first_bank);
    deadline_order(1 - first_bank);

    $display("timing: completions held back");
    one_outstanding();

    $display("timing: ACKs in the decide cycle of a hit freed by a write");
    for (int variant = 0; variant < 5; variant++) begin
      freed_hit(40 + 2 * variant + first_bank, variant);
      freed_hit(41 + 2 * variant - first_bank, variant);
    end

    $display("timing: close behind a dropped hit");
    close_owed(60 + first_bank);
    close_owed(61 - first_bank);

    $display("timing: %0d updates, %0d errors", pulses.size(), errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial run();

endmodule
