// Calendar wheel

module txs_calendar (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  slot_now,
  input  logic [4:0]   slot_cycle,
  input  logic         ins_valid,
  input  logic [8:0]   ins_conn,
  input  logic [15:0]  ins_next_send,
  output logic [7:0]   ins_level,
  output logic [511:0] sched,
  input  logic [511:0] outstanding,
  output logic [1:0]   hit_valid,
  output logic [17:0]  hit_conn,
  input  logic [1:0]   hit_take
);

  localparam int ENTRIES = 12;
  localparam int ENTRY_BITS = 22;

  // Slot timing
  logic        slot_change;
  logic        slot_start;
  logic        read_closed;
  logic [5:0]  slot_index;
  logic [5:0]  next_index;
  logic [15:0] land_slot;
  logic [5:0]  land_next_index;

  assign slot_change = (slot_cycle == 5'd23);
  assign slot_start = (slot_cycle == 5'd0);
  assign read_closed = (slot_cycle == 5'd21) || (slot_cycle == 5'd22);
  assign slot_index = slot_now[5:0];

  // A request lands two cycles after it is registered, so it is placed
  // against the slot of the cycle after its landing. An insertion that
  // lands on the slot change then sees the new slot and is never put a
  // revolution late.
  always_ff @(posedge core_clk) begin
    next_index <= slot_index + (slot_change ? 6'd2 : 6'd1);
    land_slot <= slot_now + {15'd0, slot_cycle >= 5'd21};
    land_next_index <= slot_index + ((slot_cycle >= 5'd21) ? 6'd2 : 6'd1);
  end

  // Request register
  logic        request_valid;
  logic [8:0]  request_conn;
  logic [15:0] request_next_send;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= ins_valid;
    end
    request_conn <= ins_conn;
    request_next_send <= ins_next_send;
  end

  // Classify against the landing slot
  logic [15:0] request_diff;
  logic        request_due;
  logic [3:0]  request_laps;
  logic        request_to_cur;
  logic        request_to_next;

  always_comb begin
    request_diff = request_next_send - land_slot;
    request_due = request_diff[15] || (request_diff == 16'd0);
    request_laps = (|request_diff[14:10]) ? 4'd15 : request_diff[9:6];
    request_to_cur = request_due || (request_next_send[5:0] == land_slot[5:0]);
    request_to_next = !request_to_cur && (request_next_send[5:0] == land_next_index);
  end

  // Landing register
  logic       land_valid;
  logic       land_cur;
  logic       land_next;
  logic [8:0] land_conn;
  logic [3:0] land_laps;
  logic [5:0] land_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      land_valid <= 1'b0;
    end
    else begin
      land_valid <= request_valid;
    end
    land_cur <= request_to_cur;
    land_next <= request_to_next;
    land_conn <= request_conn;
    land_laps <= request_due ? 4'd0 : request_laps;
    land_word <= request_next_send[5:0];
  end

  // Decode the landing
  logic [511:0] land_onehot;
  logic [511:0] cur_set;
  logic [511:0] next_set;
  logic         land_far;
  logic         land_macro;

  assign land_onehot = {511'd0, land_valid} << land_conn;
  assign cur_set = land_cur ? land_onehot : '0;
  assign next_set = land_next ? land_onehot : '0;
  assign land_far = land_valid && !land_cur && !land_next;
  assign land_macro = land_conn[0];

  // Held connections
  logic [1:0][63:0] held_valid;
  logic [1023:0]    held_conn_flat;
  logic             land_held_valid;
  logic [7:0]       land_held_conn;
  logic             land_fill;
  logic             land_push;

  assign land_held_valid = held_valid[land_macro][land_word];
  assign land_held_conn = held_conn_flat[{land_macro, land_word, 3'd0} +: 8];
  assign land_fill = land_far && !land_held_valid;
  assign land_push = land_far && land_held_valid;

  // Update the held valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_valid <= '0;
    end
    else begin
      if (slot_start) begin
        held_valid[0][next_index] <= 1'b0;
        held_valid[1][next_index] <= 1'b0;
      end
      if (land_fill) begin
        held_valid[land_macro][land_word] <= 1'b1;
      end
      if (land_push) begin
        held_valid[land_macro][land_word] <= 1'b0;
      end
    end
  end

  // Load each held connection under its own gate
  for (genvar macro = 0; macro < 2; macro++) begin : g_held_macro
    for (genvar word = 0; word < 64; word++) begin : g_held_word
      logic       held_clock;
      logic [7:0] stored;

      txs_clock_gate u_gate (
        .clk_in      (core_clk),
        .enable      (land_fill && (land_macro == 1'(macro)) && (land_word == 6'(word))),
        .test_enable (scan_en),
        .clk_out     (held_clock)
      );

      always_ff @(posedge held_clock) begin
        stored <= land_conn[8:1];
      end

      assign held_conn_flat[8*(64*macro+word) +: 8] = stored;
    end
  end

  // Lap counts
  logic [2047:0] lap_flat;
  logic [511:0]  lap_zero;
  logic [511:0]  lap_nonzero;
  logic [511:0]  cur;
  logic [511:0]  nxt;

  always_comb begin
    for (int conn = 0; conn < 512; conn++) begin
      lap_zero[conn] = (lap_flat[4*conn +: 4] == 4'd0);
    end
    lap_nonzero = ~lap_zero;
  end

  // Load the lap counts in groups of 32 on a landing or a slot change
  for (genvar group = 0; group < 16; group++) begin : g_lap
    logic         lap_clock;
    logic [127:0] stored;

    txs_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (slot_change || (land_valid && (land_conn[8:5] == 4'(group)))),
      .test_enable (scan_en),
      .clk_out     (lap_clock)
    );

    always_ff @(posedge lap_clock) begin
      for (int position = 0; position < 32; position++) begin
        if (land_valid && (land_conn == 9'(32*group + position))) begin
          stored[4*position +: 4] <= land_laps;
        end
        else if (slot_change && cur[32*group + position] && lap_nonzero[32*group + position]) begin
          stored[4*position +: 4] <= stored[4*position +: 4] - 4'd1;
        end
      end
    end

    assign lap_flat[128*group +: 128] = stored;
  end

  // Insertion buffers and access engines, one per macro
  // A macro holds the connections of one bank, so bit b of its word is connection 2b plus the macro.
  logic [511:0] fold_bits;
  logic [255:0] macro_fold [2];
  logic [255:0] macro_cur  [2];
  logic [255:0] macro_laps [2];

  always_comb begin
    for (int position = 0; position < 256; position++) begin
      for (int macro = 0; macro < 2; macro++) begin
        macro_cur[macro][position]  = cur[2*position + macro];
        macro_laps[macro][position] = lap_nonzero[2*position + macro];
        fold_bits[2*position + macro] = macro_fold[macro][position];
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic [ENTRIES-1:0]            entry_valid;
    logic [ENTRIES*ENTRY_BITS-1:0] entry_data;
    logic [5:0]                    entry_word [ENTRIES];
    logic [ENTRIES-1:0]            entry_urgent;
    logic [ENTRIES-1:0]            pick_pool;
    logic [ENTRIES-1:0]            pick_select;
    logic [ENTRY_BITS-1:0]         pick_data;
    logic [ENTRIES-1:0]            free_entries;
    logic [ENTRIES-1:0]            push_select;
    logic                          push;
    logic [3:0]                    entry_count;

    logic       op_valid;
    logic [5:0] op_word;
    logic [7:0] op_first;
    logic [7:0] op_second;
    logic       op_for_next;
    logic       op_word_empty;
    logic       op_drain;
    logic       op_blind;
    logic       op_read;
    logic       pick_enable;

    logic       rmw_a_valid;
    logic [5:0] rmw_a_word;
    logic [7:0] rmw_a_first;
    logic [7:0] rmw_a_second;
    logic       rmw_b_valid;
    logic [5:0] rmw_b_word;
    logic [7:0] rmw_b_first;
    logic [7:0] rmw_b_second;

    logic [63:0]  word_empty;
    logic [255:0] writeback_bits;
    logic         writeback_load;
    logic         prefetch_load;
    logic         prefetch_access;
    logic         prefetch_return;
    logic         held_fold_valid;
    logic [7:0]   held_fold_conn;
    logic         access_free;
    logic         data_load;
    logic [7:0]   engine_first;
    logic [7:0]   engine_second;
    logic [255:0] engine_bits;
    logic [255:0] write_bits;

    logic         access_enable;
    logic         access_write;
    logic [5:0]   access_address;
    logic [255:0] access_data;
    logic         data_clock;
    logic [255:0] read_data;

    // Unpack the entry words
    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_word[entry] = entry_data[ENTRY_BITS*entry + 16 +: 6];
      end
    end

    // Pick an entry, the next slot's word first
    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_urgent[entry] = entry_valid[entry] && (entry_word[entry] == next_index);
      end
      pick_pool = (|entry_urgent) ? entry_urgent : entry_valid;
      pick_select = pick_pool & (~pick_pool + 1'b1);
      pick_data = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        pick_data = pick_data | ({ENTRY_BITS{pick_select[entry]}} & entry_data[ENTRY_BITS*entry +: ENTRY_BITS]);
      end
    end

    // Find a free entry for a push
    assign push = land_push && (land_macro == 1'(macro));
    assign free_entries = ~entry_valid;
    assign push_select = push ? (free_entries & (~free_entries + 1'b1)) : '0;

    // Count the entries for the stall
    always_comb begin
      entry_count = 4'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_count = entry_count + {3'd0, entry_valid[entry]};
      end
    end

    assign ins_level[4*macro +: 4] = entry_count + {3'd0, push};

    // Store each entry under its own gate, the new connection with the
    // held one that it displaces
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic                  entry_clock;
      logic [ENTRY_BITS-1:0] stored;

      txs_clock_gate u_gate (
        .clk_in      (core_clk),
        .enable      (push_select[entry]),
        .test_enable (scan_en),
        .clk_out     (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= {land_word, land_conn[8:1], land_held_conn};
      end

      assign entry_data[ENTRY_BITS*entry +: ENTRY_BITS] = stored;
    end

    // Decide what the operation register does this cycle. Slot cycle 23
    // loads the write-back and cycle 0 the prefetch, so a read-modify-write
    // may not start where its write would fall on either.
    assign op_for_next = (op_word == next_index);
    assign op_word_empty = word_empty[op_word];
    assign access_free = !slot_change && !slot_start && !rmw_b_valid;
    assign op_drain = op_valid && op_for_next && !rmw_b_valid;
    assign op_blind = op_valid && !op_for_next && op_word_empty && access_free;
    assign op_read = op_valid && !op_for_next && !op_word_empty && access_free && !read_closed
                     && !(rmw_a_valid && (rmw_a_word == op_word));
    assign pick_enable = !op_valid || op_drain || op_blind || op_read;

    // Schedule the fixed accesses
    assign writeback_bits = macro_cur[macro] & macro_laps[macro];
    assign writeback_load = slot_change && (|writeback_bits);
    assign prefetch_load = slot_start && !word_empty[next_index];
    assign data_load = writeback_load || rmw_b_valid || op_blind;

    // Build the write data
    assign engine_first = rmw_b_valid ? rmw_b_first : op_first;
    assign engine_second = rmw_b_valid ? rmw_b_second : op_second;
    assign engine_bits = (256'd1 << engine_first) | (256'd1 << engine_second);
    assign write_bits = writeback_load ? writeback_bits
                                       : ((rmw_b_valid ? read_data : 256'd0) | engine_bits);

    // Collect the bits for the next slot
    assign macro_fold[macro] = (prefetch_return ? read_data : 256'd0)
                             | (held_fold_valid ? (256'd1 << held_fold_conn) : 256'd0)
                             | (op_drain ? engine_bits : 256'd0);

    // Advance the buffer and the engine
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        entry_valid <= '0;
        op_valid <= 1'b0;
        rmw_a_valid <= 1'b0;
        rmw_b_valid <= 1'b0;
        prefetch_access <= 1'b0;
        prefetch_return <= 1'b0;
        held_fold_valid <= 1'b0;
        access_enable <= 1'b0;
        access_write <= 1'b0;
      end
      else begin
        entry_valid <= (entry_valid & ~(pick_enable ? pick_select : '0)) | push_select;
        if (pick_enable) begin
          op_valid <= |entry_valid;
        end
        rmw_a_valid <= op_read;
        rmw_b_valid <= rmw_a_valid;
        prefetch_access <= prefetch_load;
        prefetch_return <= prefetch_access;
        held_fold_valid <= slot_start && held_valid[macro][next_index];
        access_enable <= writeback_load || prefetch_load || rmw_b_valid || op_blind || op_read;
        access_write <= data_load;
      end
    end

    // Carry the operation fields
    always_ff @(posedge core_clk) begin
      if (pick_enable) begin
        {op_word, op_first, op_second} <= pick_data;
      end
      if (op_read) begin
        rmw_a_word <= op_word;
        rmw_a_first <= op_first;
        rmw_a_second <= op_second;
      end
      rmw_b_word <= rmw_a_word;
      rmw_b_first <= rmw_a_first;
      rmw_b_second <= rmw_a_second;
      if (slot_start) begin
        held_fold_conn <= held_conn_flat[{1'(macro), next_index, 3'd0} +: 8];
      end
    end

    // Mark words empty on the prefetch and filled on a write
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        word_empty <= '1;
      end
      else begin
        if (slot_start) begin
          word_empty[next_index] <= 1'b1;
        end
        if (writeback_load) begin
          word_empty[slot_index] <= 1'b0;
        end
        if (op_blind) begin
          word_empty[op_word] <= 1'b0;
        end
      end
    end

    // Access register
    always_ff @(posedge core_clk) begin
      if (slot_change) begin
        access_address <= slot_index;
      end
      else if (slot_start) begin
        access_address <= next_index;
      end
      else if (rmw_b_valid) begin
        access_address <= rmw_b_word;
      end
      else begin
        access_address <= op_word;
      end
    end

    txs_clock_gate u_data_gate (
      .clk_in      (core_clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .clk_out     (data_clock)
    );

    always_ff @(posedge data_clock) begin
      access_data <= write_bits;
    end

    txs_cal_ram u_ram (
      .core_clk     (core_clk),
      .enable       (access_enable),
      .write_enable (access_write),
      .address      (access_address),
      .write_data   (access_data),
      .read_data    (read_data)
    );

    // Engine checks
    logic [4:0] access_loads;

    assign access_loads = {writeback_load, prefetch_load, rmw_b_valid, op_blind, op_read};

    always_ff @(posedge core_clk) begin
      if (core_rst_n) begin
        assert ((access_loads & (access_loads - 5'd1)) == 5'd0)
          else $error("calendar macro %0d: two accesses loaded in one cycle", macro);
        assert (!(rmw_b_valid && (slot_change || slot_start)))
          else $error("calendar macro %0d: read-modify-write on a reserved cycle", macro);
        assert (!(push && (&entry_valid)))
          else $error("calendar macro %0d: insertion buffer overflow", macro);
        if (op_valid) begin
          assert (op_word != slot_index)
            else $error("calendar macro %0d: operation for the current slot's word", macro);
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (entry_valid[entry]) begin
            assert (entry_word[entry] != slot_index)
              else $error("calendar macro %0d: buffered insertion for the current slot's word", macro);
            if (slot_change) begin
              assert (entry_word[entry] != next_index)
                else $error("calendar macro %0d: buffered insertion left at the slot change", macro);
            end
          end
        end
        if (slot_change) begin
          assert (word_empty[slot_index] && !held_valid[macro][slot_index])
            else $error("calendar macro %0d: write-back word is not empty", macro);
        end
      end
    end
  end

  // Scan each control-block bank on its own
  // Update control decides for one bank a cycle, so each bank keeps a hit ready for its own
  // decide cycles and a hit never waits for the other bank's turn. A waiting hit is dropped once
  // its connection has a candidate outstanding, which a send riding an event can leave behind.
  logic [511:0] ready;
  logic [511:0] take_clear;
  logic [255:0] bank_ready   [2];
  logic [255:0] bank_onehot  [2];
  logic [7:0]   bank_index   [2];
  logic [255:0] bank_outstanding [2];

  assign ready = cur & lap_zero & ~outstanding;

  for (genvar bank = 0; bank < 2; bank++) begin : g_scan
    for (genvar position = 0; position < 256; position++) begin : g_bit
      assign bank_ready[bank][position] = ready[2*position + bank];
      assign bank_outstanding[bank][position] = outstanding[2*position + bank];
      assign take_clear[2*position + bank] = hit_take[bank] && bank_onehot[bank][position];
    end

    txs_slot_scan #(.WIDTH(256)) u_scan (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .ready      (bank_ready[bank]),
      .hit_take   (hit_take[bank]),
      .hit_drop   (bank_outstanding[bank][bank_index[bank]]),
      .hit_valid  (hit_valid[bank]),
      .hit_conn   (bank_index[bank]),
      .hit_onehot (bank_onehot[bank])
    );

    assign hit_conn[9*bank +: 9] = {bank_index[bank], 1'(bank)};
  end

  // Move the slot bits. At the change the unserved due bits are carried,
  // and bits with laps left drop out because the write-back holds them.
  logic [511:0] next_merged;

  assign next_merged = nxt | fold_bits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cur <= '0;
      nxt <= '0;
    end
    else if (slot_change) begin
      cur <= next_merged | (cur & lap_zero & ~take_clear) | cur_set;
      nxt <= next_set;
    end
    else begin
      cur <= (cur & ~take_clear) | cur_set;
      nxt <= next_merged | next_set;
    end
  end

  // Track the scheduled connections
  logic [511:0] request_onehot;

  assign request_onehot = {511'd0, ins_valid} << ins_conn;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sched <= '0;
    end
    else begin
      sched <= (sched & ~take_clear) | request_onehot;
    end
  end

  // Interface checks
  logic [5:0] after_index;

  assign after_index = slot_change ? next_index : slot_index;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      if (ins_valid) begin
        assert (!sched[ins_conn])
          else $error("calendar: connection %0d inserted while scheduled", ins_conn);
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (hit_take[bank]) begin
          assert (hit_valid[bank])
            else $error("calendar: hit of bank %0d taken while none waits", bank);
        end
        if (hit_valid[bank]) begin
          assert (cur[hit_conn[9*bank +: 9]] && lap_zero[hit_conn[9*bank +: 9]] && sched[hit_conn[9*bank +: 9]])
            else $error("calendar: waiting hit %0d is not a due scheduled bit", hit_conn[9*bank +: 9]);
        end
      end
      if (request_valid) begin
        assert (land_slot == slot_now + {15'd0, slot_cycle >= 5'd22})
          else $error("calendar: landing slot does not follow the slot counter");
      end
      if (land_far) begin
        assert ((land_word != after_index) && (land_word != after_index + 6'd1))
          else $error("calendar: far insertion aimed at the current or next word");
      end
    end
  end

endmodule
