module corr_parallel (
  input  logic        clk,
  input  logic [19:0] candidate_norm,
  input  logic [19:0] member_norm,
  input  logic [41:0] power,
  output logic        parallel
);

  logic [19:0] high_high;
  logic [19:0] high_low;
  logic [19:0] low_high;
  logic [19:0] low_low;

  logic [41:0] outer;
  logic [41:0] cross_high;
  logic [41:0] cross_low;
  logic [41:0] sum;
  logic [41:0] carry;
  logic [41:0] carry_in;
  logic [40:0] carry_out;

  // partial products of Nc Nm, registered with P
  always_ff @(posedge clk) begin
    high_high <= candidate_norm[19:10] * member_norm[19:10];
    high_low  <= candidate_norm[19:10] * member_norm[9:0];
    low_high  <= candidate_norm[9:0] * member_norm[19:10];
    low_low   <= candidate_norm[9:0] * member_norm[9:0];
  end

  assign outer      = {2'd0, high_high, low_low};
  assign cross_high = {12'd0, high_low, 10'd0};
  assign cross_low  = {12'd0, low_high, 10'd0};

  assign sum   = outer ^ cross_high ^ cross_low;
  assign carry = {(outer[40:0] & cross_high[40:0]) | (outer[40:0] & cross_low[40:0]) | (cross_high[40:0] & cross_low[40:0]), 1'b0};

  // P = sum + carry is tested without a carry chain: the carry that P needs
  // into each bit must be the carry out of the bit below.
  assign carry_in  = sum ^ carry ^ power;
  assign carry_out = (sum[40:0] & carry[40:0]) | (carry_in[40:0] & (sum[40:0] | carry[40:0]));

  always_ff @(posedge clk) begin
    parallel <= carry_in == {carry_out, 1'b0};
  end

endmodule
