module mus_log2 #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [11:0]      log,
  output logic             zero
);

  localparam int POSITION_BITS = $clog2(WIDTH);

  logic [WIDTH-1:0]         above;
  logic [WIDTH-1:0]         leading;
  logic [POSITION_BITS-1:0] position;
  logic [7:0]               mantissa;
  logic [POSITION_BITS-1:0] position_q;
  logic [7:0]               mantissa_q;
  logic                     zero_q;
  logic [6:0]               fraction;

  // leading one as a one-hot vector
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above[i]   = |(value >> (i + 1));
      leading[i] = value[i] & !above[i];
    end
  end

  // position and the eight bits below the leading one
  always_comb begin
    position = '0;
    mantissa = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (leading[i]) begin
        position = position | POSITION_BITS'(i);
      end
    end
    for (int j = 0; j < 8; j++) begin
      for (int i = j + 1; i < WIDTH; i++) begin
        mantissa[7 - j] = mantissa[7 - j] | (leading[i] & value[i - 1 - j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    position_q <= position;
    mantissa_q <= mantissa;
    zero_q     <= !(|value);
  end

  // interpolated fraction
  mus_log2_table u_table (
    .index (mantissa_q),
    .value (fraction)
  );

  always_ff @(posedge clk) begin
    log  <= (12'(position_q) << 6) + 12'(fraction);
    zero <= zero_q;
  end

endmodule
