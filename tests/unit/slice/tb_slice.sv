// Slice smoke test

module tb_slice;

  localparam int          PERIOD     = 1066;
  localparam logic [2:0]  SLICE      = 3'd5;
  localparam int          CONNS      = 12;
  localparam int          DATA_BYTES = 40000;
  localparam logic [15:0] RWND       = 16'h0100;
  localparam int          TIMEOUT    = 30000;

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

  always #(PERIOD / 2) core_clk = !core_clk;

  // Use the register defaults, with mss_u2 = 2 * ceil(1460 / 64)
  assign cfg = {16'd46, 16'd8192, 8'd20, 16'd640, 8'd179, 16'd410, 16'd228};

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

  function automatic logic [96:0] doorbell(input logic [11:0] conn, input logic [3:0] op,
                                           input logic [31:0] value, input logic [15:0] rwnd);
    return {1'b1, 32'd0, rwnd, value, op, conn};
  endfunction

  function automatic logic [96:0] ack_event(input logic [11:0] conn, input logic [31:0] ack,
                                            input logic [23:0] acked, input logic [15:0] rwnd);
    return {1'b0, 8'd0, rwnd, acked, ack, 4'd0, conn};
  endfunction

  function automatic logic [11:0] conn_id(input int local_conn);
    return {9'(local_conn), SLICE};
  endfunction

  // Connection state as the testbench sees it
  logic [31:0] isn       [CONNS];
  logic [31:0] data_end  [CONNS];
  logic [31:0] next_seq  [CONNS];
  logic [31:0] acked_to  [CONNS];
  int          descriptors;
  int          shorts;
  int          errors;
  int          cycle;

  // Events waiting for a credit
  logic [96:0] events [256];
  int          event_head;
  int          event_tail;
  int          credits;
  int          queued;
  int          first_credit_cycle;

  // Completions three cycles after the candidate
  logic        cmpl_line_valid [3];
  logic [73:0] cmpl_line_data  [3];

  function automatic int local_of(input logic [11:0] conn);
    return int'(conn[11:3]);
  endfunction

  task automatic push_event(input logic [96:0] ev);
    events[event_tail % 256] = ev;
    event_tail++;
  endtask

  initial begin
    errors             = 0;
    descriptors        = 0;
    shorts             = 0;
    event_head         = 0;
    event_tail         = 0;
    credits            = 0;
    queued             = 0;
    cycle              = 0;
    first_credit_cycle = -1;
    for (int i = 0; i < 3; i++) begin
      cmpl_line_valid[i] = 1'b0;
      cmpl_line_data[i]  = '0;
    end
    for (int c = 0; c < CONNS; c++) begin
      isn[c]      = 32'h1000_0000 * c + 32'd1000 * c;
      data_end[c] = isn[c];
      next_seq[c] = isn[c];
      acked_to[c] = isn[c];
    end
    isn[3]      = 32'hFFFF_E000;
    data_end[3] = isn[3];
    next_seq[3] = isn[3];
    acked_to[3] = isn[3];

    // Open and fill every connection, and touch a closed one and another slice
    for (int c = 0; c < CONNS; c++) begin
      push_event(doorbell(conn_id(c), 4'd1, isn[c], RWND));
    end
    for (int c = 0; c < CONNS; c++) begin
      data_end[c] = isn[c] + DATA_BYTES / 2;
      push_event(doorbell(conn_id(c), 4'd0, data_end[c], 16'd0));
    end
    push_event(doorbell(conn_id(100), 4'd0, 32'd5000, 16'd0));
    for (int c = 0; c < CONNS; c++) begin
      data_end[c] = isn[c] + DATA_BYTES;
      push_event(doorbell(conn_id(c), 4'd0, data_end[c], 16'd0));
    end

    $display("tb_slice: %0d connections, %0d bytes each, reset", CONNS, DATA_BYTES);
    repeat (6) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  // Model the top: credits, lanes, grants and completions
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    lane0_valid <= 1'b0;
    lane1_valid <= 1'b0;
    cand_grant  <= 1'b0;
    cmpl_valid  <= 1'b0;

    if (core_rst_n) begin
      if (credit != 2'b00 && first_credit_cycle < 0) begin
        first_credit_cycle = cycle;
        $display("tb_slice: first credit %0d cycles after reset", cycle - 6);
      end
      credits = credits + int'(credit[0]) + int'(credit[1]);

      // Send up to two events, both lanes when two credits are free
      if (credits > 0 && event_head != event_tail) begin
        lane0_valid <= 1'b1;
        lane0_event <= events[event_head % 256];
        event_head++;
        credits--;
        if (credits > 0 && event_head != event_tail && cycle % 3 == 0) begin
          lane1_valid <= 1'b1;
          lane1_event <= events[event_head % 256];
          event_head++;
          credits--;
        end
      end
      else if (cycle % 5 == 0) begin
        lane1_valid <= 1'b1;
        lane1_event <= ack_event({9'd7, 3'd2}, 32'd1, 24'd1, 16'd1);
      end

      // Grant one queued candidate per cycle
      if (cand_push) begin
        queued++;
      end
      if (queued > 0) begin
        cand_grant <= 1'b1;
        queued--;
      end

      // Complete the candidates three cycles later
      cmpl_valid <= cmpl_line_valid[2];
      cmpl_data  <= cmpl_line_data[2];
      cmpl_line_valid[2] = cmpl_line_valid[1];
      cmpl_line_data[2]  = cmpl_line_data[1];
      cmpl_line_valid[1] = cmpl_line_valid[0];
      cmpl_line_data[1]  = cmpl_line_data[0];
      cmpl_line_valid[0] = 1'b0;

      if (cand_valid) begin
        logic [11:0] conn;
        logic [15:0] len;
        logic [31:0] seq;
        logic [31:0] cand_edge;
        logic [15:0] issued;
        int          c;
        conn      = cand_data[11:0];
        len       = cand_data[27:12];
        seq       = cand_data[59:28];
        cand_edge = cand_data[91:60];
        c         = local_of(conn);
        descriptors++;
        if (conn[2:0] != SLICE || c >= CONNS) begin
          $error("tb_slice: candidate for connection %0h", conn);
          errors++;
        end
        else begin
          if (seq != next_seq[c]) begin
            $error("tb_slice: connection %0d seq %0h, expected %0h", c, seq, next_seq[c]);
            errors++;
          end
          if (len == 16'd0 || len > 16'd8192) begin
            $error("tb_slice: connection %0d len %0d", c, len);
            errors++;
          end
          if (32'(data_end[c] - seq - 32'(len)) >= 32'h8000_0000) begin
            $error("tb_slice: connection %0d reaches past its data end", c);
            errors++;
          end
          if (32'(cand_edge - seq - 32'(len)) >= 32'h8000_0000) begin
            $error("tb_slice: connection %0d reaches past its window edge", c);
            errors++;
          end
          // Cut every seventh candidate short to exercise the rewind
          issued = (descriptors % 7 == 3) ? len / 2 : len;
          if (issued != len) begin
            shorts++;
          end
          next_seq[c] = seq + 32'(issued);
          cmpl_line_valid[0] = 1'b1;
          cmpl_line_data[0]  = {seq + 32'(len), len, issued, issued != len, conn[11:3]};
          // Acknowledge in two halves so that the second can merge
          if (issued > 16'd1) begin
            push_event(ack_event(conn, seq + 32'(issued / 2), 24'(issued / 2), RWND));
            push_event(ack_event(conn, seq + 32'(issued), 24'(issued - issued / 2), RWND));
          end
          else if (issued != 16'd0) begin
            push_event(ack_event(conn, seq + 32'(issued), 24'(issued), RWND));
          end
          acked_to[c] = seq + 32'(issued);
          if (next_seq[c] == data_end[c]) begin
            $display("tb_slice: connection %0d sent all %0d bytes at cycle %0d", c, DATA_BYTES, cycle);
          end
        end
      end
    end
  end

  // Check that each candidate follows its grant by exactly two edges
  logic [1:0] grant_history = 2'b00;

  always @(posedge core_clk) begin
    grant_history <= {grant_history[0], cand_grant};
    if (core_rst_n && cand_valid != grant_history[1]) begin
      $error("tb_slice: cand_valid %0b out of step with the grant", cand_valid);
      errors++;
    end
    if (core_rst_n && $isunknown({credit, cand_push, cand_valid, cand_data, update_pulse, scan_out})) begin
      $error("tb_slice: slice output unknown after reset");
      errors++;
    end
    if (core_rst_n && !cand_valid && cand_data != '0) begin
      $error("tb_slice: cand_data not zero while idle");
      errors++;
    end
  end

  // Count the merge paths taken
  int merged_pending;
  int merged_flight;
  int merged_mixed;
  int merged_joined;
  int followers;
  int both_lanes;

  initial begin
    merged_pending = 0;
    merged_flight  = 0;
    merged_mixed   = 0;
    merged_joined  = 0;
    followers      = 0;
    both_lanes     = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      merged_pending = merged_pending + int'(dut.u_intake.hit_entry[0]) + int'(dut.u_intake.hit_entry[1]);
      merged_flight  = merged_flight + int'(dut.u_intake.hit_stage[0]) + int'(dut.u_intake.hit_stage[1]);
      both_lanes     = both_lanes + int'(dut.u_intake.lane_take[0] && dut.u_intake.lane_take[1]);
      followers      = followers + int'(dut.u_intake.join_at != 4'd0);
      for (int k = 0; k < 4; k++) begin
        merged_mixed  = merged_mixed + int'(dut.u_intake.end_merge[k]);
        merged_joined = merged_joined + int'(dut.u_intake.ack_merge[k] && dut.u_intake.entry_doorbell[k]);
      end
    end
  end

  // Wait until every byte has gone out once and been acknowledged
  task automatic wait_all_sent(input string phase);
    int done;
    done = 0;
    while (!done && cycle < TIMEOUT) begin
      @(posedge core_clk);
      done = (event_head == event_tail) && (queued == 0);
      for (int c = 0; c < CONNS; c++) begin
        if (next_seq[c] != data_end[c]) begin
          done = 0;
        end
      end
      if (cycle % 2000 == 0) begin
        $display("tb_slice: cycle %0d, %0d candidates", cycle, descriptors);
      end
    end
    if (!done) begin
      $error("tb_slice: %s timed out at cycle %0d", phase, cycle);
      errors++;
      for (int c = 0; c < CONNS; c++) begin
        $display("tb_slice: connection %0d at %0h of %0h", c, next_seq[c], data_end[c]);
      end
    end
    else begin
      $display("tb_slice: %s done at cycle %0d", phase, cycle);
    end
  endtask

  // Send two window updates of one connection a given number of cycles apart
  task automatic send_pair(input int c, input int gap);
    push_event(ack_event(conn_id(c), acked_to[c], 24'd0, RWND));
    repeat (gap) @(posedge core_clk);
    push_event(ack_event(conn_id(c), acked_to[c], 24'd0, RWND));
    repeat (40) @(posedge core_clk);
  endtask

  // Run the traffic, then the timed phases, then the final checks
  initial begin
    wait (core_rst_n);
    wait_all_sent("bulk traffic");
    repeat (60) @(posedge core_clk);

    // Sweep the gap between two ACKs so that the second lands in the update of the first
    $display("tb_slice: ACK pairs 1 to 8 cycles apart");
    for (int gap = 1; gap <= 8; gap++) begin
      send_pair(gap % CONNS, gap);
    end

    // Follow an append with an ACK 0 to 3 cycles later, so that the two share one update
    $display("tb_slice: appends followed by ACKs 0 to 3 cycles later");
    for (int c = 0; c < 4; c++) begin
      data_end[c] = data_end[c] + 32'd3000;
      push_event(doorbell(conn_id(c), 4'd0, data_end[c], 16'd0));
      repeat (c) @(posedge core_clk);
      push_event(ack_event(conn_id(c), acked_to[c], 24'd0, RWND));
      repeat (30) @(posedge core_clk);
    end
    wait_all_sent("appends with ACKs");
    repeat (60) @(posedge core_clk);

    // Reopen connections with an ACK 0 to 3 cycles behind, so that the ACK joins the pending open
    $display("tb_slice: reopens followed by ACKs 0 to 3 cycles later");
    for (int c = 0; c < 4; c++) begin
      isn[c] = data_end[c];
      push_event(doorbell(conn_id(c), 4'd1, isn[c], RWND));
      repeat (c) @(posedge core_clk);
      push_event(ack_event(conn_id(c), isn[c], 24'd0, RWND));
      data_end[c] = isn[c] + 32'd3000;
      push_event(doorbell(conn_id(c), 4'd0, data_end[c], 16'd0));
      repeat (30) @(posedge core_clk);
    end
    wait_all_sent("reopens with ACKs");
    repeat (60) @(posedge core_clk);
    if (first_credit_cycle < 0 || first_credit_cycle - 6 < 256 || first_credit_cycle - 6 > 300) begin
      $error("tb_slice: first credit at cycle %0d", first_credit_cycle);
      errors++;
    end
    if (credits != 4) begin
      $error("tb_slice: %0d credits back at the end", credits);
      errors++;
    end
    $display("tb_slice: %0d candidates, %0d short, %0d cycles", descriptors, shorts, cycle);
    $display("tb_slice: %0d merges into pending events, %0d into updates in flight, %0d of an ACK with an append, %0d ACKs joined to doorbells, %0d followers joined, %0d cycles with both lanes",
             merged_pending, merged_flight, merged_mixed, merged_joined, followers, both_lanes);
    if (merged_pending == 0 || merged_flight == 0 || merged_mixed == 0 || merged_joined == 0 || both_lanes == 0) begin
      $error("tb_slice: a merge path was not exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("tb_slice: 1 passed, 0 failed");
    end
    else begin
      $display("tb_slice: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
