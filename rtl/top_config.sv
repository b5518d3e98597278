module top_config (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pass_busy,

  input  logic [11:0]  axi_min_metric,
  input  logic [3:0]   axi_pf_shift,
  input  logic [27:0]  axi_avg_init,
  input  logic [127:0] axi_mask,

  output logic [11:0]  min_metric,
  output logic [3:0]   pf_shift,
  output logic [27:0]  avg_init,
  output logic [127:0] mask
);

  logic copy_clk;

  // core copy, frozen while a pass runs
  mus_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (~pass_busy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    min_metric <= axi_min_metric;
    pf_shift   <= axi_pf_shift;
    avg_init   <= axi_avg_init;
    mask       <= axi_mask;
  end

endmodule
