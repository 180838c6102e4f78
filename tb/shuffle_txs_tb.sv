// SHUFFLE-TXS top-level testbench

module shuffle_txs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_CONNS = 4096;
  localparam int MAX_SLICES = 8;
  localparam int RING = 8;
  localparam int GRACE = 64;
  localparam int OLD_BURST_DESCRIPTORS = 16;
  localparam int CLOSE_GRACE = 256;
  localparam int LOG_SIZE = 65536;
  localparam int SCHED_SIZE = 16384;
  localparam int MAX_ACTIVE = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int OLD_DEPTH = 2;
  localparam int EDGE_HISTORY = 16;
  localparam int LAP_CWND = 132;
  localparam int LAP_RTT = 48;
  localparam int CUBIC_WINDOW = 4096;
  localparam int CUBIC_KF_VALUE = 32'h83FF;
  localparam int CUBIC_C_VALUE = 32'hFBFF;
  localparam real SHARE_TOLERANCE = 0.02;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_COMMITS = 12'h00C;
  localparam logic [11:0] REG_MSS = 12'h010;
  localparam logic [11:0] REG_INIT_CWND = 12'h014;
  localparam logic [11:0] REG_CUBIC_C = 12'h018;
  localparam logic [11:0] REG_CUBIC_BETA = 12'h01C;
  localparam logic [11:0] REG_CUBIC_KF = 12'h020;
  localparam logic [11:0] REG_PACING_GAIN = 12'h024;
  localparam logic [11:0] REG_BURST = 12'h028;
  localparam logic [11:0] REG_WRR = 12'h02C;
  localparam logic [11:0] REG_ACKS = 12'h100;
  localparam logic [11:0] REG_DOORBELLS = 12'h104;
  localparam logic [11:0] REG_DESCS = 12'h108;
  localparam logic [11:0] REG_DROPPED = 12'h10C;
  localparam logic [11:0] REG_SHORTS = 12'h110;
  localparam logic [11:0] REG_UPDATES = 12'h120;

  localparam logic [31:0] ID_VALUE = 32'h5458_5331;

  localparam logic [3:0] OP_APPEND = 4'd0;
  localparam logic [3:0] OP_OPEN = 4'd1;
  localparam logic [3:0] OP_CLOSE = 4'd2;

  // Ports of the block
  logic         core_clk;
  logic         ctl_clk;
  logic         core_rst_n;
  logic         ctl_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         ack0_valid;
  logic         ack0_ready;
  logic [95:0]  ack0_data;
  logic         ack1_valid;
  logic         ack1_ready;
  logic [95:0]  ack1_data;
  logic         db_valid;
  logic         db_ready;
  logic [63:0]  db_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  shuffle_txs dut (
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
    .s_axil_rresp   (s_axil_rresp)
  );

  // Output hold checks
  int desc_hold_errors;
  int b_hold_errors;
  int r_hold_errors;
  logic core_check_enable;
  logic ctl_check_enable;

  txs_tb_hold_check #(.WIDTH(128), .NAME("desc")) u_desc_hold (
    .clk    (core_clk),
    .enable (core_check_enable),
    .valid  (desc_valid),
    .ready  (desc_ready),
    .data   (desc_data),
    .errors (desc_hold_errors)
  );

  txs_tb_hold_check #(.WIDTH(2), .NAME("s_axil_b")) u_b_hold (
    .clk    (ctl_clk),
    .enable (ctl_check_enable),
    .valid  (s_axil_bvalid),
    .ready  (s_axil_bready),
    .data   (s_axil_bresp),
    .errors (b_hold_errors)
  );

  txs_tb_hold_check #(.WIDTH(34), .NAME("s_axil_r")) u_r_hold (
    .clk    (ctl_clk),
    .enable (ctl_check_enable),
    .valid  (s_axil_rvalid),
    .ready  (s_axil_rready),
    .data   ({s_axil_rresp, s_axil_rdata}),
    .errors (r_hold_errors)
  );

  // Run state

  string test_name;
  int    error_count;
  int    cycle;
  int    watchdog_cycles;
  int    seed;
  int    trace_conn;
  int    num_slices;
  logic [31:0] rng_state;
  real   period_ns;

  // Reset tracking
  logic core_rst_req;
  logic ctl_rst_req;
  int   core_low_edges;
  int   core_release_edge;
  logic core_up;
  int   core_ready_delay;
  int   ctl_low_edges;
  int   ctl_release_edge;
  logic ctl_just_released;
  logic drop_valids_req;

  // Stream drivers
  logic [95:0] ack_queue0[$];
  logic [95:0] ack_queue1[$];
  logic [63:0] db_queue[$];
  logic ack0_xfer;
  logic ack1_xfer;
  logic db_xfer;
  logic desc_xfer;
  int unsigned stream_taken [3];

  // Policy of desc_ready (0 high, 1 toggle, 2 low, 3 random)
  int desc_mode;
  int desc_ready_percent;
  int low_episode_start;
  int appear_since_low;
  int last_desc_cycle;

  // Descriptor seen at the output, checked at its transfer
  logic        shown_valid;
  int          shown_tv;
  logic        shown_edge_known;
  logic [31:0] shown_edge_bound;
  logic [31:0] shown_data_end;

  // Counts since core reset, as the status counters keep them
  int unsigned count_acks;
  int unsigned count_doorbells;
  int unsigned count_descs;
  int unsigned count_dropped;
  int unsigned count_slice_descs [MAX_SLICES];
  int unsigned total_events;
  int unsigned stream_stalls [3];
  int unsigned stream_idles [3];
  int unsigned slice_events [MAX_SLICES];
  int unsigned share_start [MAX_SLICES];
  int          core_releases;
  int          ctl_releases;
  int unsigned desc_gaps;
  int          first_desc_gap;
  int          desc_index;
  int unsigned last_dtime;
  int          desc_after_reset_errors;

  // Connection model
  logic        conn_open      [NUM_CONNS];
  logic [7:0]  conn_incarn    [NUM_CONNS];
  logic [31:0] conn_isn       [NUM_CONNS];
  logic [31:0] conn_next      [NUM_CONNS];
  logic [31:0] conn_una       [NUM_CONNS];
  logic [31:0] conn_data_end  [NUM_CONNS];
  logic [31:0] conn_base_edge [NUM_CONNS];
  int          conn_base_time [NUM_CONNS];
  logic        conn_base_folded [NUM_CONNS];
  logic [31:0] ring_edge      [NUM_CONNS][RING];
  int          ring_time      [NUM_CONNS][RING];
  int          ring_count     [NUM_CONNS];
  int          ring_head      [NUM_CONNS];
  int          conn_dups      [NUM_CONNS];
  logic        loss_pending   [NUM_CONNS];
  logic [31:0] loss_low       [NUM_CONNS];
  int          loss_dtime     [NUM_CONNS];
  int          losses_seen    [NUM_CONNS];
  int          close_dtime    [NUM_CONNS];
  int          ack_dtime      [NUM_CONNS];
  int          open_dtime     [NUM_CONNS];
  int          old_count      [NUM_CONNS];
  int          old_deadline   [NUM_CONNS][OLD_DEPTH];
  logic [31:0] old_next       [NUM_CONNS][OLD_DEPTH];
  logic [31:0] old_una        [NUM_CONNS][OLD_DEPTH];
  logic [31:0] old_edge       [NUM_CONNS][OLD_DEPTH];
  logic [31:0] old_data_end   [NUM_CONNS][OLD_DEPTH];
  logic        old_loss       [NUM_CONNS][OLD_DEPTH];
  logic [31:0] old_loss_low   [NUM_CONNS][OLD_DEPTH];
  int          old_loss_dtime [NUM_CONNS][OLD_DEPTH];
  logic        ever_opened    [NUM_CONNS];
  int unsigned conn_descs     [NUM_CONNS];
  int unsigned stream_descs   [NUM_CONNS];
  int unsigned conn_bytes     [NUM_CONNS];
  int unsigned old_descs;
  int unsigned old_rewinds;

  // Every edge announced to the open stream, for the edge field of its descriptors
  logic [31:0] edge_seen      [NUM_CONNS][EDGE_HISTORY];
  int          edge_seen_count [NUM_CONNS];
  int          edge_seen_next  [NUM_CONNS];

  // Peer and host model
  logic        peer_auto      [NUM_CONNS];
  logic [31:0] peer_ack       [NUM_CONNS];
  logic [15:0] peer_rwnd      [NUM_CONNS];
  logic [7:0]  peer_rtt       [NUM_CONNS];
  logic [31:0] planned_end    [NUM_CONNS];
  int          pending_acks   [NUM_CONNS];
  int          ack_stream     [NUM_CONNS];
  int          peer_delay;
  int unsigned peer_split;
  int          peer_jitter;

  int          sched_due      [SCHED_SIZE];
  logic [11:0] sched_conn     [SCHED_SIZE];
  logic [31:0] sched_end      [SCHED_SIZE];
  logic [7:0]  sched_incarn   [SCHED_SIZE];
  int          sched_head;
  int          sched_tail;

  int          active_conn    [MAX_ACTIVE];
  int          active_count;
  logic        filler_enable;
  int          filler_pointer;
  logic        append_enable;
  int          append_pointer;
  int unsigned append_chunk;
  int unsigned append_threshold;
  int unsigned append_cap;

  // Descriptor log
  logic [11:0] log_conn  [LOG_SIZE];
  logic [31:0] log_seq   [LOG_SIZE];
  logic [15:0] log_len   [LOG_SIZE];
  int unsigned log_time  [LOG_SIZE];
  int          log_tv    [LOG_SIZE];
  int          log_ack_time [LOG_SIZE];
  logic        lap_watch;
  int          lap_sent [$];
  int          lap_done;
  int          log_count;

  // Register model
  logic [31:0] reg_shadow [16];
  logic [31:0] core_cfg   [16];
  logic [31:0] burst_prev;
  int          cfg_change_dtime;
  int          old_burst_left [8];
  int unsigned commits_taken;

  // AXI4-Lite agent
  logic [11:0] wr_addr_q [$];
  logic [31:0] wr_data_q [$];
  logic [3:0]  wr_strb_q [$];
  int          wr_mode_q [$];
  logic [11:0] rd_addr_q [$];
  int          wr_issued;
  int          wr_done;
  int          rd_issued;
  int          rd_done;
  logic        wr_busy;
  logic        wr_aw_done;
  logic        wr_w_done;
  int          wr_wait;
  int          wr_mode;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  int          wr_complete_edge;
  int          wr_last_complete_edge;
  logic        rd_busy;
  logic        rd_ar_done;
  logic        aw_xfer;
  logic        w_xfer;
  logic        b_xfer;
  logic        ar_xfer;
  logic        r_xfer;
  int          bready_mode;
  int          rready_mode;
  int          axi_aborted;
  logic [31:0] rd_result    [4096];
  int          rd_edge      [4096];
  int unsigned snap_acks    [4096];
  int unsigned snap_dbs     [4096];
  int unsigned snap_descs   [4096];
  int unsigned snap_slice   [4096][MAX_SLICES];
  int          first_ar_check;

  // Case runner
  logic [135:0] case_mem [0:8191];
  logic [11:0]  expect_conn [$];
  logic [31:0]  expect_seq  [$];
  logic [15:0]  expect_len  [$];
  int           case_mark;

  // Small helpers

  function automatic logic serial_after(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return (a != b) && (diff[31] == 1'b0);
  endfunction

  function automatic logic [31:0] serial_max(input logic [31:0] a, input logic [31:0] b);
    return serial_after(a, b) ? a : b;
  endfunction

  function automatic logic [31:0] serial_min(input logic [31:0] a, input logic [31:0] b);
    return serial_after(a, b) ? b : a;
  endfunction

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    end
    if (error_count == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Connection of a local index in a slice, folded onto the slices present
  function automatic int conn_of(input int slice, input int local_index);
    return ((local_index % 512) << 3) | (slice % num_slices);
  endfunction

  function automatic logic slice_present(input int c);
    return (c & 7) < num_slices;
  endfunction

  function automatic logic [31:0] status_ready();
    return {20'd0, 4'(num_slices), 8'h01};
  endfunction

  function automatic int dut_now(input int edge_index);
    return edge_index - core_release_edge;
  endfunction

  function automatic logic [95:0] ack_word(input logic [11:0] conn, input logic dup, input logic rto,
                                           input logic [31:0] ack, input logic [23:0] acked,
                                           input logic [15:0] rwnd, input logic [7:0] rtt);
    return {rtt, rwnd, acked, ack, 2'b00, rto, dup, conn};
  endfunction

  function automatic logic [63:0] db_word(input logic [11:0] conn, input logic [3:0] op,
                                          input logic [31:0] value, input logic [15:0] rwnd);
    return {rwnd, value, op, conn};
  endfunction

  function automatic logic [31:0] reg_reset_value(input int index);
    case (index)
      4: return 32'd1460;
      5: return 32'd228;
      6: return 32'd410;
      7: return 32'd179;
      8: return 32'd640;
      9: return 32'd20;
      10: return 32'd8192;
      11: return 32'h1111_1111;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(input int index);
    case (index)
      4: return 32'h0000_3FFF;
      5, 6, 8, 10: return 32'h0000_FFFF;
      7, 9: return 32'h0000_00FF;
      11: return 32'hFFFF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  // Pacing gap in slots, by the fixed-point procedure of the microarchitecture guide
  function automatic int pacing_slots(input int unsigned len, input int unsigned srtt_units,
                                      input int unsigned cwnd_units, input int unsigned gain);
    longint unsigned q;
    longint unsigned c;
    longint unsigned recip;
    longint unsigned cycles;
    int lead;
    int m;
    int slots;
    q = longint'(len) * longint'(srtt_units);
    c = longint'(cwnd_units) * longint'(gain);
    if (c == 0) c = 1;
    lead = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (c[bit_index]) lead = bit_index;
    end
    if (lead >= 6) m = int'((c >> (lead - 6)) & 63);
    else m = int'((c << (6 - lead)) & 63);
    recip = (longint'(1) << 18) / (64 + longint'(m));
    cycles = (q * recip) >> (lead + 11);
    slots = int'((cycles + 23) / 24);
    if (slots > 1023) slots = 1023;
    return slots;
  endfunction

  // Connection model

  function automatic void clear_conn(input int c);
    conn_open[c] = 1'b0;
    conn_isn[c] = '0;
    conn_next[c] = '0;
    conn_una[c] = '0;
    conn_data_end[c] = '0;
    conn_base_edge[c] = '0;
    conn_base_time[c] = 0;
    conn_base_folded[c] = 1'b0;
    ring_count[c] = 0;
    ring_head[c] = 0;
    edge_seen_count[c] = 0;
    edge_seen_next[c] = 0;
    conn_dups[c] = 0;
    loss_pending[c] = 1'b0;
    loss_low[c] = '0;
    loss_dtime[c] = 0;
    losses_seen[c] = 0;
    close_dtime[c] = -1000000;
    ack_dtime[c] = -1000000;
    open_dtime[c] = -1000000;
    old_count[c] = 0;
    conn_descs[c] = 0;
    stream_descs[c] = 0;
    conn_bytes[c] = 0;
    peer_auto[c] = 1'b0;
    peer_ack[c] = '0;
    peer_rwnd[c] = '0;
    peer_rtt[c] = '0;
    planned_end[c] = '0;
    pending_acks[c] = 0;
    ack_stream[c] = 0;
  endfunction

  function automatic void clear_model();
    for (int c = 0; c < NUM_CONNS; c++) begin
      clear_conn(c);
      conn_incarn[c] = '0;
    end
    count_acks = 0;
    count_doorbells = 0;
    count_descs = 0;
    count_dropped = 0;
    for (int s = 0; s < MAX_SLICES; s++) count_slice_descs[s] = 0;
    desc_index = 0;
    last_dtime = 0;
    shown_valid = 1'b0;
    sched_head = 0;
    sched_tail = 0;
  endfunction

  // Record a window edge that an ACK announced
  function automatic void push_edge(input int c, input logic [31:0] edge_value, input int edge_time);
    int slot;
    if (ring_count[c] == RING) begin
      conn_base_edge[c] = ring_edge[c][ring_head[c]];
      conn_base_time[c] = ring_time[c][ring_head[c]];
      conn_base_folded[c] = 1'b1;
      ring_head[c] = (ring_head[c] + 1) % RING;
      ring_count[c] = ring_count[c] - 1;
    end
    slot = (ring_head[c] + ring_count[c]) % RING;
    ring_edge[c][slot] = edge_value;
    ring_time[c][slot] = edge_time;
    ring_count[c] = ring_count[c] + 1;
  endfunction

  // Remember an edge that the block may put in a descriptor of the open stream
  function automatic void note_edge(input int c, input logic [31:0] edge_value);
    edge_seen[c][edge_seen_next[c]] = edge_value;
    edge_seen_next[c] = (edge_seen_next[c] + 1) % EDGE_HISTORY;
    if (edge_seen_count[c] < EDGE_HISTORY) edge_seen_count[c]++;
  endfunction

  function automatic logic edge_announced(input int c, input logic [31:0] edge_value);
    for (int i = 0; i < edge_seen_count[c]; i++) begin
      if (edge_seen[c][i] == edge_value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Highest edge a descriptor seen at tv may use; ACKs at or before settle_limit are settled
  function automatic logic [32:0] edge_bound(input int c, input int settle_limit, input int tv);
    logic [31:0] settled;
    logic [31:0] optional_max;
    logic        have_optional;
    int          slot;
    if (conn_base_folded[c] && conn_base_time[c] > settle_limit) return {1'b0, 32'd0};
    settled = conn_base_edge[c];
    have_optional = 1'b0;
    optional_max = '0;
    for (int i = 0; i < ring_count[c]; i++) begin
      slot = (ring_head[c] + i) % RING;
      if (ring_time[c][slot] <= settle_limit) begin
        settled = ring_edge[c][slot];
      end
      else if (ring_time[c][slot] <= tv) begin
        optional_max = have_optional ? serial_max(optional_max, ring_edge[c][slot]) : ring_edge[c][slot];
        have_optional = 1'b1;
      end
    end
    if (have_optional) settled = serial_max(settled, optional_max);
    return {1'b1, settled};
  endfunction

  function automatic logic [31:0] newest_edge(input int c);
    logic [32:0] bound;
    bound = edge_bound(c, cycle, cycle);
    return bound[31:0];
  endfunction

  function automatic void apply_ack(input logic [95:0] word, input int edge_index);
    int          c;
    logic [31:0] ack;
    logic [15:0] rwnd;
    logic        dup;
    logic        rto;
    logic        loss;
    c = int'(word[11:0]);
    dup = word[12];
    rto = word[13];
    ack = word[47:16];
    rwnd = word[87:72];
    count_acks++;
    total_events++;
    slice_events[word[2:0]]++;
    if (pending_acks[c] > 0) pending_acks[c] = pending_acks[c] - 1;
    if (int'(word[2:0]) >= num_slices) begin
      count_dropped++;
      return;
    end
    if (c == trace_conn) begin
      $display("trace %0d: ACK ack %h acked %0d rwnd %0d dup %0b rto %0b rtt %0d (una %h next %h)", edge_index,
               ack, word[71:48], rwnd, dup, rto, word[95:88], conn_una[c], conn_next[c]);
    end
    if (!conn_open[c]) return;
    ack_dtime[c] = dut_now(edge_index);
    note_edge(c, ack + {8'h00, rwnd, 8'h00});
    loss = 1'b0;
    if (!serial_after(conn_una[c], ack)) begin
      push_edge(c, ack + {8'h00, rwnd, 8'h00}, edge_index);
    end
    if (serial_after(ack, conn_una[c])) begin
      conn_una[c] = ack;
      conn_dups[c] = 0;
    end
    else if (dup) begin
      conn_dups[c] = conn_dups[c] + 1;
      if (conn_dups[c] >= 3) begin
        loss = 1'b1;
        conn_dups[c] = 0;
      end
    end
    if (rto) loss = 1'b1;
    if (loss) begin
      if (!loss_pending[c]) loss_low[c] = conn_una[c];
      loss_pending[c] = 1'b1;
      loss_dtime[c] = dut_now(edge_index);
      losses_seen[c] = losses_seen[c] + 1;
    end
  endfunction

  // Keep the stream of a connection that is opened again, for the descriptors it had already chosen
  function automatic void keep_old_stream(input int c, input int deadline);
    int slot;
    int kept;
    // Drop a stream only well past its deadline, since a descriptor chosen in time can wait behind desc_ready
    kept = 0;
    for (int k = 0; k < old_count[c]; k++) begin
      if (old_deadline[c][k] + CLOSE_GRACE >= dut_now(cycle)) begin
        old_deadline[c][kept] = old_deadline[c][k];
        old_next[c][kept] = old_next[c][k];
        old_una[c][kept] = old_una[c][k];
        old_edge[c][kept] = old_edge[c][k];
        old_data_end[c][kept] = old_data_end[c][k];
        old_loss[c][kept] = old_loss[c][k];
        old_loss_low[c][kept] = old_loss_low[c][k];
        old_loss_dtime[c][kept] = old_loss_dtime[c][k];
        kept++;
      end
    end

    // Make room by dropping the oldest stream
    if (kept == OLD_DEPTH) begin
      for (int k = 1; k < OLD_DEPTH; k++) begin
        old_deadline[c][k - 1] = old_deadline[c][k];
        old_next[c][k - 1] = old_next[c][k];
        old_una[c][k - 1] = old_una[c][k];
        old_edge[c][k - 1] = old_edge[c][k];
        old_data_end[c][k - 1] = old_data_end[c][k];
        old_loss[c][k - 1] = old_loss[c][k];
        old_loss_low[c][k - 1] = old_loss_low[c][k];
        old_loss_dtime[c][k - 1] = old_loss_dtime[c][k];
      end
      kept--;
    end

    // Save the stream as it stands at the open
    slot = kept;
    old_deadline[c][slot] = deadline;
    old_next[c][slot] = conn_next[c];
    old_una[c][slot] = conn_una[c];
    old_edge[c][slot] = newest_edge(c);
    old_data_end[c][slot] = conn_data_end[c];
    old_loss[c][slot] = loss_pending[c];
    old_loss_low[c][slot] = loss_low[c];
    old_loss_dtime[c][slot] = loss_dtime[c];
    old_count[c] = kept + 1;
  endfunction

  // Whether a stream may send seq next: bit 1 accepts, bit 0 ends the loss rewind
  function automatic logic [1:0] stream_accepts(input logic [31:0] seq, input int dtime, input logic [31:0] next,
                                                input logic [31:0] una, input logic loss,
                                                input logic [31:0] low, input int loss_time);
    if (seq == next) return {1'b1, loss && dtime > loss_time + CLOSE_GRACE};
    if (loss && !serial_after(low, seq) && !serial_after(seq, una)) return 2'b11;
    if (serial_after(una, next) && serial_after(seq, next) && !serial_after(seq, una)) return 2'b10;
    return 2'b00;
  endfunction

  function automatic void apply_doorbell(input logic [63:0] word, input int edge_index);
    int          c;
    logic [3:0]  op;
    logic [31:0] value;
    logic [15:0] rwnd;
    c = int'(word[11:0]);
    op = word[15:12];
    value = word[47:16];
    rwnd = word[63:48];
    count_doorbells++;
    total_events++;
    slice_events[word[2:0]]++;
    if (int'(word[2:0]) >= num_slices) begin
      count_dropped++;
      return;
    end
    if (c == trace_conn) $display("trace %0d: doorbell op %0d value %h rwnd %0d", edge_index, op, value, rwnd);
    case (op)
      OP_APPEND: begin
        if (conn_open[c] && serial_after(value, conn_data_end[c])) conn_data_end[c] = value;
      end
      OP_OPEN: begin
        if (conn_open[c]) keep_old_stream(c, dut_now(edge_index) + CLOSE_GRACE);
        else if (dut_now(edge_index) - close_dtime[c] < CLOSE_GRACE) keep_old_stream(c, close_dtime[c] + CLOSE_GRACE);
        conn_open[c] = 1'b1;
        conn_incarn[c] = conn_incarn[c] + 1;
        conn_isn[c] = value;
        conn_next[c] = value;
        conn_una[c] = value;
        conn_data_end[c] = value;
        conn_base_edge[c] = value + {8'h00, rwnd, 8'h00};
        conn_base_time[c] = edge_index;
        conn_base_folded[c] = 1'b0;
        ring_count[c] = 0;
        ring_head[c] = 0;
        edge_seen_count[c] = 0;
        edge_seen_next[c] = 0;
        note_edge(c, conn_base_edge[c]);
        conn_dups[c] = 0;
        loss_pending[c] = 1'b0;
        open_dtime[c] = dut_now(edge_index);
        stream_descs[c] = 0;
      end
      OP_CLOSE: begin
        if (conn_open[c]) begin
          conn_open[c] = 1'b0;
          close_dtime[c] = dut_now(edge_index);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Allow the old BURST to candidates formed before the commit took effect
  // Each slice may hold 8 such candidates in its queue and the skid buffer 8 more, so they can leave
  // long after the commit when the weights starve their slice.
  function automatic int unsigned burst_allowed(input int unsigned dtime, input int slice);
    int unsigned limit;
    limit = core_cfg[10] & 32'hFFFF;
    if ((int'(dtime) <= cfg_change_dtime + GRACE || old_burst_left[slice] > 0) && burst_prev > limit) limit = burst_prev;
    return limit;
  endfunction

  // Close the streams before index once a later stream has chosen a descriptor
  function automatic void limit_old_streams(input int c, input int index, input int dtime);
    for (int k = 0; k < index; k++) begin
      if (old_deadline[c][k] >= dtime) old_deadline[c][k] = dtime - 1;
    end
  endfunction

  // Check one transferred descriptor against the contract
  function automatic void check_descriptor(input logic [127:0] d, input int edge_index);
    int          c;
    logic [3:0]  index;
    logic [15:0] len;
    logic [31:0] seq;
    logic [31:0] dedge;
    logic [31:0] dtime;
    logic [31:0] stop;
    logic        from_old;
    logic        current_ok;
    logic [1:0]  verdict;
    logic [1:0]  old_verdict;
    int          old_index;
    c = int'(d[11:0]);
    index = d[15:12];
    len = d[31:16];
    seq = d[63:32];
    dedge = d[95:64];
    dtime = d[127:96];
    stop = seq + {16'd0, len};
    if (c == trace_conn) begin
      $display("trace %0d: descriptor seq %h len %0d edge %h time %0d shown %0d bound %h", edge_index, seq, len,
               dedge, dtime, shown_tv, shown_edge_bound);
    end

    if (index != desc_index[3:0]) begin
      fail($sformatf("descriptor index %0d, expected %0d (conn %0d seq %h)", index, desc_index[3:0], c, seq));
    end
    desc_index = (desc_index + 1) % 16;
    if (len == 0 || int'(len) > int'(burst_allowed(dtime, c % 8))) begin
      fail($sformatf("conn %0d: len %0d outside 1..%0d (chosen at %0d, BURST committed at %0d)", c, len,
                     burst_allowed(dtime, c % 8), dtime, cfg_change_dtime));
    end
    if (old_burst_left[c % 8] > 0) old_burst_left[c % 8]--;
    if (dtime < last_dtime) begin
      fail($sformatf("descriptor time %0d before previous %0d", dtime, last_dtime));
    end
    if (int'(dtime) > dut_now(edge_index) + 2) begin
      fail($sformatf("descriptor time %0d ahead of the cycle count %0d", dtime, dut_now(edge_index)));
    end
    last_dtime = dtime;
    if (serial_after(stop, dedge)) begin
      fail($sformatf("conn %0d: seq %h len %0d beyond its own edge %h", c, seq, len, dedge));
    end

    // Try the open stream first, then the streams of opens that had not taken effect
    current_ok = conn_open[c] || int'(dtime) <= close_dtime[c] + CLOSE_GRACE;
    verdict = 2'b00;
    if (current_ok) begin
      verdict = stream_accepts(seq, int'(dtime), conn_next[c], conn_una[c], loss_pending[c], loss_low[c], loss_dtime[c]);
    end
    old_index = -1;
    old_verdict = 2'b00;
    for (int k = old_count[c] - 1; k >= 0 && !verdict[1] && old_index < 0; k--) begin
      if (int'(dtime) <= old_deadline[c][k]) begin
        old_verdict = stream_accepts(seq, int'(dtime), old_next[c][k], old_una[c][k], old_loss[c][k],
                                     old_loss_low[c][k], old_loss_dtime[c][k]);
        if (old_verdict[1]) old_index = k;
      end
    end
    from_old = old_index >= 0;

    if (from_old) begin
      if (serial_after(stop, old_edge[c][old_index])) fail($sformatf("conn %0d: old descriptor beyond its edge", c));
      if (serial_after(stop, old_data_end[c][old_index])) fail($sformatf("conn %0d: old descriptor beyond its data end", c));
      old_descs++;
      if (seq != old_next[c][old_index]) old_rewinds++;
      old_next[c][old_index] = stop;
      if (old_verdict[0]) old_loss[c][old_index] = 1'b0;
      limit_old_streams(c, old_index, int'(dtime));
    end
    else if (!current_ok) begin
      fail($sformatf("conn %0d: descriptor (seq %h, time %0d) for a connection closed at %0d", c, seq, dtime, close_dtime[c]));
      return;
    end
    else begin
      if (shown_edge_known && conn_open[c] && serial_after(stop, shown_edge_bound)) begin
        fail($sformatf("conn %0d: seq %h len %0d ends at %h beyond window edge %h", c, seq, len, stop, shown_edge_bound));
      end
      if (serial_after(stop, shown_data_end)) begin
        fail($sformatf("conn %0d: seq %h len %0d ends at %h beyond data end %h", c, seq, len, stop, shown_data_end));
      end
      if (!edge_announced(c, dedge)) begin
        fail($sformatf("conn %0d: seq %h carries edge %h, which no recent ACK or open of the connection announced", c, seq, dedge));
      end
      if (!verdict[1]) begin
        fail($sformatf("conn %0d: seq %h len %0d out of order, expected %h (una %h)", c, seq, len, conn_next[c], conn_una[c]));
      end
      else if (verdict[0]) begin
        loss_pending[c] = 1'b0;
      end
      conn_next[c] = stop;
      stream_descs[c] = stream_descs[c] + 1;
      limit_old_streams(c, old_count[c], int'(dtime));
    end

    conn_descs[c] = conn_descs[c] + 1;
    conn_bytes[c] = conn_bytes[c] + {16'd0, len};
    if (log_count < LOG_SIZE) begin
      log_conn[log_count] = d[11:0];
      log_seq[log_count] = seq;
      log_len[log_count] = len;
      log_time[log_count] = dtime;
      log_tv[log_count] = shown_tv;
      log_ack_time[log_count] = ack_dtime[c];
      log_count++;
    end

    if (lap_watch) lap_sent.push_back(c);

    // Schedule the peer ACK of these bytes
    if (peer_auto[c] && conn_open[c] && !from_old) begin
      if ((sched_tail + 1) % SCHED_SIZE == sched_head) begin
        fail("peer schedule overflow");
      end
      else begin
        sched_due[sched_tail] = edge_index + peer_delay + (peer_jitter > 0 ? random_range(0, peer_jitter) : 0);
        if (sched_head != sched_tail && sched_due[(sched_tail + SCHED_SIZE - 1) % SCHED_SIZE] > sched_due[sched_tail]) begin
          sched_due[sched_tail] = sched_due[(sched_tail + SCHED_SIZE - 1) % SCHED_SIZE];
        end
        sched_conn[sched_tail] = d[11:0];
        sched_end[sched_tail] = stop;
        sched_incarn[sched_tail] = conn_incarn[c];
        sched_tail = (sched_tail + 1) % SCHED_SIZE;
      end
    end
  endfunction

  // Host and peer traffic

  function automatic void queue_ack(input logic [95:0] word);
    int c;
    int stream;
    c = int'(word[11:0]);
    if (pending_acks[c] > 0) stream = ack_stream[c];
    else stream = (ack_queue0.size() <= ack_queue1.size()) ? 0 : 1;
    ack_stream[c] = stream;
    pending_acks[c] = pending_acks[c] + 1;
    if (stream == 0) ack_queue0.push_back(word);
    else ack_queue1.push_back(word);
  endfunction

  function automatic void queue_ack_on(input logic [95:0] word, input int stream);
    int c;
    c = int'(word[11:0]);
    ack_stream[c] = stream;
    pending_acks[c] = pending_acks[c] + 1;
    if (stream == 0) ack_queue0.push_back(word);
    else ack_queue1.push_back(word);
  endfunction

  function automatic void peer_ack_now(input int c, input logic [31:0] upto, input logic [7:0] rtt);
    logic [31:0] ack;
    logic [31:0] acked;
    ack = serial_max(peer_ack[c], upto);
    acked = ack - peer_ack[c];
    if (acked > 32'hFF_FFFF) acked = 32'hFF_FFFF;
    peer_ack[c] = ack;
    queue_ack(ack_word(12'(c), 1'b0, 1'b0, ack, acked[23:0], peer_rwnd[c], rtt));
  endfunction

  function automatic void peer_step();
    int c;
    while (sched_head != sched_tail && sched_due[sched_head] <= cycle) begin
      c = int'(sched_conn[sched_head]);
      if (sched_incarn[sched_head] == conn_incarn[c] && peer_auto[c]) begin
        // Acknowledge a long descriptor with two ACKs back to back, as a delayed-ACK receiver does
        if (peer_split > 0 && serial_after(sched_end[sched_head], peer_ack[c] + peer_split)) begin
          peer_ack_now(c, peer_ack[c] + ((sched_end[sched_head] - peer_ack[c]) >> 1), peer_rtt[c]);
        end
        peer_ack_now(c, sched_end[sched_head], peer_rtt[c]);
      end
      sched_head = (sched_head + 1) % SCHED_SIZE;
    end
  endfunction

  function automatic logic [95:0] filler_ack(input int stream, output logic found);
    int c;
    found = 1'b0;
    for (int tries = 0; tries < 8 && active_count > 0; tries++) begin
      c = active_conn[filler_pointer];
      filler_pointer = (filler_pointer + 1) % active_count;
      if (conn_open[c] && pending_acks[c] == 0) begin
        found = 1'b1;
        ack_stream[c] = stream;
        pending_acks[c] = 1;
        return ack_word(12'(c), 1'b0, 1'b0, peer_ack[c], 24'd0, peer_rwnd[c], 8'd0);
      end
    end
    return '0;
  endfunction

  function automatic void append_step();
    int c;
    logic [31:0] backlog;
    logic [31:0] queued;
    if (!append_enable || active_count == 0 || db_queue.size() >= 2) return;
    for (int tries = 0; tries < 8; tries++) begin
      c = active_conn[append_pointer];
      append_pointer = (append_pointer + 1) % active_count;
      backlog = planned_end[c] - conn_next[c];
      queued = planned_end[c] - conn_isn[c];
      if (conn_open[c] && backlog < append_threshold && (append_cap == 0 || queued < append_cap)) begin
        planned_end[c] = planned_end[c] + append_chunk;
        db_queue.push_back(db_word(12'(c), OP_APPEND, planned_end[c], 16'd0));
        return;
      end
    end
  endfunction

  // Clocks

  initial begin
    period_ns = 1.066667;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Cycle loop, which changes every input at the falling edge of core_clk

  task automatic track_core_reset();
    logic any_ready;
    logic all_ready;

    // The value driven since the last falling edge was sampled at this cycle's rising edge
    if (core_rst_n == 1'b0) begin
      if (core_low_edges == 0) begin
        clear_model();
        core_up = 1'b0;
      end
      core_low_edges++;
    end
    else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_release_edge = cycle;
      core_releases++;
      for (int i = 0; i < 16; i++) core_cfg[i] = reg_shadow[i];
      burst_prev = core_cfg[10];
      cfg_change_dtime = -1000000;
      for (int s = 0; s < 8; s++) old_burst_left[s] = 0;
      count_acks = 0;
      count_doorbells = 0;
      count_descs = 0;
      count_dropped = 0;
      for (int s = 0; s < MAX_SLICES; s++) count_slice_descs[s] = 0;
    end

    // Ready and valid outputs stay low through reset and the sweep
    any_ready = ack0_ready === 1'b1 || ack1_ready === 1'b1 || db_ready === 1'b1;
    all_ready = ack0_ready === 1'b1 && ack1_ready === 1'b1 && db_ready === 1'b1;
    if (core_low_edges >= 4) begin
      if (any_ready || desc_valid === 1'b1) fail("ready or desc_valid high during core reset");
    end
    else if (core_low_edges == 0 && !core_up && core_release_edge > 0) begin
      if (desc_valid === 1'b1) fail("desc_valid high before the sweep ended");
      if (any_ready && core_ready_delay == 0) begin
        core_ready_delay = cycle - core_release_edge + 1;
        $display("core ready %0d cycles after core_rst_n rose", core_ready_delay);
        if (core_ready_delay < 256) fail($sformatf("a ready output rose %0d cycles after core reset, before the sweep", core_ready_delay));
      end
      if (all_ready) begin
        core_up = 1'b1;
      end
      if (cycle - core_release_edge + 1 > 300) begin
        fail("ready outputs still low 300 cycles after core reset");
        core_up = 1'b1;
      end
    end
    if (drop_valids_req) begin
      drop_valids_req = 1'b0;
      ack0_valid = 1'b0;
      ack1_valid = 1'b0;
      db_valid = 1'b0;
      ack0_xfer = 1'b0;
      ack1_xfer = 1'b0;
      db_xfer = 1'b0;
    end
    if (core_rst_req == 1'b0 && core_rst_n == 1'b1) core_ready_delay = 0;
    core_rst_n = core_rst_req;
  endtask

  task automatic check_unknown_outputs();
    if (core_up && core_low_edges == 0) begin
      if ($isunknown({ack0_ready, ack1_ready, db_ready, desc_valid})) fail("unknown core control output");
      if (desc_valid === 1'b1 && $isunknown(desc_data)) fail("unknown desc_data");
    end
    if (ctl_low_edges == 0 && ctl_release_edge > 0) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("unknown AXI4-Lite control output");
      end
    end
  endtask

  task automatic descriptor_appearance();
    int settle_limit;
    logic [32:0] bound;
    int c;
    if (!core_up || core_low_edges > 0) begin
      shown_valid = 1'b0;
      return;
    end
    if (desc_valid === 1'b1 && (!shown_valid || desc_xfer)) begin
      c = int'(desc_data[11:0]);
      shown_valid = 1'b1;
      shown_tv = cycle;
      last_desc_cycle = cycle;
      settle_limit = cycle - 8;
      if (appear_since_low < 9) settle_limit = low_episode_start - 24 - 8;
      bound = edge_bound(c, settle_limit, cycle);
      shown_edge_known = bound[32];
      shown_edge_bound = bound[31:0];
      shown_data_end = conn_data_end[c];
      appear_since_low++;
    end
    else if (desc_valid !== 1'b1) begin
      shown_valid = 1'b0;
    end
  endtask

  task automatic choose_desc_ready();
    logic next_ready;
    case (desc_mode)
      0: next_ready = 1'b1;
      1: next_ready = ~desc_ready;
      2: next_ready = 1'b0;
      default: next_ready = (random_range(0, 99) < desc_ready_percent);
    endcase
    if (!next_ready) begin
      if (desc_ready) low_episode_start = cycle;
      appear_since_low = 0;
    end
    desc_ready = next_ready;
  endtask

  task automatic core_streams();
    logic found;
    logic [95:0] word;
    logic in_reset;
    in_reset = (core_rst_n == 1'b0) || core_low_edges > 0;

    // Retire what moved at the last edge
    if (ack0_xfer) ack0_valid = 1'b0;
    if (ack1_xfer) ack1_valid = 1'b0;
    if (db_xfer) db_valid = 1'b0;

    // Load the next words
    if (!ack0_valid) begin
      if (ack_queue0.size() > 0) begin
        ack0_data = ack_queue0.pop_front();
        ack0_valid = 1'b1;
      end
      else if (filler_enable) begin
        word = filler_ack(0, found);
        if (found) begin
          ack0_data = word;
          ack0_valid = 1'b1;
        end
      end
    end
    if (!ack1_valid) begin
      if (ack_queue1.size() > 0) begin
        ack1_data = ack_queue1.pop_front();
        ack1_valid = 1'b1;
      end
      else if (filler_enable) begin
        word = filler_ack(1, found);
        if (found) begin
          ack1_data = word;
          ack1_valid = 1'b1;
        end
      end
    end
    if (!db_valid && db_queue.size() > 0) begin
      db_data = db_queue.pop_front();
      db_valid = 1'b1;
    end

    // Count why a stream moved nothing
    if (!ack0_valid) stream_idles[0]++;
    else if (ack0_ready !== 1'b1) stream_stalls[0]++;
    if (!ack1_valid) stream_idles[1]++;
    else if (ack1_ready !== 1'b1) stream_stalls[1]++;
    if (!db_valid) stream_idles[2]++;
    else if (db_ready !== 1'b1) stream_stalls[2]++;

    // Transfers at the next edge, in the order the block applies them
    desc_xfer = (desc_valid === 1'b1) && desc_ready;
    if (!desc_xfer) begin
      if (desc_gaps == 0) first_desc_gap = cycle + 1;
      desc_gaps++;
    end
    ack0_xfer = ack0_valid && (ack0_ready === 1'b1);
    ack1_xfer = ack1_valid && (ack1_ready === 1'b1);
    db_xfer = db_valid && (db_ready === 1'b1);
    if (ack0_xfer) stream_taken[0]++;
    if (ack1_xfer) stream_taken[1]++;
    if (db_xfer) stream_taken[2]++;

    if (desc_xfer) begin
      last_desc_cycle = cycle + 1;
      if (in_reset || !core_up) begin
        if (core_low_edges >= 4) desc_after_reset_errors++;
      end
      else begin
        count_descs++;
        count_slice_descs[desc_data[2:0]]++;
        check_descriptor(desc_data, cycle + 1);
      end
    end
    if (!in_reset) begin
      if (ack0_xfer) apply_ack(ack0_data, cycle + 1);
      if (ack1_xfer) apply_ack(ack1_data, cycle + 1);
      if (db_xfer) apply_doorbell(db_data, cycle + 1);
    end
    else begin
      if (ack0_xfer && pending_acks[ack0_data[11:0]] > 0) pending_acks[ack0_data[11:0]]--;
      if (ack1_xfer && pending_acks[ack1_data[11:0]] > 0) pending_acks[ack1_data[11:0]]--;
    end
  endtask

  // AXI4-Lite agent, stepped once per ctl_clk cycle
  task automatic axi_step();
    int index;
    int release_edges;
    logic ctl_in_reset;

    // The value driven since the last ctl_clk falling edge was sampled at this ctl_clk edge
    ctl_just_released = 1'b0;
    if (ctl_rst_n == 1'b0) begin
      if (ctl_low_edges == 0) begin
        for (int i = 0; i < 16; i++) reg_shadow[i] = reg_reset_value(i);
        commits_taken = 0;
        if (wr_busy || rd_busy) axi_aborted++;
        if (wr_busy) begin
          wr_busy = 1'b0;
          wr_done++;
        end
        if (rd_busy) begin
          rd_busy = 1'b0;
          rd_result[rd_done % 4096] = 32'hDEAD_DEAD;
          rd_done++;
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        aw_xfer = 1'b0;
        w_xfer = 1'b0;
        b_xfer = 1'b0;
        ar_xfer = 1'b0;
        r_xfer = 1'b0;
      end
      ctl_low_edges++;
    end
    else if (ctl_low_edges > 0) begin
      ctl_low_edges = 0;
      ctl_release_edge = cycle;
      ctl_releases++;
      ctl_just_released = 1'b1;
    end
    ctl_rst_n = ctl_rst_req;
    ctl_in_reset = ctl_low_edges > 0 || ctl_rst_req == 1'b0;

    if (ctl_low_edges >= 2) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail("AXI4-Lite ready or valid output high during ctl reset");
      end
    end

    // Retire the transfers of the last ctl_clk edge
    if (aw_xfer) begin
      s_axil_awvalid = 1'b0;
      wr_aw_done = 1'b1;
    end
    if (w_xfer) begin
      s_axil_wvalid = 1'b0;
      wr_w_done = 1'b1;
    end
    if (b_xfer) begin
      wr_busy = 1'b0;
      wr_done++;
    end
    if (ar_xfer) begin
      s_axil_arvalid = 1'b0;
      rd_ar_done = 1'b1;
    end
    if (r_xfer) begin
      rd_busy = 1'b0;
      rd_done++;
    end

    // Start the next write and read
    if (!wr_busy && wr_addr_q.size() > 0 && !ctl_in_reset) begin
      wr_addr = wr_addr_q.pop_front();
      wr_data = wr_data_q.pop_front();
      wr_strb = wr_strb_q.pop_front();
      wr_mode = wr_mode_q.pop_front();
      wr_busy = 1'b1;
      wr_aw_done = 1'b0;
      wr_w_done = 1'b0;
      wr_wait = 2;
      s_axil_awaddr = wr_addr;
      s_axil_wdata = wr_data;
      s_axil_wstrb = wr_strb;
      s_axil_awvalid = (wr_mode != 2);
      s_axil_wvalid = (wr_mode == 0 || wr_mode == 2);
    end
    else if (wr_busy) begin
      if (wr_mode == 1 && wr_aw_done && !wr_w_done && !s_axil_wvalid) begin
        if (wr_wait > 0) wr_wait--;
        else s_axil_wvalid = 1'b1;
      end
      if (wr_mode == 2 && wr_w_done && !wr_aw_done && !s_axil_awvalid) begin
        if (wr_wait > 0) wr_wait--;
        else s_axil_awvalid = 1'b1;
      end
    end
    if (!rd_busy && rd_addr_q.size() > 0 && !ctl_in_reset) begin
      s_axil_araddr = rd_addr_q.pop_front();
      s_axil_arvalid = 1'b1;
      rd_busy = 1'b1;
      rd_ar_done = 1'b0;
    end
    if (!rd_busy && rd_addr_q.size() > 0 && ctl_low_edges > 0 && first_ar_check == 1) begin
      s_axil_araddr = rd_addr_q.pop_front();
      s_axil_arvalid = 1'b1;
      rd_busy = 1'b1;
      rd_ar_done = 1'b0;
    end

    // Ready policies of the response channels
    case (bready_mode)
      0: s_axil_bready = 1'b1;
      1: s_axil_bready = ~s_axil_bready;
      default: s_axil_bready = random32() % 2 == 0;
    endcase
    case (rready_mode)
      0: s_axil_rready = 1'b1;
      1: s_axil_rready = ~s_axil_rready;
      default: s_axil_rready = random32() % 2 == 0;
    endcase

    // Transfers at the next ctl_clk edge
    aw_xfer = s_axil_awvalid && (s_axil_awready === 1'b1);
    w_xfer = s_axil_wvalid && (s_axil_wready === 1'b1);
    b_xfer = (s_axil_bvalid === 1'b1) && s_axil_bready;
    ar_xfer = s_axil_arvalid && (s_axil_arready === 1'b1);
    r_xfer = (s_axil_rvalid === 1'b1) && s_axil_rready;

    // The read held through a ctl reset goes at the fourth ctl_clk edge after the release
    if (first_ar_check == 1 && ctl_just_released) first_ar_check = 2;
    if (first_ar_check == 2) begin
      release_edges = (cycle + 2 - ctl_release_edge) / 2;
      if (ar_xfer) begin
        first_ar_check = 3;
        $display("read after ctl reset accepted at the ctl_clk edge %0d after the release", release_edges);
        if (release_edges != 4) fail($sformatf("read held through ctl reset accepted at edge %0d after the release, not 4", release_edges));
      end
      else if (release_edges >= 4) begin
        first_ar_check = 3;
        fail("read held through ctl reset not accepted at the fourth ctl_clk edge after the release");
      end
    end

    if (ar_xfer) begin
      index = rd_done % 4096;
      rd_edge[index] = cycle + 2;
      snap_acks[index] = count_acks;
      snap_dbs[index] = count_doorbells;
      snap_descs[index] = count_descs;
      for (int s = 0; s < MAX_SLICES; s++) snap_slice[index][s] = count_slice_descs[s];
    end
    if (r_xfer) begin
      if (!rd_busy || !rd_ar_done) fail("read response with no read outstanding");
      if (s_axil_rresp !== 2'b00) fail($sformatf("read response %0d, not OKAY", s_axil_rresp));
      rd_result[rd_done % 4096] = s_axil_rdata;
    end
    if (b_xfer) begin
      if (!wr_busy || !wr_aw_done || !wr_w_done) fail("write response with no write outstanding");
      if (s_axil_bresp !== 2'b00) fail($sformatf("write response %0d, not OKAY", s_axil_bresp));
    end

    // A write takes effect once both halves are in
    if (wr_busy && ((wr_aw_done || aw_xfer) && (wr_w_done || w_xfer)) && wr_complete_edge != wr_done) begin
      wr_complete_edge = wr_done;
      wr_last_complete_edge = cycle + 2;
      register_write(wr_addr, wr_data, wr_strb);
    end
  endtask

  function automatic void register_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int index;
    logic [31:0] byte_mask;
    byte_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    index = int'(addr[11:2]);
    if (addr == REG_COMMIT) begin
      burst_prev = core_cfg[10];
      for (int i = 0; i < 16; i++) core_cfg[i] = reg_shadow[i];
      cfg_change_dtime = dut_now(cycle + 2);
      for (int s = 0; s < 8; s++) old_burst_left[s] = OLD_BURST_DESCRIPTORS;
      commits_taken++;
    end
    else if (addr >= REG_MSS && addr <= REG_WRR) begin
      reg_shadow[index] = ((reg_shadow[index] & ~byte_mask) | (data & byte_mask)) & reg_mask(index);
    end
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    track_core_reset();
    check_unknown_outputs();
    descriptor_appearance();
    choose_desc_ready();
    core_streams();
    if (ctl_clk) axi_step();
    peer_step();
    append_step();
    core_check_enable = core_up && core_low_edges == 0 && core_rst_n;
    ctl_check_enable = ctl_low_edges == 0 && ctl_release_edge > 0 && ctl_rst_n;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Test-side tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic events_idle();
    return ack_queue0.size() == 0 && ack_queue1.size() == 0 && db_queue.size() == 0 &&
           !ack0_valid && !ack1_valid && !db_valid;
  endfunction

  function automatic int unsigned stream_backlog(input int stream);
    case (stream)
      0: return ack_queue0.size() + ((ack0_valid && !ack0_xfer) ? 1 : 0);
      1: return ack_queue1.size() + ((ack1_valid && !ack1_xfer) ? 1 : 0);
      default: return db_queue.size() + ((db_valid && !db_xfer) ? 1 : 0);
    endcase
  endfunction

  // Wait for the events queued up to now only, because the peer and host models keep queuing meanwhile
  task automatic wait_events_accepted(input int limit = 20000);
    int unsigned target [3];
    int waited;
    logic done;
    for (int i = 0; i < 3; i++) target[i] = stream_taken[i] + stream_backlog(i);
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      done = events_idle() || (stream_taken[0] >= target[0] && stream_taken[1] >= target[1] &&
                               stream_taken[2] >= target[2]);
    end while (!done && waited < limit);
    if (!done) fail("events not accepted in time");
  endtask

  task automatic flush_traffic();
    ack_queue0.delete();
    ack_queue1.delete();
    db_queue.delete();
    filler_enable = 1'b0;
    append_enable = 1'b0;
    active_count = 0;
    filler_pointer = 0;
    append_pointer = 0;
    sched_head = sched_tail;
    drop_valids_req = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_core_up(input int limit = 400);
    int waited;
    waited = 0;
    while (!(core_up && core_low_edges == 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!core_up) fail("core never came out of reset");
  endtask

  task automatic reset_all();
    flush_traffic();
    desc_mode = 0;
    bready_mode = 0;
    rready_mode = 0;
    @(posedge core_clk);
    core_rst_req = 1'b0;
    ctl_rst_req = 1'b0;
    wait_cycles(10);
    core_rst_req = 1'b1;
    ctl_rst_req = 1'b1;
    wait_cycles(4);
    wait_core_up();
    wait_cycles(4);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF, input int mode = 0);
    int ticket;
    int waited;
    ticket = wr_issued;
    wr_issued++;
    wr_addr_q.push_back(addr);
    wr_data_q.push_back(data);
    wr_strb_q.push_back(strb);
    wr_mode_q.push_back(mode);
    waited = 0;
    while (wr_done <= ticket && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (wr_done <= ticket) fail($sformatf("write to %h never completed", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int ticket);
    int waited;
    ticket = rd_issued;
    rd_issued++;
    rd_addr_q.push_back(addr);
    waited = 0;
    while (rd_done <= ticket && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (rd_done <= ticket) fail($sformatf("read of %h never completed", addr));
    data = rd_result[ticket % 4096];
  endtask

  task automatic axi_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    int ticket;
    axi_read(addr, data, ticket);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  task automatic commit();
    axi_write(REG_COMMIT, 32'd1);
  endtask

  task automatic set_config(input logic [11:0] addr, input logic [31:0] value);
    axi_write(addr, value);
    commit();
    wait_cycles(24);
  endtask

  function automatic void add_active(input int c);
    if (active_count < MAX_ACTIVE) begin
      active_conn[active_count] = c;
      active_count++;
    end
  endfunction

  function automatic void open_conn(input int c, input logic [31:0] isn, input logic [15:0] rwnd,
                                    input logic auto_ack, input logic [7:0] rtt);
    ever_opened[c] = 1'b1;
    peer_auto[c] = auto_ack;
    peer_ack[c] = isn;
    peer_rwnd[c] = rwnd;
    peer_rtt[c] = rtt;
    planned_end[c] = isn;
    db_queue.push_back(db_word(12'(c), OP_OPEN, isn, rwnd));
  endfunction

  function automatic void append_data(input int c, input int unsigned bytes);
    planned_end[c] = planned_end[c] + bytes;
    db_queue.push_back(db_word(12'(c), OP_APPEND, planned_end[c], 16'd0));
  endfunction

  function automatic void close_conn(input int c);
    peer_auto[c] = 1'b0;
    db_queue.push_back(db_word(12'(c), OP_CLOSE, 32'd0, 16'd0));
  endfunction

  function automatic void send_window(input int c, input logic [15:0] rwnd, input logic [7:0] rtt = 8'd0);
    peer_rwnd[c] = rwnd;
    queue_ack(ack_word(12'(c), 1'b0, 1'b0, peer_ack[c], 24'd0, rwnd, rtt));
  endfunction

  function automatic logic conn_done(input int c);
    logic [31:0] target;
    if (!conn_open[c]) return 1'b1;
    target = serial_min(conn_data_end[c], newest_edge(c));
    return !serial_after(target, conn_next[c]) && planned_end[c] == conn_data_end[c];
  endfunction

  // Wait until every active connection has sent all that its window and data allow
  task automatic wait_all_sent(input int limit, input string what);
    int waited;
    int shown;
    logic done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      wait_cycles(16);
      waited += 16;
      done = events_idle();
      for (int i = 0; i < active_count && done; i++) begin
        if (!conn_done(active_conn[i])) done = 1'b0;
      end
    end
    if (!done) begin
      shown = 0;
      for (int i = 0; i < active_count && shown < 8; i++) begin
        if (!conn_done(active_conn[i])) begin
          shown++;
          fail($sformatf("%s: conn %0d stuck at %h, data end %h, edge %h, una %h, %0d descriptors",
                         what, active_conn[i], conn_next[active_conn[i]], conn_data_end[active_conn[i]],
                         newest_edge(active_conn[i]), conn_una[active_conn[i]], conn_descs[active_conn[i]]));
        end
      end
    end
    else begin
      $display("%s: every connection sent all its data by cycle %0d", what, cycle);
    end
  endtask

  task automatic wait_conn_sent(input int c, input int limit, input string what);
    int waited;
    waited = 0;
    while (!conn_done(c) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!conn_done(c)) begin
      fail($sformatf("%s: conn %0d stuck at %h, data end %h, edge %h", what, c, conn_next[c],
                     conn_data_end[c], newest_edge(c)));
    end
  endtask

  // Wait for a descriptor of the newest stream of each connection. The interface gives no time from
  // acceptance to effect, but such a descriptor can only be chosen once the open has taken effect.
  task automatic wait_opens_applied(input int conns [$], input int limit, input string what);
    int waited;
    int missing;
    int shown;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      missing = 0;
      foreach (conns[i]) if (stream_descs[conns[i]] == 0) missing++;
    end while (missing > 0 && waited < limit);
    if (missing == 0) begin
      $display("%s: %0d opens took effect by cycle %0d", what, conns.size(), cycle);
      return;
    end
    shown = 0;
    foreach (conns[i]) begin
      if (stream_descs[conns[i]] == 0 && shown < 8) begin
        shown++;
        fail($sformatf("%s: conn %0d sent nothing within %0d cycles of its open", what, conns[i], limit));
      end
    end
  endtask

  task automatic wait_desc_quiet(input int quiet, input int limit = 20000);
    int waited;
    int quiet_from;
    waited = 0;
    quiet_from = cycle;
    while ((cycle - (last_desc_cycle > quiet_from ? last_desc_cycle : quiet_from) < quiet || !events_idle()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (!events_idle()) quiet_from = cycle;
    end
  endtask

  // Check that no slice updates a control block while nothing is due and no event comes in
  task automatic check_updates_idle(input string what);
    logic [31:0] updates_before [MAX_SLICES];
    logic [31:0] data;
    int ticket;
    int unsigned taken [3];
    int waited;

    // Let the peer model send its last ACKs first
    waited = 0;
    while ((sched_head != sched_tail || !events_idle()) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(64);
    for (int i = 0; i < 3; i++) taken[i] = stream_taken[i];
    for (int s = 0; s < num_slices; s++) axi_read(REG_UPDATES + 12'(4 * s), updates_before[s], ticket);
    wait_cycles(200);
    for (int s = 0; s < num_slices; s++) begin
      axi_read(REG_UPDATES + 12'(4 * s), data, ticket);
      if (stream_taken[0] != taken[0] || stream_taken[1] != taken[1] || stream_taken[2] != taken[2]) begin
        fail($sformatf("%s: events kept coming during the idle check", what));
        return;
      end
      if (data != updates_before[s]) fail($sformatf("%s: UPDATES[%0d] went from %0d to %0d with nothing due", what, s, updates_before[s], data));
    end
  endtask

  // Compare every status counter with the bench counts
  task automatic check_counters(input string what, input int shorts_expected = -1);
    logic [31:0] data;
    int ticket;
    int unsigned sum_updates;
    check_updates_idle(what);
    axi_read(REG_ACKS, data, ticket);
    if (data != snap_acks[ticket % 4096]) fail($sformatf("%s: ACKS %0d, bench %0d", what, data, snap_acks[ticket % 4096]));
    axi_read(REG_DOORBELLS, data, ticket);
    if (data != snap_dbs[ticket % 4096]) fail($sformatf("%s: DOORBELLS %0d, bench %0d", what, data, snap_dbs[ticket % 4096]));
    axi_read(REG_DESCS, data, ticket);
    if (data != snap_descs[ticket % 4096]) fail($sformatf("%s: DESCS %0d, bench %0d", what, data, snap_descs[ticket % 4096]));
    axi_check(REG_DROPPED, count_dropped);
    sum_updates = 0;
    for (int s = 0; s < MAX_SLICES; s++) begin
      axi_read(REG_UPDATES + 12'(4 * s), data, ticket);
      if (s >= num_slices && data != 0) fail($sformatf("%s: UPDATES[%0d] of an absent slice reads %0d", what, s, data));
      sum_updates += data;
      if (data < snap_slice[ticket % 4096][s]) begin
        fail($sformatf("%s: UPDATES[%0d] %0d below the %0d descriptors of the slice", what, s, data, snap_slice[ticket % 4096][s]));
      end

      // Bound by one update per cycle, because the two banks issue on opposite cycles
      if (int'(data) > rd_edge[ticket % 4096] - core_release_edge) begin
        fail($sformatf("%s: UPDATES[%0d] %0d above one update per cycle", what, s, data));
      end
    end
    axi_read(REG_SHORTS, data, ticket);
    if (shorts_expected >= 0 && data != 32'(shorts_expected)) fail($sformatf("%s: SHORTS %0d, expected %0d", what, data, shorts_expected));
    $display("%s: counters ACKS %0d DOORBELLS %0d DESCS %0d DROPPED %0d SHORTS %0d, %0d updates in all", what,
             count_acks, count_doorbells, count_descs, count_dropped, data, sum_updates);

    // Check COMMITS only while neither reset has come again, since the interface guide does not say which reset clears it
    if (core_releases == 1 && ctl_releases == 1) begin
      axi_read(REG_COMMITS, data, ticket);
      if (data != commits_taken) fail($sformatf("%s: COMMITS %0d, bench %0d", what, data, commits_taken));
    end
  endtask

  // Start counting the descriptors of each slice
  function automatic void mark_shares();
    for (int s = 0; s < MAX_SLICES; s++) share_start[s] = count_slice_descs[s];
  endfunction

  // Compare the descriptors of each slice since the mark with its share of the committed WRR weights
  function automatic void check_shares(input string what);
    int unsigned weight [MAX_SLICES];
    int unsigned weight_sum;
    int unsigned total;
    int unsigned got;
    real expected;
    real share;
    weight_sum = 0;
    total = 0;
    for (int s = 0; s < num_slices; s++) begin
      weight[s] = (core_cfg[11] >> (4 * s)) & 32'hF;
      if (weight[s] == 0) weight[s] = 1;
      weight_sum += weight[s];
      total += count_slice_descs[s] - share_start[s];
    end
    if (total == 0) begin
      fail($sformatf("%s: no descriptors to measure the WRR share", what));
      return;
    end
    for (int s = 0; s < num_slices; s++) begin
      got = count_slice_descs[s] - share_start[s];
      share = real'(got) / real'(total);
      expected = real'(weight[s]) / real'(weight_sum);
      $display("%s: slice %0d weight %0d, %0d of %0d descriptors, share %0.4f for %0.4f", what, s, weight[s],
               got, total, share, expected);
      if (share > expected + SHARE_TOLERANCE || share < expected - SHARE_TOLERANCE) begin
        fail($sformatf("%s: slice %0d took %0.4f of the grants, weight share %0.4f", what, s, share, expected));
      end
    end
  endfunction

  task automatic finish_run();
    error_count += desc_hold_errors + b_hold_errors + r_hold_errors;
    if (desc_after_reset_errors > 0) begin
      fail($sformatf("%0d descriptors transferred during core reset", desc_after_reset_errors));
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Traffic setups

  // Open connections with data, peer ACKs and background appends
  task automatic start_traffic(input int first, input int count, input int stride, input logic [15:0] rwnd,
                               input logic [7:0] rtt, input int unsigned initial_bytes);
    int c;
    int taken;
    c = first;
    taken = 0;
    while (taken < count) begin
      c = c % NUM_CONNS;
      if (!slice_present(c) || peer_rwnd[c] != 0) begin
        c = c + stride;
        continue;
      end
      taken++;
      add_active(c);
      open_conn(c, random32(), rwnd, 1'b1, rtt);
      append_data(c, initial_bytes);
      c = c + stride;
    end
  endtask

  // Runs

  task automatic run_workload();
    int unsigned events_start;
    int unsigned descs_start;
    int window_start;
    int window_cycles;
    int warm_up;
    real events_rate;
    real descs_rate;
    real start_ns;

    $display("workload: 256 consecutive connections over the %0d slices", num_slices);
    peer_delay = 160;
    peer_split = 0;
    void'($value$plusargs("split=%d", peer_split));
    peer_jitter = 0;
    start_traffic(0, 256, 1, 16'h4000, 8'd3, 32768);
    append_chunk = 32768;
    append_threshold = 32768;
    append_cap = 0;
    wait_events_accepted();
    filler_enable = 1'b1;
    append_enable = 1'b1;
    warm_up = 2000;
    void'($value$plusargs("warmup=%d", warm_up));
    $display("workload: warm-up from cycle %0d", cycle);
    wait_cycles(warm_up);

    window_cycles = 4000;
    if ($value$plusargs("window=%d", window_cycles)) begin
    end
    @(posedge core_clk);
    events_start = total_events;
    descs_start = count_descs;
    for (int i = 0; i < 3; i++) begin
      stream_stalls[i] = 0;
      stream_idles[i] = 0;
    end
    for (int s = 0; s < MAX_SLICES; s++) slice_events[s] = 0;
    desc_gaps = 0;
    first_desc_gap = 0;
    mark_shares();
    window_start = cycle;
    start_ns = $realtime;
    wait_cycles(window_cycles);
    events_rate = real'(total_events - events_start) / real'(cycle - window_start);
    descs_rate = real'(count_descs - descs_start) / real'(cycle - window_start);
    $display("workload: window of %0d cycles, %0d events, %0d descriptors", cycle - window_start,
             total_events - events_start, count_descs - descs_start);
    $display("workload: cycles held by ready low ack0 %0d ack1 %0d db %0d, with nothing offered %0d %0d %0d",
             stream_stalls[0], stream_stalls[1], stream_stalls[2], stream_idles[0], stream_idles[1], stream_idles[2]);
    if (desc_gaps > 0) $display("workload: %0d cycles without a descriptor, the first at cycle %0d", desc_gaps, first_desc_gap);
    $display("workload: events per slice %0d %0d %0d %0d %0d %0d %0d %0d", slice_events[0], slice_events[1],
             slice_events[2], slice_events[3], slice_events[4], slice_events[5], slice_events[6], slice_events[7]);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    $display("FIGURE events_per_cycle %0.4f", events_rate);
    $display("FIGURE descriptors_per_cycle %0.4f", descs_rate);
    // Report the throughput figures and leave their limits to the sign-off goals
    // The run must pass on function alone, because its activity, coverage and mutants rest on it.
    if (total_events - events_start < 2 * (cycle - window_start)) $display("workload: MISS fewer than 2 events per cycle in the window");
    if (count_descs - descs_start < cycle - window_start) $display("workload: MISS fewer than 1 descriptor per cycle in the window");
    check_shares("workload");

    filler_enable = 1'b0;
    append_enable = 1'b0;
    wait_all_sent(6000, "workload drain");
    wait_desc_quiet(400);
    check_counters("workload", 0);
    run_weighted_shares();
  endtask

  // Backlog every slice with unpaced connections and no ACKs, so that only the WRR weights set the shares
  task automatic run_weighted_shares();
    int c;
    int unsigned descs_start;
    int window_start;
    int window_cycles;
    real descs_rate;
    int opened [$];

    $display("workload: WRR shares with weights 1, 2, 0, 3, 5, 4");
    flush_traffic();

    // Commit the weights with a large initial window, then open and fill the connections
    axi_write(REG_WRR, 32'h0045_3021);
    set_config(REG_INIT_CWND, 32'hFFFF);
    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < num_slices; s++) begin
        c = conn_of(s, 64 + i);
        add_active(c);
        opened.push_back(c);
        open_conn(c, random32(), 16'hFFFF, 1'b0, 8'd0);
        append_data(c, 655360);
      end
    end

    // Restore INIT_CWND only after every connection has sent, because a queued open takes the new value
    wait_events_accepted();
    wait_opens_applied(opened, 4000, "workload weighted");
    set_config(REG_INIT_CWND, 32'd228);
    wait_cycles(100);

    // Measure the shares
    window_cycles = 3000;
    descs_start = count_descs;
    mark_shares();
    window_start = cycle;
    wait_cycles(window_cycles);
    descs_rate = real'(count_descs - descs_start) / real'(cycle - window_start);
    $display("workload: weighted window of %0d cycles, %0.4f descriptors per cycle", cycle - window_start, descs_rate);
    if (descs_rate < 0.95) fail($sformatf("weighted window: %0.4f descriptors per cycle with every slice backlogged", descs_rate));
    check_shares("workload weighted");

    // Drain, check the counters and restore the weights
    wait_all_sent(20000, "workload weighted drain");
    wait_desc_quiet(300);
    check_counters("workload weighted", 0);
    set_config(REG_WRR, 32'h1111_1111);
  endtask

  // Keep bank 0 of slice 0 busy with ACKs of connections that have nothing to send, so that no
  // update inserts into the calendar and no insertion buffer stall is due. The bank must then
  // retire one update in each of its decide cycles.
  task automatic run_bank_rate();
    int c;
    logic [31:0] first_updates;
    logic [31:0] last_updates;
    int first_ticket;
    int last_ticket;
    int cycles;
    int updates;

    $display("bank_rate: ACKs of 64 connections of slice 0, bank 0, with no data to send");
    for (int i = 0; i < 64; i++) begin
      c = conn_of(0, 2 * i);
      add_active(c);
      open_conn(c, random32(), 16'h0100, 1'b0, 8'd0);
    end
    wait_events_accepted();
    filler_enable = 1'b1;
    wait_cycles(200);

    // Measure the bank over 2,000 cycles
    axi_read(REG_UPDATES, first_updates, first_ticket);
    wait_cycles(2000);
    axi_read(REG_UPDATES, last_updates, last_ticket);
    cycles = rd_edge[last_ticket % 4096] - rd_edge[first_ticket % 4096];
    updates = int'(last_updates - first_updates);
    $display("bank_rate: %0d updates of slice 0 in %0d cycles", updates, cycles);
    if (2 * updates < cycles - 4) begin
      fail($sformatf("bank_rate: slice 0 retired %0d updates in %0d cycles of one busy bank, expected one every two cycles",
                     updates, cycles));
    end

    filler_enable = 1'b0;
    wait_events_accepted();
    for (int i = 0; i < active_count; i++) close_conn(active_conn[i]);
    wait_events_accepted();
    wait_desc_quiet(100);
    active_count = 0;
    filler_pointer = 0;
  endtask

  // Queue one to four ignored doorbells and then two appends of an idle connection back to back.
  // The appends wait behind the doorbells, so that the second merges into the first in a later
  // pending entry.
  task automatic run_append_merge();
    int c;

    $display("append_merge: two appends behind ignored doorbells in the idle slice 3");
    for (int trial = 0; trial < 16; trial++) begin
      c = conn_of(3, 400 + 2 * trial + trial / 8);
      open_conn(c, random32(), 16'h4000, 1'b0, 8'd0);
      wait_events_accepted();
      wait_cycles(40);
      for (int k = 0; k <= trial % 4; k++) db_queue.push_back(db_word(12'(c), 4'(3 + (trial + k) % 13), 32'd0, 16'd0));
      append_data(c, 1000 + 24 * trial);
      append_data(c, 1500 + 40 * trial);
      wait_events_accepted();
      wait_conn_sent(c, 400, $sformatf("appends behind %0d doorbells", trial % 4 + 1));
      close_conn(c);
    end
    wait_events_accepted();
    wait_desc_quiet(100);
  endtask

  // Acknowledge every descriptor of unpaced slice 4 connections with two ACKs back to back, so that
  // the second often merges into the first as its entry issues. No ACK carries an RTT sample.
  task automatic run_split_acks();
    int c;

    $display("split_acks: two ACKs per descriptor for 16 unpaced connections of slice 4");
    peer_delay = 60;
    peer_jitter = 0;
    peer_split = 1024;
    for (int i = 0; i < 16; i++) begin
      c = conn_of(4, 2 * i + i / 8);
      add_active(c);
      open_conn(c, random32(), 16'h4000, 1'b1, 8'd0);
      append_data(c, 65536);
    end
    wait_events_accepted();
    wait_all_sent(3000, "split_acks");
    peer_split = 0;
    for (int i = 0; i < active_count; i++) close_conn(active_conn[i]);
    wait_events_accepted();
    wait_desc_quiet(100);
    active_count = 0;
    filler_pointer = 0;
  endtask

  task automatic run_hot_slice();
    int slice;
    int c;
    logic [31:0] first_updates;
    logic [31:0] last_updates;
    int first_ticket;
    int last_ticket;
    int cycles;
    real rate;

    run_bank_rate();
    run_append_merge();
    run_split_acks();

    slice = 5 % num_slices;
    $display("hot_slice: 128 connections of slice %0d, all in the low calendar half", slice);
    peer_delay = 120;
    peer_jitter = 0;
    for (int i = 0; i < 128; i++) begin
      c = (i * 2) * 8 + slice;
      add_active(c);
      open_conn(c, random32(), 16'h4000, 1'b1, 8'd2);
      append_data(c, 32768);
    end
    append_chunk = 16384;
    append_threshold = 32768;
    append_cap = 0;
    wait_events_accepted();
    filler_enable = 1'b1;
    append_enable = 1'b1;
    wait_cycles(800);

    axi_read(REG_UPDATES + 12'(4 * slice), first_updates, first_ticket);
    wait_cycles(3000);
    axi_read(REG_UPDATES + 12'(4 * slice), last_updates, last_ticket);
    cycles = rd_edge[last_ticket % 4096] - rd_edge[first_ticket % 4096];
    rate = real'(last_updates - first_updates) / real'(cycles);
    $display("hot_slice: %0d updates in %0d cycles", last_updates - first_updates, cycles);
    $display("FIGURE slice_updates_per_cycle %0.4f", rate);
    if (2 * (last_updates - first_updates) < cycles) $display("hot_slice: MISS slice took fewer than one update every two cycles");

    // Shrink every window in two steps to just past snd_nxt while the slice is backed up, so that
    // both ACKs of a connection wait in the distributor's queue as candidates of the connection leave
    $display("hot_slice: windows shrunk to snd_nxt while the slice is backed up");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < active_count; i++) begin
        c = active_conn[i];
        send_window(c, 16'(((conn_next[c] - peer_ack[c]) >> 8) + 32));
        send_window(c, 16'(((conn_next[c] - peer_ack[c]) >> 8) + 1));
      end
      wait_cycles(150);
      for (int i = 0; i < active_count; i++) send_window(active_conn[i], 16'h4000);
      wait_cycles(150);
    end

    filler_enable = 1'b0;
    append_enable = 1'b0;
    wait_all_sent(8000, "hot_slice drain");
    wait_desc_quiet(400);

    // Follow ignored doorbells with an ACK of the connection one cycle later, so that the ACK joins
    // the doorbell while it waits in the slice. Code 5 differs from an open in one bit. One or two
    // window ACKs of other connections, accepted with the doorbell, hold it back in the idle slice
    // and place it in the second or third pending entry. Otherwise an ACK of a closed connection of
    // slice 4 is accepted with it, so that the spine sends the doorbell on lane 1 to the last entry.
    $display("hot_slice: ACKs that join ignored doorbells");
    for (int i = 0; i < 48; i++) begin
      int unsigned doorbells_before;
      int leads;
      c = active_conn[i];
      leads = (i % 2 == 0) ? 0 : 1 + (i / 2) % 2;
      for (int lead = 0; lead < leads; lead++) begin
        int other;
        other = active_conn[(i + 1 + lead) % active_count];
        send_window(other, peer_rwnd[other]);
      end
      if (leads == 0) queue_ack_on(ack_word(12'(8 * i + 4), 1'b0, 1'b0, 32'd0, 24'd0, 16'd0, 8'd0), 0);
      doorbells_before = stream_taken[2] + stream_backlog(2);
      db_queue.push_back(db_word(12'(c), (i % 8 == 7) ? 4'(3 + i % 13) : 4'd5, conn_data_end[c] + 32'h0010_0000, 16'h4000));
      while (stream_taken[2] <= doorbells_before) @(posedge core_clk);
      queue_ack(ack_word(12'(c), 1'b0, 1'b0, peer_ack[c], 24'd0, peer_rwnd[c], 8'd0));
      wait_events_accepted();
      wait_cycles(16);
    end

    // Send more data on every connection, which an ignored doorbell taken as an open would stop
    for (int i = 0; i < active_count; i++) append_data(active_conn[i], 2048);
    wait_all_sent(8000, "hot_slice joins");
    wait_desc_quiet(400);

    // Send an append between ignored doorbells of one connection back to back to the idle slice,
    // so that its events wait in three or four pending entries behind updates of their own
    // connection. The slice drops every scan hit of the connection while one of them waits, so
    // the appended bytes leave only once all of them have issued.
    c = active_conn[0];
    $display("hot_slice: append between ignored doorbells of conn %0d in the idle slice", c);
    db_queue.push_back(db_word(12'(c), 4'd3, 32'd0, 16'd0));
    append_data(c, 1024);
    db_queue.push_back(db_word(12'(c), 4'd4, 32'd0, 16'd0));
    db_queue.push_back(db_word(12'(c), 4'd6, 32'd0, 16'd0));
    wait_events_accepted();
    wait_conn_sent(c, 400, "hot_slice append between doorbells");
    wait_desc_quiet(400);

    // Spread the slice's work over both banks with 128 more connections of odd local index
    $display("hot_slice: 128 more connections of slice %0d, in the other bank and calendar half", slice);
    for (int i = 0; i < 128; i++) begin
      c = (i * 2 + 1) * 8 + slice;
      add_active(c);
      open_conn(c, random32(), 16'h4000, 1'b1, 8'd2);
      append_data(c, 32768);
    end
    wait_events_accepted();
    filler_enable = 1'b1;
    append_enable = 1'b1;
    wait_cycles(800);
    axi_read(REG_UPDATES + 12'(4 * slice), first_updates, first_ticket);
    wait_cycles(3000);
    axi_read(REG_UPDATES + 12'(4 * slice), last_updates, last_ticket);
    cycles = rd_edge[last_ticket % 4096] - rd_edge[first_ticket % 4096];
    rate = real'(last_updates - first_updates) / real'(cycles);
    $display("hot_slice: %0d updates in %0d cycles over both banks", last_updates - first_updates, cycles);
    $display("FIGURE slice_updates_per_cycle_both_banks %0.4f", rate);
    filler_enable = 1'b0;
    append_enable = 1'b0;
    wait_all_sent(8000, "hot_slice both banks drain");
    wait_desc_quiet(400);
    check_counters("hot_slice");
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    int ticket;
    int rise;

    $display("reset_core: traffic, then a core reset alone");
    peer_delay = 150;
    peer_jitter = 40;
    set_config(REG_BURST, 32'd4096);
    start_traffic(0, 64, 1, 16'h1000, 8'd2, 16384);
    append_chunk = 16384;
    append_threshold = 24576;
    append_cap = 0;
    filler_enable = 1'b1;
    append_enable = 1'b1;
    wait_cycles(800);

    // Write BURST without a commit, so that only the core reset loads it
    axi_write(REG_BURST, 32'd2048);
    wait_cycles(300);
    $display("reset_core: core_rst_n low at cycle %0d", cycle);
    core_rst_req = 1'b0;
    wait_cycles(2);
    flush_traffic();
    wait_cycles(4);

    // AXI4-Lite side during the reset
    axi_check(REG_STATUS, status_ready() & ~32'd1);
    axi_check(REG_ACKS, 32'd0);
    axi_write(REG_MSS, 32'd1400);
    axi_check(REG_MSS, 32'd1400);
    axi_check(REG_BURST, 32'd2048);

    // Hold an open and an ACK from the release on
    core_rst_req = 1'b1;
    @(posedge core_clk);
    rise = cycle;
    open_conn(9, 32'hFFFF_F000, 16'h1000, 1'b1, 8'd2);
    append_data(9, 20000);
    queue_ack(ack_word(12'd17, 1'b0, 1'b0, 32'd0, 24'd0, 16'd0, 8'd0));
    wait_cycles(120);
    axi_check(REG_STATUS, status_ready() & ~32'd1);
    wait_core_up();
    if (count_doorbells == 0 || count_acks == 0) fail("events held at the release not accepted when ready rose");
    wait_cycles(8);
    axi_check(REG_STATUS, status_ready());
    if (core_cfg[10] != 32'd2048) fail("bench lost the reloaded BURST");

    // Traffic again on the reloaded configuration
    add_active(9);
    start_traffic(64, 64, 1, 16'h1000, 8'd2, 16384);
    filler_enable = 1'b1;
    append_enable = 1'b1;
    wait_cycles(1000);
    filler_enable = 1'b0;
    append_enable = 1'b0;
    wait_all_sent(6000, "reset_core drain");
    wait_desc_quiet(300);
    check_counters("reset_core");
  endtask

  task automatic run_reset_ctl();
    logic [31:0] data;
    int ticket;
    int unsigned descs_before;
    int seen_long;
    int start;

    $display("reset_ctl: traffic, then a ctl reset alone");
    peer_delay = 150;
    peer_jitter = 40;
    set_config(REG_BURST, 32'd4096);
    start_traffic(0, 64, 3, 16'h1000, 8'd2, 16384);
    append_chunk = 16384;
    append_threshold = 24576;
    append_cap = 0;
    filler_enable = 1'b1;
    append_enable = 1'b1;
    wait_cycles(800);

    // Leave a write half done, then reset the ctl side
    wr_addr_q.push_back(REG_MSS);
    wr_data_q.push_back(32'd1000);
    wr_strb_q.push_back(4'hF);
    wr_mode_q.push_back(4);
    wr_issued++;
    wait_cycles(6);
    descs_before = count_descs;
    $display("reset_ctl: ctl_rst_n low at cycle %0d", cycle);
    @(negedge ctl_clk);
    ctl_rst_req = 1'b0;
    first_ar_check = 1;
    rd_addr_q.push_back(REG_ID);
    rd_issued++;
    wait_cycles(8);
    ctl_rst_req = 1'b1;
    wait_cycles(16);
    if (first_ar_check < 2) fail("no read was offered through the ctl reset");
    if (rd_result[(rd_issued - 1) % 4096] !== ID_VALUE) fail("read after ctl reset returned the wrong ID");
    if (count_descs == descs_before) fail("descriptors stopped during the ctl reset");
    if (axi_aborted == 0) fail("no AXI4-Lite transaction was in progress at the ctl reset");

    // Registers back at reset values, core copy unchanged
    axi_check(REG_BURST, 32'd8192);
    axi_check(REG_MSS, 32'd1460);
    axi_check(REG_STATUS, status_ready());
    if (core_cfg[10] != 32'd4096) fail("bench lost the core copy of BURST");
    wait_cycles(600);

    // A commit now brings in the reset values
    commit();
    start = log_count;
    wait_cycles(1500);
    seen_long = 0;
    for (int i = start; i < log_count; i++) if (log_len[i] > 4096) seen_long++;
    if (seen_long == 0) fail("no descriptor above the old BURST after the commit");
    filler_enable = 1'b0;
    append_enable = 1'b0;
    wait_all_sent(6000, "reset_ctl drain");
    wait_desc_quiet(300);
    check_counters("reset_ctl");
  endtask

  task automatic run_ready_toggle();
    logic [31:0] data;
    int ticket;
    int reads;
    int writes;

    $display("ready_toggle: desc_ready, s_axil_bready and s_axil_rready toggle every cycle");
    desc_mode = 1;
    bready_mode = 1;
    rready_mode = 1;
    peer_delay = 120;
    peer_jitter = 30;
    start_traffic(0, 64, 5, 16'h1000, 8'd1, 16384);
    append_chunk = 16384;
    append_threshold = 16384;
    append_cap = 98304;
    filler_enable = 1'b1;
    append_enable = 1'b1;

    // Register traffic alongside
    reads = 0;
    writes = 0;
    for (int i = 0; i < 40; i++) begin
      axi_check(REG_ID, ID_VALUE);
      axi_write(REG_MSS, 32'd1000 + i, 4'hF, i % 3);
      axi_check(REG_MSS, 32'd1000 + i);
      reads += 2;
      writes++;
    end
    if (rd_done != rd_issued || wr_done != wr_issued) fail("AXI4-Lite responses lost or repeated");
    $display("ready_toggle: %0d reads and %0d writes each answered once", reads, writes);

    wait_cycles(1500);
    filler_enable = 1'b0;
    wait_all_sent(8000, "ready_toggle drain");
    desc_mode = 0;
    wait_desc_quiet(300);
    check_counters("ready_toggle");
  endtask

  // Directed case files

  task automatic quiesce_compare(input int quiet, input string where);
    logic [11:0] got_conn [$];
    logic [31:0] got_seq [$];
    logic [15:0] got_len [$];
    logic matched;
    int mismatches;
    wait_desc_quiet(quiet);
    for (int i = case_mark; i < log_count; i++) begin
      got_conn.push_back(log_conn[i]);
      got_seq.push_back(log_seq[i]);
      got_len.push_back(log_len[i]);
    end
    case_mark = log_count;
    mismatches = 0;
    for (int e = 0; e < expect_conn.size(); e++) begin
      matched = 1'b0;
      for (int g = 0; g < got_conn.size() && !matched; g++) begin
        if (got_conn[g] == expect_conn[e] && got_seq[g] == expect_seq[e] && got_len[g] == expect_len[e]) begin
          matched = 1'b1;
          got_conn.delete(g);
          got_seq.delete(g);
          got_len.delete(g);
        end
      end
      if (!matched) begin
        mismatches++;
        fail($sformatf("%s: expected descriptor conn %0d seq %h len %0d not seen", where,
                       expect_conn[e], expect_seq[e], expect_len[e]));
      end
    end
    for (int g = 0; g < got_conn.size(); g++) begin
      mismatches++;
      fail($sformatf("%s: unexpected descriptor conn %0d seq %h len %0d", where, got_conn[g], got_seq[g], got_len[g]));
    end
    expect_conn.delete();
    expect_seq.delete();
    expect_len.delete();
  endtask

  task automatic run_case(input string name, input string path);
    logic [7:0] op;
    logic [127:0] arg;
    logic [31:0] data;
    int ticket;
    int commands;
    int errors_before;

    for (int i = 0; i < 8192; i++) case_mem[i] = {8'hFF, 128'd0};
    $readmemh(path, case_mem);
    if (case_mem[0][135:128] == 8'hFF) begin
      fail($sformatf("case %s: file %s missing or empty", name, path));
      return;
    end

    errors_before = error_count;
    reset_all();
    case_mark = log_count;
    expect_conn.delete();
    expect_seq.delete();
    expect_len.delete();
    commands = 0;
    for (int line = 0; line < 8192; line++) begin
      op = case_mem[line][135:128];
      arg = case_mem[line][127:0];
      if (op == 8'h00 || op == 8'hFF) break;
      commands++;
      case (op)
        8'h01: begin
          pending_acks[arg[11:0]]++;
          if (arg[96]) ack_queue1.push_back(arg[95:0]);
          else ack_queue0.push_back(arg[95:0]);
          wait_events_accepted();
        end
        8'h02: begin
          db_queue.push_back(arg[63:0]);
          wait_events_accepted();
        end
        8'h03: quiesce_compare(int'(arg[31:0]), $sformatf("case %s line %0d", name, line + 2));
        8'h04: begin
          expect_conn.push_back(arg[11:0]);
          expect_len.push_back(arg[31:16]);
          expect_seq.push_back(arg[63:32]);
        end
        8'h05: wait_cycles(int'(arg[31:0]));
        8'h06: axi_write(arg[43:32], arg[31:0]);
        8'h07: begin
          axi_read(arg[43:32], data, ticket);
          if (data !== arg[31:0]) begin
            fail($sformatf("case %s line %0d: register %h reads %h, expected %h", name, line + 2,
                           arg[43:32], data, arg[31:0]));
          end
        end
        8'h08: commit();
        default: fail($sformatf("case %s line %0d: unknown command %h", name, line + 2, op));
      endcase
    end
    if (expect_conn.size() > 0 || log_count > case_mark) quiesce_compare(200, $sformatf("case %s end", name));
    if (error_count == errors_before) $display("case %s: %0d commands, pass", name, commands);
    else $display("case %s: %0d commands, FAIL", name, commands);
  endtask

  task automatic run_cases();
    string names [12];
    string directory;
    string only;
    names = '{"open_append", "slow_start", "dup_acks", "rto", "zero_window", "window_shrink",
              "rewind_reinsert", "back_to_back", "consecutive_ids", "close", "reopen", "many_slices"};
    directory = "tests/cases/";
    void'($value$plusargs("case_dir=%s", directory));
    only = "";
    void'($value$plusargs("case=%s", only));
    foreach (names[i]) begin
      if (only == "" || only == names[i]) run_case(names[i], {directory, names[i], ".hex"});
    end
  endtask

  // Zero and shrinking windows, and the rewind of a short completion

  task automatic run_window();
    int c;
    int filler;
    int trial_conn;
    int start;
    int cut_seen;
    logic [31:0] isn;

    $display("window: zero windows that open later");
    for (int i = 0; i < 8; i++) begin
      c = conn_of(i, i);
      add_active(c);
      open_conn(c, 32'hFFFF_0000 + 32'(i * 4096), 16'd0, 1'b0, 8'd0);
      append_data(c, 20000);
    end
    wait_events_accepted();
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      c = active_conn[i];
      if (conn_descs[c] != 0) fail($sformatf("conn %0d sent into a zero window", c));
      send_window(c, 16'd16);
    end
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      c = active_conn[i];
      if (conn_bytes[c] != 4096) fail($sformatf("conn %0d sent %0d bytes into a 4096-byte window", c, conn_bytes[c]));
      peer_rwnd[c] = 16'd0;
      peer_ack_now(c, conn_isn[c] + 4096, 8'd0);
    end
    wait_cycles(200);
    for (int i = 0; i < 8; i++) begin
      c = active_conn[i];
      append_data(c, 10000);
    end
    wait_cycles(200);
    for (int i = 0; i < 8; i++) begin
      c = active_conn[i];
      if (conn_bytes[c] != 4096) fail($sformatf("conn %0d sent past a closed window", c));
      send_window(c, 16'd24);
    end
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      c = active_conn[i];
      peer_auto[c] = 1'b1;
      peer_ack_now(c, conn_next[c], 8'd0);
      send_window(c, 16'h0400);
    end
    wait_all_sent(3000, "zero window");

    // Open a zero window with the second of two ACKs of a connection 0 to 5 cycles apart,
    // so that it merges into the update of the first one in flight or in the pending table
    $display("window: a zero window opened by the second of two close ACKs");
    flush_traffic();
    for (int spacing = 0; spacing < 6; spacing++) begin
      for (int s = 0; s < num_slices; s++) begin
        c = conn_of(s, 100 + spacing);
        add_active(c);
        open_conn(c, random32(), 16'd0, 1'b0, 8'd0);
        append_data(c, 20000);
      end
    end
    wait_events_accepted();
    wait_cycles(100);
    for (int spacing = 0; spacing < 6; spacing++) begin
      for (int s = 0; s < num_slices; s++) begin
        c = conn_of(s, 100 + spacing);
        queue_ack_on(ack_word(12'(c), 1'b0, 1'b0, peer_ack[c], 24'd0, 16'd0, 8'd0), 0);
        if (spacing > 0) wait_cycles(spacing);
        peer_rwnd[c] = 16'd16;
        queue_ack_on(ack_word(12'(c), 1'b0, 1'b0, peer_ack[c], 24'd0, 16'd16, 8'd0), (spacing == 0) ? 1 : 0);
        wait_events_accepted();
        wait_cycles(8);
      end
    end
    wait_cycles(200);
    for (int i = 0; i < active_count; i++) begin
      c = active_conn[i];
      if (conn_bytes[c] != 4096) fail($sformatf("conn %0d sent %0d bytes into the 4096-byte window of its second ACK", c, conn_bytes[c]));
      peer_auto[c] = 1'b1;
      peer_rwnd[c] = 16'h0400;
      peer_ack_now(c, conn_next[c], 8'd0);
    end
    wait_all_sent(3000, "close ACKs");

    // Shrink the window of candidates that wait in their slices
    $display("window: shrink while candidates wait behind a stopped output");
    flush_traffic();
    desc_mode = 2;
    for (int i = 0; i < 60; i++) begin
      c = conn_of(i, 400 + i);
      add_active(c);
      open_conn(c, random32(), 16'd256, 1'b0, 8'd0);
      append_data(c, 32768);
    end
    wait_events_accepted();
    wait_cycles(300);
    for (int i = 0; i < 60; i++) begin
      c = active_conn[i];
      send_window(c, 16'd8);
    end
    wait_events_accepted();
    wait_cycles(40);
    start = log_count;
    desc_mode = 0;
    wait_cycles(200);
    cut_seen = 0;
    for (int i = start; i < log_count; i++) if (log_len[i] < 8192) cut_seen++;
    $display("window: %0d descriptors after the release, %0d cut", log_count - start, cut_seen);
    if (log_count - start < 10) fail("too few candidates waited for the shrink test");
    if (cut_seen == 0) fail("no candidate was cut to the shrunk window");
    for (int i = 0; i < 60; i++) begin
      c = active_conn[i];
      peer_auto[c] = 1'b1;
      peer_ack_now(c, conn_next[c], 8'd0);
      send_window(c, 16'h0400);
    end
    wait_all_sent(3000, "shrink");

    // Regrow the window around the rewind of a cut candidate
    $display("window: rewind of a short completion, regrow offset swept");
    for (int delay = 0; delay < 16; delay++) begin
      flush_traffic();
      desc_mode = 2;
      for (int i = 0; i < 10; i++) begin
        filler = conn_of(i, 64 + delay * 16 + i);
        open_conn(filler, random32(), 16'd256, 1'b0, 8'd0);
        append_data(filler, 8192);
      end
      wait_events_accepted();
      wait_cycles(60);
      trial_conn = conn_of(num_slices - 1, 320 + delay);
      isn = random32();
      add_active(trial_conn);
      open_conn(trial_conn, isn, 16'd256, 1'b0, 8'd0);
      append_data(trial_conn, 8192);
      wait_events_accepted();
      wait_cycles(60);
      send_window(trial_conn, 16'd4);
      wait_events_accepted();
      wait_cycles(30);
      desc_mode = 0;
      wait_cycles(delay);
      send_window(trial_conn, 16'd256);
      wait_conn_sent(trial_conn, 600, $sformatf("rewind regrow after %0d cycles", delay));
      if (conn_descs[trial_conn] > 1) $display("window: regrow after %0d cycles, trial cut and resumed", delay);
    end
    wait_desc_quiet(200);
  endtask

  // Losses by duplicate ACKs and timeouts

  task automatic expect_next_descriptor(input int c, input logic [31:0] seq, input int len, input string what);
    int start;
    int waited;
    int found;
    start = log_count;
    waited = 0;
    found = -1;
    while (found < 0 && waited < 800) begin
      @(posedge core_clk);
      waited++;
      for (int i = start; i < log_count && found < 0; i++) if (log_conn[i] == 12'(c)) found = i;
    end
    if (found < 0) fail($sformatf("%s: conn %0d sent nothing", what, c));
    else if (log_seq[found] != seq || int'(log_len[found]) != len) begin
      fail($sformatf("%s: conn %0d sent seq %h len %0d, expected seq %h len %0d", what, c,
                     log_seq[found], log_len[found], seq, len));
    end
  endtask

  task automatic run_loss();
    int c;
    int reopened [8];
    logic [31:0] isn;
    int unsigned sent_before;

    // Three duplicate ACKs back to back on one stream
    $display("loss: three duplicate ACKs in consecutive cycles");
    c = 40;
    isn = 32'h7FFF_F000;
    add_active(c);
    open_conn(c, isn, 16'h0400, 1'b0, 8'd0);
    append_data(c, 65536);
    wait_events_accepted();
    wait_cycles(200);
    if (conn_bytes[c] != 14592) fail($sformatf("conn %0d sent %0d bytes, expected the initial window of 14592", c, conn_bytes[c]));
    for (int i = 0; i < 3; i++) queue_ack_on(ack_word(12'(c), 1'b1, 1'b0, isn, 24'd0, 16'h0400, 8'd0), 0);
    expect_next_descriptor(c, isn, 8192, "fast retransmit");
    wait_cycles(200);
    if (conn_bytes[c] != 14592 + 10176) fail($sformatf("conn %0d resent %0d bytes, expected ssthresh 10176", c, conn_bytes[c] - 14592));

    // ACK at the recovery point ends recovery and jumps snd_nxt forward
    peer_ack_now(c, isn + 14592, 8'd0);
    expect_next_descriptor(c, isn + 14592, 8192, "after recovery");
    wait_cycles(200);
    if (conn_bytes[c] != 14592 + 10176 + 10176) fail($sformatf("conn %0d: %0d bytes after recovery", c, conn_bytes[c]));

    // Send two duplicates, which must not retransmit
    $display("loss: two duplicate ACKs do nothing");
    c = 41;
    isn = 32'h0000_1000;
    add_active(c);
    open_conn(c, isn, 16'h0400, 1'b0, 8'd0);
    append_data(c, 65536);
    wait_events_accepted();
    wait_cycles(200);
    sent_before = conn_bytes[c];
    for (int i = 0; i < 2; i++) queue_ack_on(ack_word(12'(c), 1'b1, 1'b0, isn, 24'd0, 16'h0400, 8'd0), 1);
    wait_cycles(200);
    if (conn_bytes[c] != sent_before) fail($sformatf("conn %0d sent after two duplicate ACKs", c));

    // Three duplicates, two of them in one cycle on both streams
    $display("loss: duplicate ACKs on both streams in one cycle");
    c = 42;
    isn = 32'hFFFF_FF00;
    add_active(c);
    open_conn(c, isn, 16'h0400, 1'b0, 8'd0);
    append_data(c, 65536);
    wait_events_accepted();
    wait_cycles(200);
    while (!(ack0_ready && ack1_ready) || ack0_valid || ack1_valid) @(posedge core_clk);
    queue_ack_on(ack_word(12'(c), 1'b1, 1'b0, isn, 24'd0, 16'h0400, 8'd0), 0);
    queue_ack_on(ack_word(12'(c), 1'b1, 1'b0, isn, 24'd0, 16'h0400, 8'd0), 1);
    queue_ack_on(ack_word(12'(c), 1'b1, 1'b0, isn, 24'd0, 16'h0400, 8'd0), 0);
    expect_next_descriptor(c, isn, 8192, "paired duplicates");

    // Retransmission timeout
    $display("loss: retransmission timeout");
    c = 43;
    isn = 32'h1234_5678;
    add_active(c);
    open_conn(c, isn, 16'h0400, 1'b0, 8'd0);
    append_data(c, 65536);
    wait_events_accepted();
    wait_cycles(200);
    peer_ack_now(c, isn + 8192, 8'd0);
    wait_cycles(100);
    queue_ack(ack_word(12'(c), 1'b0, 1'b1, isn + 8192, 24'd0, 16'h0400, 8'd0));
    expect_next_descriptor(c, isn + 8192, 8192, "timeout");

    // Everything goes out in the end
    wait_cycles(100);
    for (int i = 0; i < active_count; i++) begin
      c = active_conn[i];
      peer_auto[c] = 1'b1;
      peer_ack_now(c, conn_next[c], 8'd0);
    end
    peer_delay = 60;
    wait_all_sent(8000, "loss drain");
    wait_desc_quiet(200);
    check_counters("loss");

    // Open connections again right behind a loss, so that their retransmissions can still leave
    $display("loss: an open behind three duplicate ACKs, delay swept from 0 to 28 cycles");
    for (int delay = 0; delay < 32; delay += 4) begin
      c = conn_of(delay / 4, 60 + delay / 4);
      isn = random32();
      reopened[delay / 4] = c;
      open_conn(c, isn, 16'h0400, 1'b0, 8'd0);
      append_data(c, 65536);
      wait_events_accepted();
      wait_cycles(200);
      for (int i = 0; i < 3; i++) queue_ack_on(ack_word(12'(c), 1'b1, 1'b0, isn, 24'd0, 16'h0400, 8'd0), 0);
      wait_cycles(delay);
      open_conn(c, isn + 32'h0100_0000, 16'h0400, 1'b0, 8'd0);
      append_data(c, 20000);
      wait_events_accepted();
    end

    // Let the new connections send everything under peer ACKs
    flush_traffic();
    for (int i = 0; i < 8; i++) begin
      c = reopened[i];
      add_active(c);
      peer_auto[c] = 1'b1;
      peer_ack_now(c, conn_next[c], 8'd0);
    end
    wait_all_sent(8000, "loss reopen drain");
    wait_desc_quiet(200);
    $display("loss: %0d descriptors left after an open of their connection, %0d of them away from the old snd_nxt", old_descs, old_rewinds);
    check_counters("loss reopen");
    run_cubic();
  endtask

  // Entry of the cube root table: the largest y with y^3 <= 256^3 * (64 + m) / 64 * 2^r
  function automatic longint cube_root_entry(input int r, input int m);
    longint bound;
    longint y;
    bound = (longint'(1) << 18) * longint'(64 + m) * (longint'(1) << r);
    y = 256;
    while ((y + 1) * (y + 1) * (y + 1) <= bound) y++;
    return y;
  endfunction

  // CUBIC K in units of 1,024 cycles, by the table cube root of the microarchitecture guide
  function automatic int cubic_k_model(input int unsigned drop, input int unsigned kf);
    logic [31:0] x;
    int lead;
    int m;
    longint k;
    x = 32'(drop & 16'hFFFF) * 32'(kf & 16'hFFFF);
    if (x == 0) return 0;
    lead = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) if (x[bit_index]) lead = bit_index;
    if (lead >= 6) m = int'((x >> (lead - 6)) & 32'd63);
    else m = int'((x << (6 - lead)) & 32'd63);
    k = (cube_root_entry(lead % 3, m) << (lead / 3)) >> 8;
    return (k > 4095) ? 4095 : int'(k);
  endfunction

  function automatic int cubic_target_model(input int w_max, input int epoch, input int k, input int now_high,
                                            input int unsigned cubic_c);
    longint d;
    longint target;
    d = longint'((now_high - epoch) & 12'hFFF) - longint'(k);
    target = longint'(w_max) + ((longint'(cubic_c) * d * d * d) >>> 32);
    if (target < 0) target = 0;
    if (target > 65535) target = 65535;
    return int'(target);
  endfunction

  // Wait for the middle of a 1,024-cycle CUBIC time unit, so that an ACK sent now
  // is applied in the same unit whatever the latency
  task automatic wait_mid_unit(input int unit_index);
    while (dut_now(cycle) < unit_index * 1024 + 300) @(posedge core_clk);
  endtask

  // CUBIC growth after a timeout, two connections in every slice, with large drops so that
  // the target tracks C, the K factor, the cube root and the time since the loss. The second
  // connection times out again one unit later, which halves its drop and moves its cube root
  // to another row of the table.
  task automatic run_cubic();
    int c;
    int conns [2 * MAX_SLICES];
    int epoch [2 * MAX_SLICES];
    int k [2 * MAX_SLICES];
    int w_max [2 * MAX_SLICES];
    int cwnd [2 * MAX_SLICES];
    int expected;
    int target;
    int measured;
    int acked_units;
    int unit_index;
    int steps [5];
    logic [31:0] old_ack;

    $display("loss: CUBIC growth after one and two timeouts in every slice");
    flush_traffic();
    axi_write(REG_INIT_CWND, 32'(CUBIC_WINDOW));
    axi_write(REG_CUBIC_C, 32'(CUBIC_C_VALUE));
    axi_write(REG_CUBIC_KF, 32'(CUBIC_KF_VALUE));
    axi_write(REG_CUBIC_BETA, 32'd128);
    commit();
    wait_cycles(24);

    // Send a whole initial window on each connection, with no ACK
    for (int j = 0; j < 2 * num_slices; j++) begin
      conns[j] = conn_of(j % num_slices, 500 + j / num_slices);
      add_active(conns[j]);
      open_conn(conns[j], random32(), 16'hFFFF, 1'b0, 8'd0);
      append_data(conns[j], 32'h0040_0000);
    end
    wait_events_accepted();
    wait_desc_quiet(100);
    for (int j = 0; j < 2 * num_slices; j++) begin
      c = conns[j];
      if (conn_next[c] - conn_isn[c] != 64 * CUBIC_WINDOW) begin
        fail($sformatf("cubic: conn %0d sent %0d bytes, expected the initial window", c, conn_next[c] - conn_isn[c]));
      end
    end

    // Time out in the middle of a unit, which sets the epoch, and again one unit later on the second connections
    unit_index = dut_now(cycle) / 1024 + 1;
    for (int round = 0; round < 2; round++) begin
      wait_mid_unit(unit_index + round);
      for (int j = round * num_slices; j < 2 * num_slices; j++) begin
        c = conns[j];
        queue_ack(ack_word(12'(c), 1'b0, 1'b1, conn_isn[c], 24'd0, 16'hFFFF, 8'd0));
        w_max[j] = (round == 0) ? CUBIC_WINDOW : CUBIC_WINDOW / 2;
        cwnd[j] = w_max[j] / 2;
        epoch[j] = unit_index + round;
        k[j] = cubic_k_model(w_max[j] - cwnd[j], CUBIC_KF_VALUE);
      end
      wait_events_accepted();
      wait_desc_quiet(100);
      for (int j = round * num_slices; j < 2 * num_slices; j++) begin
        c = conns[j];
        if (conn_next[c] - conn_isn[c] != 64 * cwnd[j]) fail($sformatf("cubic: conn %0d resent up to %h after the timeout", c, conn_next[c]));
      end
    end

    // End the recovery with an ACK of everything sent before the first loss
    for (int j = 0; j < 2 * num_slices; j++) begin
      c = conns[j];
      peer_ack_now(c, conn_isn[c] + 64 * CUBIC_WINDOW, 8'd0);
    end
    wait_events_accepted();
    wait_desc_quiet(100);

    // Acknowledge all that was sent 2 to 8 units after the first loss, and check that cwnd follows the target
    steps = '{2, 3, 4, 6, 8};
    foreach (steps[i]) begin
      wait_mid_unit(unit_index + steps[i]);
      for (int j = 0; j < 2 * num_slices; j++) begin
        c = conns[j];
        old_ack = peer_ack[c];
        peer_ack_now(c, conn_next[c], 8'd0);
        acked_units = int'((peer_ack[c] - old_ack) >> 6);
        if (acked_units > 65535) acked_units = 65535;
        target = cubic_target_model(w_max[j], epoch[j], k[j], unit_index + steps[i], CUBIC_C_VALUE);
        expected = (target > cwnd[j]) ? target : cwnd[j];
        if (expected > cwnd[j] + acked_units) expected = cwnd[j] + acked_units;
        cwnd[j] = expected;
      end
      wait_events_accepted();
      wait_desc_quiet(100);
      for (int j = 0; j < 2 * num_slices; j++) begin
        c = conns[j];
        measured = int'((conn_next[c] - conn_una[c]) / 64);
        if (measured != cwnd[j]) begin
          fail($sformatf("cubic: conn %0d has cwnd %0d at %0d units after the first loss, expected %0d (K %0d)",
                         c, measured, steps[i], cwnd[j], k[j]));
        end
      end
      $display("cubic: cwnd %0d and %0d at %0d units after the first loss, K %0d and %0d", cwnd[0], cwnd[num_slices],
               steps[i], k[0], k[num_slices]);
    end

    // Close the connections and restore the configuration
    for (int j = 0; j < 2 * num_slices; j++) close_conn(conns[j]);
    wait_events_accepted();
    for (int i = 5; i < 9; i++) axi_write(12'(4 * i), reg_reset_value(i));
    commit();
    wait_cycles(300);
    check_counters("loss cubic");
  endtask

  // Pacing, starvation and slot crossings

  // Check the gaps between descriptors of one paced connection
  task automatic check_gaps(input int c, input int unsigned srtt_units, input int unsigned cwnd_units,
                            input int min_count, input string what);
    int previous;
    int slots;
    int gap;
    int count;
    previous = -1;
    count = 0;
    for (int i = 0; i < log_count; i++) begin
      if (log_conn[i] != 12'(c)) continue;
      count++;
      if (previous >= 0) begin
        slots = pacing_slots({16'd0, log_len[previous]}, srtt_units, cwnd_units, core_cfg[9]);
        gap = int'(log_time[i] - log_time[previous]);
        if (gap < (slots - 1) * 24) begin
          fail($sformatf("%s: conn %0d served %0d cycles after its last send, pacing gap %0d slots", what, c, gap, slots));
        end
        if (gap > (slots + 1) * 24 + 96) begin
          fail($sformatf("%s: conn %0d served %0d cycles after its last send, pacing gap %0d slots", what, c, gap, slots));
        end
      end
      previous = i;
    end
    if (count < min_count) fail($sformatf("%s: conn %0d sent %0d descriptors, expected %0d", what, c, count, min_count));
  endtask

  task automatic run_pacing();
    int c;
    int high;
    int first;
    int last;
    int worst;
    int worst_conn;
    int small_conn [16];
    int small_rtt [16];
    int long_conn [4];
    int long_rtt [4];
    logic acked_long [4];
    logic done;
    int opened [$];
    int high_start;

    // Keep connections 0 to 39 of slice 0 due beside connection 300
    $display("pacing: connections 0 to 39 of slice 0 always due, connection 300 due");
    set_config(REG_INIT_CWND, 32'hFFFF);
    for (int i = 0; i < 40; i++) begin
      c = i * 8;
      opened.push_back(c);
      open_conn(c, random32(), 16'hFFFF, 1'b0, 8'd0);
      append_data(c, 1 << 20);
    end

    // Give connection 300 one small descriptor now, so that its open can be seen to take effect
    high = 300 * 8;
    opened.push_back(high);
    open_conn(high, 32'h8000_0000, 16'hFFFF, 1'b0, 8'd0);
    append_data(high, 1024);
    wait_events_accepted();

    // Change INIT_CWND only after every open has sent, because queued opens take the new value
    wait_opens_applied(opened, 4000, "pacing");

    // Short pacing gaps, with no ACK growth so that cwnd stays put
    set_config(REG_INIT_CWND, 32'd2048);
    opened.delete();
    for (int i = 0; i < 16; i++) begin
      small_conn[i] = conn_of(1 + i % (num_slices - 1), 64 + i);
      small_rtt[i] = 3 + 2 * (i % 8);
      opened.push_back(small_conn[i]);
      open_conn(small_conn[i], random32(), 16'hFFFF, 1'b0, 8'd0);
    end
    wait_events_accepted();
    for (int i = 0; i < 16; i++) send_window(small_conn[i], 16'hFFFF, 8'(small_rtt[i]));
    wait_events_accepted();
    wait_cycles(40);
    for (int i = 0; i < 16; i++) append_data(small_conn[i], 131072);
    wait_events_accepted();
    wait_opens_applied(opened, 2000, "pacing short gaps");

    // Long pacing gaps
    set_config(REG_INIT_CWND, 32'd228);
    long_rtt = '{87, 52, 53, 54};
    for (int i = 0; i < 4; i++) begin
      long_conn[i] = conn_of(1 + (i + 2) % (num_slices - 1), 200 + i);
      open_conn(long_conn[i], random32(), 16'hFFFF, 1'b0, 8'd0);
    end
    wait_events_accepted();
    for (int i = 0; i < 4; i++) send_window(long_conn[i], 16'hFFFF, 8'(long_rtt[i]));
    wait_events_accepted();
    wait_cycles(40);
    for (int i = 0; i < 4; i++) append_data(long_conn[i], 14592);
    wait_events_accepted();

    // The high connection gets the rest of its data once the low block is busy
    wait_cycles(100);
    high_start = log_count;
    append_data(high, 65536);
    first = cycle;
    wait_events_accepted();
    wait_conn_sent(high, 4000, "starvation");
    worst = 0;
    last = first;
    for (int i = high_start; i < log_count; i++) begin
      if (log_conn[i] != 12'(high)) continue;
      if (log_tv[i] - last > worst) worst = log_tv[i] - last;
      last = log_tv[i];
    end
    $display("pacing: connection 300 waited at most %0d cycles for a send", worst);
    if (worst > 1024 + 200) fail($sformatf("connection 300 waited %0d cycles, more than one pass of the scan", worst));

    // Each low connection stays due as well. A due connection is reached within one pass of the
    // scan, and one skipped while its candidate is outstanding within two. The 41 due connections
    // make a pass of 82 cycles at one hit every two cycles, so two passes are 164 cycles, and the
    // bench allows 256 over 1,200 cycles from the start.
    while (cycle < first + 1200) @(posedge core_clk);
    worst = 0;
    worst_conn = 0;
    for (int i = 0; i < 40; i++) begin
      c = i * 8;
      last = first;
      for (int k = 0; k < log_count; k++) begin
        if (log_conn[k] != 12'(c) || log_tv[k] < first || log_tv[k] > first + 1200) continue;
        if (log_tv[k] - last > worst) begin
          worst = log_tv[k] - last;
          worst_conn = c;
        end
        last = log_tv[k];
      end
      if (first + 1200 - last > worst) begin
        worst = first + 1200 - last;
        worst_conn = c;
      end
    end
    $display("pacing: the low connections waited at most %0d cycles for a send (conn %0d)", worst, worst_conn);
    if (worst > 256) fail($sformatf("connection %0d waited %0d cycles, more than two passes of the scan", worst_conn, worst));
    for (int i = 0; i < 40; i++) close_conn(i * 8);
    wait_events_accepted();

    // ACK each long-gap connection as soon as its initial window is out
    for (int i = 0; i < 4; i++) acked_long[i] = 1'b0;
    for (int waited = 0; waited < 7000; waited++) begin
      @(posedge core_clk);
      done = 1'b1;
      for (int i = 0; i < 4; i++) begin
        c = long_conn[i];
        if (!acked_long[i] && conn_descs[c] >= 2) begin
          acked_long[i] = 1'b1;
          if (conn_bytes[c] != 14592) fail($sformatf("conn %0d sent %0d bytes, expected 14592", c, conn_bytes[c]));
          append_data(c, 16384);
          peer_ack_now(c, conn_isn[c] + 14592, 8'd0);
        end
        if (conn_descs[c] < 3) done = 1'b0;
      end
      if (done) break;
    end
    for (int i = 0; i < 16; i++) check_gaps(small_conn[i], 8 * small_rtt[i], 2048, 16, "short gap");
    for (int i = 0; i < 4; i++) check_gaps_first(long_conn[i], 8 * long_rtt[i], 228);
    for (int i = 0; i < 16; i++) add_active(small_conn[i]);
    wait_all_sent(2000, "pacing drain");
    run_scan_groups();
    run_paced_chain();
    run_laps();
  endtask

  // Keep three connections of each of the 16 scan groups of slice 0 due, so that the scan passes
  // over served and waiting connections within the group of its pointer
  task automatic run_scan_groups();
    int c;
    int conns [$];
    int first;
    int last;
    int worst;
    int worst_conn;

    $display("pacing: three connections of every scan group of slice 0 always due");
    set_config(REG_INIT_CWND, 32'hFFFF);
    for (int g = 0; g < 16; g++) begin
      for (int k = 0; k < 3; k++) begin
        c = conn_of(0, 32 * g + 7 + 9 * k);
        conns.push_back(c);
        open_conn(c, random32(), 16'hFFFF, 1'b0, 8'd0);
        append_data(c, 1 << 20);
      end
    end
    wait_events_accepted();
    wait_opens_applied(conns, 2000, "scan groups");

    // Allow two passes over the 48 due connections, 192 cycles, with margin
    first = cycle;
    while (cycle < first + 1200) @(posedge core_clk);
    worst = 0;
    worst_conn = 0;
    foreach (conns[i]) begin
      c = conns[i];
      last = first;
      for (int k = 0; k < log_count; k++) begin
        if (log_conn[k] != 12'(c) || log_tv[k] < first || log_tv[k] > first + 1200) continue;
        if (log_tv[k] - last > worst) begin
          worst = log_tv[k] - last;
          worst_conn = c;
        end
        last = log_tv[k];
      end
      if (first + 1200 - last > worst) begin
        worst = first + 1200 - last;
        worst_conn = c;
      end
    end
    $display("pacing: the grouped connections waited at most %0d cycles for a send (conn %0d)", worst, worst_conn);
    if (worst > 256) fail($sformatf("connection %0d waited %0d cycles, more than two passes of the scan", worst_conn, worst));
    foreach (conns[i]) close_conn(conns[i]);
    wait_events_accepted();
    wait_desc_quiet(300);
  endtask

  // Pace a chain of 20 descriptors of 15 bytes per slice with PACING_GAIN 0, which the pacing
  // arithmetic takes as cwnd * gain of 1, so that its leading one is at bit 0. The odd length
  // leaves bit 15 of the rounded product clear. Each gap is due exactly where the one before
  // it ended, so the time from the first descriptor must add up.
  task automatic run_paced_chain();
    int c;
    int conns [MAX_SLICES];
    int start;
    int count;
    int first;
    int slots;
    int elapsed;

    $display("pacing: chains of 15-byte descriptors with PACING_GAIN 0");
    flush_traffic();
    axi_write(REG_BURST, 32'd15);
    set_config(REG_PACING_GAIN, 32'd0);
    for (int s = 0; s < num_slices; s++) begin
      conns[s] = conn_of(s, 450);
      add_active(conns[s]);
      open_conn(conns[s], random32(), 16'hFFFF, 1'b0, 8'd0);
    end
    wait_events_accepted();
    for (int s = 0; s < num_slices; s++) send_window(conns[s], 16'hFFFF, 8'd1);
    wait_events_accepted();
    start = log_count;
    for (int s = 0; s < num_slices; s++) append_data(conns[s], 20 * 15);
    wait_events_accepted();
    wait_all_sent(8000, "paced chain");

    slots = pacing_slots(15, 8, 228, 0);
    for (int s = 0; s < num_slices; s++) begin
      c = conns[s];
      count = 0;
      first = 0;
      for (int i = start; i < log_count; i++) begin
        if (log_conn[i] != 12'(c)) continue;
        if (count == 0) first = int'(log_time[i]);
        elapsed = int'(log_time[i]) - first;
        if (elapsed < count * slots * 24 - 47 || elapsed > count * slots * 24 + 120) begin
          fail($sformatf("paced chain: conn %0d sent descriptor %0d %0d cycles after the first, %0d gaps of %0d slots",
                         c, count, elapsed, count, slots));
        end
        count++;
      end
      if (count != 20) fail($sformatf("paced chain: conn %0d sent %0d descriptors, expected 20", c, count));
    end
    axi_write(REG_BURST, reg_reset_value(10));
    set_config(REG_PACING_GAIN, reg_reset_value(9));
  endtask

  // Pace every connection of every slice twice, a and 15 - a laps of the wheel ahead.
  // The window opens 256 bytes per 62 slots of pacing gap, so the peer ACKs that widen it
  // set the laps, and each lap count of a connection is the bitwise complement of the other.
  // A cwnd of 132 units takes a reciprocal from the middle of its table.
  task automatic run_laps();
    int c;
    int start;
    int slots [2];
    int gap;
    int due;
    int latest;
    int late;
    int worst_late;
    int early_acks;
    int descs [NUM_CONNS];
    int send_time [NUM_CONNS][3];
    int release_time [NUM_CONNS][3];
    logic [31:0] data;
    int ticket;

    $display("pacing: every connection of every slice paced a and 15 - a laps ahead");
    reset_all();
    axi_write(REG_PACING_GAIN, 32'd1);
    set_config(REG_INIT_CWND, 32'(LAP_CWND));

    // Open every connection with the first window, then give each its RTT sample
    for (int local_index = 0; local_index < 512; local_index++) begin
      for (int s = 0; s < num_slices; s++) begin
        c = conn_of(s, local_index);
        add_active(c);
        open_conn(c, random32(), 16'(lap_window(c, 0)), 1'b0, 8'd0);
      end
    end
    wait_events_accepted();
    for (int i = 0; i < active_count; i++) begin
      c = active_conn[i];
      send_window(c, 16'(lap_window(c, 0)), 8'(LAP_RTT));
    end
    wait_events_accepted();

    // Queue all the data, one append every other cycle so that the slices keep up,
    // and widen each window as soon as its last descriptor leaves
    start = log_count;
    lap_sent.delete();
    lap_done = 0;
    lap_watch = 1'b1;
    for (int i = 0; i < active_count; i++) begin
      c = active_conn[i];
      descs[c] = 0;
      append_data(c, 256 * (lap_window(c, 0) + lap_window(c, 1) + 1));
      repeat (2) begin
        @(posedge core_clk);
        lap_release();
      end
    end
    for (int waited = 0; waited < 30000 && lap_done < active_count; waited++) begin
      @(posedge core_clk);
      lap_release();
    end
    lap_watch = 1'b0;
    wait_all_sent(200, "laps");

    // Each descriptor must wait for the pacing gap of the one before it
    for (int i = 0; i < active_count; i++) descs[active_conn[i]] = 0;
    for (int i = start; i < log_count; i++) begin
      c = int'(log_conn[i]);
      if (descs[c] < 3) begin
        send_time[c][descs[c]] = int'(log_time[i]);
        release_time[c][descs[c]] = log_ack_time[i];
      end
      descs[c]++;
    end
    worst_late = 0;
    early_acks = 0;
    for (int i = 0; i < active_count; i++) begin
      c = active_conn[i];
      if (descs[c] != 3) begin
        fail($sformatf("laps: conn %0d sent %0d descriptors, expected 3", c, descs[c]));
        continue;
      end
      for (int k = 0; k < 2; k++) begin
        slots[k] = pacing_slots(256 * lap_window(c, k), 8 * LAP_RTT, LAP_CWND, 1);
        gap = send_time[c][k + 1] - send_time[c][k];
        due = send_time[c][k] + slots[k] * 24;
        if (release_time[c][k + 1] < due) early_acks++;
        latest = (release_time[c][k + 1] > due ? release_time[c][k + 1] : due) + 2 * 24 + 96;
        late = send_time[c][k + 1] - due;
        if (late > worst_late) worst_late = late;
        if (gap < (slots[k] - 1) * 24 || send_time[c][k + 1] > latest) begin
          fail($sformatf("laps: conn %0d sent descriptor %0d %0d cycles after the one before (ACK at +%0d), pacing gap %0d slots",
                         c, k + 1, gap, release_time[c][k + 1] - send_time[c][k], slots[k]));
        end
      end
    end
    $display("laps: %0d connections, %0d windows widened before their slot, descriptors at most %0d cycles past it",
             active_count, early_acks, worst_late);
    if (early_acks < 2 * active_count * 9 / 10) fail("laps: too few ACKs came before the slot of their descriptor");

    // Count the updates, since an early scan hit sends nothing and leaves only an extra update.
    // Each connection takes eight: the open, the RTT sample, the append, three scan hits and two widening ACKs.
    wait_desc_quiet(100);
    for (int s = 0; s < num_slices; s++) begin
      axi_read(REG_UPDATES + 12'(4 * s), data, ticket);
      if (data != 32'(8 * 512)) fail($sformatf("laps: UPDATES[%0d] %0d, expected %0d", s, data, 8 * 512));
    end
    check_counters("laps", 0);
  endtask

  // Window of a connection in units of 256 bytes, each worth 62 slots of pacing gap
  function automatic int lap_window(input int c, input int phase);
    int laps;
    laps = (c >> 3) % 14;
    if (laps > 6) laps = laps + 2;
    return 1 + ((phase == 0) ? laps : 15 - laps);
  endfunction

  // Widen the window of each connection whose descriptor just left
  task automatic lap_release();
    int c;
    while (lap_sent.size() > 0) begin
      c = lap_sent.pop_front();
      if (!conn_open[c]) continue;
      if (conn_descs[c] == 1) send_window(c, 16'(lap_window(c, 0) + lap_window(c, 1)));
      else if (conn_descs[c] == 2) send_window(c, 16'(lap_window(c, 0) + lap_window(c, 1) + 1));
      else if (conn_descs[c] == 3) lap_done++;
    end
  endtask

  // The first two gaps of a long-gap connection, whose cwnd stays at its initial value
  task automatic check_gaps_first(input int c, input int unsigned srtt_units, input int unsigned cwnd_units);
    int index [3];
    int count;
    int slots;
    int gap;
    count = 0;
    for (int i = 0; i < log_count && count < 3; i++) begin
      if (log_conn[i] == 12'(c)) begin
        index[count] = i;
        count++;
      end
    end
    if (count < 3) begin
      fail($sformatf("long gap: conn %0d sent %0d descriptors, expected 3", c, count));
      return;
    end
    for (int k = 0; k < 2; k++) begin
      slots = pacing_slots({16'd0, log_len[index[k]]}, srtt_units, cwnd_units, core_cfg[9]);
      gap = int'(log_time[index[k + 1]] - log_time[index[k]]);
      $display("pacing: conn %0d gap %0d cycles for %0d slots", c, gap, slots);
      if (gap < (slots - 1) * 24 || gap > (slots + 1) * 24 + 96) begin
        fail($sformatf("long gap: conn %0d served %0d cycles after its last send, pacing gap %0d slots", c, gap, slots));
      end
    end
  endtask

  // Registers

  // Send an ignored doorbell of connection A, an append and an ACK of A back to back to an idle
  // slice. The append follows the doorbell in the pending table and the ACK merges into it, so
  // when the doorbell issues at R the append and ACK join its update at R+1. A second ACK of A
  // comes 1 to 3 cycles after the first, so that in some trials it enters the intake in the join
  // cycle, and it opens A's window. An ACK of B, whose window is as small as A's, comes next and
  // takes the entry that the join freed. A must send its appended data, and B must keep its own
  // window edge.
  task automatic run_follower_link(input int slice);
    int a;
    int b;
    int gap;
    int first;
    $display("regs: second ACKs of a connection as its follower joins, in idle slice %0d", slice);
    first = active_count;
    for (int i = 0; i < 24; i++) begin
      a = conn_of(slice, 300 + i);
      add_active(a);
      open_conn(a, random32(), 16'd16, 1'b0, 8'd0);
      append_data(a, 4096);
    end
    wait_events_accepted();
    wait_all_sent(2000, "regs follower link open");
    for (int trial = 0; trial < 12; trial++) begin
      a = active_conn[first + 2 * trial];
      b = active_conn[first + 2 * trial + 1];
      gap = 1 + (trial / 2) % 3;
      append_data(b, 4096);
      wait_events_accepted();
      wait_desc_quiet(60);
      wait_cycles(trial % 2);

      db_queue.push_back(db_word(12'(a), 4'd5, conn_data_end[a] + 32'h0010_0000, 16'h4000));
      append_data(a, 4096);
      wait_cycles(2);
      queue_ack_on(ack_word(12'(a), 1'b0, 1'b0, peer_ack[a], 24'd0, peer_rwnd[a], 8'd0), 0);
      wait_cycles(gap);
      peer_rwnd[a] = 16'h4000;
      queue_ack_on(ack_word(12'(a), 1'b0, 1'b0, peer_ack[a], 24'd0, peer_rwnd[a], 8'd0), 0);
      wait_cycles(1);
      queue_ack_on(ack_word(12'(b), 1'b0, 1'b0, peer_ack[b], 24'd0, peer_rwnd[b], 8'd0), 0);
      wait_events_accepted();
      wait_cycles(2);
      wait_conn_sent(a, 400, $sformatf("regs follower link, second ACK %0d cycles after the first", gap));
    end

    // Open every B so that it sends the rest of its data
    for (int trial = 0; trial < 12; trial++) send_window(active_conn[first + 2 * trial + 1], 16'h4000);
    wait_all_sent(4000, "regs follower link");
  endtask

  // Open joined by its connection's append and ACK
  // Each trial opens an open connection A of slice 0 again, with a new ISN. An ACK of A goes just
  // ahead of the open, so that the open waits in the pending table for the write of that ACK's
  // update. The append behind the open takes an entry of its own, the ACK behind it merges into
  // that entry, and both join the open's update at R+1. The new stream must then start at the ISN
  // of the open in the stage and not at the one stored with the entry. Trials alternate the banks.
  task automatic run_open_join();
    int a;
    int first;
    int gap;
    logic [31:0] isn;
    $display("open_join: opens joined by an append and an ACK, in idle slice 0");
    first = active_count;
    for (int i = 0; i < 24; i++) begin
      a = conn_of(0, 300 + i);
      add_active(a);
      open_conn(a, random32(), 16'd16, 1'b0, 8'd0);
      append_data(a, 4096);
    end
    wait_events_accepted();
    wait_all_sent(2000, "open_join first opens");

    for (int trial = 0; trial < 48; trial++) begin
      a = active_conn[first + trial % 24];
      gap = 1 + (trial / 2) % 4;
      isn = random32();
      wait_desc_quiet(60);
      wait_cycles(trial % 2);

      queue_ack_on(ack_word(12'(a), 1'b0, 1'b0, peer_ack[a], 24'd0, peer_rwnd[a], 8'd0), 0);
      wait_cycles(1);
      open_conn(a, isn, 16'd16, 1'b0, 8'd0);
      append_data(a, 4096);
      wait_cycles(gap);
      queue_ack_on(ack_word(12'(a), 1'b0, 1'b0, isn, 24'd0, 16'd16, 8'd0), 0);
      wait_events_accepted();
      wait_conn_sent(a, 400, $sformatf("open_join trial %0d, ACK %0d cycles after the append", trial, gap));
    end
    wait_all_sent(2000, "open_join");

    $display("open_join: status counters against the bench counts");
    wait_desc_quiet(200);
    check_counters("open_join", 0);
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] value;
    int ticket;
    int c;
    int start;
    int longest;
    logic [11:0] unused [4];

    $display("regs: reset values");
    axi_check(REG_ID, ID_VALUE);
    axi_check(REG_STATUS, status_ready());
    axi_check(REG_COMMITS, 32'd0);
    for (int i = 4; i < 12; i++) axi_check(12'(4 * i), reg_reset_value(i));
    unused = '{12'h030, 12'h0FC, 12'h140, 12'hFFC};
    foreach (unused[i]) axi_check(unused[i], 32'd0);

    $display("regs: writes in every order, strobes and masks");
    for (int i = 4; i < 12; i++) begin
      value = 32'hA5C3_5A3C ^ 32'(i * 32'h0101_0101);
      axi_write(12'(4 * i), value, 4'hF, i % 3);
      axi_check(12'(4 * i), value & reg_mask(i));
    end
    axi_write(REG_WRR, 32'hFFFF_FFFF, 4'b0010);
    axi_check(REG_WRR, ((32'hA5C3_5A3C ^ 32'(11 * 32'h0101_0101)) & 32'hFFFF_00FF) | 32'h0000_FF00);
    axi_write(REG_INIT_CWND, 32'h0000_1234, 4'b0001);
    data = reg_shadow[5];
    axi_check(REG_INIT_CWND, data);
    for (int i = 4; i < 12; i++) axi_write(12'(4 * i), reg_reset_value(i));
    for (int i = 4; i < 12; i++) axi_check(12'(4 * i), reg_reset_value(i));

    // Write each byte lane alone, and every lane but one, over all ones and all zeros
    $display("regs: every byte lane of every register, alone and left out");
    for (int i = 4; i < 12; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        axi_write(12'(4 * i), 32'hFFFF_FFFF);
        axi_write(12'(4 * i), 32'h0000_0000, 4'(~(1 << lane)));
        axi_check(12'(4 * i), reg_mask(i) & (32'hFF << (8 * lane)));
        axi_write(12'(4 * i), 32'hFFFF_FFFF);
        axi_write(12'(4 * i), 32'h0000_0000, 4'(1 << lane));
        axi_check(12'(4 * i), reg_mask(i) & ~(32'hFF << (8 * lane)));
        axi_write(12'(4 * i), 32'h0000_0000);
        axi_write(12'(4 * i), 32'hFFFF_FFFF, 4'(1 << lane));
        axi_check(12'(4 * i), reg_mask(i) & (32'hFF << (8 * lane)));
      end
      axi_write(12'(4 * i), reg_reset_value(i));
    end

    $display("regs: read-only and unused addresses ignore writes");
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'h0);
    axi_write(REG_COMMITS, 32'h55);
    axi_write(REG_ACKS, 32'h55);
    axi_write(12'h030, 32'h55);
    axi_check(REG_ID, ID_VALUE);
    axi_check(REG_STATUS, status_ready());
    axi_check(REG_COMMITS, 32'd0);
    axi_check(REG_ACKS, 32'd0);
    axi_check(12'h030, 32'd0);

    $display("regs: a write and a read of one register in the same cycle");
    axi_write(REG_PACING_GAIN, 32'd20);
    while (wr_busy || rd_busy || wr_addr_q.size() > 0 || rd_addr_q.size() > 0) @(posedge core_clk);
    @(negedge ctl_clk);
    wr_addr_q.push_back(REG_PACING_GAIN);
    wr_data_q.push_back(32'd33);
    wr_strb_q.push_back(4'hF);
    wr_mode_q.push_back(0);
    wr_issued++;
    axi_read(REG_PACING_GAIN, data, ticket);
    while (wr_done < wr_issued) @(posedge core_clk);
    if (rd_edge[ticket % 4096] == wr_last_complete_edge) begin
      if (data != 32'd20) fail($sformatf("read in the cycle of a write returned %0d, expected the old 20", data));
      else $display("regs: read in the cycle of the write returned the old value");
    end
    else begin
      fail("write and read of one register did not meet in one cycle");
    end
    axi_check(REG_PACING_GAIN, 32'd33);
    axi_write(REG_PACING_GAIN, 32'd20);

    $display("regs: commit");
    commit();
    axi_check(REG_COMMITS, 32'd1);
    set_config(REG_BURST, 32'd1000);
    axi_check(REG_COMMITS, 32'd2);
    start = log_count;
    for (int i = 0; i < 16; i++) begin
      c = conn_of(i, 10 + i);
      add_active(c);
      open_conn(c, random32(), 16'h0400, 1'b1, 8'd0);
      append_data(c, 20000);
    end
    peer_delay = 80;
    wait_all_sent(4000, "regs traffic");
    longest = 0;
    for (int i = start; i < log_count; i++) if (int'(log_len[i]) > longest) longest = int'(log_len[i]);
    if (longest != 1000) fail($sformatf("longest descriptor %0d after BURST 1000 was committed", longest));

    // Doorbell codes 3 to 15 change nothing, even with a data end far ahead. A stale append and
    // an ACK of the connection follow each one closely, so that they meet it in the pending table.
    $display("regs: doorbell codes 3 to 15 are ignored");
    start = log_count;
    for (int op = 3; op < 16; op++) begin
      for (int i = 0; i < 16; i++) begin
        c = active_conn[i];
        db_queue.push_back(db_word(12'(c), 4'(op), conn_data_end[c] + 32'h0010_0000, 16'hFFFF));
        db_queue.push_back(db_word(12'(c), OP_APPEND, conn_data_end[c], 16'd0));
      end
      for (int i = 0; i < 16; i++) begin
        wait_cycles(2);
        c = active_conn[i];
        queue_ack(ack_word(12'(c), 1'b0, 1'b0, peer_ack[c], 24'd0, peer_rwnd[c], 8'd0));
      end
      wait_events_accepted();
    end
    wait_cycles(200);
    if (log_count != start) fail($sformatf("%0d descriptors after ignored doorbell codes", log_count - start));

    // Send equal ACKs on both streams in one cycle, with ack numbers that end in the codes of an open and a close
    $display("regs: equal ACKs of one connection on both streams in one cycle");
    for (int s = 0; s < num_slices; s++) begin
      for (int code = 1; code <= 2; code++) begin
        c = conn_of(s, 200 + code);
        add_active(c);
        open_conn(c, (random32() & ~32'hF) | 32'(code), 16'd16, 1'b0, 8'd0);
        append_data(c, 20000);
      end
    end
    wait_events_accepted();
    wait_cycles(200);
    for (int i = 16; i < active_count; i++) begin
      c = active_conn[i];
      queue_ack_on(ack_word(12'(c), 1'b0, 1'b0, peer_ack[c], 24'd0, 16'd16, 8'd0), 0);
      queue_ack_on(ack_word(12'(c), 1'b0, 1'b0, peer_ack[c], 24'd0, 16'd16, 8'd0), 1);
    end
    wait_events_accepted();
    wait_cycles(100);
    for (int i = 16; i < active_count; i++) begin
      c = active_conn[i];
      if (conn_bytes[c] != 4096) fail($sformatf("conn %0d sent %0d bytes into a 4096-byte window", c, conn_bytes[c]));
      peer_auto[c] = 1'b1;
      peer_rwnd[c] = 16'h0400;
      peer_ack_now(c, conn_next[c], 8'd0);
    end
    wait_all_sent(4000, "regs pairs");

    // Send two appends of an idle connection back to back, the second its last, so that the
    // second merges into the pending entry of the first and must carry the later data end
    $display("regs: two appends of an idle connection back to back");
    for (int s = 0; s < num_slices; s++) begin
      for (int i = 0; i < 2; i++) begin
        c = conn_of(s, 230 + i);
        add_active(c);
        open_conn(c, random32(), 16'h0400, 1'b1, 8'd0);
      end
    end
    wait_events_accepted();
    wait_cycles(50);
    for (int s = 0; s < num_slices; s++) begin
      for (int i = 0; i < 2; i++) begin
        c = conn_of(s, 230 + i);
        append_data(c, 1000);
        append_data(c, 1000);
        wait_events_accepted();
        wait_cycles(20 + i);
      end
    end
    wait_all_sent(2000, "regs append pairs");

    run_follower_link(3 % num_slices);

    // Events of absent slices are dropped and counted
    if (num_slices < MAX_SLICES) begin
      $display("regs: events of slice %0d are dropped", num_slices);
      c = conn_of(0, 40) | num_slices;
      open_conn(c, 32'd5000, 16'h0400, 1'b0, 8'd0);
      append_data(c, 20000);
      queue_ack(ack_word(12'(c), 1'b0, 1'b0, 32'd5000, 24'd0, 16'h0400, 8'd0));
      wait_events_accepted();
      wait_cycles(100);
      if (count_dropped != 3) fail($sformatf("bench counted %0d dropped events, expected 3", count_dropped));
    end

    // Open joined by its append and ACK in slice 0
    // It is a phase of this run because the bench may have at most 12 runs.
    run_open_join();

    $display("regs: status counters against the bench counts");
    wait_desc_quiet(200);
    check_counters("regs", 0);
    set_config(REG_BURST, 32'd8192);
  endtask

  // Random mix

  task automatic run_random();
    int c;
    int count;
    int steps;
    int action;
    logic [31:0] data;
    int ticket;
    int stranger;
    int closed [$];

    count = 96;
    $display("random: seed %0d, %0d connections", seed, count);
    peer_delay = random_range(40, 200);
    peer_jitter = random_range(0, 100);
    for (int i = 0; i < count; i++) begin
      c = random_range(0, NUM_CONNS - 1);
      while (peer_rwnd[c] != 0 || !slice_present(c)) c = (c + 1) % NUM_CONNS;
      add_active(c);
      open_conn(c, random32(), 16'(random_range(16, 1024)), 1'b1, 8'(random_range(0, 3)));
      append_data(c, random_range(1, 40000));
    end
    append_chunk = 12000;
    append_threshold = 16384;
    append_cap = 131072;
    wait_events_accepted();
    append_enable = 1'b1;
    filler_enable = random_range(0, 1) == 1;

    steps = 60;
    for (int step = 0; step < steps; step++) begin
      c = active_conn[random_range(0, active_count - 1)];
      action = random_range(0, 15);
      case (action)
        0, 1: if (conn_open[c]) append_data(c, random_range(1, 30000));
        2: if (conn_open[c]) begin
          for (int i = 0; i < 3; i++) queue_ack(ack_word(12'(c), 1'b1, 1'b0, peer_ack[c], 24'd0, peer_rwnd[c], 8'd0));
        end
        3: if (conn_open[c]) queue_ack(ack_word(12'(c), 1'b0, 1'b1, peer_ack[c], 24'd0, peer_rwnd[c], 8'd0));
        4: if (conn_open[c]) send_window(c, 16'(random_range(0, 40)));
        5: if (conn_open[c]) send_window(c, 16'(random_range(64, 2048)));
        6: begin
          desc_mode = 2;
          wait_cycles(random_range(1, 40));
          desc_mode = 0;
        end
        7: begin
          axi_check(REG_ID, ID_VALUE);
          axi_read(REG_DESCS, data, ticket);
          if (data != snap_descs[ticket % 4096]) fail($sformatf("DESCS %0d, bench %0d", data, snap_descs[ticket % 4096]));
        end
        8: set_config(REG_BURST, 32'(random_range(1024, 8192)));
        9: if (conn_open[c] && closed.size() < 4) begin
          close_conn(c);
          closed.push_back(c);
        end
        10: if (closed.size() > 0) begin
          c = closed.pop_front();
          wait_cycles(CLOSE_GRACE);
          open_conn(c, random32(), 16'(random_range(16, 1024)), 1'b1, 8'(random_range(0, 3)));
          append_data(c, random_range(1, 40000));
        end
        11: desc_mode = (random_range(0, 3) == 0) ? 3 : 0;
        12: if (conn_open[c]) db_queue.push_back(db_word(12'(c), 4'(random_range(3, 15)), random32(), 16'hFFFF));
        13: if (conn_open[c]) db_queue.push_back(db_word(12'(c), OP_APPEND, planned_end[c] - 32'(random_range(1, 5000)), 16'd0));
        14: begin
          // Aim at a connection that this run never opens, since an ACK of an open one may legally pass its data end
          stranger = conn_of(random_range(0, num_slices - 1), random_range(0, 511));
          while (ever_opened[stranger]) stranger = (stranger + 8) % NUM_CONNS;
          queue_ack(ack_word(12'(stranger), 1'b0, 1'b0, random32(), 24'd1000, 16'h0400, 8'd1));
        end
        default: if (conn_open[c]) begin
          open_conn(c, planned_end[c] + 32'h0010_0000, 16'(random_range(16, 1024)), 1'b1, 8'(random_range(0, 3)));
          append_data(c, random_range(1, 40000));
        end
      endcase
      desc_ready_percent = random_range(30, 90);
      wait_cycles(random_range(20, 120));
    end

    // Open every window and let it all go out
    desc_mode = 0;
    append_enable = 1'b0;
    filler_enable = 1'b0;
    set_config(REG_BURST, 32'd8192);
    wait_cycles(200);
    for (int i = 0; i < active_count; i++) begin
      c = active_conn[i];
      if (conn_open[c]) send_window(c, 16'h2000);
    end
    wait_all_sent(20000, "random drain");
    wait_desc_quiet(300);
    $display("random: %0d descriptors left after an open of their connection, %0d of them away from the old snd_nxt", old_descs, old_rewinds);
    check_counters("random");
  endtask

  // Scan rate and issue of a slice's two banks, and sends through a connection's own events

  // Limits of the runs below, from the specification's data flow and the interface guide's
  // throughput table and sending rules (tb/README.rst gives the reasons)
  localparam real SCAN_SLICE_RATE = 0.48;
  localparam real SCAN_TWO_SLICE_RATE = 0.95;
  localparam real BOTH_BANK_UPDATE_RATE = 0.90;
  localparam int  SLOT_CYCLES = 24;
  localparam int  STREAM_GAP_LIMIT = 4 * SLOT_CYCLES;

  // Open count connections of one slice at local indices first, first + 1, ..., so that half of
  // them have connection ID bit 3 clear (bank 0) and half have it set (bank 1)
  task automatic open_senders(input int slice, input int first, input int count, input int unsigned bytes,
                              ref int conns [$]);
    int c;
    for (int i = 0; i < count; i++) begin
      c = conn_of(slice, first + i);
      conns.push_back(c);
      open_conn(c, random32(), 16'hFFFF, 1'b0, 8'd0);
      append_data(c, bytes);
    end
  endtask

  // Descriptors of each bank of a slice in the descriptor log since entry start
  function automatic void bank_counts(input int start, input int slice, output int bank0, output int bank1);
    bank0 = 0;
    bank1 = 0;
    for (int i = start; i < log_count; i++) begin
      if (int'(log_conn[i][2:0]) == slice) begin
        if (log_conn[i][3]) bank1++;
        else bank0++;
      end
    end
  endfunction

  // Close the connections, let what was chosen leave and check the counters
  task automatic close_and_check(ref int conns [$], input string what);
    foreach (conns[i]) close_conn(conns[i]);
    wait_events_accepted();
    wait_desc_quiet(200);
    active_count = 0;
    filler_pointer = 0;
    check_counters(what);
  endtask

  // Scan rate of both banks: 24 always-due connections of one slice, 12 in each bank, no ACKs. Each
  // bank's scan finds a due connection every two cycles, and the outstanding candidates hold the
  // slice near 0.5 descriptors per cycle, so two such slices must give the block's 1 per cycle.
  task automatic run_scan_banks();
    int conns [$];
    int slice_a;
    int slice_b;
    int start_log;
    int unsigned descs_start;
    int window_start;
    int bank0;
    int bank1;
    int other0;
    int other1;
    real rate;

    slice_a = 0;
    slice_b = 1;
    axi_write(REG_BURST, 32'd512);
    set_config(REG_INIT_CWND, 32'hFFFF);

    $display("scan_banks: 24 connections of slice %0d, 12 in each bank, 20,000,000 bytes each, no ACKs", slice_a);
    open_senders(slice_a, 16, 24, 20000000, conns);
    wait_events_accepted();
    wait_cycles(500);
    descs_start = count_descs;
    start_log = log_count;
    window_start = cycle;
    wait_cycles(3000);
    rate = real'(count_descs - descs_start) / real'(cycle - window_start);
    bank_counts(start_log, slice_a, bank0, bank1);
    $display("scan_banks: one slice, %0d descriptors in %0d cycles (bank 0 %0d, bank 1 %0d)",
             count_descs - descs_start, cycle - window_start, bank0, bank1);
    $display("FIGURE scan_one_slice_descriptors_per_cycle %0.4f", rate);
    if (rate < SCAN_SLICE_RATE) begin
      fail($sformatf("scan_banks: slice %0d with due work in both banks issued %0.4f descriptors per cycle, limit %0.2f (the scan's one hit every two cycles)",
                     slice_a, rate, SCAN_SLICE_RATE));
    end

    $display("scan_banks: 24 more connections of slice %0d, 12 in each bank", slice_b);
    open_senders(slice_b, 16, 24, 20000000, conns);
    wait_events_accepted();
    wait_cycles(500);
    descs_start = count_descs;
    start_log = log_count;
    window_start = cycle;
    wait_cycles(3000);
    rate = real'(count_descs - descs_start) / real'(cycle - window_start);
    bank_counts(start_log, slice_a, bank0, bank1);
    bank_counts(start_log, slice_b, other0, other1);
    $display("scan_banks: two slices, %0d descriptors in %0d cycles (slice %0d banks %0d %0d, slice %0d banks %0d %0d)",
             count_descs - descs_start, cycle - window_start, slice_a, bank0, bank1, slice_b, other0, other1);
    $display("FIGURE scan_two_slices_descriptors_per_cycle %0.4f", rate);
    if (rate < SCAN_TWO_SLICE_RATE) begin
      fail($sformatf("scan_banks: two slices with due work in both banks issued %0.4f descriptors per cycle, limit %0.2f (1 per cycle while work is due)",
                     rate, SCAN_TWO_SLICE_RATE));
    end
    close_and_check(conns, "scan_banks");
  endtask

  // Update rate of both banks: window-update ACKs of 32 connections with no data, 16 in each bank, on both
  // ACK ports in every cycle, beside 32 connections with data, 16 in each bank, all in one slice.
  // The slice must retire close to one update per cycle.
  task automatic run_update_banks();
    int conns [$];
    int slice;
    int c;
    logic [31:0] first_updates;
    logic [31:0] last_updates;
    int first_ticket;
    int last_ticket;
    int cycles;
    int unsigned events_start;
    int unsigned descs_start;
    real rate;

    slice = 0;
    axi_write(REG_BURST, 32'd128);
    set_config(REG_INIT_CWND, 32'hFFFF);

    $display("update_banks: slice %0d, 32 connections without data and 32 with 10,000,000 bytes, each 16 per bank", slice);
    for (int i = 0; i < 32; i++) begin
      c = conn_of(slice, i);
      conns.push_back(c);
      add_active(c);
      open_conn(c, random32(), 16'h0100, 1'b0, 8'd0);
    end
    open_senders(slice, 32, 32, 10000000, conns);
    wait_events_accepted();
    filler_enable = 1'b1;
    wait_cycles(300);

    events_start = slice_events[slice];
    descs_start = count_slice_descs[slice];
    axi_read(REG_UPDATES + 12'(4 * slice), first_updates, first_ticket);
    wait_cycles(3000);
    axi_read(REG_UPDATES + 12'(4 * slice), last_updates, last_ticket);
    cycles = rd_edge[last_ticket % 4096] - rd_edge[first_ticket % 4096];
    rate = real'(last_updates - first_updates) / real'(cycles);
    $display("update_banks: %0d updates, %0d events and %0d descriptors of slice %0d in %0d cycles",
             last_updates - first_updates, slice_events[slice] - events_start, count_slice_descs[slice] - descs_start,
             slice, cycles);
    $display("FIGURE both_banks_updates_per_cycle %0.4f", rate);
    if (rate < BOTH_BANK_UPDATE_RATE) begin
      fail($sformatf("update_banks: slice %0d retired %0.4f updates per cycle with events and sends in both banks, limit %0.2f (up to one per cycle over both banks)",
                     slice, rate, BOTH_BANK_UPDATE_RATE));
    end
    filler_enable = 1'b0;
    wait_events_accepted();
    close_and_check(conns, "update_banks");
  endtask

  // Offer an ACK of connection c every spacing cycles for stream_cycles cycles, alternating
  // between ack0 and ack1, with rwnd 0xFFFF and no dup, rto or rtt. With advance set each ACK
  // acknowledges up to 16 more of the bytes transferred. Counts the descriptors of c transferred
  // in the stream and the longest gap between them, the stream's ends included, then the
  // cycles after the stream to c's next descriptor (-1 for none in 300 cycles).
  task automatic ack_stream_trial(input int c, input int spacing, input int stream_cycles, input logic advance,
                                  output int descs, output int longest_gap, output int resume, output int offered);
    int seen;
    int last;
    logic [31:0] upto;
    logic [31:0] acked;
    seen = int'(conn_descs[c]);
    last = cycle;
    descs = 0;
    longest_gap = 0;
    offered = 0;
    peer_rwnd[c] = 16'hFFFF;
    for (int t = 0; t < stream_cycles; t++) begin
      // An offer finds its port free unless the block holds the last ACK of that port back, and
      // then it is left out, so that the stream ends with its last cycle
      if (t % spacing == 0 && stream_backlog(offered % 2) == 0) begin
        upto = peer_ack[c];
        if (advance) upto = serial_min(peer_ack[c] + 32'd16, conn_next[c]);
        acked = upto - peer_ack[c];
        peer_ack[c] = upto;
        queue_ack_on(ack_word(12'(c), 1'b0, 1'b0, upto, acked[23:0], 16'hFFFF, 8'd0), offered % 2);
        offered++;
      end
      @(posedge core_clk);
      if (int'(conn_descs[c]) != seen) begin
        descs += int'(conn_descs[c]) - seen;
        seen = int'(conn_descs[c]);
        if (cycle - last > longest_gap) longest_gap = cycle - last;
        last = cycle;
      end
    end
    if (cycle - last > longest_gap) longest_gap = cycle - last;
    resume = -1;
    for (int w = 1; w <= 300 && resume < 0; w++) begin
      @(posedge core_clk);
      if (int'(conn_descs[c]) != seen) resume = w;
    end
  endtask

  // Sends under an ACK stream: one unpaced connection with room and data sends in every slot. An ACK stream of that
  // connection every N cycles must not stop it: over the stream it must send at least half of
  // what its own rate before the stream gives, and no two of its descriptors may be more than
  // four slots apart.
  task automatic run_ack_stream();
    int conns [$];
    int c;
    int spacings [5] = '{1, 2, 4, 6, 12};
    int base;
    int descs;
    int gap;
    int resume;
    int acks;
    int needed;
    int base_cycles;
    int stream_cycles;

    base_cycles = 480;
    stream_cycles = 2000;
    axi_write(REG_BURST, 32'd512);
    set_config(REG_INIT_CWND, 32'hFFFF);
    c = conn_of(2, 40);
    $display("ack_stream: conn %0d alone, rwnd 0xFFFF, 50,000,000 bytes, BURST 512", c);
    conns.push_back(c);
    open_conn(c, random32(), 16'hFFFF, 1'b0, 8'd0);
    append_data(c, 50000000);
    wait_events_accepted();
    wait_cycles(300);
    foreach (spacings[k]) begin
      wait_cycles(200);
      base = int'(conn_descs[c]);
      wait_cycles(base_cycles);
      base = int'(conn_descs[c]) - base;
      ack_stream_trial(c, spacings[k], stream_cycles, 1'b1, descs, gap, resume, acks);
      needed = (base * stream_cycles) / (2 * base_cycles);
      $display("ack_stream: ACK every %0d cycles (%0d offered): %0d descriptors in %0d cycles (%0d in the %0d cycles before, at least %0d needed), longest gap %0d cycles, next descriptor %0d cycles after the stream",
               spacings[k], acks, descs, stream_cycles, base, base_cycles, needed, gap, resume);
      if (base < base_cycles / (2 * SLOT_CYCLES)) begin
        fail($sformatf("ack_stream: conn %0d sent %0d descriptors in the %0d cycles before the stream, below one every two slots",
                       c, base, base_cycles));
      end
      if (descs < needed || gap > STREAM_GAP_LIMIT) begin
        fail($sformatf("ack_stream: ACK every %0d cycles: conn %0d sent %0d descriptors in %0d cycles (at least %0d), longest gap %0d cycles (limit %0d)",
                       spacings[k], c, descs, stream_cycles, needed, gap, STREAM_GAP_LIMIT));
      end
    end
    wait_events_accepted();
    close_and_check(conns, "ack_stream");
  endtask

  // Sends after a window-gate cut: the candidate of a connection waits behind a stopped output
  // while an ACK moves the window edge into it, so that it is cut at the gate and the slice
  // rewinds. Window-update ACKs of the connection every 1 to 6 cycles then reopen the window,
  // and the connection must go on sending through them, one descriptor every two slots at
  // least and no gap over four slots.
  task automatic run_cut_stream();
    int c;
    int filler;
    int slice;
    int first_log;
    int found;
    int waited;
    int descs;
    int gap;
    int resume;
    int acks;
    int needed;
    int stream_cycles;

    stream_cycles = 1000;
    needed = stream_cycles / (2 * SLOT_CYCLES);
    slice = num_slices - 1;
    axi_write(REG_BURST, 32'd512);
    set_config(REG_INIT_CWND, 32'hFFFF);
    for (int spacing = 1; spacing <= 6; spacing++) begin
      // Fill the output's skid buffer with candidates of other slices, so that the trial's
      // candidate waits before the window gate
      desc_mode = 2;
      for (int i = 0; i < 10; i++) begin
        filler = conn_of(i % (num_slices - 1), 64 + 16 * spacing + i);
        open_conn(filler, random32(), 16'd256, 1'b0, 8'd0);
        append_data(filler, 1024);
      end
      wait_events_accepted();
      wait_cycles(60);
      c = conn_of(slice, 320 + spacing);
      open_conn(c, random32(), 16'hFFFF, 1'b0, 8'd0);
      append_data(c, 50000000);
      wait_events_accepted();
      wait_cycles(60);

      // Move the edge to 256 bytes past the ISN, into the waiting 512-byte candidate
      send_window(c, 16'd1);
      wait_events_accepted();
      wait_cycles(30);
      first_log = log_count;
      desc_mode = 0;
      found = -1;
      waited = 0;
      while (found < 0 && waited < 200) begin
        @(posedge core_clk);
        waited++;
        for (int i = first_log; i < log_count && found < 0; i++) if (int'(log_conn[i]) == c) found = i;
      end
      if (found < 0 || log_len[found] >= 16'd512) begin
        fail($sformatf("cut_stream: conn %0d, no descriptor cut at the window gate (%0s)", c,
                       found < 0 ? "nothing sent" : $sformatf("first len %0d", log_len[found])));
        continue;
      end

      ack_stream_trial(c, spacing, stream_cycles, 1'b0, descs, gap, resume, acks);
      $display("cut_stream: cut to %0d bytes, window updates every %0d cycles (%0d offered): %0d descriptors in %0d cycles (at least %0d needed), longest gap %0d cycles, next descriptor %0d cycles after the stream",
               log_len[found], spacing, acks, descs, stream_cycles, needed, gap, resume);
      if (descs < needed || gap > STREAM_GAP_LIMIT) begin
        fail($sformatf("cut_stream: window updates every %0d cycles after a cut: conn %0d sent %0d descriptors in %0d cycles (at least %0d), longest gap %0d cycles (limit %0d)",
                       spacing, c, descs, stream_cycles, needed, gap, STREAM_GAP_LIMIT));
      end
      wait_events_accepted();
      close_conn(c);
      wait_events_accepted();
      wait_desc_quiet(100);
    end
    check_counters("cut_stream");
  endtask

  // Main

  initial begin
    error_count = 0;
    cycle = 0;
    watchdog_cycles = 120000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_conn = -1;
    void'($value$plusargs("trace_conn=%d", trace_conn));
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));

    core_rst_req = 1'b0;
    ctl_rst_req = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    drop_valids_req = 1'b0;
    core_low_edges = 0;
    core_release_edge = 0;
    core_releases = 0;
    ctl_releases = 0;
    core_up = 1'b0;
    core_ready_delay = 0;
    ctl_low_edges = 0;
    ctl_release_edge = 0;
    ctl_just_released = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ack0_valid = 1'b0;
    ack0_data = '0;
    ack1_valid = 1'b0;
    ack1_data = '0;
    db_valid = 1'b0;
    db_data = '0;
    desc_ready = 1'b0;
    ack0_xfer = 1'b0;
    ack1_xfer = 1'b0;
    db_xfer = 1'b0;
    desc_xfer = 1'b0;
    desc_mode = 0;
    desc_ready_percent = 70;
    low_episode_start = 0;
    appear_since_low = 0;
    last_desc_cycle = 0;
    shown_valid = 1'b0;
    shown_tv = 0;
    shown_edge_known = 1'b0;
    shown_edge_bound = '0;
    shown_data_end = '0;
    total_events = 0;
    desc_gaps = 0;
    first_desc_gap = 0;
    for (int s = 0; s < MAX_SLICES; s++) slice_events[s] = 0;
    for (int i = 0; i < 3; i++) begin
      stream_stalls[i] = 0;
      stream_idles[i] = 0;
      stream_taken[i] = 0;
    end
    for (int c = 0; c < NUM_CONNS; c++) ever_opened[c] = 1'b0;
    desc_after_reset_errors = 0;
    log_count = 0;
    lap_watch = 1'b0;
    old_descs = 0;
    old_rewinds = 0;
    case_mark = 0;
    peer_delay = 100;
    peer_split = 0;
    peer_jitter = 0;
    active_count = 0;
    filler_enable = 1'b0;
    filler_pointer = 0;
    append_enable = 1'b0;
    append_pointer = 0;
    append_chunk = 16384;
    append_threshold = 16384;
    append_cap = 0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_rready = 1'b1;
    wr_issued = 0;
    wr_done = 0;
    rd_issued = 0;
    rd_done = 0;
    wr_busy = 1'b0;
    wr_aw_done = 1'b0;
    wr_w_done = 1'b0;
    wr_wait = 0;
    wr_mode = 0;
    wr_addr = '0;
    wr_data = '0;
    wr_strb = '0;
    wr_complete_edge = -1;
    wr_last_complete_edge = 0;
    rd_busy = 1'b0;
    rd_ar_done = 1'b0;
    aw_xfer = 1'b0;
    w_xfer = 1'b0;
    b_xfer = 1'b0;
    ar_xfer = 1'b0;
    r_xfer = 1'b0;
    bready_mode = 0;
    rready_mode = 0;
    axi_aborted = 0;
    first_ar_check = 0;
    commits_taken = 0;
    core_check_enable = 1'b0;
    ctl_check_enable = 1'b0;
    for (int i = 0; i < 16; i++) begin
      reg_shadow[i] = reg_reset_value(i);
      core_cfg[i] = reg_reset_value(i);
    end
    burst_prev = 32'd8192;
    cfg_change_dtime = -1000000;
    for (int s = 0; s < 8; s++) old_burst_left[s] = 0;
    for (int i = 0; i < 4096; i++) begin
      rd_result[i] = '0;
      rd_edge[i] = 0;
      snap_acks[i] = 0;
      snap_dbs[i] = 0;
      snap_descs[i] = 0;
      for (int s = 0; s < MAX_SLICES; s++) snap_slice[i][s] = 0;
    end
    clear_model();

    $display("test %s, seed %0d, core_clk period %0.6f ns", test_name, seed, period_ns);
    num_slices = 8;
    reset_all();
    begin
      logic [31:0] status;
      int ticket;
      axi_read(REG_STATUS, status, ticket);
      num_slices = int'(status[11:8]);
      $display("out of reset at cycle %0d, STATUS %h, %0d slices", cycle, status, num_slices);
      if (num_slices < 6 || num_slices > 8) begin
        fail($sformatf("STATUS gives %0d slices, outside 6 to 8", num_slices));
        num_slices = 6;
      end
    end

    case (test_name)
      "workload": run_workload();
      "hot_slice": run_hot_slice();
      "reset_core": run_reset_core();
      "reset_ctl": run_reset_ctl();
      "ready_toggle": run_ready_toggle();
      "cases": run_cases();
      "window": run_window();
      "loss": run_loss();
      "pacing": run_pacing();
      "regs": run_regs();
      "open_join": run_open_join();
      "random": run_random();
      "scan_banks": run_scan_banks();
      "update_banks": run_update_banks();
      "ack_stream": run_ack_stream();
      "cut_stream": run_cut_stream();
      "rates": begin
        run_hot_slice();
        run_scan_banks();
        run_update_banks();
      end
      "windows": begin
        run_window();
        run_ack_stream();
        run_cut_stream();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
