// Slot scan

module txs_slot_scan #(
  parameter int WIDTH = 256
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic [WIDTH-1:0]         ready,
  input  logic                     hit_take,
  input  logic                     hit_drop,
  output logic                     hit_valid,
  output logic [$clog2(WIDTH)-1:0] hit_conn,
  output logic [WIDTH-1:0]         hit_onehot
);

  localparam int GROUPS = WIDTH / 32;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int INDEX_BITS = $clog2(WIDTH);

  function automatic logic [4:0] lowest_of_32(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int position = 31; position >= 0; position--) begin
      if (bits[position]) begin
        index = 5'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [GROUP_BITS-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    logic [GROUP_BITS-1:0] index;
    index = '0;
    for (int position = GROUPS - 1; position >= 0; position--) begin
      if (bits[position]) begin
        index = GROUP_BITS'(position);
      end
    end
    return index;
  endfunction

  logic [INDEX_BITS-1:0] pointer;
  logic [WIDTH-1:0]      candidate;
  logic [31:0]           above_pointer;
  logic [31:0]           group_bits [GROUPS];
  logic [31:0]           upper_bits [GROUPS];
  logic [GROUPS-1:0]     upper_any_d;
  logic [GROUPS-1:0]     whole_any_d;
  logic [5*GROUPS-1:0]   upper_index_d;
  logic [5*GROUPS-1:0]   whole_index_d;
  logic [GROUPS-1:0]     upper_any;
  logic [GROUPS-1:0]     whole_any;
  logic [5*GROUPS-1:0]   upper_index;
  logic [5*GROUPS-1:0]   whole_index;
  logic [GROUP_BITS-1:0] found_group;
  logic [4:0]            found_bit;
  logic                  capture;

  // Leave out the hit that already waits
  assign hit_onehot = {{(WIDTH-1){1'b0}}, hit_valid} << hit_conn;
  assign candidate = ready & ~hit_onehot;

  // Mark the positions past the pointer within its group
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      above_pointer[position] = 5'(position) > pointer[4:0];
    end
  end

  // Split the bits into groups and keep those past the pointer
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_bits[group] = candidate[32*group +: 32];
      if (GROUP_BITS'(group) > pointer[INDEX_BITS-1:5]) begin
        upper_bits[group] = group_bits[group];
      end
      else if (GROUP_BITS'(group) == pointer[INDEX_BITS-1:5]) begin
        upper_bits[group] = group_bits[group] & above_pointer;
      end
      else begin
        upper_bits[group] = 32'd0;
      end
    end
  end

  // Find the first bit of each group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      upper_any_d[group] = |upper_bits[group];
      whole_any_d[group] = |group_bits[group];
      upper_index_d[5*group +: 5] = lowest_of_32(upper_bits[group]);
      whole_index_d[5*group +: 5] = lowest_of_32(group_bits[group]);
    end
  end

  // Register the group results
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      upper_any <= '0;
      whole_any <= '0;
    end
    else begin
      upper_any <= upper_any_d;
      whole_any <= whole_any_d;
    end
    upper_index <= upper_index_d;
    whole_index <= whole_index_d;
  end

  // Pick the first group past the pointer, else wrap to the lowest
  always_comb begin
    if (|upper_any) begin
      found_group = lowest_group(upper_any);
      found_bit = upper_index[5*found_group +: 5];
    end
    else begin
      found_group = lowest_group(whole_any);
      found_bit = whole_index[5*found_group +: 5];
    end
  end

  // A result is taken only while no hit waits. The group results were
  // computed with the previous hit masked, so they are never stale here.
  assign capture = (|whole_any) && !hit_valid;

  // Hold the hit until it is taken
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_valid <= 1'b0;
      hit_conn <= '0;
      pointer <= '1;
    end
    else if (capture) begin
      hit_valid <= 1'b1;
      hit_conn <= {found_group, found_bit};
      pointer <= {found_group, found_bit};
    end
    else if (hit_take || hit_drop) begin
      hit_valid <= 1'b0;
    end
  end

endmodule
