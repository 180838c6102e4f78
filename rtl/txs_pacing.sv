// Pacing gap and next send slot

module txs_pacing (
  input  logic        core_clk,
  input  logic [15:0] cwnd,
  input  logic [7:0]  gain,
  input  logic [11:0] srtt,
  input  logic [15:0] burst,
  input  logic [15:0] next_send,
  input  logic [15:0] slot_now,
  // Ports named sN_ are valid N cycles after the other inputs
  input  logic [31:0] s1_room,
  output logic [15:0] s2_length,
  output logic [15:0] s4_paced_next_send
);

  // Cycle 0 rate and base slot

  logic [23:0] window_rate;
  logic [23:0] rate;
  logic [15:0] next_send_ahead;
  logic [15:0] base_slot;

  always_comb begin
    // Take cwnd 0 as 1, and a zero product as 1 so that the leading one exists
    window_rate = {8'd0, cwnd} * {16'd0, gain};
    rate = (cwnd == 16'd0) ? {16'd0, gain} : window_rate;
    rate[0] = rate[0] | (gain == 8'd0);

    // Start from the later of next_send and the current slot
    next_send_ahead = next_send - slot_now;
    base_slot = ((next_send_ahead != 16'd0) && !next_send_ahead[15]) ? next_send : slot_now;
  end

  logic [23:0] s1_rate;
  logic [11:0] s1_srtt;
  logic [15:0] s1_burst;
  logic [15:0] s1_base_slot;

  always_ff @(posedge core_clk) begin
    s1_rate <= rate;
    s1_srtt <= srtt;
    s1_burst <= burst;
    s1_base_slot <= base_slot;
  end

  // Cycle 1 length, q and reciprocal

  logic        room_fits;
  logic [27:0] room_product;
  logic [27:0] burst_product;
  logic [31:0] normalized;
  logic [4:0]  leading_zeros;
  logic [12:0] recip;

  // Form both products to keep the burst compare off the multiplier path
  always_comb begin
    room_fits = s1_room <= {16'd0, s1_burst};
    room_product = {12'd0, s1_room[15:0]} * {16'd0, s1_srtt};
    burst_product = {12'd0, s1_burst} * {16'd0, s1_srtt};
  end

  // Normalize the rate by halving steps
  always_comb begin
    normalized = {s1_rate, 8'd0};
    leading_zeros = 5'd0;
    if (normalized[31:16] == 16'd0) begin
      normalized = normalized << 16;
      leading_zeros[4] = 1'b1;
    end
    if (normalized[31:24] == 8'd0) begin
      normalized = normalized << 8;
      leading_zeros[3] = 1'b1;
    end
    if (normalized[31:28] == 4'd0) begin
      normalized = normalized << 4;
      leading_zeros[2] = 1'b1;
    end
    if (normalized[31:30] == 2'd0) begin
      normalized = normalized << 2;
      leading_zeros[1] = 1'b1;
    end
    if (!normalized[31]) begin
      normalized = normalized << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  txs_recip_rom u_recip_rom (
    .address (normalized[30:25]),
    .recip   (recip)
  );

  logic [27:0] s2_product;
  logic [12:0] s2_recip;
  logic [4:0]  s2_leading_one;
  logic [15:0] s2_base_slot;

  always_ff @(posedge core_clk) begin
    s2_length <= room_fits ? s1_room[15:0] : s1_burst;
    s2_product <= room_fits ? room_product : burst_product;
    s2_recip <= recip;
    s2_leading_one <= 5'd23 - leading_zeros;
    s2_base_slot <= s1_base_slot;
  end

  // Cycle 2 partial products of q * RECIP

  logic [28:0] s3_product_low;
  logic [24:0] s3_product_high;
  logic [5:0]  s3_shift;
  logic [4:0]  s3_leading_one;
  logic [15:0] s3_base_slot;

  always_ff @(posedge core_clk) begin
    s3_product_low <= {13'd0, s2_product[15:0]} * {16'd0, s2_recip};
    s3_product_high <= {13'd0, s2_product[27:16]} * {12'd0, s2_recip};
    s3_shift <= {1'b0, s2_leading_one} + 6'd14;
    s3_leading_one <= s2_leading_one;
    s3_base_slot <= s2_base_slot;
  end

  // Cycle 3 gap in units of 8 cycles

  // Adding 23 cycles before the shift makes the later divide by 3 round up
  // to whole slots, because ceil(floor(x) / 24) = floor((floor(x) + 23) / 24).
  logic [41:0] rounding;
  logic [41:0] scaled_gap;
  logic [41:0] gap_units;

  always_comb begin
    rounding = 42'd23 << ({1'b0, s3_leading_one} + 6'd11);
    scaled_gap = {13'd0, s3_product_low} + {1'b0, s3_product_high, 16'd0} + rounding;
    gap_units = scaled_gap >> s3_shift;
  end

  logic [11:0] s4_gap_units;
  logic [15:0] s4_base_slot;

  always_ff @(posedge core_clk) begin
    s4_gap_units <= (gap_units[41:12] != 30'd0) ? 12'hFFF : gap_units[11:0];
    s4_base_slot <= s3_base_slot;
  end

  // Cycle 4 next send slot

  // Divide by 3 as (x * 2731) >> 13, exact for every 12-bit x, with the base slot in the same sum
  logic [28:0] paced_sum;
  logic [15:0] paced_full;

  always_comb begin
    paced_sum = {s4_base_slot, 13'd0} + {5'd0, s4_gap_units} * 29'd2731;
    paced_full = s4_base_slot + 16'd1023;
    s4_paced_next_send = (s4_gap_units >= 12'd3069) ? paced_full : paced_sum[28:13];
  end

endmodule
