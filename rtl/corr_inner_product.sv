module corr_inner_product #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [255:0]       member,
  input  logic [255:0]       candidate,
  output logic signed [20:0] ip_i,
  output logic signed [20:0] ip_q
);

  localparam int CYCLES     = 16 / LANES;
  localparam int GROUP_BITS = 16 * LANES;
  localparam int LEVELS     = $clog2(LANES);

  logic [GROUP_BITS-1:0] member_group;
  logic [GROUP_BITS-1:0] candidate_group;

  logic signed [15:0] product_ii [LANES];
  logic signed [15:0] product_qq [LANES];
  logic signed [15:0] product_iq [LANES];
  logic signed [15:0] product_qi [LANES];

  // element groups in turn
  if (CYCLES == 1) begin : g_single
    assign member_group    = member;
    assign candidate_group = candidate;
  end else begin : g_multi
    logic [$clog2(CYCLES)-1:0] phase;
    logic [$clog2(CYCLES)-1:0] phase_next;
    logic [GROUP_BITS-1:0]     rest [CYCLES-1];

    assign phase_next = start ? '0 : phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= '0;
      end else begin
        phase <= phase_next + 1'b1;
      end
    end

    // The last group loads in every cycle without a select, because it has
    // moved down before the next candidate arrives.
    always_ff @(posedge clk) begin
      for (int i = 0; i < CYCLES - 2; i++) begin
        rest[i] <= start ? candidate[(i+1)*GROUP_BITS +: GROUP_BITS] : rest[i+1];
      end
      rest[CYCLES-2] <= candidate[(CYCLES-1)*GROUP_BITS +: GROUP_BITS];
    end

    // Operands are registered after the group select, so that the select and
    // its fanout stay out of the multiplier stage.
    always_ff @(posedge clk) begin
      member_group    <= member[phase_next*GROUP_BITS +: GROUP_BITS];
      candidate_group <= start ? candidate[GROUP_BITS-1:0] : rest[0];
    end
  end

  // complex products
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane u_lane (
      .clk        (clk),
      .member     (member_group[16*l +: 16]),
      .candidate  (candidate_group[16*l +: 16]),
      .product_ii (product_ii[l]),
      .product_qq (product_qq[l]),
      .product_iq (product_iq[l]),
      .product_qi (product_qi[l])
    );
  end

  // adder tree, one two-input add per stage
  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam int WIDTH = 17 + k;
    localparam int COUNT = LANES >> k;

    logic signed [WIDTH-1:0] sum_i [COUNT];
    logic signed [WIDTH-1:0] sum_q [COUNT];

    if (k == 0) begin : g_lanes
      always_ff @(posedge clk) begin
        for (int j = 0; j < COUNT; j++) begin
          sum_i[j] <= WIDTH'(product_ii[j]) + WIDTH'(product_qq[j]);
          sum_q[j] <= WIDTH'(product_iq[j]) - WIDTH'(product_qi[j]);
        end
      end
    end else begin : g_pairs
      always_ff @(posedge clk) begin
        for (int j = 0; j < COUNT; j++) begin
          sum_i[j] <= WIDTH'(g_level[k-1].sum_i[2*j]) + WIDTH'(g_level[k-1].sum_i[2*j+1]);
          sum_q[j] <= WIDTH'(g_level[k-1].sum_q[2*j]) + WIDTH'(g_level[k-1].sum_q[2*j+1]);
        end
      end
    end
  end

  // groups of one candidate
  if (CYCLES == 1) begin : g_whole
    assign ip_i = g_level[LEVELS].sum_i[0];
    assign ip_q = g_level[LEVELS].sum_q[0];
  end else begin : g_accumulate
    logic [LEVELS+2:0] first;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first <= '0;
      end else begin
        first <= {first[LEVELS+1:0], start};
      end
    end

    always_ff @(posedge clk) begin
      ip_i <= (first[LEVELS+2] ? '0 : ip_i) + 21'(g_level[LEVELS].sum_i[0]);
      ip_q <= (first[LEVELS+2] ? '0 : ip_q) + 21'(g_level[LEVELS].sum_q[0]);
    end
  end

endmodule
