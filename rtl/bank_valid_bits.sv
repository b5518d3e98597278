module bank_valid_bits (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       set,
  input  logic [7:0] set_address,
  input  logic [7:0] lookup_address,
  output logic       lookup
);

  logic [255:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (set) begin
      valid[set_address] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    lookup <= valid[lookup_address];
  end

endmodule
