module bank_pf_update (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [27:0] read_average,
  input  logic [27:0] average,
  input  logic [23:0] rate,
  input  logic [3:0]  shift,
  output logic [27:0] updated
);

  logic               stage_clk;
  logic signed [28:0] difference_q;
  logic signed [28:0] shifted_q;
  logic               round_q;
  logic               nonzero_q;
  logic [27:0]        increment;
  logic               increment_zero;
  logic [27:0]        step_q;
  logic [27:0]        sum_q;

  mus_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // rate minus average
  always_ff @(posedge stage_clk) begin
    difference_q <= $signed({1'b0, rate, 4'b0000}) - $signed({1'b0, read_average});
  end

  // shift and rounding bit
  always_ff @(posedge stage_clk) begin
    shifted_q <= difference_q >>> shift;
    round_q   <= (shift != 4'd0) & difference_q[{1'b0, shift - 4'd1}];
    nonzero_q <= |difference_q;
  end

  // rounding and minimum step
  assign increment      = shifted_q[27:0] + 28'(round_q);
  assign increment_zero = round_q ? &shifted_q : ~|shifted_q;

  always_ff @(posedge stage_clk) begin
    if (increment_zero & nonzero_q) begin
      step_q <= {{27{shifted_q[28]}}, 1'b1};
    end else begin
      step_q <= increment;
    end
  end

  // The new average lies between the old one and the rate, so 28 bits hold
  // the sum and only a result of 0 needs the floor.
  always_ff @(posedge stage_clk) begin
    sum_q <= average + step_q;
  end

  assign updated = {sum_q[27:1], sum_q[0] | ~|sum_q};

endmodule
