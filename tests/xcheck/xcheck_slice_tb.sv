// Slice unknown-output bench

`timescale 1ns/10ps

module xcheck_slice_tb;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int CONNECTIONS = 4;
  localparam logic [2:0] SLICE = 3'd0;
  localparam logic [15:0] RWND = 16'd256;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          lane0_valid = 1'b0;
  logic [96:0]   lane0_event = '0;
  logic          lane1_valid = 1'b0;
  logic [96:0]   lane1_event = '0;
  logic [1:0]    credit;
  logic          cand_push;
  logic          cand_grant = 1'b0;
  logic          cand_valid;
  logic [91:0]   cand_data;
  logic          cmpl_valid = 1'b0;
  logic [73:0]   cmpl_data = '0;
  logic          update_pulse;
  logic [1:0]    scan_out;
  logic [95:0]   cfg;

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

  always #0.5 core_clk = ~core_clk;

  function automatic logic [96:0] doorbell(input int connection, input logic [3:0] op, input logic [31:0] value);
    return {1'b1, 32'd0, RWND, value, op, 9'(connection), SLICE};
  endfunction

  function automatic logic [96:0] acknowledge(input int connection, input logic [31:0] ack, input logic [23:0] acked);
    return {1'b0, 8'd4, RWND, acked, ack, 4'd0, 9'(connection), SLICE};
  endfunction

  logic [96:0] events [$];
  int credits;
  int granted;
  int cycle;
  int unknown_cycles;
  int candidates;
  int updates;
  int data_unknown;
  bit checking;

  // Reset, idle, then traffic
  initial begin
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      events.push_back(doorbell(connection, 4'd1, 32'h1000 * connection));
      events.push_back(doorbell(connection, 4'd0, 32'h1000 * connection + 32'd20000));
    end
    $display("xcheck: reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    checking = 1'b1;
    $display("xcheck: idle for %0d cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d credits after the sweep; traffic for %0d cycles", credits, TRAFFIC_CYCLES);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d candidates, %0d updates, %0d events left", candidates, updates, events.size());
    $display("xcheck: control outputs unknown in %0d of %0d cycles; candidate data unknown in %0d",
             unknown_cycles, IDLE_CYCLES + TRAFFIC_CYCLES, data_unknown);
    if (unknown_cycles != 0)
      $error("xcheck: FAIL control outputs unknown after reset");
    else if (candidates == 0 || updates == 0)
      $error("xcheck: FAIL no traffic reached the outputs");
    else
      $display("xcheck: PASS");
    $finish;
  end

  // Check the control outputs after reset
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown({credit, cand_push, cand_valid, update_pulse})) begin
        if (unknown_cycles < 8)
          $display("xcheck: cycle %0d credit %b cand_push %b cand_valid %b update_pulse %b", cycle, credit, cand_push,
                   cand_valid, update_pulse);
        unknown_cycles++;
      end
      if ($isunknown(cand_data))
        data_unknown++;
    end
  end

  // Stand in for the top: credits, lanes, grants and completions
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    lane0_valid <= 1'b0;
    lane1_valid <= 1'b0;
    cand_grant <= 1'b0;
    cmpl_valid <= 1'b0;
    if (checking) begin
      credits += (credit[0] === 1'b1) + (credit[1] === 1'b1);
      updates += (update_pulse === 1'b1);
      if (cand_push === 1'b1)
        granted++;
      if (cycle > RESET_CYCLES + IDLE_CYCLES && credits > 0 && events.size() > 0) begin
        lane0_valid <= 1'b1;
        lane0_event <= events.pop_front();
        credits--;
      end
      if (granted > 0) begin
        cand_grant <= 1'b1;
        granted--;
      end
      if (cand_valid === 1'b1) begin
        logic [15:0] length;
        logic [31:0] sequence_number;
        length = cand_data[27:12];
        sequence_number = cand_data[59:28];
        candidates++;
        cmpl_valid <= 1'b1;
        cmpl_data <= {sequence_number + 32'(length), length, length, 1'b0, cand_data[11:3]};
        events.push_back(acknowledge(int'(cand_data[11:3]), sequence_number + 32'(length), 24'(length)));
      end
    end
  end
endmodule
