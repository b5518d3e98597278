module corr_square (
  input  logic               clk,
  input  logic signed [20:0] value,
  output logic        [41:0] square
);

  logic signed [9:0]  high;
  logic signed [11:0] low;
  logic        [19:0] high_square;
  logic signed [21:0] cross_product;
  logic        [21:0] low_square;

  assign high = value[20:11];
  assign low  = {1'b0, value[10:0]};

  // partial products
  always_ff @(posedge clk) begin
    high_square   <= high * high;
    cross_product <= high * low;
    low_square    <= low * low;
  end

  // high and low squares do not overlap, so only the cross term is added
  always_ff @(posedge clk) begin
    square <= {high_square, low_square} + {{8{cross_product[21]}}, cross_product, 12'd0};
  end

endmodule
