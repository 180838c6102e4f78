// Transmit scheduler slice

module txs_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   slice_index,
  input  logic         lane0_valid,
  input  logic [96:0]  lane0_event,
  input  logic         lane1_valid,
  input  logic [96:0]  lane1_event,
  output logic [1:0]   credit,
  output logic         cand_push,
  input  logic         cand_grant,
  output logic         cand_valid,
  output logic [91:0]  cand_data,
  input  logic         cmpl_valid,
  input  logic [73:0]  cmpl_data,
  input  logic [95:0]  cfg,
  output logic         update_pulse,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Register the inputs at the port
  logic         lane0_valid_q;
  logic [96:0]  lane0_event_q;
  logic         lane1_valid_q;
  logic [96:0]  lane1_event_q;
  logic         grant_q;
  logic         cmpl_valid_q;
  logic [73:0]  cmpl_data_q;
  logic [95:0]  cfg_q;
  logic [2:0]   slice_index_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane0_valid_q <= 1'b0;
      lane1_valid_q <= 1'b0;
      grant_q       <= 1'b0;
      cmpl_valid_q  <= 1'b0;
    end
    else begin
      lane0_valid_q <= lane0_valid;
      lane1_valid_q <= lane1_valid;
      grant_q       <= cand_grant;
      cmpl_valid_q  <= cmpl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lane0_event_q <= lane0_event;
    lane1_event_q <= lane1_event;
    cmpl_data_q   <= cmpl_data;
    cfg_q         <= cfg;
    slice_index_q <= slice_index;
  end

  // The chains are stitched in layout
  assign scan_out = 2'b00;

  // Count cycles and slots
  logic [31:0] now;
  logic [15:0] slot_now;
  logic [4:0]  slot_cycle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      now        <= 32'd0;
      slot_now   <= 16'd0;
      slot_cycle <= 5'd0;
    end
    else begin
      now <= now + 32'd1;
      if (slot_cycle == 5'd23) begin
        slot_cycle <= 5'd0;
        slot_now   <= slot_now + 16'd1;
      end
      else begin
        slot_cycle <= slot_cycle + 5'd1;
      end
    end
  end

  // Intake
  logic         sweep_done;
  logic [3:0]   pend_valid;
  logic [3:0]   pend_ack;
  logic [35:0]  pend_conn;
  logic [127:0] pend_edge;
  logic [15:0]  pend_older;
  logic [15:0]  pend_age;
  logic [3:0]   pend_blocked;
  logic [3:0]   pend_freed;
  logic [3:0]   pend_follows;
  logic [3:0]   busy_valid;
  logic [35:0]  busy_conn;
  logic         write_valid;
  logic [8:0]   write_conn;
  logic [1:0]   arrive_valid;
  logic [1:0]   arrive_ack;
  logic [17:0]  arrive_conn;
  logic         issue_take;
  logic         load_valid;
  logic         load_pending;
  logic [1:0]   load_index;
  logic [1:0]   load_kind;
  logic [8:0]   load_conn;
  logic [95:0]  load_event;
  logic         load_ack;
  logic [95:0]  merged_event;
  logic [31:0]  merged_arrival;
  logic         stage_end_valid;
  logic [31:0]  stage_end;
  logic         stage_open;
  logic         stage_close;
  logic [31:0]  stage_isn;
  logic         stage_join_now;
  logic [15:0]  stage_rwnd;
  logic         edge0_valid;
  logic [8:0]   edge0_conn;
  logic [31:0]  edge0_value;
  logic         edge1_valid;
  logic [8:0]   edge1_conn;
  logic [31:0]  edge1_value;

  txs_intake u_intake (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .slice_index     (slice_index_q),
    .now             (now),
    .sweep_done      (sweep_done),
    .lane0_valid     (lane0_valid_q),
    .lane0_event     (lane0_event_q),
    .lane1_valid     (lane1_valid_q),
    .lane1_event     (lane1_event_q),
    .credit          (credit),
    .pend_valid      (pend_valid),
    .pend_ack        (pend_ack),
    .pend_conn       (pend_conn),
    .pend_edge       (pend_edge),
    .pend_older      (pend_older),
    .pend_age        (pend_age),
    .pend_blocked    (pend_blocked),
    .pend_freed      (pend_freed),
    .pend_follows    (pend_follows),
    .busy_valid      (busy_valid),
    .busy_conn       (busy_conn),
    .write_valid     (write_valid),
    .write_conn      (write_conn),
    .arrive_valid    (arrive_valid),
    .arrive_ack      (arrive_ack),
    .arrive_conn     (arrive_conn),
    .issue_take      (issue_take),
    .load_valid      (load_valid),
    .load_pending    (load_pending),
    .load_index      (load_index),
    .load_kind       (load_kind),
    .load_conn       (load_conn),
    .load_event      (load_event),
    .load_ack        (load_ack),
    .merged_event    (merged_event),
    .merged_arrival  (merged_arrival),
    .stage_end_valid (stage_end_valid),
    .stage_end       (stage_end),
    .stage_open      (stage_open),
    .stage_close     (stage_close),
    .stage_isn       (stage_isn),
    .stage_join_now  (stage_join_now),
    .stage_rwnd      (stage_rwnd),
    .edge0_valid     (edge0_valid),
    .edge0_conn      (edge0_conn),
    .edge0_value     (edge0_value),
    .edge1_valid     (edge1_valid),
    .edge1_conn      (edge1_conn),
    .edge1_value     (edge1_value)
  );

  // Update control
  logic         rewind_valid;
  logic [8:0]   rewind_conn;
  logic [63:0]  rewind_fields;
  logic         rewind_pop;
  logic         rewind_done;
  logic [8:0]   rewind_done_conn;
  logic         scan_room;
  logic         scan_reserve;
  logic         scan_release;
  logic         push_valid;
  logic [8:0]   push_conn;
  logic [15:0]  push_len;
  logic [31:0]  push_seq;
  logic [31:0]  push_edge;
  logic [7:0]   ins_level;
  logic [511:0] sched;
  logic [1:0]   hit_valid;
  logic [17:0]  hit_conn;
  logic [1:0]   hit_take;
  logic         ins_valid;
  logic [8:0]   ins_conn;
  logic [15:0]  ins_next_send;
  logic         win_valid;
  logic [1:0]   win_kind;
  logic         win_send;
  logic [8:0]   win_conn;
  logic [127:0] win_word0;
  logic [127:0] win_word1;
  logic [95:0]  win_event;
  logic [31:0]  win_now;
  logic [15:0]  win_slot_now;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic [8:0]   out_conn;
  logic [127:0] out_word0;
  logic [127:0] out_word1;
  logic         out_cand_valid;
  logic [79:0]  out_cand;
  logic         out_eligible;
  logic [1:0]   cb_enable;
  logic [1:0]   cb_write;
  logic [15:0]  cb_address;
  logic [127:0] cb_write_data0;
  logic [127:0] cb_write_data1;
  logic [127:0] cb_read_data [4];

  txs_update_ctl u_update_ctl (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .now              (now),
    .slot_now         (slot_now),
    .sweep_done       (sweep_done),
    .update_pulse     (update_pulse),
    .pend_valid       (pend_valid),
    .pend_ack         (pend_ack),
    .pend_conn        (pend_conn),
    .pend_edge        (pend_edge),
    .pend_older       (pend_older),
    .pend_age         (pend_age),
    .pend_blocked     (pend_blocked),
    .pend_freed       (pend_freed),
    .pend_follows     (pend_follows),
    .busy_valid       (busy_valid),
    .busy_conn        (busy_conn),
    .write_valid      (write_valid),
    .write_conn       (write_conn),
    .arrive_valid     (arrive_valid),
    .arrive_ack       (arrive_ack),
    .arrive_conn      (arrive_conn),
    .issue_take       (issue_take),
    .load_valid       (load_valid),
    .load_pending     (load_pending),
    .load_index       (load_index),
    .load_kind        (load_kind),
    .load_conn        (load_conn),
    .load_event       (load_event),
    .load_ack         (load_ack),
    .merged_event     (merged_event),
    .merged_arrival   (merged_arrival),
    .stage_end_valid  (stage_end_valid),
    .stage_end        (stage_end),
    .stage_open       (stage_open),
    .stage_close      (stage_close),
    .stage_isn        (stage_isn),
    .stage_join_now   (stage_join_now),
    .stage_rwnd       (stage_rwnd),
    .init_cwnd        (cfg_q[15:0]),
    .rewind_valid     (rewind_valid),
    .rewind_conn      (rewind_conn),
    .rewind_fields    (rewind_fields),
    .rewind_pop       (rewind_pop),
    .rewind_done      (rewind_done),
    .rewind_done_conn (rewind_done_conn),
    .scan_room        (scan_room),
    .scan_reserve     (scan_reserve),
    .scan_release     (scan_release),
    .push_valid       (push_valid),
    .push_conn        (push_conn),
    .push_len         (push_len),
    .push_seq         (push_seq),
    .push_edge        (push_edge),
    .ins_level        (ins_level),
    .sched            (sched),
    .hit_valid        (hit_valid),
    .hit_conn         (hit_conn),
    .hit_take         (hit_take),
    .ins_valid        (ins_valid),
    .ins_conn         (ins_conn),
    .ins_next_send    (ins_next_send),
    .win_valid        (win_valid),
    .win_kind         (win_kind),
    .win_send         (win_send),
    .win_conn         (win_conn),
    .win_word0        (win_word0),
    .win_word1        (win_word1),
    .win_event        (win_event),
    .win_now          (win_now),
    .win_slot_now     (win_slot_now),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_conn         (out_conn),
    .out_word0        (out_word0),
    .out_word1        (out_word1),
    .out_cand_valid   (out_cand_valid),
    .out_cand         (out_cand),
    .out_eligible     (out_eligible),
    .cb_enable        (cb_enable),
    .cb_write         (cb_write),
    .cb_address       (cb_address),
    .cb_write_data0   (cb_write_data0),
    .cb_write_data1   (cb_write_data1),
    .cb_read_data0    (cb_read_data[0]),
    .cb_read_data1    (cb_read_data[1]),
    .cb_read_data2    (cb_read_data[2]),
    .cb_read_data3    (cb_read_data[3])
  );

  // Control-block banks, words 0 and 1 of the even connections then the odd ones
  txs_cb_ram u_cb0 (
    .core_clk   (core_clk),
    .enable     (cb_enable[0]),
    .write      (cb_write[0]),
    .address    (cb_address[7:0]),
    .write_data (cb_write_data0),
    .read_data  (cb_read_data[0])
  );

  txs_cb_ram u_cb1 (
    .core_clk   (core_clk),
    .enable     (cb_enable[0]),
    .write      (cb_write[0]),
    .address    (cb_address[7:0]),
    .write_data (cb_write_data1),
    .read_data  (cb_read_data[1])
  );

  txs_cb_ram u_cb2 (
    .core_clk   (core_clk),
    .enable     (cb_enable[1]),
    .write      (cb_write[1]),
    .address    (cb_address[15:8]),
    .write_data (cb_write_data0),
    .read_data  (cb_read_data[2])
  );

  txs_cb_ram u_cb3 (
    .core_clk   (core_clk),
    .enable     (cb_enable[1]),
    .write      (cb_write[1]),
    .address    (cb_address[15:8]),
    .write_data (cb_write_data1),
    .read_data  (cb_read_data[3])
  );

  // Window arithmetic
  txs_cc_window u_cc_window (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (win_valid),
    .in_kind        (win_kind),
    .in_send        (win_send),
    .in_conn        (win_conn),
    .in_word0       (win_word0),
    .in_word1       (win_word1),
    .in_event       (win_event),
    .in_now         (win_now),
    .in_slot_now    (win_slot_now),
    .cfg            (cfg_q),
    .out_valid      (out_valid),
    .out_kind       (out_kind),
    .out_conn       (out_conn),
    .out_word0      (out_word0),
    .out_word1      (out_word1),
    .out_cand_valid (out_cand_valid),
    .out_cand       (out_cand),
    .out_eligible   (out_eligible)
  );

  // Calendar
  logic [511:0] outstanding;

  txs_calendar u_calendar (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .slot_now      (slot_now),
    .slot_cycle    (slot_cycle),
    .ins_valid     (ins_valid),
    .ins_conn      (ins_conn),
    .ins_next_send (ins_next_send),
    .ins_level     (ins_level),
    .sched         (sched),
    .outstanding   (outstanding),
    .hit_valid     (hit_valid),
    .hit_conn      (hit_conn),
    .hit_take      (hit_take)
  );

  // Candidate queue
  txs_cand_queue u_cand_queue (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .slice_index      (slice_index_q),
    .edge0_valid      (edge0_valid),
    .edge0_conn       (edge0_conn),
    .edge0_value      (edge0_value),
    .edge1_valid      (edge1_valid),
    .edge1_conn       (edge1_conn),
    .edge1_value      (edge1_value),
    .push_valid       (push_valid),
    .push_conn        (push_conn),
    .push_len         (push_len),
    .push_seq         (push_seq),
    .push_edge        (push_edge),
    .scan_reserve     (scan_reserve),
    .scan_release     (scan_release),
    .scan_room        (scan_room),
    .grant            (grant_q),
    .cand_push        (cand_push),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cmpl_valid       (cmpl_valid_q),
    .cmpl_data        (cmpl_data_q),
    .rewind_valid     (rewind_valid),
    .rewind_conn      (rewind_conn),
    .rewind_fields    (rewind_fields),
    .rewind_pop       (rewind_pop),
    .rewind_done      (rewind_done),
    .rewind_done_conn (rewind_done_conn),
    .outstanding      (outstanding)
  );

endmodule
