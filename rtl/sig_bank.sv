module sig_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic         wr_valid,
  input  logic [4:0]   wr_user,
  input  logic [2:0]   wr_subband,
  input  logic [15:0]  wr_rate,
  input  logic [255:0] wr_sig,
  output logic         wr_done,

  input  logic         fb_valid,
  input  logic [4:0]   fb_user,
  input  logic [2:0]   fb_subband,
  input  logic [23:0]  fb_rate,
  output logic         fb_done,

  input  logic         rq_valid,
  input  logic [4:0]   rq_user,
  input  logic [2:0]   rq_subband,
  output logic         rd_valid,
  output logic [255:0] rd_sig,
  output logic [19:0]  rd_norm,

  input  logic         dr_valid,
  input  logic [4:0]   dr_user,
  input  logic [11:0]  dr_step,
  input  logic         dr_exclude,
  input  logic         dr_last,
  output logic         mt_valid,
  output logic         mt_hit,
  output logic [4:0]   mt_user,
  output logic [11:0]  mt_metric,
  output logic         mt_last,

  input  logic         ctl_setup,
  input  logic [2:0]   ctl_subband,
  input  logic         ctl_pick,
  input  logic [4:0]   ctl_pick_user,
  input  logic [11:0]  ctl_min_metric,
  input  logic [31:0]  ctl_mask,
  input  logic [27:0]  ctl_avg_init,
  input  logic [3:0]   ctl_pf_shift
);

  logic         rq_valid_q;
  logic [7:0]   rq_address_q;
  logic         wr_valid_q;
  logic [4:0]   wr_user_q;
  logic [2:0]   wr_subband_q;
  logic [15:0]  wr_rate_q;
  logic [255:0] wr_sig_q;
  logic         fb_valid_q;
  logic [4:0]   fb_user_q;
  logic [2:0]   fb_subband_q;
  logic [23:0]  fb_rate_q;
  logic         dr_valid_q;
  logic [4:0]   dr_user_q;
  logic [11:0]  dr_step_q;
  logic         dr_exclude_q;
  logic         dr_last_q;
  logic         ctl_setup_q;
  logic [2:0]   ctl_subband_q;
  logic         ctl_pick_q;
  logic [4:0]   ctl_pick_user_q;
  logic [11:0]  ctl_min_metric_q;
  logic [31:0]  ctl_mask_q;
  logic [27:0]  ctl_avg_init_q;
  logic [3:0]   ctl_pf_shift_q;
  logic         csi_clk;
  logic         fb_clk;

  logic         setup_reading;
  logic [4:0]   setup_user;
  logic [2:0]   setup_subband;
  logic [7:0]   setup_address;

  logic         engine_request;
  logic         engine_write;
  logic         engine_csi;
  logic [7:0]   engine_address;
  logic         engine_grant;
  logic [63:0]  engine_word;
  logic [7:0]   lookup_address;
  logic [7:0]   sram_address;
  logic         word_enable;
  logic         word_write;
  logic         signature_enable;
  logic [127:0] sram_lo_data;
  logic [127:0] sram_hi_data;
  logic [63:0]  sram_word_data;

  logic         signature_read_q;
  logic         word_read_q;
  logic         setup_read_q;
  logic         entry_valid_q;
  logic         capture_valid_q;
  logic         setup_capture_q;
  logic         entry_capture_q;
  logic         signature_capture_clk;
  logic         word_capture_clk;
  logic [255:0] signature_capture;
  logic [63:0]  word_capture;
  logic         read_out_clk;

  assign scan_out = '0;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid_q  <= 1'b0;
      wr_valid_q  <= 1'b0;
      fb_valid_q  <= 1'b0;
      dr_valid_q  <= 1'b0;
      ctl_setup_q <= 1'b0;
      ctl_pick_q  <= 1'b0;
    end else begin
      rq_valid_q  <= rq_valid;
      wr_valid_q  <= wr_valid;
      fb_valid_q  <= fb_valid;
      dr_valid_q  <= dr_valid;
      ctl_setup_q <= ctl_setup;
      ctl_pick_q  <= ctl_pick;
    end
  end

  always_ff @(posedge clk) begin
    rq_address_q     <= {rq_subband, rq_user};
    dr_user_q        <= dr_user;
    dr_step_q        <= dr_step;
    dr_exclude_q     <= dr_exclude;
    dr_last_q        <= dr_last;
    ctl_subband_q    <= ctl_subband;
    ctl_pick_user_q  <= ctl_pick_user;
    ctl_min_metric_q <= ctl_min_metric;
    ctl_mask_q       <= ctl_mask;
    ctl_avg_init_q   <= ctl_avg_init;
    ctl_pf_shift_q   <= ctl_pf_shift;
  end

  // write payload registers
  mus_clock_gate u_gate_csi (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (csi_clk)
  );

  always_ff @(posedge csi_clk) begin
    wr_user_q    <= wr_user;
    wr_subband_q <= wr_subband;
    wr_rate_q    <= wr_rate;
    wr_sig_q     <= wr_sig;
  end

  mus_clock_gate u_gate_fb (
    .clk         (clk),
    .enable      (fb_valid),
    .test_enable (scan_en),
    .gated_clk   (fb_clk)
  );

  always_ff @(posedge fb_clk) begin
    fb_user_q    <= fb_user;
    fb_subband_q <= fb_subband;
    fb_rate_q    <= fb_rate;
  end

  // setup reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_reading <= 1'b0;
    end else begin
      setup_reading <= ctl_setup_q | (setup_reading & (setup_user != 5'd31));
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_setup_q) begin
      setup_user    <= '0;
      setup_subband <= ctl_subband_q;
    end else if (setup_reading) begin
      setup_user <= setup_user + 5'd1;
    end
  end

  assign setup_address = {setup_subband, setup_user};

  // macro port arbitration
  assign engine_grant     = engine_request & !rq_valid_q & !setup_reading;
  assign lookup_address   = setup_reading ? setup_address : engine_address;
  assign sram_address     = rq_valid_q ? rq_address_q : lookup_address;
  assign word_enable      = rq_valid_q | setup_reading | engine_grant;
  assign word_write       = engine_grant & engine_write;
  assign signature_enable = rq_valid_q | (word_write & engine_csi);

  mus_sram_256x128 u_sram_lo (
    .clk        (clk),
    .enable     (signature_enable),
    .write      (word_write),
    .address    (sram_address),
    .write_data (wr_sig_q[127:0]),
    .read_data  (sram_lo_data)
  );

  mus_sram_256x128 u_sram_hi (
    .clk        (clk),
    .enable     (signature_enable),
    .write      (word_write),
    .address    (sram_address),
    .write_data (wr_sig_q[255:128]),
    .read_data  (sram_hi_data)
  );

  mus_sram_256x64 u_sram_pf (
    .clk        (clk),
    .enable     (word_enable),
    .write      (word_write),
    .address    (sram_address),
    .write_data (engine_word),
    .read_data  (sram_word_data)
  );

  bank_valid_bits u_valid_bits (
    .clk            (clk),
    .rst_n          (rst_n),
    .set            (word_write & engine_csi),
    .set_address    (engine_address),
    .lookup_address (lookup_address),
    .lookup         (entry_valid_q)
  );

  // read flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      signature_read_q <= 1'b0;
      word_read_q      <= 1'b0;
      setup_read_q     <= 1'b0;
      capture_valid_q  <= 1'b0;
      setup_capture_q  <= 1'b0;
      rd_valid         <= 1'b0;
    end else begin
      signature_read_q <= rq_valid_q;
      word_read_q      <= word_enable & !word_write;
      setup_read_q     <= setup_reading;
      capture_valid_q  <= signature_read_q;
      setup_capture_q  <= setup_read_q;
      rd_valid         <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    entry_capture_q <= entry_valid_q;
  end

  // The capture registers take the macro outputs with no logic in between,
  // so that they can sit beside the macros.
  mus_clock_gate u_gate_signature_capture (
    .clk         (clk),
    .enable      (signature_read_q),
    .test_enable (scan_en),
    .gated_clk   (signature_capture_clk)
  );

  always_ff @(posedge signature_capture_clk) begin
    signature_capture <= {sram_hi_data, sram_lo_data};
  end

  mus_clock_gate u_gate_word_capture (
    .clk         (clk),
    .enable      (word_read_q),
    .test_enable (scan_en),
    .gated_clk   (word_capture_clk)
  );

  always_ff @(posedge word_capture_clk) begin
    word_capture <= sram_word_data;
  end

  // The output register is also clocked during reset, so that rd_sig and
  // rd_norm start at zero.
  mus_clock_gate u_gate_read_out (
    .clk         (clk),
    .enable      (capture_valid_q | rd_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_out_clk)
  );

  always_ff @(posedge read_out_clk) begin
    rd_sig  <= capture_valid_q ? signature_capture : '0;
    rd_norm <= capture_valid_q ? word_capture[19:0] : '0;
  end

  bank_write_engine u_write_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .csi_start     (wr_valid_q),
    .csi_address   ({wr_subband_q, wr_user_q}),
    .csi_rate      (wr_rate_q),
    .csi_signature (wr_sig_q),
    .fb_start      (fb_valid_q),
    .fb_address    ({fb_subband_q, fb_user_q}),
    .fb_rate       (fb_rate_q),
    .avg_init      (ctl_avg_init_q),
    .pf_shift      (ctl_pf_shift_q),
    .request       (engine_request),
    .write         (engine_write),
    .csi           (engine_csi),
    .address       (engine_address),
    .grant         (engine_grant),
    .read_word     (word_capture),
    .read_valid    (entry_capture_q),
    .word          (engine_word),
    .wr_done       (wr_done),
    .fb_done       (fb_done)
  );

  bank_metric u_metric (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .setup_start  (ctl_setup_q),
    .setup_read   (setup_capture_q),
    .entry_valid  (entry_capture_q),
    .read_rate    (word_capture[35:20]),
    .read_average (word_capture[63:36]),
    .dr_valid     (dr_valid_q),
    .dr_user      (dr_user_q),
    .dr_step      (dr_step_q),
    .dr_exclude   (dr_exclude_q),
    .dr_last      (dr_last_q),
    .pick         (ctl_pick_q),
    .pick_user    (ctl_pick_user_q),
    .min_metric   (ctl_min_metric_q),
    .mask         (ctl_mask_q),
    .mt_valid     (mt_valid),
    .mt_hit       (mt_hit),
    .mt_user      (mt_user),
    .mt_metric    (mt_metric),
    .mt_last      (mt_last)
  );

endmodule
