// Send selector and window gate

module txs_selector #(
  parameter int NUM_SLICES = 6
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic [31:0]                  wrr,

  input  logic [NUM_SLICES-1:0]        cand_push,
  output logic [NUM_SLICES-1:0]        cand_grant,
  input  logic [NUM_SLICES-1:0]        cand_valid,
  input  logic [NUM_SLICES*92-1:0]     cand_data,
  output logic [NUM_SLICES-1:0]        cmpl_valid,
  output logic [73:0]                  cmpl_data,

  input  logic [1:0]                   accept_valid,
  input  logic [23:0]                  accept_conn,
  input  logic [63:0]                  accept_edge,
  input  logic                         window_hit,
  input  logic [31:0]                  window_edge,

  output logic                         desc_valid,
  output logic [127:0]                 desc_data,
  input  logic                         desc_ready,

  output logic                         desc_transfer,
  output logic                         short_pulse
);

  localparam int SKID_DEPTH = 7;

  // Reduce a slice number below 2 * NUM_SLICES to a slice
  function automatic logic [2:0] wrap_slice(input logic [3:0] value);
    return (value >= 4'(NUM_SLICES)) ? 3'(value - 4'(NUM_SLICES)) : value[2:0];
  endfunction

  // Cut a length to the room, or mark the candidate dead when no room is left
  function automatic logic [16:0] cut_to_room(input logic [31:0] room, input logic [15:0] length);
    if (room == 32'd0 || room[31]) begin
      return {1'b1, 16'd0};
    end
    else if (room[30:16] == 15'd0 && room[15:0] < length) begin
      return {1'b0, room[15:0]};
    end
    else begin
      return {1'b0, length};
    end
  endfunction

  logic [31:0]  now;

  // Grant side
  logic [NUM_SLICES-1:0] push_q;
  logic [3:0]   queued [NUM_SLICES];
  logic [NUM_SLICES-1:0] grant_next;
  logic [NUM_SLICES-1:0] grant_q;
  logic [2:0]   wrr_slice;
  logic [3:0]   wrr_used;
  logic [3:0]   in_flight;
  logic [3:0]   free_entries;
  logic [2:0]   wrr_next_slice;
  logic         wrr_stay;
  logic         room_ok;

  // Accepted ACK edges for the skid buffer
  logic [1:0]   after_valid;
  logic [11:0]  after_conn [2];
  logic [31:0]  after_edge [2];

  // Strip stage
  logic [NUM_SLICES-1:0] strip_valid;
  logic [91:0]  strip_data [NUM_SLICES];
  logic         s_valid;
  logic [91:0]  s_cand;

  // Selector stage
  logic         l_valid;
  logic [11:0]  l_conn;
  logic [15:0]  l_len;
  logic [31:0]  l_seq;
  logic [31:0]  l_edge;
  logic [31:0]  l_time;
  logic         l_pend_valid;
  logic [31:0]  l_pend;

  // Gate stage
  logic         w_valid;
  logic [11:0]  w_conn;
  logic [15:0]  w_len;
  logic [31:0]  w_seq;
  logic [31:0]  w_time;
  logic [31:0]  w_cand_edge;
  logic         found_hit;
  logic [31:0]  found_edge;
  logic [31:0]  w_edge;
  logic [31:0]  w_room;
  logic [31:0]  w_over;
  logic         w_pend_valid;
  logic [31:0]  w_pend;
  logic         w_dead;
  logic         w_short;
  logic [15:0]  w_issued;
  logic         w_pend_next_valid;
  logic [31:0]  w_pend_next;

  // Skid buffer
  logic [11:0]  skid_conn   [SKID_DEPTH];
  logic [15:0]  skid_len    [SKID_DEPTH];
  logic [31:0]  skid_seq    [SKID_DEPTH];
  logic [31:0]  skid_time   [SKID_DEPTH];
  logic [31:0]  skid_edge   [SKID_DEPTH];
  logic [15:0]  skid_issued [SKID_DEPTH];
  logic         skid_dead   [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_dead_bits;
  logic         skid_mid_valid  [SKID_DEPTH];
  logic [31:0]  skid_mid_edge   [SKID_DEPTH];
  logic [31:0]  skid_mid_room   [SKID_DEPTH];
  logic         skid_pend_valid [SKID_DEPTH];
  logic [31:0]  skid_pend       [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_clk;
  logic [2:0]   skid_wr;
  logic [2:0]   skid_rd;
  logic [2:0]   skid_count;
  logic [SKID_DEPTH-1:0] skid_head;
  logic [11:0]  head_conn;
  logic [15:0]  head_len;
  logic [31:0]  head_seq;
  logic [31:0]  head_time;
  logic [31:0]  head_edge;
  logic [15:0]  head_issued;

  // Output
  logic         output_load;
  logic         skid_empty;
  logic         head_dead;
  logic         direct;
  logic         drop_gate;
  logic         push;
  logic         pop_dead;
  logic         pop_load;
  logic         skid_open;
  logic         desc_valid_q;
  logic [127:0] desc_data_q;
  logic [3:0]   desc_index;
  logic         transfer_q;

  // Completion
  logic         exit_valid;
  logic [11:0]  exit_conn;
  logic [31:0]  exit_seq;
  logic [15:0]  exit_len;
  logic [15:0]  exit_issued;
  logic         done_valid;
  logic [11:0]  done_conn;
  logic [31:0]  done_seq;
  logic [15:0]  done_len;
  logic [15:0]  done_issued;
  logic [NUM_SLICES-1:0] cmpl_valid_q;
  logic [73:0]  cmpl_data_q;

  // Cycle count from core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      now <= '0;
    end
    else begin
      now <= now + 32'd1;
    end
  end

  // Count queued candidates per slice
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_q <= '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        queued[s] <= '0;
      end
    end
    else begin
      push_q <= cand_push;
      for (int s = 0; s < NUM_SLICES; s++) begin
        queued[s] <= queued[s] + 4'(push_q[s]) - 4'(grant_next[s]);
      end
    end
  end

  // Grant while the skid buffer, output register included, has room for every candidate in flight
  assign free_entries = 4'd8 - 4'(skid_count) - 4'(desc_valid_q);
  assign room_ok      = free_entries >= in_flight + 4'd1;

  // Weighted round robin: the current slice keeps the grant for its weight, then the next one takes over
  always_comb begin
    logic [NUM_SLICES-1:0]   eligible;
    logic [15:0]             doubled;
    logic [3:0]              weight;
    logic [2:0]              next_slice;
    logic                    found;
    logic                    current;

    for (int s = 0; s < NUM_SLICES; s++) begin
      eligible[s] = queued[s] != 4'd0;
    end
    doubled = 16'({eligible, eligible});
    weight  = 4'd1;
    current = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (wrr_slice == 3'(s)) begin
        weight  = (wrr[4*s +: 4] == 4'd0) ? 4'd1 : wrr[4*s +: 4];
        current = eligible[s];
      end
    end
    next_slice = wrr_slice;
    found      = 1'b0;
    for (int d = 1; d <= NUM_SLICES; d++) begin
      if (!found && doubled[4'(wrr_slice) + 4'(d)]) begin
        next_slice = wrap_slice(4'(wrr_slice) + 4'(d));
        found      = 1'b1;
      end
    end

    wrr_stay       = current && wrr_used < weight;
    wrr_next_slice = next_slice;
    for (int s = 0; s < NUM_SLICES; s++) begin
      grant_next[s] = room_ok && (wrr_stay ? wrr_slice == 3'(s) : found && next_slice == 3'(s));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_q   <= '0;
      wrr_slice <= '0;
      wrr_used  <= '0;
      in_flight <= '0;
    end
    else begin
      grant_q   <= grant_next;
      in_flight <= in_flight + 4'(|grant_next) - 4'(w_valid);
      if (|grant_next) begin
        if (wrr_stay) begin
          wrr_used <= wrr_used + 4'd1;
        end
        else begin
          wrr_slice <= wrr_next_slice;
          wrr_used  <= 4'd1;
        end
      end
    end
  end

  assign cand_grant = grant_q;

  // Copy the accepted ACK edges
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      after_valid <= '0;
    end
    else begin
      after_valid <= accept_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      after_conn[lane] <= accept_conn[12*lane +: 12];
      after_edge[lane] <= accept_edge[32*lane +: 32];
    end
  end

  // Strip pipeline registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      strip_valid <= '0;
    end
    else begin
      strip_valid <= cand_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      strip_data[s] <= cand_data[92*s +: 92];
    end
  end

  // Merge the strips
  // A slice drives zeros on cand_data when it has no candidate, so the strips are ORed without their valids.
  always_comb begin
    s_cand = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      s_cand = s_cand | strip_data[s];
    end
    s_valid = |strip_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      l_valid <= 1'b0;
    end
    else begin
      l_valid <= s_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    l_conn <= s_cand[11:0];
    l_len  <= s_cand[27:12];
    l_seq  <= s_cand[59:28];
    l_edge <= s_cand[91:60];
    l_time <= now - 32'd3;
  end

  // Take ACKs accepted from now on as pending edges for the skid buffer
  always_comb begin
    l_pend_valid = 1'b1;
    if (after_valid[1] && after_conn[1] == l_conn) begin
      l_pend = after_edge[1];
    end
    else if (after_valid[0] && after_conn[0] == l_conn) begin
      l_pend = after_edge[0];
    end
    else begin
      l_pend       = '0;
      l_pend_valid = 1'b0;
    end
  end

  // Take the newest edge that the distributor found for the candidate
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w_valid <= 1'b0;
    end
    else begin
      w_valid <= l_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    w_conn       <= l_conn;
    w_len        <= l_len;
    w_seq        <= l_seq;
    w_time       <= l_time;
    w_cand_edge  <= l_edge;
    w_pend_valid <= l_pend_valid;
    w_pend       <= l_pend;
    found_hit    <= window_hit;
    found_edge   <= window_edge;
  end

  // Cut at the gate
  // The edge arrives from the west strip in this cycle, so the room and the overshoot of the end past
  // the edge are worked out side by side, rather than the cut from the room.
  assign w_edge   = found_hit ? found_edge : w_cand_edge;
  assign w_room   = w_edge - w_seq;
  assign w_over   = w_seq + 32'(w_len) - w_edge;
  assign w_dead   = w_room == 32'd0 || w_room[31];
  assign w_short  = w_over != 32'd0 && !w_over[31];
  assign w_issued = w_dead ? 16'd0 : (w_short ? w_room[15:0] : w_len);

  always_comb begin
    w_pend_next_valid = 1'b1;
    if (after_valid[1] && after_conn[1] == w_conn) begin
      w_pend_next = after_edge[1];
    end
    else if (after_valid[0] && after_conn[0] == w_conn) begin
      w_pend_next = after_edge[0];
    end
    else begin
      w_pend_next       = w_pend;
      w_pend_next_valid = w_pend_valid;
    end
  end

  // Steer the gate stage to the output register, the skid buffer or a drop
  assign output_load = !desc_valid_q || desc_ready;
  assign skid_empty  = skid_count == 3'd0;
  assign head_dead   = |(skid_head & skid_dead_bits);
  assign direct      = skid_empty && w_valid && !w_dead && output_load;
  assign drop_gate   = skid_empty && w_valid && w_dead;
  assign push        = skid_empty ? (w_valid && !w_dead && !output_load) : w_valid;
  assign pop_dead    = !skid_empty && head_dead;
  assign pop_load    = !skid_empty && !head_dead && output_load;

  // The entry at the write pointer is free, or is popped this cycle whatever desc_ready does.
  // Its tracking registers load from the gate stage on that alone, which keeps desc_ready
  // off their enables; a load without a push is overwritten before the entry is used.
  assign skid_open   = skid_count != 3'(SKID_DEPTH) || !desc_valid_q;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic load;

    assign load = push && skid_wr == 3'(i);

    txs_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_out     (skid_clk[i])
    );

    logic [11:0] conn_value;
    logic [15:0] len_value;
    logic [31:0] seq_value;
    logic [31:0] time_value;

    always_ff @(posedge skid_clk[i]) begin
      conn_value <= w_conn;
      len_value  <= w_len;
      seq_value  <= w_seq;
      time_value <= w_time;
    end

    assign skid_conn[i] = conn_value;
    assign skid_len[i]  = len_value;
    assign skid_seq[i]  = seq_value;
    assign skid_time[i] = time_value;

    // Keep tracking ACKs while waiting: pending edge, then room, then the cut
    logic        hit_one;
    logic        hit_zero;
    logic [16:0] cut;
    logic        capture;

    assign hit_one  = after_valid[1] && after_conn[1] == skid_conn[i];
    assign hit_zero = after_valid[0] && after_conn[0] == skid_conn[i];
    assign cut      = cut_to_room(skid_mid_room[i], skid_len[i]);
    assign capture  = skid_open && skid_wr == 3'(i);

    always_ff @(posedge core_clk) begin
      if (capture) begin
        skid_pend_valid[i] <= w_pend_next_valid;
        skid_pend[i]       <= w_pend_next;
        skid_mid_valid[i]  <= 1'b0;
        skid_edge[i]       <= w_edge;
        skid_issued[i]     <= w_issued;
        skid_dead[i]       <= w_dead;
      end
      else begin
        skid_pend_valid[i] <= hit_one || hit_zero;
        if (hit_one) begin
          skid_pend[i] <= after_edge[1];
        end
        else if (hit_zero) begin
          skid_pend[i] <= after_edge[0];
        end
        skid_mid_valid[i] <= skid_pend_valid[i];
        if (skid_pend_valid[i]) begin
          skid_mid_edge[i] <= skid_pend[i];
          skid_mid_room[i] <= skid_pend[i] - skid_seq[i];
        end
        if (skid_mid_valid[i]) begin
          skid_edge[i]   <= skid_mid_edge[i];
          skid_dead[i]   <= cut[16];
          skid_issued[i] <= cut[15:0];
        end
      end
    end
  end

  // Read the oldest entry through a decoded pointer
  always_comb begin
    head_conn   = '0;
    head_len    = '0;
    head_seq    = '0;
    head_time   = '0;
    head_edge   = '0;
    head_issued = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_head[i]      = skid_rd == 3'(i);
      skid_dead_bits[i] = skid_dead[i];
      head_conn   = head_conn   | (skid_head[i] ? skid_conn[i]   : 12'd0);
      head_len    = head_len    | (skid_head[i] ? skid_len[i]    : 16'd0);
      head_seq    = head_seq    | (skid_head[i] ? skid_seq[i]    : 32'd0);
      head_time   = head_time   | (skid_head[i] ? skid_time[i]   : 32'd0);
      head_edge   = head_edge   | (skid_head[i] ? skid_edge[i]   : 32'd0);
      head_issued = head_issued | (skid_head[i] ? skid_issued[i] : 16'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_wr    <= '0;
      skid_rd    <= '0;
      skid_count <= '0;
    end
    else begin
      if (push) begin
        skid_wr <= (skid_wr == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_wr + 3'd1;
      end
      if (pop_dead || pop_load) begin
        skid_rd <= (skid_rd == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_rd + 3'd1;
      end
      skid_count <= skid_count + 3'(push) - 3'(pop_dead || pop_load);
    end
  end

  // Output register; desc_ready enters only through its load enable
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_valid_q <= 1'b0;
      desc_index   <= '0;
    end
    else if (output_load) begin
      desc_valid_q <= direct || pop_load;
      if (direct || pop_load) begin
        desc_index <= desc_index + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_load) begin
      if (skid_empty) begin
        desc_data_q <= {w_time, w_edge, w_seq, w_issued, desc_index, w_conn};
      end
      else begin
        desc_data_q <= {head_time, head_edge, head_seq, head_issued, desc_index, head_conn};
      end
    end
  end

  assign desc_valid = desc_valid_q;
  assign desc_data  = desc_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      transfer_q <= 1'b0;
    end
    else begin
      transfer_q <= desc_valid_q && desc_ready;
    end
  end

  assign desc_transfer = transfer_q;

  // Return a completion for every candidate that leaves, short when cut or dropped
  assign exit_valid  = direct || drop_gate || pop_dead || pop_load;
  assign exit_conn   = skid_empty ? w_conn : head_conn;
  assign exit_seq    = skid_empty ? w_seq : head_seq;
  assign exit_len    = skid_empty ? w_len : head_len;
  assign exit_issued = skid_empty ? w_issued : head_issued;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_valid   <= 1'b0;
      cmpl_valid_q <= '0;
    end
    else begin
      done_valid   <= exit_valid;
      for (int s = 0; s < NUM_SLICES; s++) begin
        cmpl_valid_q[s] <= done_valid && done_conn[2:0] == 3'(s);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    done_conn   <= exit_conn;
    done_seq    <= exit_seq;
    done_len    <= exit_len;
    done_issued <= exit_issued;
    cmpl_data_q <= {done_seq + 32'(done_len), done_len, done_issued, done_issued != done_len, done_conn[11:3]};
  end

  assign cmpl_valid  = cmpl_valid_q;
  assign cmpl_data   = cmpl_data_q;
  assign short_pulse = done_valid && done_issued != done_len;

  // Checks: one grant per cycle, room for it, no descriptor past its edge, and the
  // five-cycle latency from the slice port for candidates that saw no stall
  logic [31:0] last_stall;
  logic        stall_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_stall <= '0;
      stall_seen <= 1'b0;
    end
    else if (desc_valid_q && !desc_ready) begin
      last_stall <= now;
      stall_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert ((grant_next & (grant_next - 1'b1)) == '0) else $error("more than one grant in a cycle");
      if (|grant_next) begin
        assert (room_ok) else $error("grant without room in the skid buffer");
      end
      assert (!(push && !skid_open)) else $error("skid buffer overflow");
      if (s_valid) begin
        assert ((strip_valid & (strip_valid - 1'b1)) == '0) else $error("two candidates at the strip stage");
      end
      if (output_load && (direct || pop_load)) begin
        logic [31:0] issue_room;
        logic [31:0] issue_time;
        logic [15:0] issue_len;
        issue_room = skid_empty ? w_room : head_edge - head_seq;
        issue_len  = skid_empty ? w_issued : head_issued;
        issue_time = skid_empty ? w_time : head_time;
        assert (issue_len != 16'd0 && !issue_room[31] && issue_room >= 32'(issue_len))
          else $error("descriptor of connection %0d reaches past its edge", exit_conn);
        if (!stall_seen || last_stall + 32'd1 < issue_time) begin
          assert (now - issue_time <= 32'd5)
            else $error("descriptor of connection %0d took %0d cycles from the slice port",
                        exit_conn, now - issue_time - 32'd1);
        end
      end
    end
  end

endmodule
