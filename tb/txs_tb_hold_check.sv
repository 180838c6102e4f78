// Output stream hold check

module txs_tb_hold_check #(
  parameter int    WIDTH = 8,
  parameter string NAME  = "stream"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic             held;
  logic [WIDTH-1:0] held_data;

  initial begin
    errors = 0;
    held = 1'b0;
    held_data = '0;
  end

  // Flag a valid that drops or data that moves before the transfer
  always @(posedge clk) begin
    if (!enable) begin
      held <= 1'b0;
    end
    else begin
      if (held && (valid !== 1'b1 || data !== held_data)) begin
        errors <= errors + 1;
        $display("ERROR: %s changed before its transfer at %0t", NAME, $realtime);
      end
      held <= (valid === 1'b1) && (ready !== 1'b1);
      held_data <= data;
    end
  end

endmodule
