module top_config (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pass_busy,
  input  logic         axi_regs_live,

  input  logic [11:0]  axi_min_metric,
  input  logic [3:0]   axi_pf_shift,
  input  logic [27:0]  axi_avg_init,
  input  logic [127:0] axi_mask,

  output logic [11:0]  min_metric,
  output logic [3:0]   pf_shift,
  output logic [27:0]  avg_init,
  output logic [127:0] mask
);

  // the reset values of the AXI registers (top_axi)
  localparam logic [11:0] MIN_METRIC_RESET = 12'hE00;
  localparam logic [3:0]  PF_SHIFT_RESET   = 4'd7;
  localparam logic [27:0] AVG_INIT_RESET   = 28'h100;

  logic copy_clk;

  // core copy, frozen while a pass runs
  mus_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (~pass_busy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // While the AXI registers are in reset, the copy takes their reset values,
  // so that no CSI or feedback write uses contents from before the reset: the
  // AXI registers themselves are cleared only once axi_clk runs.
  // axi_regs_live is the view of the AXI reset that START is taken with
  // (top_reset), so a pass whose START is taken gets the registers as they
  // were before any AXI reset.
  always_ff @(posedge copy_clk) begin
    if (!axi_regs_live) begin
      min_metric <= MIN_METRIC_RESET;
      pf_shift   <= PF_SHIFT_RESET;
      avg_init   <= AVG_INIT_RESET;
      mask       <= '0;
    end else begin
      min_metric <= axi_min_metric;
      pf_shift   <= axi_pf_shift;
      avg_init   <= axi_avg_init;
      mask       <= axi_mask;
    end
  end

endmodule
