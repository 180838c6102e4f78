// Status counters

module txs_status #(
  parameter int NUM_SLICES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  ack_accept,
  input  logic        db_accept,
  input  logic        desc_transfer,
  input  logic [1:0]  drop_count,
  input  logic        short_pulse,
  input  logic [NUM_SLICES-1:0] update_pulse,
  input  logic        core_ready,
  input  logic        read_toggle,
  input  logic [9:0]  read_index,
  output logic [31:0] read_snapshot
);

  logic [31:0] acks_q;
  logic [31:0] doorbells_q;
  logic [31:0] descs_q;
  logic [31:0] dropped_q;
  logic [31:0] shorts_q;
  logic [31:0] updates_q [NUM_SLICES];
  logic        read_seen_q;
  logic [31:0] read_value;

  // Count events of the previous cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acks_q      <= '0;
      doorbells_q <= '0;
      descs_q     <= '0;
      dropped_q   <= '0;
      shorts_q    <= '0;
    end
    else begin
      acks_q      <= acks_q + 32'(ack_accept[0]) + 32'(ack_accept[1]);
      doorbells_q <= doorbells_q + 32'(db_accept);
      descs_q     <= descs_q + 32'(desc_transfer);
      dropped_q   <= dropped_q + 32'(drop_count);
      shorts_q    <= shorts_q + 32'(short_pulse);
    end
  end

  for (genvar n = 0; n < NUM_SLICES; n++) begin : g_updates
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        updates_q[n] <= '0;
      end
      else begin
        updates_q[n] <= updates_q[n] + 32'(update_pulse[n]);
      end
    end
  end

  // Select the word for a read of a core register
  always_comb begin
    read_value = '0;
    case (read_index)
      10'h001: read_value = {31'd0, core_ready};
      10'h040: read_value = acks_q;
      10'h041: read_value = doorbells_q;
      10'h042: read_value = descs_q;
      10'h043: read_value = dropped_q;
      10'h044: read_value = shorts_q;
      default: begin
        for (int n = 0; n < NUM_SLICES; n++) begin
          if (read_index == 10'h048 + 10'(n)) begin
            read_value = updates_q[n];
          end
        end
      end
    endcase
  end

  // Take the snapshot in the core cycle right after the read address was accepted.
  // The toggle launches on a ctl_clk edge, which is also a core_clk edge, so this is a
  // one-period synchronous path and the counters are taken before that edge's update.
  always_ff @(posedge core_clk) begin
    read_seen_q <= read_toggle;
    if (read_toggle != read_seen_q) begin
      read_snapshot <= read_value;
    end
  end

endmodule
