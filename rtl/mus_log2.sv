module mus_log2 #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [11:0]      log,
  output logic             zero
);

  localparam int NIBBLES = (WIDTH + 3) / 4;

  logic [4*NIBBLES+7:0] padded;
  logic [NIBBLES-1:0]   nibble_set;
  logic [NIBBLES-1:0]   leading;
  logic [11:0]          window;
  logic [3:0]           nibble;
  logic [1:0]           offset;

  logic [10:0]          window_q;
  logic [3:0]           nibble_q;
  logic [1:0]           offset_q;
  logic                 zero_q;
  logic [7:0]           mantissa;
  logic [6:0]           fraction;

  // eight zeros below bit 0 give the window of the lowest nibble
  assign padded = (4*NIBBLES + 8)'(value) << 8;

  // leading nonzero nibble and the eight bits below it
  always_comb begin
    for (int g = 0; g < NIBBLES; g++) begin
      nibble_set[g] = |padded[4*g+8 +: 4];
    end
    for (int g = 0; g < NIBBLES; g++) begin
      leading[g] = nibble_set[g] && !(|(nibble_set >> (g + 1)));
    end

    window = '0;
    nibble = '0;
    for (int g = 0; g < NIBBLES; g++) begin
      if (leading[g]) begin
        window = window | padded[4*g +: 12];
        nibble = nibble | 4'(g);
      end
    end

    if (window[11]) begin
      offset = 2'd3;
    end else if (window[10]) begin
      offset = 2'd2;
    end else if (window[9]) begin
      offset = 2'd1;
    end else begin
      offset = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    window_q <= window[10:0];
    nibble_q <= nibble;
    offset_q <= offset;
    zero_q   <= !(|value);
  end

  // The eight bits below the leading one are picked after the register, so
  // that synthesis cannot fold this register into the table as a ROM port.
  assign mantissa = window_q[4'(offset_q) +: 8];

  mus_log2_table u_table (
    .index (mantissa),
    .value (fraction)
  );

  always_ff @(posedge clk) begin
    log  <= {nibble_q, offset_q, 6'd0} + 12'(fraction);
    zero <= zero_q;
  end

endmodule
