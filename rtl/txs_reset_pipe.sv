// Reset distribution

module txs_reset_pipe (
  input  logic       core_clk,
  input  logic       ctl_clk,
  input  logic       core_rst_n,
  input  logic       ctl_rst_n,
  output logic       core_rst_n_top,
  output logic [7:0] core_rst_n_slice,
  output logic       core_run,
  output logic       ctl_rst_n_int,
  output logic       ctl_run
);

  logic       core_pin_q;
  logic [8:0] core_middle_q;
  logic [8:0] core_last_q;
  logic       ctl_pin_q;
  logic       ctl_middle_q;
  logic       ctl_last_q;

  // Register core reset at the pin, then one copy per slice plus the top
  always_ff @(posedge core_clk) begin
    core_pin_q    <= core_rst_n;
    core_middle_q <= {9{core_pin_q}};
    core_last_q   <= core_middle_q;
  end

  // Register control reset at the pin and pipeline it
  always_ff @(posedge ctl_clk) begin
    ctl_pin_q    <= ctl_rst_n;
    ctl_middle_q <= ctl_pin_q;
    ctl_last_q   <= ctl_middle_q;
  end

  // Assert each internal reset straight from its pin and release it through the pipeline
  // The stages hold unknown values at power-up, so without the pin the logic would run on them
  // until the pipeline fills.
  assign core_rst_n_slice = core_last_q[7:0] & {8{core_rst_n}};
  assign core_rst_n_top   = core_last_q[8] & core_rst_n;
  assign ctl_rst_n_int    = ctl_last_q & ctl_rst_n;

  // Check that a released pin was low for three edges at least
  // The pin's fall is timed over two cycles into the block, which this minimum covers.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !core_pin_q) begin
      assert (!core_middle_q[8] && !core_last_q[8]) else $error("reset: core_rst_n released after fewer than 3 cycles low");
    end
  end

  // High only once every stage has left reset, so ready outputs stay low while the pipeline drains
  assign core_run = core_rst_n & core_pin_q & core_middle_q[8] & core_last_q[8];
  assign ctl_run  = ctl_rst_n & ctl_pin_q & ctl_middle_q & ctl_last_q;

endmodule
