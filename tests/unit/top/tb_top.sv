// Top-level smoke test

`timescale 1ps / 1ps

module tb_top;

  localparam int CORE_HALF = 533;
  localparam int NUM_SLICES = 6;

  logic         core_clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [2*NUM_SLICES-1:0] scan_in = '0;
  logic [2*NUM_SLICES-1:0] scan_out;

  logic         ack0_valid = 1'b0;
  logic         ack0_ready;
  logic [95:0]  ack0_data = '0;
  logic         ack1_valid = 1'b0;
  logic         ack1_ready;
  logic [95:0]  ack1_data = '0;
  logic         db_valid = 1'b0;
  logic         db_ready;
  logic [63:0]  db_data = '0;
  logic         desc_valid;
  logic         desc_ready = 1'b1;
  logic [127:0] desc_data;

  logic         awvalid = 1'b0;
  logic         awready;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [11:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  shuffle_txs u_dut (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ack0_valid     (ack0_valid),
    .ack0_ready     (ack0_ready),
    .ack0_data      (ack0_data),
    .ack1_valid     (ack1_valid),
    .ack1_ready     (ack1_ready),
    .ack1_data      (ack1_data),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp)
  );

  // Both clocks rise together at every other core edge
  always #(CORE_HALF) core_clk = !core_clk;
  always #(2 * CORE_HALF) ctl_clk = !ctl_clk;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // Window edges announced by the accepted ACKs of the sweep connections
  localparam int SWEEP_CONNS = 8;
  int          sweep_index [int];
  longint      sweep_time [SWEEP_CONNS][$];
  logic [31:0] sweep_edge [SWEEP_CONNS][$];
  int          sweep_checked = 0;

  function automatic void log_ack(input logic [95:0] word, input longint at);
    int conn;
    conn = int'(word[11:0]);
    if (sweep_index.exists(conn)) begin
      sweep_time[sweep_index[conn]].push_back(at);
      sweep_edge[sweep_index[conn]].push_back(word[47:16] + {8'd0, word[87:72], 8'd0});
    end
  endfunction

  // Highest edge that a descriptor first shown at edge shown may reach
  // ACKs accepted 8 or more edges before it are settled, and any newer one may apply.
  function automatic logic [31:0] sweep_bound(input int index, input longint shown);
    logic [31:0] bound;
    bound = sweep_edge[index][0];
    for (int k = 1; k < sweep_edge[index].size(); k++) begin
      if (sweep_time[index][k] <= shown - 8) begin
        bound = sweep_edge[index][k];
      end
    end
    for (int k = 1; k < sweep_edge[index].size(); k++) begin
      if (sweep_time[index][k] > shown - 8 && sweep_time[index][k] <= shown && sweep_edge[index][k] - bound < 32'h8000_0000) begin
        bound = sweep_edge[index][k];
      end
    end
    return bound;
  endfunction

  // Stream drivers
  logic [95:0] ack_queue [$];
  logic [63:0] db_queue [$];
  int          acks_sent = 0;
  int          doorbells_sent = 0;
  longint      cycle = 0;
  longint      ack_accept_cycle [int];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (ack0_valid && ack0_ready) begin
      acks_sent++;
      ack_accept_cycle[int'(ack0_data[11:0])] = cycle;
      log_ack(ack0_data, cycle);
    end
    if (db_valid && db_ready) begin
      doorbells_sent++;
    end
    if (!ack0_valid || ack0_ready) begin
      if (ack_queue.size() > 0) begin
        ack0_valid <= 1'b1;
        ack0_data  <= ack_queue.pop_front();
      end
      else begin
        ack0_valid <= 1'b0;
      end
    end
    if (!db_valid || db_ready) begin
      if (db_queue.size() > 0) begin
        db_valid <= 1'b1;
        db_data  <= db_queue.pop_front();
      end
      else begin
        db_valid <= 1'b0;
      end
    end
  end

  function automatic logic [95:0] ack_word(input int conn, input logic [31:0] ack, input logic [15:0] rwnd);
    return {8'd0, rwnd, 24'd0, ack, 4'd0, 12'(conn)};
  endfunction

  function automatic logic [63:0] doorbell_word(input int conn, input int op, input logic [31:0] value,
                                                input logic [15:0] rwnd);
    return {rwnd, value, 4'(op), 12'(conn)};
  endfunction

  // Descriptor checker
  logic [31:0] next_seq [int];
  longint      bytes [int];
  int          descs_seen = 0;
  int          ready_mode = 0;
  logic [3:0]  next_index = 4'd0;
  longint      first_valid_cycle = -1;
  logic [31:0] limit_edge [int];

  always @(posedge core_clk) begin
    if (desc_valid && first_valid_cycle < 0) begin
      first_valid_cycle = cycle;
    end
    if (desc_valid && desc_ready) begin
      int          conn;
      logic [31:0] seq;
      logic [15:0] len;
      logic [31:0] edge_value;
      conn       = int'(desc_data[11:0]);
      len        = desc_data[31:16];
      seq        = desc_data[63:32];
      edge_value = desc_data[95:64];
      descs_seen++;
      check(desc_data[15:12] == next_index, $sformatf("descriptor index %0d, expected %0d", desc_data[15:12], next_index));
      next_index = next_index + 4'd1;
      check(next_seq.exists(conn) && seq == next_seq[conn],
            $sformatf("connection %0d sends seq %0d out of order", conn, seq));
      check(len != 16'd0 && len <= 16'd4096, $sformatf("connection %0d length %0d", conn, len));
      check(edge_value - seq >= 32'(len) && !(edge_value - seq >= 32'h8000_0000),
            $sformatf("connection %0d reaches past its edge", conn));
      if (limit_edge.exists(conn) && ack_accept_cycle.exists(conn) && first_valid_cycle >= ack_accept_cycle[conn] + 8) begin
        check(limit_edge[conn] - (seq + 32'(len)) < 32'h8000_0000,
              $sformatf("connection %0d passes the edge of an ACK %0d cycles old", conn, first_valid_cycle - ack_accept_cycle[conn]));
      end
      if (sweep_index.exists(conn)) begin
        logic [31:0] bound;
        bound = sweep_bound(sweep_index[conn], first_valid_cycle - 1);
        check(bound - (seq + 32'(len)) < 32'h8000_0000,
              $sformatf("connection %0d ends at %h past %h, the newest edge 8 cycles before it rose", conn, seq + 32'(len), bound));
        sweep_checked++;
      end
      next_seq[conn] = seq + 32'(len);
      bytes[conn]    = bytes.exists(conn) ? bytes[conn] + longint'(len) : longint'(len);
    end
    if (desc_valid && desc_ready || !desc_valid) begin
      first_valid_cycle = -1;
    end
    if (ready_mode == 1) begin
      desc_ready <= ($urandom_range(0, 1) == 1);
    end
    else if (ready_mode == 2) begin
      desc_ready <= 1'b0;
    end
    else begin
      desc_ready <= 1'b1;
    end
  end

  // Count where the distributor's window probe finds its ACKs
  int probes = 0;
  int stage_hits = 0;
  int lane_hits = 0;
  int queue_hits = 0;
  int spine_hits = 0;

  always @(posedge core_clk) begin
    if (u_dut.u_distributor.probe_valid) begin
      logic on_spine;
      probes++;
      on_spine = 1'b0;
      for (int k = 0; k < 5; k++) begin
        on_spine = on_spine || |u_dut.u_distributor.spine_match[k];
      end
      stage_hits += int'(|u_dut.u_distributor.stage_match);
      lane_hits  += int'(|u_dut.u_distributor.lane_match);
      queue_hits += int'(|u_dut.u_distributor.queue_match);
      spine_hits += int'(on_spine);
    end
  end

  // AXI4-Lite accesses, driven and sampled at the falling edge of ctl_clk
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    @(negedge ctl_clk);
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = value;
    wstrb   = strobe;
    bready  = 1'b1;
    address_done = 1'b0;
    data_done    = 1'b0;
    while (!address_done || !data_done || !bvalid) begin
      address_done = address_done || awready;
      data_done    = data_done || wready;
      @(negedge ctl_clk);
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end
    end
    check(bresp == 2'b00, "write response is OKAY");
    @(negedge ctl_clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge ctl_clk);
    arvalid = 1'b1;
    araddr  = address;
    rready  = 1'b1;
    while (!arready) begin
      @(negedge ctl_clk);
    end
    @(negedge ctl_clk);
    arvalid = 1'b0;
    while (!rvalid) begin
      @(negedge ctl_clk);
    end
    value = rdata;
    @(negedge ctl_clk);
    rready = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_quiet;
    int idle;
    idle = 0;
    while (idle < 200) begin
      @(posedge core_clk);
      idle = (desc_valid || ack_queue.size() > 0 || db_queue.size() > 0) ? 0 : idle + 1;
    end
  endtask

  logic [31:0] value;
  int          conns [4] = '{9, 10, 19, 36};

  initial begin
    $display("tb_top: reset");
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;

    $display("tb_top: registers");
    axi_read(12'h000, value);
    check(value == 32'h5458_5331, $sformatf("ID reads %h", value));
    do begin
      axi_read(12'h004, value);
    end while (value[0] == 1'b0 && cycle < 2000);
    check(value[0] == 1'b1, "core_ready rises after the sweep");
    check(value[11:8] == 4'(NUM_SLICES), $sformatf("STATUS slice count %0d", value[11:8]));
    check(ack0_ready && ack1_ready && db_ready, "ready outputs high after the sweep");
    axi_write(12'h028, 32'd4096, 4'hF);
    axi_write(12'h008, 32'd1, 4'hF);
    axi_read(12'h00C, value);
    check(value == 32'd1, $sformatf("COMMITS reads %0d", value));
    axi_write(12'h010, 32'h1234_5678, 4'b0001);
    axi_read(12'h010, value);
    check(value == 32'h578, $sformatf("MSS after a byte write reads %h", value));
    axi_write(12'h010, 32'd1460, 4'hF);
    axi_read(12'h030, value);
    check(value == 32'd0, "unused address reads 0");
    axi_write(12'h000, 32'hFFFF_FFFF, 4'hF);
    axi_read(12'h000, value);
    check(value == 32'h5458_5331, "ID ignores writes");

    $display("tb_top: open four connections and queue 20000 bytes each");
    foreach (conns[k]) begin
      logic [31:0] isn;
      isn = 32'(1000 * (k + 1));
      db_queue.push_back(doorbell_word(conns[k], 1, isn, 16'd256));
      db_queue.push_back(doorbell_word(conns[k], 0, isn + 32'd20000, 16'd0));
      next_seq[conns[k]] = isn;
    end
    wait_quiet();
    foreach (conns[k]) begin
      check(bytes.exists(conns[k]) && bytes[conns[k]] == 14592,
            $sformatf("connection %0d sent %0d bytes of its initial window", conns[k], bytes.exists(conns[k]) ? bytes[conns[k]] : 0));
    end

    $display("tb_top: acknowledge the first window with desc_ready toggling");
    ready_mode = 1;
    foreach (conns[k]) begin
      ack_queue.push_back(ack_word(conns[k], 32'(1000 * (k + 1)) + 32'd14592, 16'd256));
    end
    wait_quiet();
    foreach (conns[k]) begin
      check(bytes[conns[k]] == 20000, $sformatf("connection %0d sent %0d bytes in all", conns[k], bytes[conns[k]]));
    end
    ready_mode = 0;

    $display("tb_top: shrink a window while candidates are in flight");
    next_seq[50] = 32'd500000;
    db_queue.push_back(doorbell_word(50, 1, 32'd500000, 16'd256));
    db_queue.push_back(doorbell_word(50, 0, 32'd520000, 16'd0));
    wait_cycles(12);
    limit_edge[50] = 32'd500000 + 32'd1024;
    ack_queue.push_back(ack_word(50, 32'd500000, 16'd4));
    wait_quiet();
    check(bytes.exists(50) && bytes[50] <= 14592, $sformatf("connection 50 sent %0d bytes", bytes.exists(50) ? bytes[50] : 0));
    check(next_seq[50] - 32'd500000 >= 32'd1024, "connection 50 filled its shrunken window");

    $display("tb_top: shrink a window while its candidate waits in the skid buffer");
    ready_mode = 2;
    wait_cycles(4);
    for (int k = 3; k >= 0; k--) begin
      next_seq[66 + k] = 32'(700000 + 100000 * k);
      db_queue.push_back(doorbell_word(66 + k, 1, next_seq[66 + k], 16'd256));
      db_queue.push_back(doorbell_word(66 + k, 0, next_seq[66 + k] + 32'd20000, 16'd0));
      if (k == 1) begin
        wait_cycles(40);
      end
    end
    wait_cycles(80);
    check(desc_valid, "descriptors wait while desc_ready is low");
    limit_edge[66] = 32'd700000 + 32'd1024;
    ack_queue.push_back(ack_word(66, 32'd700000, 16'd4));
    wait_cycles(20);
    ready_mode = 0;
    wait_quiet();
    check(bytes.exists(66) && bytes[66] == 1024, $sformatf("connection 66 sent %0d bytes against its shrunken window",
          bytes.exists(66) ? bytes[66] : 0));

    $display("tb_top: sweep window edges on one slice while its ACKs queue in the distributor");
    foreach (sweep_edge[k]) begin
      int          conn;
      logic [31:0] isn;
      conn = 8 * (40 + k) + 3;
      isn  = 32'(3000000 + 1000000 * k);
      sweep_index[conn] = k;
      sweep_time[k].push_back(0);
      sweep_edge[k].push_back(isn + 32'd16384);
      next_seq[conn] = isn;
      db_queue.push_back(doorbell_word(conn, 1, isn, 16'd64));
      db_queue.push_back(doorbell_word(conn, 0, isn + 32'd400000, 16'd0));
    end
    wait_cycles(60);
    for (int step = 0; step < 4000; step++) begin
      @(posedge core_clk);
      ready_mode = (step >= 2000) ? 1 : 0;
      if (ack_queue.size() < 2 && $urandom_range(0, 9) < 7) begin
        int conn;
        conn = 8 * (40 + $urandom_range(0, SWEEP_CONNS - 1)) + 3;
        ack_queue.push_back(ack_word(conn, next_seq[conn], ($urandom_range(0, 9) == 0) ? 16'($urandom_range(0, 4)) : 16'd24));
      end
    end
    ready_mode = 0;
    wait_quiet();
    $display("tb_top: %0d sweep descriptors checked, %0d probes: staging %0d, lanes %0d, queue %0d, spine %0d",
             sweep_checked, probes, stage_hits, lane_hits, queue_hits, spine_hits);
    check(sweep_checked > 200, $sformatf("only %0d sweep descriptors", sweep_checked));
    check(stage_hits > 0 && lane_hits > 0 && queue_hits > 0 && spine_hits > 0, "the probe finds ACKs in every place");

    $display("tb_top: drop events of the absent slices");
    ack_queue.push_back(ack_word(6, 32'd1000, 16'd256));
    ack_queue.push_back(ack_word(15, 32'd1000, 16'd256));
    db_queue.push_back(doorbell_word(14, 1, 32'd9000, 16'd256));
    db_queue.push_back(doorbell_word(14, 0, 32'd19000, 16'd0));
    wait_quiet();
    check(!bytes.exists(14), "a connection of an absent slice sends nothing");

    $display("tb_top: status counters");
    axi_read(12'h100, value);
    check(value == 32'(acks_sent), $sformatf("ACKS reads %0d, sent %0d", value, acks_sent));
    axi_read(12'h104, value);
    check(value == 32'(doorbells_sent), $sformatf("DOORBELLS reads %0d, sent %0d", value, doorbells_sent));
    axi_read(12'h108, value);
    check(value == 32'(descs_seen), $sformatf("DESCS reads %0d, seen %0d", value, descs_seen));
    axi_read(12'h10C, value);
    check(value == 32'd4, $sformatf("DROPPED reads %0d, expected 4", value));
    axi_read(12'h110, value);
    check(value != 32'd0, $sformatf("SHORTS reads %0d", value));
    axi_read(12'h124, value);
    check(value != 32'd0, $sformatf("UPDATES[1] reads %0d", value));
    axi_read(12'h120 + 12'(4 * (NUM_SLICES - 1)), value);
    check(value != 32'd0, $sformatf("UPDATES[%0d] reads %0d", NUM_SLICES - 1, value));
    for (int n = NUM_SLICES; n < 8; n++) begin
      axi_read(12'h120 + 12'(4 * n), value);
      check(value == 32'd0, $sformatf("UPDATES[%0d] of an absent slice reads %0d", n, value));
    end

    $display("tb_top: %0d descriptors, %0d ACKs, %0d doorbells", descs_seen, acks_sent, doorbells_sent);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_top failed");
    end
    $finish;
  end

  initial begin
    #(2 * CORE_HALF * 40000);
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_top timed out");
  end

endmodule
