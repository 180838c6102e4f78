// Core copy of the configuration

module txs_cfg_copy (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         ctl_run,
  input  logic         commit_toggle,
  input  logic [13:0]  reg_mss,
  input  logic [15:0]  reg_init_cwnd,
  input  logic [15:0]  reg_cubic_c,
  input  logic [7:0]   reg_beta,
  input  logic [15:0]  reg_cubic_kf,
  input  logic [7:0]   reg_gain,
  input  logic [15:0]  reg_burst,
  input  logic [31:0]  reg_wrr,
  output logic [95:0]  cfg,
  output logic [31:0]  wrr
);

  logic         toggle_seen_q;
  logic         load;
  logic         copy_clk;
  logic [13:0]  mss_q;
  logic [15:0]  init_cwnd_q;
  logic [15:0]  cubic_c_q;
  logic [7:0]   beta_q;
  logic [15:0]  cubic_kf_q;
  logic [7:0]   gain_q;
  logic [15:0]  burst_q;
  logic [31:0]  wrr_q;
  logic [14:0]  mss_round;
  logic [15:0]  mss_u2;
  logic [95:0]  stage1_q;
  logic [95:0]  stage2_q;

  // Follow the commit toggle every cycle, so a control reset that clears it is absorbed
  always_ff @(posedge core_clk) begin
    toggle_seen_q <= commit_toggle;
  end

  // Load on a commit, and continuously while the core is in reset
  assign load = !core_rst_n || (ctl_run && (commit_toggle != toggle_seen_q));

  txs_clock_gate u_copy_gate (
    .clk_in      (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    mss_q       <= reg_mss;
    init_cwnd_q <= reg_init_cwnd;
    cubic_c_q   <= reg_cubic_c;
    beta_q      <= reg_beta;
    cubic_kf_q  <= reg_cubic_kf;
    gain_q      <= reg_gain;
    burst_q     <= reg_burst;
    wrr_q       <= reg_wrr;
  end

  // Compute twice the MSS in 64-byte units, rounded up
  assign mss_round = {1'b0, mss_q} + 15'd63;
  assign mss_u2    = {6'd0, mss_round[14:6], 1'b0};

  // Pipeline the bus to the slices
  // The slices use only the rounded 2 * MSS, so the MSS itself stays in the top.
  always_ff @(posedge core_clk) begin
    stage1_q <= {mss_u2, burst_q, gain_q, cubic_kf_q, beta_q, cubic_c_q, init_cwnd_q};
    stage2_q <= stage1_q;
  end

  assign cfg = stage2_q;
  assign wrr = wrr_q;

endmodule
