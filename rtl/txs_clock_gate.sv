// Clock gate wrapper

module txs_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  // Use the kit's latch-based gate so that synthesis keeps it whole
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
