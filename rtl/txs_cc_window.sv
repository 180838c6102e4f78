// Window arithmetic

module txs_cc_window (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_send,
  input  logic [8:0]   in_conn,
  input  logic [127:0] in_word0,
  input  logic [127:0] in_word1,
  input  logic [95:0]  in_event,
  input  logic [31:0]  in_now,
  input  logic [15:0]  in_slot_now,
  input  logic [95:0]  cfg,
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [8:0]   out_conn,
  output logic [127:0] out_word0,
  output logic [127:0] out_word1,
  output logic         out_cand_valid,
  output logic [79:0]  out_cand,
  output logic         out_eligible
);

  localparam logic [1:0] KIND_ACK = 2'd0;
  localparam logic [1:0] KIND_DOORBELL = 2'd1;
  localparam logic [1:0] KIND_SCAN = 2'd2;

  localparam logic [1:0] STATE_CLOSED = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_RECOVERY = 2'd2;

  localparam logic [3:0] OP_APPEND = 4'd0;
  localparam logic [3:0] OP_OPEN = 4'd1;
  localparam logic [3:0] OP_CLOSE = 4'd2;

  // Control block and event layouts
  typedef struct packed {
    logic [31:0] window_edge;
    logic [31:0] data_end;
    logic [31:0] snd_nxt;
    logic [31:0] snd_una;
  } word0_t;

  typedef struct packed {
    logic [23:0] recover;
    logic [15:0] next_send;
    logic [11:0] srtt;
    logic [11:0] k;
    logic [11:0] epoch;
    logic [15:0] w_max;
    logic [15:0] ssthresh;
    logic [15:0] cwnd;
    logic [1:0]  dupacks;
    logic [1:0]  state;
  } word1_t;

  typedef struct packed {
    logic [12:0] unused;
    logic [7:0]  rtt;
    logic [15:0] rwnd;
    logic        rto;
    logic [1:0]  dups;
    logic [23:0] acked;
    logic [31:0] ack;
  } ack_t;

  typedef struct packed {
    logic [43:0] unused;
    logic [15:0] rwnd;
    logic [31:0] value;
    logic [3:0]  op;
  } doorbell_t;

  typedef struct packed {
    logic [15:0] mss_u2;
    logic [15:0] burst;
    logic [7:0]  gain;
    logic [15:0] cubic_kf;
    logic [7:0]  beta;
    logic [15:0] cubic_c;
    logic [15:0] init_cwnd;
  } cfg_t;

  // Serial order from the difference a - b
  function automatic logic is_after(input logic [31:0] difference);
    return (difference != 32'd0) && !difference[31];
  endfunction

  // Room past snd_nxt of the serial minimum
  function automatic logic room_open(
    input logic limit_after_edge,
    input logic limit_after_end,
    input logic edge_after_end,
    input logic limit_after_nxt,
    input logic edge_after_nxt,
    input logic end_after_nxt
  );
    if (limit_after_edge) begin
      return edge_after_end ? end_after_nxt : edge_after_nxt;
    end
    return limit_after_end ? end_after_nxt : limit_after_nxt;
  endfunction

  word0_t    word0;
  word1_t    word1;
  ack_t      ack;
  doorbell_t doorbell;
  cfg_t      config_in;

  assign word0 = in_word0;
  assign word1 = in_word1;
  assign ack = in_event;
  assign doorbell = in_event;
  assign config_in = cfg;

  // Cycle 0 against the block as read

  logic        state_closed;
  logic        state_open;
  logic        state_recovery;

  logic        ack_advance;
  logic        ack_past_nxt;
  logic        ack_before_una;
  logic [31:0] ack_una;
  logic [31:0] ack_nxt;
  logic [31:0] ack_edge;
  logic [2:0]  dup_total;
  logic [1:0]  dup_count;
  logic        dup_reached_three;
  logic [1:0]  ack_dupacks;
  logic        ack_loss;
  logic        ack_growth;
  logic        ack_slow_start;
  logic [12:0] srtt_smoothed;
  logic [11:0] ack_srtt;
  logic [15:0] acked_units;
  logic [15:0] slow_increase;
  logic [16:0] slow_total;
  logic [15:0] slow_cwnd;
  logic [16:0] cap_total;
  logic [15:0] growth_cap;
  logic [11:0] loss_epoch;

  always_comb begin
    state_closed = word1.state == STATE_CLOSED;
    state_open = word1.state == STATE_OPEN;
    state_recovery = word1.state == STATE_RECOVERY;

    // Compare the ACK with snd_una and snd_nxt
    ack_advance = is_after(ack.ack - word0.snd_una);
    ack_past_nxt = is_after(ack.ack - word0.snd_nxt);
    ack_before_una = is_after(word0.snd_una - ack.ack);
    ack_una = ack_advance ? ack.ack : word0.snd_una;
    ack_nxt = (ack_advance && ack_past_nxt) ? ack.ack : word0.snd_nxt;
    ack_edge = ack_before_una ? word0.window_edge : ack.ack + {8'd0, ack.rwnd, 8'd0};

    // Count duplicates
    dup_total = {1'b0, word1.dupacks} + {1'b0, ack.dups};
    dup_count = dup_total[2] ? 2'd3 : dup_total[1:0];
    dup_reached_three = !ack_advance && (dup_count == 2'd3) && (word1.dupacks != 2'd3);
    ack_dupacks = ack_advance ? 2'd0 : dup_count;

    // Decide loss and growth
    ack_loss = !state_closed && (ack.rto || (dup_reached_three && state_open));
    ack_growth = !state_closed && !state_recovery && !ack_loss;
    ack_slow_start = word1.cwnd < word1.ssthresh;
    loss_epoch = (in_now[21:10] == 12'd0) ? 12'd1 : in_now[21:10];

    // Smooth the RTT
    srtt_smoothed = {1'b0, word1.srtt} - {4'd0, word1.srtt[11:3]} + {5'd0, ack.rtt};
    if (ack.rtt == 8'd0) begin
      ack_srtt = word1.srtt;
    end else if (word1.srtt == 12'd0) begin
      ack_srtt = {1'b0, ack.rtt, 3'd0};
    end else begin
      ack_srtt = srtt_smoothed[12] ? 12'hFFF : srtt_smoothed[11:0];
    end

    // Limit the growth by the acknowledged units
    acked_units = (ack.acked[23:22] != 2'd0) ? 16'hFFFF : ack.acked[21:6];
    slow_increase = (acked_units < config_in.mss_u2) ? acked_units : config_in.mss_u2;
    slow_total = {1'b0, word1.cwnd} + {1'b0, slow_increase};
    slow_cwnd = slow_total[16] ? 16'hFFFF : slow_total[15:0];
    cap_total = {1'b0, word1.cwnd} + {1'b0, acked_units};
    growth_cap = cap_total[16] ? 16'hFFFF : cap_total[15:0];
  end

  logic        append_moves;
  logic        send_blocked;

  always_comb begin
    // Move the data end forward
    append_moves = !state_closed && is_after(doorbell.value - word0.data_end);

    // Keep a send that rides an event to the state that its room was taken from
    // The room is worked out on the block as read, so the send is left out where the event moves
    // snd_nxt or starts a new incarnation. The update then reinserts the connection.
    send_blocked = ((in_kind == KIND_ACK) && (ack_loss || (ack_advance && ack_past_nxt)))
                || ((in_kind == KIND_DOORBELL) && ((doorbell.op == OP_OPEN) || (doorbell.op == OP_CLOSE)));
  end

  // Room of a scan hit, before the send
  logic [31:0] limit;
  logic [31:0] limit_minus_edge;
  logic [31:0] limit_minus_end;
  logic [31:0] limit_minus_nxt;
  logic [31:0] edge_minus_end;
  logic [31:0] edge_minus_nxt;
  logic [31:0] end_minus_nxt;
  logic        pick_limit;
  logic        pick_edge;
  logic [31:0] scan_room;
  logic        lap_wait;
  logic [15:0] next_send_ahead;

  always_comb begin
    limit = word0.snd_una + {10'd0, word1.cwnd, 6'd0};
    limit_minus_edge = limit - word0.window_edge;
    limit_minus_end = limit - word0.data_end;
    limit_minus_nxt = limit - word0.snd_nxt;
    edge_minus_end = word0.window_edge - word0.data_end;
    edge_minus_nxt = word0.window_edge - word0.snd_nxt;
    end_minus_nxt = word0.data_end - word0.snd_nxt;

    // Take the serial minimum, then its distance past snd_nxt
    pick_limit = !is_after(limit_minus_edge) && !is_after(limit_minus_end);
    pick_edge = is_after(limit_minus_edge) && !is_after(edge_minus_end);
    if (pick_limit) begin
      scan_room = is_after(limit_minus_nxt) ? limit_minus_nxt : 32'd0;
    end else if (pick_edge) begin
      scan_room = is_after(edge_minus_nxt) ? edge_minus_nxt : 32'd0;
    end else begin
      scan_room = is_after(end_minus_nxt) ? end_minus_nxt : 32'd0;
    end

    // Wait out a saturated lap count
    next_send_ahead = word1.next_send - in_slot_now;
    lap_wait = (next_send_ahead != 16'd0) && !next_send_ahead[15];
  end

  // Block after cycle 0
  word0_t next_word0;
  word1_t next_word1;

  always_comb begin
    next_word0 = word0;
    next_word1 = word1;
    case (in_kind)
      KIND_ACK: begin
        if (!state_closed) begin
          next_word0.snd_una = ack_una;
          next_word0.snd_nxt = ack_loss ? ack_una : ack_nxt;
          next_word0.window_edge = ack_edge;
          next_word1.dupacks = ack_loss ? 2'd0 : ack_dupacks;
          next_word1.srtt = ack_srtt;
        end
        if (ack_loss) begin
          next_word1.state = STATE_RECOVERY;
          next_word1.w_max = word1.cwnd;
          next_word1.epoch = loss_epoch;
          next_word1.recover = ack_nxt[23:0];
        end
        if (ack_growth && ack_slow_start) begin
          next_word1.cwnd = slow_cwnd;
        end
      end
      KIND_DOORBELL: begin
        if (doorbell.op == OP_OPEN) begin
          next_word0.snd_una = doorbell.value;
          next_word0.snd_nxt = doorbell.value;
          next_word0.data_end = doorbell.value;
          next_word0.window_edge = doorbell.value + {8'd0, doorbell.rwnd, 8'd0};
          next_word1 = '0;
          next_word1.state = STATE_OPEN;
          next_word1.cwnd = config_in.init_cwnd;
          next_word1.ssthresh = 16'hFFFF;
          next_word1.next_send = in_slot_now;
        end else if (doorbell.op == OP_CLOSE) begin
          next_word0 = '0;
          next_word1 = '0;
        end else if ((doorbell.op == OP_APPEND) && append_moves) begin
          next_word0.data_end = doorbell.value;
        end
      end
      default: begin
      end
    endcase
  end

  logic         s1_valid;
  logic [1:0]   s1_kind;
  logic [8:0]   s1_conn;
  word0_t       s1_word0;
  word1_t       s1_word1;
  logic         s1_loss;
  logic         s1_avoid;
  logic         s1_exit_check;
  logic         s1_sendable;
  logic [31:0]  s1_room;
  logic [15:0]  s1_burst;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_kind <= in_kind;
    s1_conn <= in_conn;
    s1_word0 <= next_word0;
    s1_word1 <= next_word1;
    s1_loss <= (in_kind == KIND_ACK) && ack_loss;
    s1_avoid <= (in_kind == KIND_ACK) && ack_growth && !ack_slow_start;
    s1_exit_check <= (in_kind == KIND_ACK) && state_recovery && !ack_loss;
    s1_sendable <= in_send && !send_blocked && !lap_wait && !state_closed;
    s1_room <= scan_room;
    s1_burst <= config_in.burst;
  end

  // CUBIC and pacing units
  logic [15:0] s2_loss_cwnd;
  logic [15:0] s4_avoid_cwnd;
  logic [11:0] s4_loss_k;
  logic [15:0] s2_length;
  logic [15:0] s4_paced_next_send;

  txs_cubic u_cubic (
    .core_clk      (core_clk),
    .now_high      (in_now[21:10]),
    .epoch         (word1.epoch),
    .k             (word1.k),
    .w_max         (word1.w_max),
    .cwnd          (word1.cwnd),
    .cap           (growth_cap),
    .cubic_c       (config_in.cubic_c),
    .cubic_kf      (config_in.cubic_kf),
    .beta          (config_in.beta),
    .mss_u2        (config_in.mss_u2),
    .s2_loss_cwnd  (s2_loss_cwnd),
    .s4_avoid_cwnd (s4_avoid_cwnd),
    .s4_loss_k     (s4_loss_k)
  );

  txs_pacing u_pacing (
    .core_clk           (core_clk),
    .cwnd               (word1.cwnd),
    .gain               (config_in.gain),
    .srtt               (word1.srtt),
    .burst              (config_in.burst),
    .next_send          (word1.next_send),
    .slot_now           (in_slot_now),
    .s1_room            (s1_room),
    .s2_length          (s2_length),
    .s4_paced_next_send (s4_paced_next_send)
  );

  // Cycle 1 recovery exit and burst compare

  logic [23:0] una_past_recover;
  word1_t      s1_next_word1;

  always_comb begin
    una_past_recover = s1_word0.snd_una[23:0] - s1_word1.recover;
    s1_next_word1 = s1_word1;
    if (s1_exit_check && !una_past_recover[23]) begin
      s1_next_word1.state = STATE_OPEN;
    end
  end

  logic         s2_valid;
  logic [1:0]   s2_kind;
  logic [8:0]   s2_conn;
  word0_t       s2_word0;
  word1_t       s2_word1;
  logic         s2_loss;
  logic         s2_avoid;
  logic         s2_sendable;
  logic         s2_room_open;
  logic         s2_room_above_burst;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_kind <= s1_kind;
    s2_conn <= s1_conn;
    s2_word0 <= s1_word0;
    s2_word1 <= s1_next_word1;
    s2_loss <= s1_loss;
    s2_avoid <= s1_avoid;
    s2_sendable <= s1_sendable;
    s2_room_open <= s1_room != 32'd0;
    s2_room_above_burst <= s1_room > {16'd0, s1_burst};
  end

  // Cycle 2 loss window and send decision

  word1_t s2_next_word1;
  logic   s2_send;
  logic   s2_scan_eligible;

  always_comb begin
    s2_next_word1 = s2_word1;
    if (s2_loss) begin
      s2_next_word1.cwnd = s2_loss_cwnd;
      s2_next_word1.ssthresh = s2_loss_cwnd;
    end

    // A send leaves room only when the burst cut it
    s2_send = s2_sendable && (s2_length != 16'd0);
    s2_scan_eligible = (s2_word1.state != STATE_CLOSED) && (s2_send ? s2_room_above_burst : s2_room_open);
  end

  logic         s3_valid;
  logic [1:0]   s3_kind;
  logic [8:0]   s3_conn;
  word0_t       s3_word0;
  word1_t       s3_word1;
  logic         s3_loss;
  logic         s3_avoid;
  logic         s3_send;
  logic         s3_scan_eligible;
  logic [15:0]  s3_length;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_kind <= s2_kind;
    s3_conn <= s2_conn;
    s3_word0 <= s2_word0;
    s3_word1 <= s2_next_word1;
    s3_loss <= s2_loss;
    s3_avoid <= s2_avoid;
    s3_send <= s2_send;
    s3_scan_eligible <= s2_scan_eligible;
    s3_length <= s2_length;
  end

  // Cycle 3 room differences of the result

  logic         s4_valid;
  logic [1:0]   s4_kind;
  logic [8:0]   s4_conn;
  word0_t       s4_word0;
  word1_t       s4_word1;
  logic         s4_loss;
  logic         s4_avoid;
  logic         s4_send;
  logic         s4_scan_eligible;
  logic [15:0]  s4_length;
  logic [31:0]  s4_una_minus_edge;
  logic [31:0]  s4_una_minus_end;
  logic [31:0]  s4_una_minus_nxt;
  logic         s4_edge_after_end;
  logic         s4_edge_after_nxt;
  logic         s4_end_after_nxt;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_kind <= s3_kind;
    s4_conn <= s3_conn;
    s4_word0 <= s3_word0;
    s4_word1 <= s3_word1;
    s4_loss <= s3_loss;
    s4_avoid <= s3_avoid;
    s4_send <= s3_send;
    s4_scan_eligible <= s3_scan_eligible;
    s4_length <= s3_length;
    s4_una_minus_edge <= s3_word0.snd_una - s3_word0.window_edge;
    s4_una_minus_end <= s3_word0.snd_una - s3_word0.data_end;
    s4_una_minus_nxt <= s3_word0.snd_una - s3_word0.snd_nxt;
    s4_edge_after_end <= is_after(s3_word0.window_edge - s3_word0.data_end);
    s4_edge_after_nxt <= is_after(s3_word0.window_edge - s3_word0.snd_nxt);
    s4_end_after_nxt <= is_after(s3_word0.data_end - s3_word0.snd_nxt);
  end

  // Cycle 4 cwnd, eligibility and result

  logic [15:0] final_cwnd;
  logic [31:0] window_offset;
  logic        update_eligible;
  word0_t      final_word0;
  word1_t      final_word1;

  always_comb begin
    final_cwnd = s4_avoid ? s4_avoid_cwnd : s4_word1.cwnd;

    // Add the cwnd term to the three differences from snd_una
    window_offset = {10'd0, final_cwnd, 6'd0};
    update_eligible = (s4_word1.state != STATE_CLOSED) && room_open(
      is_after(s4_una_minus_edge + window_offset),
      is_after(s4_una_minus_end + window_offset),
      s4_edge_after_end,
      is_after(s4_una_minus_nxt + window_offset),
      s4_edge_after_nxt,
      s4_end_after_nxt
    );

    // Merge the late fields
    final_word0 = s4_word0;
    final_word1 = s4_word1;
    final_word1.cwnd = final_cwnd;
    if (s4_loss) begin
      final_word1.k = s4_loss_k;
    end
    if (s4_send) begin
      final_word0.snd_nxt = s4_word0.snd_nxt + {16'd0, s4_length};
      final_word1.next_send = s4_paced_next_send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_cand_valid <= 1'b0;
    end else begin
      out_valid <= s4_valid;
      out_cand_valid <= s4_valid && s4_send;
    end
  end

  always_ff @(posedge core_clk) begin
    out_kind <= s4_kind;
    out_conn <= s4_conn;
    out_word0 <= final_word0;
    out_word1 <= final_word1;
    out_cand <= {s4_word0.window_edge, s4_word0.snd_nxt, s4_length};
    out_eligible <= s4_valid && ((s4_kind == KIND_SCAN) ? s4_scan_eligible : update_eligible);
  end

endmodule
