// Candidate queue

module txs_cand_queue (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_index,

  input  logic         edge0_valid,
  input  logic [8:0]   edge0_conn,
  input  logic [31:0]  edge0_value,
  input  logic         edge1_valid,
  input  logic [8:0]   edge1_conn,
  input  logic [31:0]  edge1_value,

  input  logic         push_valid,
  input  logic [8:0]   push_conn,
  input  logic [15:0]  push_len,
  input  logic [31:0]  push_seq,
  input  logic [31:0]  push_edge,
  input  logic         scan_reserve,
  input  logic         scan_release,
  output logic         scan_room,

  input  logic         grant,
  output logic         cand_push,
  output logic         cand_valid,
  output logic [91:0]  cand_data,

  input  logic         cmpl_valid,
  input  logic [73:0]  cmpl_data,
  output logic         rewind_valid,
  output logic [8:0]   rewind_conn,
  output logic [63:0]  rewind_fields,
  input  logic         rewind_pop,
  input  logic         rewind_done,
  input  logic [8:0]   rewind_done_conn,

  output logic [511:0] outstanding
);

  // Candidate entries
  logic        entry_valid [8];
  logic [8:0]  entry_conn  [8];
  logic [15:0] entry_len   [8];
  logic [31:0] entry_seq   [8];
  logic [31:0] entry_edge  [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queued;

  // Replace the edge of queued candidates on each entering ACK
  logic [7:0]  replace;
  logic [31:0] replace_edge [8];
  logic [7:0]  push_at;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic match0;
      logic match1;
      match0          = edge0_valid && (entry_conn[k] == edge0_conn);
      match1          = edge1_valid && (entry_conn[k] == edge1_conn);
      replace[k]      = entry_valid[k] && (match0 || match1);
      replace_edge[k] = match1 ? edge1_value : edge0_value;
      push_at[k]      = push_valid && (write_pointer == 3'(k));
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic body_clk;
    logic edge_clk;

    txs_clock_gate u_body_gate (
      .clk_in      (core_clk),
      .enable      (push_at[k]),
      .test_enable (scan_en),
      .clk_out     (body_clk)
    );

    txs_clock_gate u_edge_gate (
      .clk_in      (core_clk),
      .enable      (push_at[k] || replace[k]),
      .test_enable (scan_en),
      .clk_out     (edge_clk)
    );

    logic [8:0]  conn_q;
    logic [15:0] len_q;
    logic [31:0] seq_q;
    logic [31:0] edge_q;

    always_ff @(posedge body_clk) begin
      conn_q <= push_conn;
      len_q  <= push_len;
      seq_q  <= push_seq;
    end

    always_ff @(posedge edge_clk) begin
      edge_q <= push_at[k] ? push_edge : replace_edge[k];
    end

    assign entry_conn[k] = conn_q;
    assign entry_len[k]  = len_q;
    assign entry_seq[k]  = seq_q;
    assign entry_edge[k] = edge_q;
  end

  // Drive the oldest candidate on a grant
  logic        pop;
  logic [31:0] head_edge;

  logic [8:0]  head_conn;
  logic        head_match0;
  logic        head_match1;

  assign pop         = grant && (queued != 4'd0);
  assign head_conn   = entry_conn[read_pointer];
  assign head_match0 = edge0_valid && (head_conn == edge0_conn);
  assign head_match1 = edge1_valid && (head_conn == edge1_conn);
  assign head_edge   = head_match1 ? edge1_value : head_match0 ? edge0_value : entry_edge[read_pointer];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cand_valid <= 1'b0;
      cand_data  <= 92'd0;
      cand_push  <= 1'b0;
    end
    else begin
      cand_valid <= pop;
      cand_data  <= pop ? {head_edge, entry_seq[read_pointer], entry_len[read_pointer], head_conn, slice_index}
                        : 92'd0;
      cand_push  <= push_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      queued        <= 4'd0;
      for (int k = 0; k < 8; k++) begin
        entry_valid[k] <= 1'b0;
      end
    end
    else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queued <= queued + 4'(push_valid) - 4'(pop);
      for (int k = 0; k < 8; k++) begin
        if (push_at[k]) begin
          entry_valid[k] <= 1'b1;
        end
        else if (pop && read_pointer == 3'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Split completions
  logic       full_done;
  logic       short_done;
  logic [8:0] cmpl_conn;

  assign cmpl_conn  = cmpl_data[8:0];
  assign full_done  = cmpl_valid && !cmpl_data[9];
  assign short_done = cmpl_valid && cmpl_data[9];

  // Hold short completions until their rewind issues
  logic [8:0]  rewind_entry_conn   [16];
  logic [63:0] rewind_entry_fields [16];
  logic [3:0]  rewind_write_pointer;
  logic [3:0]  rewind_read_pointer;
  logic [4:0]  rewinds;

  for (genvar k = 0; k < 16; k++) begin : g_rewind
    logic rewind_clk;

    txs_clock_gate u_rewind_gate (
      .clk_in      (core_clk),
      .enable      (short_done && rewind_write_pointer == 4'(k)),
      .test_enable (scan_en),
      .clk_out     (rewind_clk)
    );

    logic [8:0]  conn_q;
    logic [63:0] fields_q;

    always_ff @(posedge rewind_clk) begin
      conn_q   <= cmpl_conn;
      fields_q <= cmpl_data[73:10];
    end

    assign rewind_entry_conn[k]   = conn_q;
    assign rewind_entry_fields[k] = fields_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rewind_write_pointer <= 4'd0;
      rewind_read_pointer  <= 4'd0;
      rewinds              <= 5'd0;
    end
    else begin
      if (short_done) begin
        rewind_write_pointer <= rewind_write_pointer + 4'd1;
      end
      if (rewind_pop) begin
        rewind_read_pointer <= rewind_read_pointer + 4'd1;
      end
      rewinds <= rewinds + 5'(short_done) - 5'(rewind_pop);
    end
  end

  assign rewind_valid  = rewinds != 5'd0;
  assign rewind_conn   = rewind_entry_conn[rewind_read_pointer];
  assign rewind_fields = rewind_entry_fields[rewind_read_pointer];

  // Count outstanding candidates and queue places, scan hits in flight included
  logic [4:0] outstanding_count;
  logic [3:0] places_used;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding_count <= 5'd0;
      places_used       <= 4'd0;
    end
    else begin
      outstanding_count <= outstanding_count + 5'(scan_reserve) - 5'(scan_release)
                         - 5'(full_done) - 5'(rewind_done);
      places_used       <= places_used + 4'(scan_reserve) - 4'(scan_release) - 4'(pop);
    end
  end

  assign scan_room = (outstanding_count < 5'd16) && (places_used < 4'd8);

  // Keep one outstanding bit per connection
  logic [511:0] set_bits;
  logic [511:0] clear_bits;

  assign set_bits   = push_valid ? (512'd1 << push_conn) : 512'd0;
  assign clear_bits = (full_done ? (512'd1 << cmpl_conn) : 512'd0)
                    | (rewind_done ? (512'd1 << rewind_done_conn) : 512'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding <= 512'd0;
    end
    else begin
      outstanding <= (outstanding | set_bits) & ~clear_bits;
    end
  end

  // Check the queue limits
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(push_valid && queued == 4'd8) || pop)
        else $error("cand_queue: push into a full queue");
      assert (!push_valid || !outstanding[push_conn])
        else $error("cand_queue: connection %0d already has a candidate outstanding", push_conn);
      assert (!full_done || outstanding[cmpl_conn])
        else $error("cand_queue: completion of connection %0d with no candidate outstanding", cmpl_conn);
      assert (!(short_done && rewinds == 5'd16) || rewind_pop)
        else $error("cand_queue: rewind queue overflow");
      assert (outstanding_count <= 5'd16 && places_used <= 4'd8)
        else $error("cand_queue: outstanding limit passed");
    end
  end

endmodule
