module top_reset (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  output logic rst_sync_n,
  output logic rst_core_n,
  output logic axi_rst_sync_n,
  output logic axi_rst_logic_n,
  output logic divider_hold,
  output logic core_write_block,
  output logic axi_regs_live,
  output logic start_enable
);

  logic       core_stage_q;
  logic [3:0] axi_release_q;
  logic       axi_rst_clk_sync_n;
  logic       axi_clk_stage_q;
  logic       axi_rst_clk_n;
  logic [3:0] block_count_q;
  logic       axi_logic_sample_q;
  logic       axi_live_q;

  // core reset
  mus_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_stage_q <= rst_sync_n;
    rst_core_n   <= core_stage_q;
  end

  // axi reset
  mus_reset_sync u_axi_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_rst_sync_n)
  );

  // axi reset seen on clk
  mus_reset_sync u_axi_clk_sync (
    .clk       (clk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_rst_clk_sync_n)
  );

  always_ff @(posedge clk) begin
    axi_clk_stage_q <= axi_rst_clk_sync_n;
    axi_rst_clk_n   <= axi_clk_stage_q;
  end

  // The AXI registers take their reset from clk, which never stops, so it is
  // defined while the divider is held. Its release trails the divider's
  // restart by 4 cycles, so at least one axi_clk edge clears them first.
  always_ff @(posedge clk) begin
    axi_release_q <= {axi_release_q[2:0], axi_rst_clk_n};
  end

  assign axi_rst_logic_n = axi_rst_clk_n & axi_release_q[3];

  // The divider stops only while both resets are asserted. The AXI registers
  // are then cleared by the first axi_clk edges after either release.
  assign divider_hold = ~rst_core_n & ~axi_rst_clk_n;

  // axi writes wait until 8 cycles after the core reset
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      block_count_q <= 4'd8;
    end else if (block_count_q != 4'd0) begin
      block_count_q <= block_count_q - 4'd1;
    end
  end

  assign core_write_block = ~rst_core_n | (block_count_q != 4'd0);

  // START is trusted only from AXI registers that were cleared after the last
  // AXI reset. A core reset alone leaves axi_live_q as it is.
  always_ff @(posedge clk) begin
    axi_logic_sample_q <= axi_rst_logic_n;
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_clk_n) begin
      axi_live_q <= 1'b0;
    end else if (!axi_logic_sample_q) begin
      axi_live_q <= 1'b1;
    end
  end

  assign start_enable = axi_live_q & axi_logic_sample_q;

  // the AXI registers out of reset, one cycle late, for the core's copy
  assign axi_regs_live = axi_logic_sample_q;

endmodule
