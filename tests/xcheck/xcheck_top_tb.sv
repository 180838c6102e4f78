// Top-level unknown-output bench

`timescale 1ns/1ps

module xcheck_top_tb;
  // Hold both resets for 8 ctl_clk cycles, twice the minimum. With 2 the internal ctl reset landed only after the
  // pins rose, so s_axil_bvalid was unknown for a cycle and the core took an unknown configuration until a commit.
  localparam int RESET_CYCLES = 16;
  localparam real PERIOD = 1.066667;
  localparam int SWEEP_LIMIT = 400;
  localparam int TRAFFIC_CYCLES = 1200;
  localparam int AXI_LIMIT = 200;
  localparam int SLICES = 6;
  localparam logic [15:0] RWND = 16'd256;
  localparam logic [31:0] DATA_BYTES = 32'd40000;
  localparam logic [31:0] BURST = 32'd4096;
  localparam int LOSS_AT = 12;
  localparam int STALL_AT = 60;
  localparam int STALL_CYCLES = 40;
  localparam int CLOSE_AT = 120;
  localparam int APPEND_AT = 600;
  localparam int TOGGLE_CYCLES = 200;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_COMMITS = 12'h00C;
  localparam logic [11:0] REG_BURST = 12'h028;
  localparam logic [11:0] REG_ACKS = 12'h100;
  localparam logic [11:0] REG_DOORBELLS = 12'h104;
  localparam logic [11:0] REG_DESCS = 12'h108;
  localparam logic [11:0] REG_DROPPED = 12'h10C;

  logic          core_clk = 1'b0;
  logic          ctl_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          ctl_rst_n = 1'b0;
  logic [11:0]   scan_out;
  logic          ack0_valid = 1'b0;
  logic          ack0_ready;
  logic [95:0]   ack0_data = '0;
  logic          ack1_valid = 1'b0;
  logic          ack1_ready;
  logic [95:0]   ack1_data = '0;
  logic          db_valid = 1'b0;
  logic          db_ready;
  logic [63:0]   db_data = '0;
  logic          desc_valid;
  logic          desc_ready = 1'b0;
  logic [127:0]  desc_data;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [11:0]   s_axil_awaddr = '0;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata = '0;
  logic          s_axil_bvalid;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [11:0]   s_axil_araddr = '0;
  logic          s_axil_rvalid;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;

  shuffle_txs dut (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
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
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // ctl_clk rises with every other core_clk rise
  initial begin
    forever begin
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  function automatic logic [63:0] doorbell(input logic [11:0] conn, input logic [3:0] op, input logic [31:0] value);
    return {RWND, value, op, conn};
  endfunction

  function automatic logic [95:0] acknowledge(input logic [11:0] conn, input logic rto, input logic [31:0] ack,
                                              input logic [23:0] acked, input logic [7:0] rtt);
    return {rtt, RWND, acked, ack, 2'b00, rto, 1'b0, conn};
  endfunction

  function automatic int unknown_bits(input logic [127:0] value);
    int count = 0;
    for (int i = 0; i < 128; i++)
      count += (value[i] !== 1'b0 && value[i] !== 1'b1);
    return count;
  endfunction

  function automatic logic serial_after(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) > 0;
  endfunction

  logic [63:0]   doorbells [$];
  logic [95:0]   ack0_queue [$];
  logic [95:0]   ack1_queue [$];
  logic [44:0]   accesses [$];
  logic [31:0]   acked_to [4096];
  logic [11:0]   connections [SLICES];
  logic [31:0]   isn [SLICES];

  int cycle;
  int traffic_start;
  bit checking;
  bit traffic;
  int checked_cycles;
  int unknown_cycles;
  int desc_valid_cycles;
  int desc_unknown_cycles;
  int desc_unknown_bits;
  int rvalid_cycles;
  int rdata_unknown_cycles;
  int rdata_unknown_bits;
  int doorbells_sent;
  int acks_sent;
  int descriptors;
  int writes;
  int reads;
  int losses;

  logic          db_ready_seen;
  logic          ack0_ready_seen;
  logic          ack1_ready_seen;
  logic          desc_valid_seen;
  logic [127:0]  desc_seen;
  logic          awready_seen;
  logic          wready_seen;
  logic          bvalid_seen;
  logic          arready_seen;
  logic          rvalid_seen;
  logic [31:0]   rdata_seen;
  logic [11:0]   read_address;
  bit            access_busy;

  // Queue one register access
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    accesses.push_back({write, address, data});
  endtask

  // Wait for every queued register access to finish
  task automatic wait_accesses();
    int waited = 0;
    while ((accesses.size() > 0 || access_busy) && waited < AXI_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // Reset, sweep, traffic and the closing reads
  initial begin
    for (int slice = 0; slice < SLICES; slice++)
      connections[slice] = {9'(5 + 17 * slice), 3'(slice)};

    $display("xcheck: reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checking = 1'b1;

    begin
      int waited;
      waited = 0;
      while (ack0_ready !== 1'b1 && ack1_ready !== 1'b1 && db_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited < SWEEP_LIMIT)
        $display("xcheck: ready outputs rose %0d cycles after reset", waited);
      else
        $display("xcheck: ready outputs still low %0d cycles after reset", waited);
    end

    register_access(1'b1, REG_BURST, BURST);
    register_access(1'b1, REG_COMMIT, 32'd1);
    register_access(1'b0, REG_ID, 32'd0);
    register_access(1'b0, REG_STATUS, 32'd0);
    register_access(1'b0, REG_BURST, 32'd0);
    wait_accesses();

    // Open one connection per slice, one near the sequence wrap, and one in an absent slice
    for (int slice = 0; slice < SLICES; slice++) begin
      isn[slice] = (slice == 3) ? 32'hFFFF_C000 : 32'h0100_0000 * (slice + 1);
      acked_to[connections[slice]] = isn[slice];
      doorbells.push_back(doorbell(connections[slice], 4'd1, isn[slice]));
      doorbells.push_back(doorbell(connections[slice], 4'd0, isn[slice] + DATA_BYTES));
    end
    doorbells.push_back(doorbell({9'd3, 3'd6}, 4'd1, 32'd0));

    $display("xcheck: traffic for %0d cycles", TRAFFIC_CYCLES);
    traffic_start = cycle;
    traffic = 1'b1;
    for (int offset = 0; offset < TRAFFIC_CYCLES; offset++) begin
      if (offset == CLOSE_AT)
        doorbells.push_back(doorbell(connections[SLICES - 1], 4'd2, 32'd0));
      if (offset == APPEND_AT)
        for (int slice = 0; slice < SLICES; slice++)
          doorbells.push_back(doorbell(connections[slice], 4'd0, isn[slice] + 2 * DATA_BYTES));
      if (offset % 200 == 0)
        $display("xcheck: traffic cycle %0d, %0d doorbells, %0d ACKs, %0d descriptors", offset, doorbells_sent,
                 acks_sent, descriptors);
      @(negedge core_clk);
    end

    register_access(1'b0, REG_DESCS, 32'd0);
    register_access(1'b0, REG_ACKS, 32'd0);
    register_access(1'b0, REG_DOORBELLS, 32'd0);
    register_access(1'b0, REG_DROPPED, 32'd0);
    register_access(1'b0, REG_COMMITS, 32'd0);
    wait_accesses();

    $display("xcheck: %0d doorbells, %0d ACKs (%0d losses), %0d descriptors, %0d writes, %0d reads",
             doorbells_sent, acks_sent, losses, descriptors, writes, reads);
    $display("xcheck: control outputs unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
    $display("xcheck: desc_data unknown in %0d of %0d cycles with desc_valid high (%0d bits)", desc_unknown_cycles,
             desc_valid_cycles, desc_unknown_bits);
    $display("xcheck: rdata unknown in %0d of %0d cycles with rvalid high (%0d bits)", rdata_unknown_cycles,
             rvalid_cycles, rdata_unknown_bits);
    if (unknown_cycles != 0)
      $error("xcheck: FAIL control outputs unknown after reset");
    else if (descriptors == 0 || reads == 0)
      $error("xcheck: FAIL no descriptor or no register read completed");
    else
      $display("xcheck: PASS");
    $finish;
  end

  // Sample the outputs and change the inputs at the falling edge of core_clk
  always @(negedge core_clk) begin
    cycle++;

    // Check the control outputs
    if (checking) begin
      checked_cycles++;
      if ($isunknown({ack0_ready, ack1_ready, db_ready, desc_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                      s_axil_arready, s_axil_rvalid})) begin
        if (unknown_cycles < 8)
          $display("xcheck: cycle %0d ack0_ready %b ack1_ready %b db_ready %b desc_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   cycle, ack0_ready, ack1_ready, db_ready, desc_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                   s_axil_arready, s_axil_rvalid);
        unknown_cycles++;
      end
      if (desc_valid === 1'b1) begin
        desc_valid_cycles++;
        desc_unknown_cycles += $isunknown(desc_data);
        desc_unknown_bits += unknown_bits(desc_data);
      end
      if (s_axil_rvalid === 1'b1) begin
        rvalid_cycles++;
        rdata_unknown_cycles += $isunknown(s_axil_rdata);
        rdata_unknown_bits += unknown_bits(128'(s_axil_rdata));
      end
    end

    // Retire the event transfers of the last edge
    if (db_valid && db_ready_seen) begin
      void'(doorbells.pop_front());
      doorbells_sent++;
    end
    if (ack0_valid && ack0_ready_seen) begin
      void'(ack0_queue.pop_front());
      acks_sent++;
    end
    if (ack1_valid && ack1_ready_seen) begin
      void'(ack1_queue.pop_front());
      acks_sent++;
    end

    // Acknowledge each descriptor on the stream picked by bit 0 of its slice, and time out one connection once
    if (desc_ready && desc_valid_seen) begin
      logic [11:0] conn;
      logic [31:0] last;
      descriptors++;
      conn = desc_seen[11:0];
      last = desc_seen[63:32] + 32'(desc_seen[31:16]);
      if (!$isunknown(desc_seen[63:0]) && serial_after(last, acked_to[conn])) begin
        logic [95:0] word;
        word = acknowledge(conn, 1'b0, last, 24'(last - acked_to[conn]), 8'd2);
        acked_to[conn] = last;
        if (conn[0]) ack1_queue.push_back(word);
        else ack0_queue.push_back(word);
        if (descriptors == LOSS_AT) begin
          word = acknowledge(conn, 1'b1, last, 24'd0, 8'd0);
          losses++;
          if (conn[0]) ack1_queue.push_back(word);
          else ack0_queue.push_back(word);
        end
      end
    end

    // Offer the next events
    db_valid = traffic && doorbells.size() > 0;
    if (db_valid)
      db_data = doorbells[0];
    ack0_valid = ack0_queue.size() > 0;
    if (ack0_valid)
      ack0_data = ack0_queue[0];
    ack1_valid = ack1_queue.size() > 0;
    if (ack1_valid)
      ack1_data = ack1_queue[0];

    // Stall the descriptors once, then on every third cycle after the second appends
    if (traffic) begin
      int offset;
      offset = cycle - traffic_start;
      desc_ready = !(offset >= STALL_AT && offset < STALL_AT + STALL_CYCLES) &&
                   !(offset >= APPEND_AT && offset < APPEND_AT + TOGGLE_CYCLES && offset % 3 == 0);
    end

    db_ready_seen = db_ready === 1'b1;
    ack0_ready_seen = ack0_ready === 1'b1;
    ack1_ready_seen = ack1_ready === 1'b1;
    desc_valid_seen = desc_valid === 1'b1;
    desc_seen = desc_data;

    // Step the register agent just after each ctl_clk rise
    if (ctl_clk) begin
      if (s_axil_awvalid && awready_seen)
        s_axil_awvalid = 1'b0;
      if (s_axil_wvalid && wready_seen)
        s_axil_wvalid = 1'b0;
      if (bvalid_seen) begin
        writes++;
        access_busy = 1'b0;
      end
      if (s_axil_arvalid && arready_seen)
        s_axil_arvalid = 1'b0;
      if (rvalid_seen) begin
        reads++;
        access_busy = 1'b0;
        $display("xcheck: read 0x%03h returned 0x%08h", read_address, rdata_seen);
      end

      if (!access_busy && checking && accesses.size() > 0) begin
        logic [44:0] access;
        access = accesses.pop_front();
        access_busy = 1'b1;
        if (access[44]) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr = access[43:32];
          s_axil_wvalid = 1'b1;
          s_axil_wdata = access[31:0];
        end
        else begin
          s_axil_arvalid = 1'b1;
          s_axil_araddr = access[43:32];
          read_address = access[43:32];
        end
      end

      awready_seen = s_axil_awready === 1'b1;
      wready_seen = s_axil_wready === 1'b1;
      bvalid_seen = s_axil_bvalid === 1'b1;
      arready_seen = s_axil_arready === 1'b1;
      rvalid_seen = s_axil_rvalid === 1'b1;
      rdata_seen = s_axil_rdata;
    end
  end
endmodule
