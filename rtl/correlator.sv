module correlator #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         ctl_start,
  input  logic [2:0]   ctl_subband,
  input  logic [6:0]   ctl_member,

  output logic         rq_valid,
  output logic [6:0]   rq_user,
  output logic [2:0]   rq_subband,

  input  logic         rd_valid,
  input  logic [255:0] rd_sig,
  input  logic [19:0]  rd_norm,

  output logic         dr_valid,
  output logic [6:0]   dr_user,
  output logic [11:0]  dr_step,
  output logic         dr_exclude,
  output logic         dr_last
);

  localparam int CYCLES       = 16 / LANES;
  localparam int LEVELS       = $clog2(LANES);
  localparam int SPACING_BITS = CYCLES > 1 ? $clog2(CYCLES) : 1;

  // edges from the input register to ip, to P, and to the distance
  localparam int IP_DELAY     = CYCLES > 1 ? 3 + LEVELS + CYCLES : 2 + LEVELS;
  localparam int POWER_DELAY  = IP_DELAY + 3;
  localparam int INDEX_DELAY  = POWER_DELAY + 3;
  localparam int OUTPUT_DELAY = INDEX_DELAY + 1;

  logic         start_q;
  logic [2:0]   subband_q;
  logic [6:0]   member_q;

  logic         requesting;
  logic [6:0]   request_count;
  logic [SPACING_BITS-1:0] spacing;

  logic         data_valid;
  logic [255:0] data_sig;
  logic [19:0]  data_norm;
  logic         member_pending;
  logic         member_arrival;
  logic         candidate_arrival;
  logic [POWER_DELAY:0] member_pipe;

  logic         member_clk;
  logic [255:0] member_sig;
  logic [19:0]  member_norm;
  logic [11:0]  member_log;

  logic [19:0]  norm_delay [IP_DELAY+2];
  logic [11:0]  norm_log;
  logic [11:0]  norm_sum;

  logic signed [20:0] ip_i;
  logic signed [20:0] ip_q;
  logic [41:0]  square_i;
  logic [41:0]  square_q;
  logic [41:0]  power;
  logic [11:0]  power_log;
  logic         power_zero;
  logic         parallel;
  logic         parallel_q;

  logic signed [12:0] norm_term;
  logic signed [12:0] power_term;
  logic signed [12:0] distance;
  logic         distance_power_zero;
  logic         distance_parallel;
  logic [8:0]   table_magnitude;
  logic [8:0]   step_magnitude;
  logic         step_exclude;

  logic [OUTPUT_DELAY-1:0] valid_pipe;
  logic [6:0]   derate_count;

  assign scan_out = '0;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q    <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      start_q    <= ctl_start;
      data_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    subband_q <= ctl_subband;
    member_q  <= ctl_member;
    data_sig  <= rd_sig;
    data_norm <= rd_norm;
  end

  // requests: the member, then candidates rotating over the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid      <= 1'b0;
      requesting    <= 1'b0;
      request_count <= '0;
      spacing       <= '0;
    end else if (start_q) begin
      rq_valid      <= 1'b1;
      requesting    <= 1'b1;
      request_count <= '0;
      spacing       <= SPACING_BITS'(CYCLES - 1);
    end else if (requesting && spacing == '0) begin
      rq_valid      <= 1'b1;
      requesting    <= request_count != 7'd127;
      request_count <= request_count + 1'b1;
      spacing       <= SPACING_BITS'(CYCLES - 1);
    end else begin
      rq_valid      <= 1'b0;
      spacing       <= spacing - (spacing != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      rq_user    <= member_q;
      rq_subband <= subband_q;
    end else if (requesting && spacing == '0) begin
      rq_user    <= {request_count[1:0], request_count[6:2]};
    end
  end

  // responses: the first one after a start is the member
  assign member_arrival    = data_valid && member_pending;
  assign candidate_arrival = data_valid && !member_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_pending <= 1'b0;
      member_pipe    <= '0;
    end else begin
      member_pending <= start_q || (member_pending && !data_valid);
      member_pipe    <= {member_pipe[POWER_DELAY-1:0], member_arrival};
    end
  end

  // member signature and norm, loaded once per layer
  mus_clock_gate u_member_gate (
    .clk         (clk),
    .enable      (member_arrival),
    .test_enable (scan_en),
    .gated_clk   (member_clk)
  );

  always_ff @(posedge member_clk) begin
    member_sig  <= data_sig;
    member_norm <= data_norm;
  end

  // inner product and squared magnitude
  corr_inner_product #(
    .LANES (LANES)
  ) u_inner_product (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (data_valid),
    .member    (member_sig),
    .candidate (data_sig),
    .ip_i      (ip_i),
    .ip_q      (ip_q)
  );

  corr_square u_square_i (
    .clk    (clk),
    .value  (ip_i),
    .square (square_i)
  );

  corr_square u_square_q (
    .clk    (clk),
    .value  (ip_q),
    .square (square_q)
  );

  always_ff @(posedge clk) begin
    power <= square_i + square_q;
  end

  // candidate norm, delayed to meet P
  always_ff @(posedge clk) begin
    norm_delay[0] <= data_norm;
    for (int i = 1; i <= IP_DELAY + 1; i++) begin
      norm_delay[i] <= norm_delay[i-1];
    end
  end

  corr_parallel u_parallel (
    .clk            (clk),
    .candidate_norm (norm_delay[IP_DELAY+1]),
    .member_norm    (member_norm),
    .power          (power),
    .parallel       (parallel)
  );

  // logarithms
  mus_log2 #(
    .WIDTH (20)
  ) u_norm_log (
    .clk   (clk),
    .value (norm_delay[IP_DELAY+1]),
    .log   (norm_log),
    .zero  ()
  );

  always_ff @(posedge clk) begin
    if (member_pipe[POWER_DELAY]) begin
      member_log <= norm_log;
    end
  end

  always_ff @(posedge clk) begin
    norm_sum <= norm_log + member_log;
  end

  mus_log2 #(
    .WIDTH (42)
  ) u_power_log (
    .clk   (clk),
    .value (power),
    .log   (power_log),
    .zero  (power_zero)
  );

  always_ff @(posedge clk) begin
    parallel_q <= parallel;
  end

  // distance from full correlation, then the derate table
  assign norm_term  = {1'b0, norm_sum};
  assign power_term = {1'b0, power_log};

  always_ff @(posedge clk) begin
    distance            <= norm_term - power_term;
    distance_power_zero <= power_zero;
    distance_parallel   <= parallel_q;
  end

  corr_derate_table u_derate_table (
    .index     (distance[8:0]),
    .magnitude (table_magnitude)
  );

  always_ff @(posedge clk) begin
    if (distance_power_zero || distance_parallel || distance[12:9] != 4'd0) begin
      step_magnitude <= '0;
    end else begin
      step_magnitude <= table_magnitude;
    end
    step_exclude <= !distance_power_zero && (distance_parallel || distance[12] || distance == '0);
  end

  // dr_step and dr_exclude are reset too, so that they read 0 whenever
  // dr_valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      derate_count <= '0;
      dr_valid     <= 1'b0;
      dr_step      <= '0;
      dr_exclude   <= 1'b0;
      dr_last      <= 1'b0;
    end else begin
      valid_pipe   <= {valid_pipe[OUTPUT_DELAY-2:0], candidate_arrival};
      derate_count <= start_q ? '0 : derate_count + valid_pipe[OUTPUT_DELAY-1];
      dr_valid     <= valid_pipe[OUTPUT_DELAY-1];
      dr_step      <= valid_pipe[OUTPUT_DELAY-1] ? 12'd0 - 12'(step_magnitude) : 12'd0;
      dr_exclude   <= valid_pipe[OUTPUT_DELAY-1] && step_exclude;
      dr_last      <= valid_pipe[OUTPUT_DELAY-1] && derate_count == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    dr_user <= {derate_count[1:0], derate_count[6:2]};
  end

endmodule
