module corr_lane (
  input  logic               clk,
  input  logic [15:0]        member,
  input  logic [15:0]        candidate,
  output logic signed [15:0] product_ii,
  output logic signed [15:0] product_qq,
  output logic signed [15:0] product_iq,
  output logic signed [15:0] product_qi
);

  logic signed [7:0] member_i;
  logic signed [7:0] member_q;
  logic signed [7:0] candidate_i;
  logic signed [7:0] candidate_q;

  assign member_i    = member[7:0];
  assign member_q    = member[15:8];
  assign candidate_i = candidate[7:0];
  assign candidate_q = candidate[15:8];

  always_ff @(posedge clk) begin
    product_ii <= member_i * candidate_i;
    product_qq <= member_q * candidate_q;
    product_iq <= member_i * candidate_q;
    product_qi <= member_q * candidate_i;
  end

endmodule
