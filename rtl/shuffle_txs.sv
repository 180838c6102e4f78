// SHUFFLE-TXS top level

module shuffle_txs #(
  parameter int NUM_SLICES = 6
) (
  input  logic                    core_clk,
  input  logic                    ctl_clk,
  input  logic                    core_rst_n,
  input  logic                    ctl_rst_n,
  input  logic                    scan_en,
  input  logic [2*NUM_SLICES-1:0] scan_in,
  output logic [2*NUM_SLICES-1:0] scan_out,

  input  logic                    ack0_valid,
  output logic                    ack0_ready,
  input  logic [95:0]             ack0_data,
  input  logic                    ack1_valid,
  output logic                    ack1_ready,
  input  logic [95:0]             ack1_data,
  input  logic                    db_valid,
  output logic                    db_ready,
  input  logic [63:0]             db_data,

  output logic                    desc_valid,
  input  logic                    desc_ready,
  output logic [127:0]            desc_data,

  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [11:0]             s_axil_awaddr,
  input  logic [2:0]              s_axil_awprot,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  output logic [1:0]              s_axil_bresp,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  input  logic [11:0]             s_axil_araddr,
  input  logic [2:0]              s_axil_arprot,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp
);

  logic         core_rst_n_top;
  logic [7:0]   core_rst_n_slice;
  logic         core_run;
  logic         ctl_rst_n_int;
  logic         ctl_run;
  logic [NUM_SLICES-1:0] slice_rst_n;

  logic         lane0_valid;
  logic [96:0]  lane0_event;
  logic         lane1_valid;
  logic [96:0]  lane1_event;
  logic [2*NUM_SLICES-1:0] slice_credit;
  logic [NUM_SLICES-1:0] slice_push;
  logic [NUM_SLICES-1:0] cand_grant;
  logic [NUM_SLICES-1:0] slice_cand_valid;
  logic [92*NUM_SLICES-1:0] slice_cand_data;
  logic [NUM_SLICES-1:0] cmpl_valid;
  logic [73:0]  cmpl_data;
  logic [95:0]  cfg;
  logic [NUM_SLICES-1:0] slice_update;
  logic [NUM_SLICES-1:0] update_q;

  logic         core_ready;
  logic [1:0]   ack_accept;
  logic         db_accept;
  logic [1:0]   drop_count;
  logic [1:0]   accept_valid;
  logic [23:0]  accept_conn;
  logic [63:0]  accept_edge;
  logic [9*NUM_SLICES-1:0] cand_conn;
  logic         window_hit;
  logic [31:0]  window_edge;
  logic         desc_transfer;
  logic         short_pulse;

  logic         commit_toggle;
  logic         read_toggle;
  logic [9:0]   read_index;
  logic [31:0]  read_snapshot;
  logic [13:0]  reg_mss;
  logic [15:0]  reg_init_cwnd;
  logic [15:0]  reg_cubic_c;
  logic [7:0]   reg_beta;
  logic [15:0]  reg_cubic_kf;
  logic [7:0]   reg_gain;
  logic [15:0]  reg_burst;
  logic [31:0]  reg_wrr;
  logic [31:0]  wrr;

  txs_reset_pipe u_reset_pipe (
    .core_clk         (core_clk),
    .ctl_clk          (ctl_clk),
    .core_rst_n       (core_rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .core_rst_n_top   (core_rst_n_top),
    .core_rst_n_slice (core_rst_n_slice),
    .core_run         (core_run),
    .ctl_rst_n_int    (ctl_rst_n_int),
    .ctl_run          (ctl_run)
  );

  assign slice_rst_n = core_rst_n_slice[NUM_SLICES-1:0];

  txs_distributor #(
    .NUM_SLICES (NUM_SLICES)
  ) u_distributor (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_top),
    .core_rst_pin_n   (core_rst_n),
    .core_run         (core_run),
    .scan_en          (scan_en),
    .ack0_valid       (ack0_valid),
    .ack0_ready       (ack0_ready),
    .ack0_data        (ack0_data),
    .ack1_valid       (ack1_valid),
    .ack1_ready       (ack1_ready),
    .ack1_data        (ack1_data),
    .db_valid         (db_valid),
    .db_ready         (db_ready),
    .db_data          (db_data),
    .lane0_valid      (lane0_valid),
    .lane0_event      (lane0_event),
    .lane1_valid      (lane1_valid),
    .lane1_event      (lane1_event),
    .slice_credit     (slice_credit),
    .core_ready       (core_ready),
    .ack_accept       (ack_accept),
    .db_accept        (db_accept),
    .drop_count       (drop_count),
    .accept_valid     (accept_valid),
    .accept_conn      (accept_conn),
    .accept_edge      (accept_edge),
    .cand_valid       (slice_cand_valid),
    .cand_conn        (cand_conn),
    .window_hit       (window_hit),
    .window_edge      (window_edge)
  );

  // Send each slice's candidate connection to the distributor's window probe
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_cand_conn
    assign cand_conn[9*s +: 9] = slice_cand_data[92*s + 3 +: 9];
  end

  txs_selector #(
    .NUM_SLICES (NUM_SLICES)
  ) u_selector (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_top),
    .scan_en          (scan_en),
    .wrr              (wrr),
    .cand_push        (slice_push),
    .cand_grant       (cand_grant),
    .cand_valid       (slice_cand_valid),
    .cand_data        (slice_cand_data),
    .cmpl_valid       (cmpl_valid),
    .cmpl_data        (cmpl_data),
    .accept_valid     (accept_valid),
    .accept_conn      (accept_conn),
    .accept_edge      (accept_edge),
    .window_hit       (window_hit),
    .window_edge      (window_edge),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .desc_transfer    (desc_transfer),
    .short_pulse      (short_pulse)
  );

  // Register the update pulses on their way from the slices
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_top) begin
      update_q <= '0;
    end
    else begin
      update_q <= slice_update;
    end
  end

  txs_status #(
    .NUM_SLICES (NUM_SLICES)
  ) u_status (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_top),
    .ack_accept    (ack_accept),
    .db_accept     (db_accept),
    .desc_transfer (desc_transfer),
    .drop_count    (drop_count),
    .short_pulse   (short_pulse),
    .update_pulse  (update_q),
    .core_ready    (core_ready),
    .read_toggle   (read_toggle),
    .read_index    (read_index),
    .read_snapshot (read_snapshot)
  );

  txs_axil_regs u_axil_regs (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n_int),
    .ctl_rst_pin_n  (ctl_rst_n),
    .ctl_run        (ctl_run),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .slice_count    (4'(NUM_SLICES)),
    .read_snapshot  (read_snapshot),
    .read_toggle    (read_toggle),
    .read_index     (read_index),
    .commit_toggle  (commit_toggle),
    .reg_mss        (reg_mss),
    .reg_init_cwnd  (reg_init_cwnd),
    .reg_cubic_c    (reg_cubic_c),
    .reg_beta       (reg_beta),
    .reg_cubic_kf   (reg_cubic_kf),
    .reg_gain       (reg_gain),
    .reg_burst      (reg_burst),
    .reg_wrr        (reg_wrr)
  );

  txs_cfg_copy u_cfg_copy (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_top),
    .scan_en       (scan_en),
    .ctl_run       (ctl_run),
    .commit_toggle (commit_toggle),
    .reg_mss       (reg_mss),
    .reg_init_cwnd (reg_init_cwnd),
    .reg_cubic_c   (reg_cubic_c),
    .reg_beta      (reg_beta),
    .reg_cubic_kf  (reg_cubic_kf),
    .reg_gain      (reg_gain),
    .reg_burst     (reg_burst),
    .reg_wrr       (reg_wrr),
    .cfg           (cfg),
    .wrr           (wrr)
  );

  // Slices
  // The first six are instantiated by name, outside any generate scope, so that their
  // instance paths stay u_slice_0 to u_slice_5 in every build.

  txs_slice u_slice_0 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[0]),
    .slice_index  (3'd0),
    .lane0_valid  (lane0_valid),
    .lane0_event  (lane0_event),
    .lane1_valid  (lane1_valid),
    .lane1_event  (lane1_event),
    .credit       (slice_credit[1:0]),
    .cand_push    (slice_push[0]),
    .cand_grant   (cand_grant[0]),
    .cand_valid   (slice_cand_valid[0]),
    .cand_data    (slice_cand_data[91:0]),
    .cmpl_valid   (cmpl_valid[0]),
    .cmpl_data    (cmpl_data),
    .cfg          (cfg),
    .update_pulse (slice_update[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  txs_slice u_slice_1 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[1]),
    .slice_index  (3'd1),
    .lane0_valid  (lane0_valid),
    .lane0_event  (lane0_event),
    .lane1_valid  (lane1_valid),
    .lane1_event  (lane1_event),
    .credit       (slice_credit[3:2]),
    .cand_push    (slice_push[1]),
    .cand_grant   (cand_grant[1]),
    .cand_valid   (slice_cand_valid[1]),
    .cand_data    (slice_cand_data[183:92]),
    .cmpl_valid   (cmpl_valid[1]),
    .cmpl_data    (cmpl_data),
    .cfg          (cfg),
    .update_pulse (slice_update[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  txs_slice u_slice_2 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[2]),
    .slice_index  (3'd2),
    .lane0_valid  (lane0_valid),
    .lane0_event  (lane0_event),
    .lane1_valid  (lane1_valid),
    .lane1_event  (lane1_event),
    .credit       (slice_credit[5:4]),
    .cand_push    (slice_push[2]),
    .cand_grant   (cand_grant[2]),
    .cand_valid   (slice_cand_valid[2]),
    .cand_data    (slice_cand_data[275:184]),
    .cmpl_valid   (cmpl_valid[2]),
    .cmpl_data    (cmpl_data),
    .cfg          (cfg),
    .update_pulse (slice_update[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  txs_slice u_slice_3 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[3]),
    .slice_index  (3'd3),
    .lane0_valid  (lane0_valid),
    .lane0_event  (lane0_event),
    .lane1_valid  (lane1_valid),
    .lane1_event  (lane1_event),
    .credit       (slice_credit[7:6]),
    .cand_push    (slice_push[3]),
    .cand_grant   (cand_grant[3]),
    .cand_valid   (slice_cand_valid[3]),
    .cand_data    (slice_cand_data[367:276]),
    .cmpl_valid   (cmpl_valid[3]),
    .cmpl_data    (cmpl_data),
    .cfg          (cfg),
    .update_pulse (slice_update[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  txs_slice u_slice_4 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[4]),
    .slice_index  (3'd4),
    .lane0_valid  (lane0_valid),
    .lane0_event  (lane0_event),
    .lane1_valid  (lane1_valid),
    .lane1_event  (lane1_event),
    .credit       (slice_credit[9:8]),
    .cand_push    (slice_push[4]),
    .cand_grant   (cand_grant[4]),
    .cand_valid   (slice_cand_valid[4]),
    .cand_data    (slice_cand_data[459:368]),
    .cmpl_valid   (cmpl_valid[4]),
    .cmpl_data    (cmpl_data),
    .cfg          (cfg),
    .update_pulse (slice_update[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  txs_slice u_slice_5 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[5]),
    .slice_index  (3'd5),
    .lane0_valid  (lane0_valid),
    .lane0_event  (lane0_event),
    .lane1_valid  (lane1_valid),
    .lane1_event  (lane1_event),
    .credit       (slice_credit[11:10]),
    .cand_push    (slice_push[5]),
    .cand_grant   (cand_grant[5]),
    .cand_valid   (slice_cand_valid[5]),
    .cand_data    (slice_cand_data[551:460]),
    .cmpl_valid   (cmpl_valid[5]),
    .cmpl_data    (cmpl_data),
    .cfg          (cfg),
    .update_pulse (slice_update[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10])
  );

  // Slices 6 and 7 of the larger builds
  if (NUM_SLICES > 6) begin : slice_6
    txs_slice u_slice_6 (
      .core_clk     (core_clk),
      .core_rst_n   (slice_rst_n[6]),
      .slice_index  (3'd6),
      .lane0_valid  (lane0_valid),
      .lane0_event  (lane0_event),
      .lane1_valid  (lane1_valid),
      .lane1_event  (lane1_event),
      .credit       (slice_credit[13:12]),
      .cand_push    (slice_push[6]),
      .cand_grant   (cand_grant[6]),
      .cand_valid   (slice_cand_valid[6]),
      .cand_data    (slice_cand_data[643:552]),
      .cmpl_valid   (cmpl_valid[6]),
      .cmpl_data    (cmpl_data),
      .cfg          (cfg),
      .update_pulse (slice_update[6]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[13:12]),
      .scan_out     (scan_out[13:12])
    );
  end

  if (NUM_SLICES > 7) begin : slice_7
    txs_slice u_slice_7 (
      .core_clk     (core_clk),
      .core_rst_n   (slice_rst_n[7]),
      .slice_index  (3'd7),
      .lane0_valid  (lane0_valid),
      .lane0_event  (lane0_event),
      .lane1_valid  (lane1_valid),
      .lane1_event  (lane1_event),
      .credit       (slice_credit[15:14]),
      .cand_push    (slice_push[7]),
      .cand_grant   (cand_grant[7]),
      .cand_valid   (slice_cand_valid[7]),
      .cand_data    (slice_cand_data[735:644]),
      .cmpl_valid   (cmpl_valid[7]),
      .cmpl_data    (cmpl_data),
      .cfg          (cfg),
      .update_pulse (slice_update[7]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[15:14]),
      .scan_out     (scan_out[15:14])
    );
  end

  // Range of the sizing parameter
  always_ff @(posedge core_clk) begin
    assert (NUM_SLICES >= 6 && NUM_SLICES <= 8) else $error("NUM_SLICES must be 6 to 8");
  end

endmodule
