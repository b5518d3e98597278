module mus_clock_wrapper (
  input  logic clk,
  input  logic hold,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_clk_out
);

  logic div_q;
  logic test_mode_n;

  // divide by two
  always_ff @(posedge clk) begin
    div_q <= hold ? 1'b0 : ~div_q;
  end

  // The kit has no mux cell, so the test-mode select is an AND-OR cell. Its
  // fixed instance names let the constraints define the generated clocks on pins.
  assign test_mode_n = ~test_mode;

  AO22x2_ASAP7_75t_R u_axi_clk_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (div_q),
    .B2 (test_mode_n),
    .Y  (axi_clk)
  );

  BUFx4_ASAP7_75t_R u_axi_clk_out_buf (
    .A (axi_clk),
    .Y (axi_clk_out)
  );

endmodule
