// Window arithmetic testbench

module tb_txs_cc_window;

  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY = 5;
  localparam int REPORT_EVERY = 2000;
  localparam int SHOW_LIMIT = 10;

  typedef struct packed {
    logic [2:0]   pad;
    logic         eligible;
    logic [79:0]  cand;
    logic         cand_valid;
    logic [127:0] out_word1;
    logic [127:0] out_word0;
    logic [95:0]  cfg;
    logic [15:0]  slot_now;
    logic [31:0]  now;
    logic [95:0]  event_fields;
    logic [127:0] word1;
    logic [127:0] word0;
    logic [8:0]   conn;
    logic [1:0]   kind;
  } vector_t;

  vector_t vectors [0:MAX_VECTORS];

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [1:0]   in_kind = '0;
  logic         in_send = 1'b0;
  logic [8:0]   in_conn = '0;
  logic [127:0] in_word0 = '0;
  logic [127:0] in_word1 = '0;
  logic [95:0]  in_event = '0;
  logic [31:0]  in_now = '0;
  logic [15:0]  in_slot_now = '0;
  logic [95:0]  cfg = '0;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic [8:0]   out_conn;
  logic [127:0] out_word0;
  logic [127:0] out_word1;
  logic         out_cand_valid;
  logic [79:0]  out_cand;
  logic         out_eligible;

  txs_cc_window dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_send        (in_send),
    .in_conn        (in_conn),
    .in_word0       (in_word0),
    .in_word1       (in_word1),
    .in_event       (in_event),
    .in_now         (in_now),
    .in_slot_now    (in_slot_now),
    .cfg            (cfg),
    .out_valid      (out_valid),
    .out_kind       (out_kind),
    .out_conn       (out_conn),
    .out_word0      (out_word0),
    .out_word1      (out_word1),
    .out_cand_valid (out_cand_valid),
    .out_cand       (out_cand),
    .out_eligible   (out_eligible)
  );

  always #1 core_clk = !core_clk;

  int  vector_count;
  int  cycle;
  int  passed;
  int  failed;
  int  sent_index [$];
  int  sent_cycle [$];

  // Count cycles
  always_ff @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Compare one result with its vector
  task automatic check(input int index);
    vector_t wanted;
    bit      good;
    wanted = vectors[index];
    good = (out_kind === wanted.kind)
        && (out_conn === wanted.conn)
        && (out_word0 === wanted.out_word0)
        && (out_word1 === wanted.out_word1)
        && (out_cand_valid === wanted.cand_valid)
        && (!wanted.cand_valid || (out_cand === wanted.cand))
        && (out_eligible === wanted.eligible);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= SHOW_LIMIT) begin
        $display("arith: vector %0d (kind %0d) differs", index, wanted.kind);
        $display("  word0    got %h", out_word0);
        $display("           exp %h", wanted.out_word0);
        $display("  word1    got %h", out_word1);
        $display("           exp %h", wanted.out_word1);
        $display("  cand     got %b %h exp %b %h", out_cand_valid, out_cand, wanted.cand_valid, wanted.cand);
        $display("  eligible got %b exp %b", out_eligible, wanted.eligible);
      end
    end
    if ((passed + failed) % REPORT_EVERY == 0) begin
      $display("arith: %0d of %0d checked", passed + failed, vector_count);
    end
  endtask

  // Check each result, in order and at the fixed latency
  always @(negedge core_clk) begin
    if (core_rst_n && out_valid) begin
      if (sent_index.size() == 0) begin
        failed++;
        $display("arith: result without an input at cycle %0d", cycle);
      end else begin
        if (cycle - sent_cycle[0] != LATENCY) begin
          failed++;
          $display("arith: vector %0d took %0d cycles", sent_index[0], cycle - sent_cycle[0]);
        end
        check(sent_index[0]);
        void'(sent_index.pop_front());
        void'(sent_cycle.pop_front());
      end
    end
    if (core_rst_n && !out_valid && out_cand_valid) begin
      failed++;
      $display("arith: candidate without a result at cycle %0d", cycle);
    end
  end

  // Drive one vector at the falling edge
  task automatic drive(input int index);
    vector_t stimulus;
    stimulus = vectors[index];
    @(negedge core_clk);
    in_valid = 1'b1;
    in_kind = stimulus.kind;
    in_send = stimulus.kind == 2'd2;
    in_conn = stimulus.conn;
    in_word0 = stimulus.word0;
    in_word1 = stimulus.word1;
    in_event = stimulus.event_fields;
    in_now = stimulus.now;
    in_slot_now = stimulus.slot_now;
    cfg = stimulus.cfg;
    sent_index.push_back(index);
    sent_cycle.push_back(cycle);
  endtask

  // Scramble the inputs of an idle cycle
  task automatic idle(input int index);
    @(negedge core_clk);
    in_valid = 1'b0;
    in_kind = 2'(index);
    in_send = index[0];
    in_word0 = ~in_word0;
    in_word1 = {in_word1[63:0], in_word1[127:64]};
    in_event = ~in_event;
    cfg = ~cfg;
  endtask

  // Hold the inputs idle for a number of cycles
  task automatic rest(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      idle(count);
    end
  endtask

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith_vectors.hex";
    end
    $readmemh(path, vectors);
    vector_count = int'(vectors[0][31:0]);
    if ((vector_count <= 0) || (vector_count > MAX_VECTORS)) begin
      $fatal(1, "arith: no vectors in %s", path);
    end
    $display("arith: %0d vectors from %s", vector_count, path);

    passed = 0;
    failed = 0;
    rest(4);
    core_rst_n = 1'b1;
    rest(1);

    // Run back to back, with an idle cycle now and then
    for (int index = 1; index <= vector_count; index++) begin
      drive(index);
      if ((index % 7 == 0) || (index % 11 == 0)) begin
        idle(index);
      end
    end
    rest(LATENCY + 2);

    // Drop the updates in flight by a reset, then run a few again
    for (int index = 1; index <= 3; index++) begin
      drive(index);
    end
    idle(0);
    core_rst_n = 1'b0;
    sent_index.delete();
    sent_cycle.delete();
    rest(2);
    core_rst_n = 1'b1;
    for (int index = 1; index <= 3; index++) begin
      drive(index);
    end
    rest(LATENCY + 2);

    if (sent_index.size() != 0) begin
      failed += sent_index.size();
      $display("arith: %0d results missing", sent_index.size());
    end
    $display("arith: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "arith: window arithmetic differs from the reference model");
    end
    $finish;
  end

endmodule
