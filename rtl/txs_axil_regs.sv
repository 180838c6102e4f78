// AXI4-Lite registers

module txs_axil_regs (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        ctl_rst_pin_n,
  input  logic        ctl_run,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic [3:0]  slice_count,
  input  logic [31:0] read_snapshot,
  output logic        read_toggle,
  output logic [9:0]  read_index,
  output logic        commit_toggle,
  output logic [13:0] reg_mss,
  output logic [15:0] reg_init_cwnd,
  output logic [15:0] reg_cubic_c,
  output logic [7:0]  reg_beta,
  output logic [15:0] reg_cubic_kf,
  output logic [7:0]  reg_gain,
  output logic [15:0] reg_burst,
  output logic [31:0] reg_wrr
);

  localparam logic [31:0] BLOCK_ID = 32'h5458_5331;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        write_address_held;
  logic [9:0]  write_index;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_held;
  logic [31:0] commits_q;
  logic        write_now;
  logic        write_address_take;
  logic        write_data_take;
  logic        read_take;
  logic        response_load;
  logic        read_load;
  logic [31:0] byte_mask;
  logic [31:0] read_value;

  // Unused by the block
  logic [5:0] unused_prot;
  assign unused_prot = {s_axil_awprot, s_axil_arprot};

  assign write_address_take = s_axil_awvalid && awready_q;
  assign write_data_take    = s_axil_wvalid && wready_q;
  assign read_take          = s_axil_arvalid && arready_q;

  // Perform a write once address and data are both held and no response waits
  assign write_now = write_address_held && write_data_held && !bvalid_q;

  // Ready inputs drive the response register load enables directly
  assign response_load = !bvalid_q || s_axil_bready;
  assign read_load     = !rvalid_q || s_axil_rready;

  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign byte_mask[8*b +: 8] = {8{write_strobe[b]}};
  end

  // Hold the write address and data
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end
    else begin
      if (write_address_take) begin
        write_address_held <= 1'b1;
      end
      else if (write_now) begin
        write_address_held <= 1'b0;
      end
      if (write_data_take) begin
        write_data_held <= 1'b1;
      end
      else if (write_now) begin
        write_data_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (write_address_take) begin
      write_index <= s_axil_awaddr[11:2];
    end
    if (write_data_take) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Accept one write at a time, and only after its response has gone
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_pin_n || !ctl_run) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end
    else begin
      awready_q <= !write_address_held && !write_address_take && !bvalid_q && !write_now;
      wready_q  <= !write_data_held && !write_data_take && !bvalid_q && !write_now;
    end
  end

  // Write response
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_pin_n || !ctl_rst_n) begin
      bvalid_q <= 1'b0;
    end
    else if (response_load) begin
      bvalid_q <= write_now;
    end
  end

  // Configuration registers, commit toggle and commit count
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      reg_mss       <= 14'd1460;
      reg_init_cwnd <= 16'd228;
      reg_cubic_c   <= 16'd410;
      reg_beta      <= 8'd179;
      reg_cubic_kf  <= 16'd640;
      reg_gain      <= 8'd20;
      reg_burst     <= 16'd8192;
      reg_wrr       <= 32'h1111_1111;
      commit_toggle <= 1'b0;
      commits_q     <= '0;
    end
    else if (write_now) begin
      case (write_index)
        10'h002: begin
          commit_toggle <= !commit_toggle;
          commits_q     <= commits_q + 32'd1;
        end
        10'h004: reg_mss       <= 14'(({18'd0, reg_mss} & ~byte_mask) | (write_data & byte_mask));
        10'h005: reg_init_cwnd <= 16'(({16'd0, reg_init_cwnd} & ~byte_mask) | (write_data & byte_mask));
        10'h006: reg_cubic_c   <= 16'(({16'd0, reg_cubic_c} & ~byte_mask) | (write_data & byte_mask));
        10'h007: reg_beta      <= 8'(({24'd0, reg_beta} & ~byte_mask) | (write_data & byte_mask));
        10'h008: reg_cubic_kf  <= 16'(({16'd0, reg_cubic_kf} & ~byte_mask) | (write_data & byte_mask));
        10'h009: reg_gain      <= 8'(({24'd0, reg_gain} & ~byte_mask) | (write_data & byte_mask));
        10'h00A: reg_burst     <= 16'(({16'd0, reg_burst} & ~byte_mask) | (write_data & byte_mask));
        10'h00B: reg_wrr       <= (reg_wrr & ~byte_mask) | (write_data & byte_mask);
        default: ;
      endcase
    end
  end

  // Accept one read at a time
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_pin_n || !ctl_run) begin
      arready_q <= 1'b0;
    end
    else begin
      arready_q <= !read_held && !read_take && !rvalid_q;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      read_held   <= 1'b0;
      read_toggle <= 1'b0;
    end
    else if (read_take) begin
      read_held   <= 1'b1;
      read_toggle <= !read_toggle;
    end
    else if (read_load) begin
      read_held <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_take) begin
      read_index <= s_axil_araddr[11:2];
    end
  end

  // Select the read word; core registers come through the snapshot
  always_comb begin
    case (read_index)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {20'd0, slice_count, 7'd0, read_snapshot[0]};
      10'h003: read_value = commits_q;
      10'h004: read_value = {18'd0, reg_mss};
      10'h005: read_value = {16'd0, reg_init_cwnd};
      10'h006: read_value = {16'd0, reg_cubic_c};
      10'h007: read_value = {24'd0, reg_beta};
      10'h008: read_value = {16'd0, reg_cubic_kf};
      10'h009: read_value = {24'd0, reg_gain};
      10'h00A: read_value = {16'd0, reg_burst};
      10'h00B: read_value = reg_wrr;
      default: read_value = (read_index >= 10'h040) ? read_snapshot : 32'd0;
    endcase
  end

  // Read response, one ctl_clk cycle after the address
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_pin_n || !ctl_rst_n) begin
      rvalid_q <= 1'b0;
    end
    else if (read_load) begin
      rvalid_q <= read_held;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_load && read_held) begin
      rdata_q <= read_value;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = 2'b00;

endmodule
