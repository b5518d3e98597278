module bank_user_state (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [4:0]  write_user,
  input  logic [11:0] write_base,
  input  logic [11:0] write_derate,
  input  logic [4:0]  derate_user,
  output logic [11:0] derate,
  input  logic [4:0]  base_user,
  output logic [11:0] base
);

  logic [11:0] base_all   [32];
  logic [11:0] derate_all [32];

  // one clock gate per user
  for (genvar u = 0; u < 32; u++) begin : g_user
    logic        user_clk;
    logic [11:0] base_q;
    logic [11:0] derate_q;

    mus_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_user == 5'(u))),
      .test_enable (scan_en),
      .gated_clk   (user_clk)
    );

    always_ff @(posedge user_clk) begin
      base_q   <= write_base;
      derate_q <= write_derate;
    end

    assign base_all[u]   = base_q;
    assign derate_all[u] = derate_q;
  end

  assign derate = derate_all[derate_user];
  assign base   = base_all[base_user];

endmodule
