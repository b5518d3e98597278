module top_crossbar (
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              scan_en,

  input  logic              corr_rq_valid,
  input  logic [6:0]        corr_rq_user,
  input  logic [2:0]        corr_rq_subband,
  output logic [3:0]        bank_rq_valid,
  output logic [4:0]        bank_rq_user,
  output logic [2:0]        bank_rq_subband,

  input  logic [3:0]        bank_rd_valid,
  input  logic [3:0][255:0] bank_rd_sig,
  input  logic [3:0][19:0]  bank_rd_norm,
  output logic              corr_rd_valid,
  output logic [255:0]      corr_rd_sig,
  output logic [19:0]       corr_rd_norm,

  input  logic              corr_dr_valid,
  input  logic [6:0]        corr_dr_user,
  input  logic [11:0]       corr_dr_step,
  input  logic              corr_dr_exclude,
  input  logic              corr_dr_last,
  output logic [3:0]        bank_dr_valid,
  output logic [3:0]        bank_dr_last,
  output logic [4:0]        bank_dr_user,
  output logic [11:0]       bank_dr_step,
  output logic              bank_dr_exclude
);

  logic [3:0]        station_valid_q;
  logic [3:0][255:0] station_sig_q;
  logic [3:0][19:0]  station_norm_q;
  logic [255:0]      select_sig;
  logic [19:0]       select_norm;
  logic              select_clk;

  // request station
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bank_rq_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_rq_valid[b] <= corr_rq_valid & (corr_rq_user[6:5] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_rq_user    <= corr_rq_user[4:0];
    bank_rq_subband <= corr_rq_subband;
  end

  // read station of each bank
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      station_valid_q <= 4'd0;
    end else begin
      station_valid_q <= bank_rd_valid;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_station
    logic          station_clk;
    logic [255:0]  sig_q;
    logic [19:0]   norm_q;

    mus_clock_gate u_station_gate (
      .clk         (clk),
      .enable      (bank_rd_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (station_clk)
    );

    always_ff @(posedge station_clk) begin
      sig_q  <= bank_rd_sig[b];
      norm_q <= bank_rd_norm[b];
    end

    assign station_sig_q[b]  = sig_q;
    assign station_norm_q[b] = norm_q;
  end

  // The stations hold their last read, so the select masks each one with its
  // valid bit.
  always_comb begin
    select_sig  = '0;
    select_norm = '0;
    for (int b = 0; b < 4; b++) begin
      select_sig  = select_sig | (station_sig_q[b] & {256{station_valid_q[b]}});
      select_norm = select_norm | (station_norm_q[b] & {20{station_valid_q[b]}});
    end
  end

  // output register
  mus_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (|station_valid_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    corr_rd_sig  <= select_sig;
    corr_rd_norm <= select_norm;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      corr_rd_valid <= 1'b0;
    end else begin
      corr_rd_valid <= |station_valid_q;
    end
  end

  // derate station
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bank_dr_valid <= 4'd0;
      bank_dr_last  <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_dr_valid[b] <= corr_dr_valid & (corr_dr_user[6:5] == 2'(b));
        bank_dr_last[b]  <= corr_dr_valid & corr_dr_last & (corr_dr_user[6:5] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_dr_user    <= corr_dr_user[4:0];
    bank_dr_step    <= corr_dr_step;
    bank_dr_exclude <= corr_dr_exclude;
  end

endmodule
