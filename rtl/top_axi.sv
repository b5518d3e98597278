module top_axi (
  input  logic         axi_clk,
  input  logic         axi_rst_sync_n,
  input  logic         axi_rst_logic_n,

  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         core_write_block,
  input  logic         pass_busy,
  input  logic         pass_done,
  input  logic [15:0]  pass_count,

  output logic         start_pulse,
  output logic [11:0]  min_metric,
  output logic [3:0]   pf_shift,
  output logic [27:0]  avg_init,
  output logic [127:0] mask
);

  localparam logic [5:0]  ADDR_CTRL       = 6'h00;
  localparam logic [5:0]  ADDR_STATUS     = 6'h01;
  localparam logic [5:0]  ADDR_MIN_METRIC = 6'h02;
  localparam logic [5:0]  ADDR_PF_SHIFT   = 6'h03;
  localparam logic [5:0]  ADDR_AVG_INIT   = 6'h04;
  localparam logic [5:0]  ADDR_PASS_COUNT = 6'h05;
  localparam logic [5:0]  ADDR_ID         = 6'h06;
  localparam logic [5:0]  ADDR_MASK0      = 6'h08;
  localparam logic [5:0]  ADDR_MASK1      = 6'h09;
  localparam logic [5:0]  ADDR_MASK2      = 6'h0A;
  localparam logic [5:0]  ADDR_MASK3      = 6'h0B;
  localparam logic [31:0] ID_VALUE        = 32'h4D55_5301;

  logic        aw_valid_q;
  logic        w_valid_q;
  logic [5:0]  aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_valid_q;
  logic [5:0]  ar_addr_q;
  logic        core_block_q;

  logic        write_ready_q;
  logic        write_pending_q;
  logic        write_apply_q;
  logic        b_valid_q;
  logic        ar_ready_q;
  logic        read_pending_q;
  logic        read_apply_q;
  logic        r_valid_q;

  logic        write_take;
  logic        port_open;
  logic        port_reset_n_q;
  logic [31:0] byte_mask;
  logic [31:0] read_data;

  // port registers
  always_ff @(posedge axi_clk) begin
    aw_valid_q <= s_axi_awvalid;
    w_valid_q  <= s_axi_wvalid;
    aw_addr_q  <= s_axi_awaddr[7:2];
    w_data_q   <= s_axi_wdata;
    w_strb_q   <= s_axi_wstrb;
    ar_valid_q <= s_axi_arvalid;
    ar_addr_q  <= s_axi_araddr[7:2];
  end

  // Ready is raised only after both valids have been seen. The write is taken
  // at the next edge, since a valid stays high until its transfer.
  assign write_take = write_ready_q & ~core_block_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_logic_n) begin
      core_block_q    <= 1'b1;
      write_ready_q   <= 1'b0;
      write_pending_q <= 1'b0;
      write_apply_q   <= 1'b0;
      b_valid_q       <= 1'b0;
      ar_ready_q      <= 1'b0;
      read_pending_q  <= 1'b0;
      read_apply_q    <= 1'b0;
      r_valid_q       <= 1'b0;
    end else begin
      core_block_q    <= core_write_block;
      write_ready_q   <= aw_valid_q & w_valid_q & ~write_ready_q & ~write_pending_q & ~core_block_q;
      write_pending_q <= (write_pending_q & ~(b_valid_q & s_axi_bready)) | write_take;
      write_apply_q   <= write_take;
      b_valid_q       <= (b_valid_q & ~s_axi_bready) | write_apply_q;
      ar_ready_q      <= ar_valid_q & ~ar_ready_q & ~read_pending_q;
      read_pending_q  <= (read_pending_q & ~(r_valid_q & s_axi_rready)) | ar_ready_q;
      read_apply_q    <= ar_ready_q;
      r_valid_q       <= (r_valid_q & ~s_axi_rready) | read_apply_q;
    end
  end

  // register writes
  assign byte_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_logic_n) begin
      start_pulse <= 1'b0;
      min_metric  <= 12'hE00;
      pf_shift    <= 4'd7;
      avg_init    <= 28'h100;
      mask        <= '0;
    end else begin
      start_pulse <= write_apply_q & (aw_addr_q == ADDR_CTRL) & w_strb_q[0] & w_data_q[0];
      if (write_apply_q) begin
        case (aw_addr_q)
          ADDR_MIN_METRIC: min_metric <= (min_metric & ~byte_mask[11:0]) | (w_data_q[11:0] & byte_mask[11:0]);
          ADDR_PF_SHIFT:   pf_shift   <= (pf_shift & ~byte_mask[3:0]) | (w_data_q[3:0] & byte_mask[3:0]);
          ADDR_AVG_INIT:   avg_init   <= (avg_init & ~byte_mask[27:0]) | (w_data_q[27:0] & byte_mask[27:0]);
          ADDR_MASK0:      mask[31:0]   <= (mask[31:0] & ~byte_mask) | (w_data_q & byte_mask);
          ADDR_MASK1:      mask[63:32]  <= (mask[63:32] & ~byte_mask) | (w_data_q & byte_mask);
          ADDR_MASK2:      mask[95:64]  <= (mask[95:64] & ~byte_mask) | (w_data_q & byte_mask);
          ADDR_MASK3:      mask[127:96] <= (mask[127:96] & ~byte_mask) | (w_data_q & byte_mask);
          default: ;
        endcase
      end
    end
  end

  // register reads, status straight from the core registers
  always_comb begin
    case (ar_addr_q)
      ADDR_STATUS:     read_data = {30'd0, pass_done, pass_busy};
      ADDR_MIN_METRIC: read_data = {20'd0, min_metric};
      ADDR_PF_SHIFT:   read_data = {28'd0, pf_shift};
      ADDR_AVG_INIT:   read_data = {4'd0, avg_init};
      ADDR_PASS_COUNT: read_data = {16'd0, pass_count};
      ADDR_ID:         read_data = ID_VALUE;
      ADDR_MASK0:      read_data = mask[31:0];
      ADDR_MASK1:      read_data = mask[63:32];
      ADDR_MASK2:      read_data = mask[95:64];
      ADDR_MASK3:      read_data = mask[127:96];
      default:         read_data = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_apply_q) begin
      s_axi_rdata <= read_data;
    end
  end

  // port outputs
  // the port gate takes the timed reset from an axi_clk register, so the
  // output budget counts from axi_clk and not from the mid-cycle clk edge
  always_ff @(posedge axi_clk) begin
    port_reset_n_q <= axi_rst_logic_n;
  end

  assign port_open     = axi_rst_sync_n & port_reset_n_q;
  assign s_axi_awready = write_ready_q & ~core_block_q & port_open;
  assign s_axi_wready  = write_ready_q & ~core_block_q & port_open;
  assign s_axi_bvalid  = b_valid_q & port_open;
  assign s_axi_arready = ar_ready_q & port_open;
  assign s_axi_rvalid  = r_valid_q & port_open;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

endmodule
