// CUBIC target and K

module txs_cubic (
  input  logic        core_clk,
  input  logic [11:0] now_high,
  input  logic [11:0] epoch,
  input  logic [11:0] k,
  input  logic [15:0] w_max,
  input  logic [15:0] cwnd,
  input  logic [15:0] cap,
  input  logic [15:0] cubic_c,
  input  logic [15:0] cubic_kf,
  input  logic [7:0]  beta,
  input  logic [15:0] mss_u2,
  // Outputs named sN_ are valid N cycles after the inputs
  output logic [15:0] s2_loss_cwnd,
  output logic [15:0] s4_avoid_cwnd,
  output logic [11:0] s4_loss_k
);

  // Cycle 0 distance from K

  logic [11:0]        elapsed;
  logic signed [12:0] distance;

  always_comb begin
    elapsed = now_high - epoch;
    distance = $signed({1'b0, elapsed}) - $signed({1'b0, k});
  end

  logic signed [12:0] s1_distance;
  logic [23:0]        s1_scaled_window;
  logic [15:0]        s1_cwnd;
  logic [15:0]        s1_w_max;
  logic [15:0]        s1_cap;
  logic               s1_no_epoch;
  logic [15:0]        s1_cubic_c;
  logic [15:0]        s1_cubic_kf;
  logic [15:0]        s1_mss_u2;

  always_ff @(posedge core_clk) begin
    s1_distance <= distance;
    s1_scaled_window <= cwnd * beta;
    s1_cwnd <= cwnd;
    s1_w_max <= w_max;
    s1_cap <= cap;
    s1_no_epoch <= epoch == 12'd0;
    s1_cubic_c <= cubic_c;
    s1_cubic_kf <= cubic_kf;
    s1_mss_u2 <= mss_u2;
  end

  // Cycle 1 square, C * d and loss window

  logic [15:0]        reduced;
  logic [15:0]        drop;
  logic signed [17:0] lower_bound;
  logic signed [17:0] upper_bound;

  always_comb begin
    reduced = (s1_scaled_window[23:8] < s1_mss_u2) ? s1_mss_u2 : s1_scaled_window[23:8];
    drop = (s1_cwnd > reduced) ? s1_cwnd - reduced : 16'd0;

    // Offset the bounds by one so that a sign bit gives target <= bound
    lower_bound = $signed({2'b00, s1_w_max}) - $signed({2'b00, s1_cwnd}) - 18'sd1;
    upper_bound = $signed({2'b00, s1_w_max}) - $signed({2'b00, s1_cap}) - 18'sd1;
  end

  logic [23:0]        s2_square;
  logic signed [28:0] s2_scaled_distance;
  logic [15:0]        s2_drop;
  logic [15:0]        s2_cubic_kf;
  logic [15:0]        s2_cwnd;
  logic [15:0]        s2_w_max;
  logic [15:0]        s2_cap;
  logic               s2_no_epoch;
  logic signed [17:0] s2_lower_bound;
  logic signed [17:0] s2_upper_bound;

  logic signed [25:0] square_full;
  logic signed [29:0] scaled_distance_full;

  always_comb begin
    square_full = s1_distance * s1_distance;
    scaled_distance_full = $signed({1'b0, s1_cubic_c}) * s1_distance;
  end

  always_ff @(posedge core_clk) begin
    s2_square <= square_full[23:0];
    s2_scaled_distance <= scaled_distance_full[28:0];
    s2_loss_cwnd <= reduced;
    s2_drop <= drop;
    s2_cubic_kf <= s1_cubic_kf;
    s2_cwnd <= s1_cwnd;
    s2_w_max <= s1_w_max;
    s2_cap <= s1_cap;
    s2_no_epoch <= s1_no_epoch;
    s2_lower_bound <= lower_bound;
    s2_upper_bound <= upper_bound;
  end

  // Cycle 2 partial products

  // Split both factors at bit 16 so that every product is at most 16 x 16
  logic [31:0]        product_low_low;
  logic [23:0]        product_low_high;
  logic signed [29:0] product_high_low;
  logic signed [21:0] product_high_high;

  always_comb begin
    product_low_low = s2_scaled_distance[15:0] * s2_square[15:0];
    product_low_high = s2_scaled_distance[15:0] * s2_square[23:16];
    product_high_low = $signed(s2_scaled_distance[28:16]) * $signed({1'b0, s2_square[15:0]});
    product_high_high = $signed(s2_scaled_distance[28:16]) * $signed({1'b0, s2_square[23:16]});
  end

  logic [31:0]        s3_product_low_low;
  logic [23:0]        s3_product_low_high;
  logic signed [29:0] s3_product_high_low;
  logic signed [21:0] s3_product_high_high;
  logic [31:0]        s3_k_operand;
  logic [15:0]        s3_cwnd;
  logic [15:0]        s3_w_max;
  logic [15:0]        s3_cap;
  logic               s3_no_epoch;
  logic signed [17:0] s3_lower_bound;
  logic signed [17:0] s3_upper_bound;

  always_ff @(posedge core_clk) begin
    s3_product_low_low <= product_low_low;
    s3_product_low_high <= product_low_high;
    s3_product_high_low <= product_high_low;
    s3_product_high_high <= product_high_high;
    s3_k_operand <= s2_drop * s2_cubic_kf;
    s3_cwnd <= s2_cwnd;
    s3_w_max <= s2_w_max;
    s3_cap <= s2_cap;
    s3_no_epoch <= s2_no_epoch;
    s3_lower_bound <= s2_lower_bound;
    s3_upper_bound <= s2_upper_bound;
  end

  // Cycle 3 avoidance window and K operand

  logic signed [55:0] cube_sum;
  logic signed [55:0] target_sum;
  logic signed [55:0] lower_sum;
  logic signed [55:0] upper_sum;
  logic [15:0]        avoid_cwnd;

  always_comb begin
    cube_sum = $signed({24'd0, s3_product_low_low})
             + $signed({16'd0, s3_product_low_high, 16'd0})
             + $signed({{10{s3_product_high_low[29]}}, s3_product_high_low, 16'd0})
             + $signed({{2{s3_product_high_high[21]}}, s3_product_high_high, 32'd0});

    // Add each bound in the 2^32 scale so that the compares need no second adder
    target_sum = cube_sum + $signed({8'd0, s3_w_max, 32'd0});
    lower_sum = cube_sum + $signed({{6{s3_lower_bound[17]}}, s3_lower_bound, 32'd0});
    upper_sum = cube_sum + $signed({{6{s3_upper_bound[17]}}, s3_upper_bound, 32'd0});

    // Take min(max(cwnd, target), cap)
    if (s3_no_epoch || lower_sum[55]) begin
      avoid_cwnd = s3_cwnd;
    end else if (upper_sum[55]) begin
      avoid_cwnd = target_sum[47:32];
    end else begin
      avoid_cwnd = s3_cap;
    end
  end

  // Normalize the K operand by halving steps
  logic [31:0] normalized;
  logic [4:0]  leading_zeros;
  logic [4:0]  leading_one;
  logic [3:0]  root_exponent;
  logic [1:0]  root_row;

  always_comb begin
    normalized = s3_k_operand;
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
    leading_one = 5'd31 - leading_zeros;
    root_exponent = 4'(leading_one / 5'd3);
    root_row = 2'(leading_one % 5'd3);
  end

  logic [3:0] s4_root_exponent;
  logic [7:0] s4_root_address;
  logic       s4_zero_operand;

  always_ff @(posedge core_clk) begin
    s4_avoid_cwnd <= avoid_cwnd;
    s4_root_exponent <= root_exponent;
    s4_root_address <= {root_row, normalized[30:25]};
    s4_zero_operand <= s3_k_operand == 32'd0;
  end

  // Cycle 4 K from the table

  logic [8:0]  root;
  logic [18:0] root_scaled;

  txs_cbrt_rom u_cbrt_rom (
    .address (s4_root_address),
    .root    (root)
  );

  // The largest entry shifted by 10 is 2,040, so the 4,095 limit never applies
  always_comb begin
    root_scaled = {10'd0, root} << s4_root_exponent;
    s4_loss_k = s4_zero_operand ? 12'd0 : {1'b0, root_scaled[18:8]};
  end

endmodule
