module bank_norm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] signature,
  input  logic         restore,
  input  logic [19:0]  restore_norm,
  output logic [19:0]  norm,
  output logic         ready
);

  logic [7:0]  group;
  logic [31:0] elements;
  logic        square_valid_q;
  logic        square_last_q;
  logic        sum_valid_q;
  logic        sum_last_q;
  logic        stage_clk;
  logic [14:0] square_q [4];
  logic [16:0] sum_q;

  function automatic logic [14:0] square(input logic signed [7:0] value);
    logic signed [15:0] product;
    product = value * value;
    return product[14:0];
  endfunction

  // element pair select
  always_comb begin
    elements = '0;
    for (int g = 0; g < 8; g++) begin
      elements = elements | (signature[32 * g +: 32] & {32{group[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group          <= '0;
      square_valid_q <= 1'b0;
      square_last_q  <= 1'b0;
      sum_valid_q    <= 1'b0;
      sum_last_q     <= 1'b0;
      ready          <= 1'b0;
    end else begin
      group          <= start ? 8'd1 : group << 1;
      square_valid_q <= |group;
      square_last_q  <= group[7];
      sum_valid_q    <= square_valid_q;
      sum_last_q     <= square_last_q;
      ready          <= !start & (ready | sum_last_q);
    end
  end

  // squares and their sum
  mus_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|group) | square_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 4; i++) begin
      square_q[i] <= square(elements[8 * i +: 8]);
    end
    sum_q <= 17'(square_q[0]) + 17'(square_q[1]) + 17'(square_q[2]) + 17'(square_q[3]);
  end

  // The norm register also keeps the norm read back for a feedback word,
  // because the macro word is always written whole.
  always_ff @(posedge clk) begin
    if (start) begin
      norm <= '0;
    end else if (restore) begin
      norm <= restore_norm;
    end else if (sum_valid_q) begin
      norm <= norm + 20'(sum_q);
    end
  end

endmodule
