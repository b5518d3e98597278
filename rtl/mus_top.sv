module mus_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  output logic         axi_clk_out,

  input  logic         csi_valid,
  output logic         csi_ready,
  input  logic [6:0]   csi_user,
  input  logic [2:0]   csi_subband,
  input  logic [15:0]  csi_rate,
  input  logic [255:0] csi_sig,

  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [6:0]   fb_user,
  input  logic [2:0]   fb_subband,
  input  logic [23:0]  fb_rate,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [2:0]   res_subband,
  output logic [7:0]   res_layer_valid,
  output logic [55:0]  res_user,
  output logic [95:0]  res_metric,

  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  logic              axi_clk;
  logic              rst_sync_n;
  logic              rst_core_n;
  logic              axi_rst_sync_n;
  logic              axi_rst_logic_n;
  logic              divider_hold;
  logic              core_write_block;
  logic              start_enable;
  logic              axi_regs_live;

  logic              start_pulse;
  logic [11:0]       axi_min_metric;
  logic [3:0]        axi_pf_shift;
  logic [27:0]       axi_avg_init;
  logic [127:0]      axi_mask;
  logic [11:0]       min_metric;
  logic [3:0]        pf_shift;
  logic [27:0]       avg_init;
  logic [3:0][27:0]  bank_parameter;
  logic [127:0]      mask;

  logic              ingress_close;
  logic              ingress_empty;
  logic              hold_active;
  logic [2:0]        subband;
  logic              pass_busy;
  logic              pass_done;
  logic [15:0]       pass_count;

  logic [3:0]        bank_wr_valid;
  logic [3:0]        bank_fb_valid;
  logic [4:0]        write_user;
  logic [2:0]        write_subband;
  logic [15:0]       write_rate;
  logic [255:0]      write_sig;
  logic [3:0]        bank_wr_done;
  logic [3:0]        bank_fb_done;

  logic [3:0]        bank_rq_valid;
  logic [4:0]        bank_rq_user;
  logic [2:0]        bank_rq_subband;
  logic [3:0]        bank_rd_valid;
  logic [3:0][255:0] bank_rd_sig;
  logic [3:0][19:0]  bank_rd_norm;
  logic [3:0]        bank_dr_valid;
  logic [3:0]        bank_dr_last;
  logic [4:0]        bank_dr_user;
  logic [11:0]       bank_dr_step;
  logic              bank_dr_exclude;
  logic [3:0]        bank_mt_valid;
  logic [3:0]        bank_mt_hit;
  logic [3:0][4:0]   bank_mt_user;
  logic [3:0][11:0]  bank_mt_metric;
  logic [3:0]        bank_mt_last;
  logic              bank_setup;
  logic [3:0]        bank_pick;
  logic [4:0]        bank_pick_user;

  logic              corr_start;
  logic [6:0]        corr_member;
  logic              corr_rq_valid;
  logic [6:0]        corr_rq_user;
  logic [2:0]        corr_rq_subband;
  logic              corr_rd_valid;
  logic [255:0]      corr_rd_sig;
  logic [19:0]       corr_rd_norm;
  logic              corr_dr_valid;
  logic [6:0]        corr_dr_user;
  logic [11:0]       corr_dr_step;
  logic              corr_dr_exclude;
  logic              corr_dr_last;

  logic              round_start;
  logic              round_setup;
  logic              best_final;
  logic              best_valid;
  logic [6:0]        best_user;
  logic [11:0]       best_metric;

  // clocks and resets
  mus_clock_wrapper u_clocks (
    .clk         (clk),
    .hold        (divider_hold),
    .test_mode   (test_mode),
    .axi_clk     (axi_clk),
    .axi_clk_out (axi_clk_out)
  );

  top_reset u_reset (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .rst_sync_n       (rst_sync_n),
    .rst_core_n       (rst_core_n),
    .axi_rst_sync_n   (axi_rst_sync_n),
    .axi_rst_logic_n  (axi_rst_logic_n),
    .divider_hold     (divider_hold),
    .core_write_block (core_write_block),
    .axi_regs_live    (axi_regs_live),
    .start_enable     (start_enable)
  );

  // register file
  top_axi u_axi (
    .axi_clk          (axi_clk),
    .axi_rst_sync_n   (axi_rst_sync_n),
    .axi_rst_logic_n  (axi_rst_logic_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .core_write_block (core_write_block),
    .pass_busy        (pass_busy),
    .pass_done        (pass_done),
    .pass_count       (pass_count),
    .start_pulse      (start_pulse),
    .min_metric       (axi_min_metric),
    .pf_shift         (axi_pf_shift),
    .avg_init         (axi_avg_init),
    .mask             (axi_mask)
  );

  top_config u_config (
    .clk            (clk),
    .scan_en        (scan_en),
    .pass_busy      (pass_busy),
    .axi_regs_live  (axi_regs_live),
    .axi_min_metric (axi_min_metric),
    .axi_pf_shift   (axi_pf_shift),
    .axi_avg_init   (axi_avg_init),
    .axi_mask       (axi_mask),
    .min_metric     (min_metric),
    .pf_shift       (pf_shift),
    .avg_init       (avg_init),
    .mask           (mask)
  );

  // ingress and write station
  top_ingress u_ingress (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .csi_valid     (csi_valid),
    .csi_ready     (csi_ready),
    .csi_user      (csi_user),
    .csi_subband   (csi_subband),
    .csi_rate      (csi_rate),
    .csi_sig       (csi_sig),
    .fb_valid      (fb_valid),
    .fb_ready      (fb_ready),
    .fb_user       (fb_user),
    .fb_subband    (fb_subband),
    .fb_rate       (fb_rate),
    .avg_init      (avg_init),
    .pf_shift      (pf_shift),
    .ingress_close (ingress_close),
    .hold_active   (hold_active),
    .hold_subband  (subband),
    .ingress_empty (ingress_empty),
    .bank_wr_valid (bank_wr_valid),
    .bank_fb_valid (bank_fb_valid),
    .write_user    (write_user),
    .write_subband (write_subband),
    .write_rate    (write_rate),
    .write_sig     (write_sig),
    .bank_parameter (bank_parameter),
    .bank_wr_done  (bank_wr_done),
    .bank_fb_done  (bank_fb_done)
  );

  // crossbar
  top_crossbar u_crossbar (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .corr_rq_valid   (corr_rq_valid),
    .corr_rq_user    (corr_rq_user),
    .corr_rq_subband (corr_rq_subband),
    .bank_rq_valid   (bank_rq_valid),
    .bank_rq_user    (bank_rq_user),
    .bank_rq_subband (bank_rq_subband),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_sig     (bank_rd_sig),
    .bank_rd_norm    (bank_rd_norm),
    .corr_rd_valid   (corr_rd_valid),
    .corr_rd_sig     (corr_rd_sig),
    .corr_rd_norm    (corr_rd_norm),
    .corr_dr_valid   (corr_dr_valid),
    .corr_dr_user    (corr_dr_user),
    .corr_dr_step    (corr_dr_step),
    .corr_dr_exclude (corr_dr_exclude),
    .corr_dr_last    (corr_dr_last),
    .bank_dr_valid   (bank_dr_valid),
    .bank_dr_last    (bank_dr_last),
    .bank_dr_user    (bank_dr_user),
    .bank_dr_step    (bank_dr_step),
    .bank_dr_exclude (bank_dr_exclude)
  );

  // selection and sequencer
  top_select u_select (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .round_start (round_start),
    .round_setup (round_setup),
    .mt_valid    (bank_mt_valid),
    .mt_hit      (bank_mt_hit),
    .mt_user     (bank_mt_user),
    .mt_metric   (bank_mt_metric),
    .mt_last     (bank_mt_last),
    .best_final  (best_final),
    .best_valid  (best_valid),
    .best_user   (best_user),
    .best_metric (best_metric)
  );

  top_sequencer u_sequencer (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .start_pulse     (start_pulse),
    .start_enable    (start_enable),
    .ingress_empty   (ingress_empty),
    .ingress_close   (ingress_close),
    .hold_active     (hold_active),
    .subband         (subband),
    .bank_setup      (bank_setup),
    .bank_pick       (bank_pick),
    .bank_pick_user  (bank_pick_user),
    .corr_start      (corr_start),
    .corr_member     (corr_member),
    .round_start     (round_start),
    .round_setup     (round_setup),
    .best_final      (best_final),
    .best_valid      (best_valid),
    .best_user       (best_user),
    .best_metric     (best_metric),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_subband     (res_subband),
    .res_layer_valid (res_layer_valid),
    .res_user        (res_user),
    .res_metric      (res_metric),
    .pass_busy       (pass_busy),
    .pass_done       (pass_done),
    .pass_count      (pass_count)
  );

  // partitions
  sig_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[25:16]),
    .scan_out       (scan_out[25:16]),
    .wr_valid       (bank_wr_valid[0]),
    .wr_user        (write_user),
    .wr_subband     (write_subband),
    .wr_rate        (write_rate),
    .wr_sig         (write_sig),
    .wr_done        (bank_wr_done[0]),
    .fb_valid       (bank_fb_valid[0]),
    .fb_user        (write_user),
    .fb_subband     (write_subband),
    .fb_rate        (write_sig[23:0]),
    .fb_done        (bank_fb_done[0]),
    .rq_valid       (bank_rq_valid[0]),
    .rq_user        (bank_rq_user),
    .rq_subband     (bank_rq_subband),
    .rd_valid       (bank_rd_valid[0]),
    .rd_sig         (bank_rd_sig[0]),
    .rd_norm        (bank_rd_norm[0]),
    .dr_valid       (bank_dr_valid[0]),
    .dr_user        (bank_dr_user),
    .dr_step        (bank_dr_step),
    .dr_exclude     (bank_dr_exclude),
    .dr_last        (bank_dr_last[0]),
    .mt_valid       (bank_mt_valid[0]),
    .mt_hit         (bank_mt_hit[0]),
    .mt_user        (bank_mt_user[0]),
    .mt_metric      (bank_mt_metric[0]),
    .mt_last        (bank_mt_last[0]),
    .ctl_setup      (bank_setup),
    .ctl_subband    (subband),
    .ctl_pick       (bank_pick[0]),
    .ctl_pick_user  (bank_pick_user),
    .ctl_min_metric (min_metric),
    .ctl_mask       (mask[31:0]),
    .ctl_avg_init   (bank_parameter[0]),
    .ctl_pf_shift   (bank_parameter[0][3:0])
  );

  sig_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[35:26]),
    .scan_out       (scan_out[35:26]),
    .wr_valid       (bank_wr_valid[1]),
    .wr_user        (write_user),
    .wr_subband     (write_subband),
    .wr_rate        (write_rate),
    .wr_sig         (write_sig),
    .wr_done        (bank_wr_done[1]),
    .fb_valid       (bank_fb_valid[1]),
    .fb_user        (write_user),
    .fb_subband     (write_subband),
    .fb_rate        (write_sig[23:0]),
    .fb_done        (bank_fb_done[1]),
    .rq_valid       (bank_rq_valid[1]),
    .rq_user        (bank_rq_user),
    .rq_subband     (bank_rq_subband),
    .rd_valid       (bank_rd_valid[1]),
    .rd_sig         (bank_rd_sig[1]),
    .rd_norm        (bank_rd_norm[1]),
    .dr_valid       (bank_dr_valid[1]),
    .dr_user        (bank_dr_user),
    .dr_step        (bank_dr_step),
    .dr_exclude     (bank_dr_exclude),
    .dr_last        (bank_dr_last[1]),
    .mt_valid       (bank_mt_valid[1]),
    .mt_hit         (bank_mt_hit[1]),
    .mt_user        (bank_mt_user[1]),
    .mt_metric      (bank_mt_metric[1]),
    .mt_last        (bank_mt_last[1]),
    .ctl_setup      (bank_setup),
    .ctl_subband    (subband),
    .ctl_pick       (bank_pick[1]),
    .ctl_pick_user  (bank_pick_user),
    .ctl_min_metric (min_metric),
    .ctl_mask       (mask[63:32]),
    .ctl_avg_init   (bank_parameter[1]),
    .ctl_pf_shift   (bank_parameter[1][3:0])
  );

  sig_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[45:36]),
    .scan_out       (scan_out[45:36]),
    .wr_valid       (bank_wr_valid[2]),
    .wr_user        (write_user),
    .wr_subband     (write_subband),
    .wr_rate        (write_rate),
    .wr_sig         (write_sig),
    .wr_done        (bank_wr_done[2]),
    .fb_valid       (bank_fb_valid[2]),
    .fb_user        (write_user),
    .fb_subband     (write_subband),
    .fb_rate        (write_sig[23:0]),
    .fb_done        (bank_fb_done[2]),
    .rq_valid       (bank_rq_valid[2]),
    .rq_user        (bank_rq_user),
    .rq_subband     (bank_rq_subband),
    .rd_valid       (bank_rd_valid[2]),
    .rd_sig         (bank_rd_sig[2]),
    .rd_norm        (bank_rd_norm[2]),
    .dr_valid       (bank_dr_valid[2]),
    .dr_user        (bank_dr_user),
    .dr_step        (bank_dr_step),
    .dr_exclude     (bank_dr_exclude),
    .dr_last        (bank_dr_last[2]),
    .mt_valid       (bank_mt_valid[2]),
    .mt_hit         (bank_mt_hit[2]),
    .mt_user        (bank_mt_user[2]),
    .mt_metric      (bank_mt_metric[2]),
    .mt_last        (bank_mt_last[2]),
    .ctl_setup      (bank_setup),
    .ctl_subband    (subband),
    .ctl_pick       (bank_pick[2]),
    .ctl_pick_user  (bank_pick_user),
    .ctl_min_metric (min_metric),
    .ctl_mask       (mask[95:64]),
    .ctl_avg_init   (bank_parameter[2]),
    .ctl_pf_shift   (bank_parameter[2][3:0])
  );

  sig_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[55:46]),
    .scan_out       (scan_out[55:46]),
    .wr_valid       (bank_wr_valid[3]),
    .wr_user        (write_user),
    .wr_subband     (write_subband),
    .wr_rate        (write_rate),
    .wr_sig         (write_sig),
    .wr_done        (bank_wr_done[3]),
    .fb_valid       (bank_fb_valid[3]),
    .fb_user        (write_user),
    .fb_subband     (write_subband),
    .fb_rate        (write_sig[23:0]),
    .fb_done        (bank_fb_done[3]),
    .rq_valid       (bank_rq_valid[3]),
    .rq_user        (bank_rq_user),
    .rq_subband     (bank_rq_subband),
    .rd_valid       (bank_rd_valid[3]),
    .rd_sig         (bank_rd_sig[3]),
    .rd_norm        (bank_rd_norm[3]),
    .dr_valid       (bank_dr_valid[3]),
    .dr_user        (bank_dr_user),
    .dr_step        (bank_dr_step),
    .dr_exclude     (bank_dr_exclude),
    .dr_last        (bank_dr_last[3]),
    .mt_valid       (bank_mt_valid[3]),
    .mt_hit         (bank_mt_hit[3]),
    .mt_user        (bank_mt_user[3]),
    .mt_metric      (bank_mt_metric[3]),
    .mt_last        (bank_mt_last[3]),
    .ctl_setup      (bank_setup),
    .ctl_subband    (subband),
    .ctl_pick       (bank_pick[3]),
    .ctl_pick_user  (bank_pick_user),
    .ctl_min_metric (min_metric),
    .ctl_mask       (mask[127:96]),
    .ctl_avg_init   (bank_parameter[3]),
    .ctl_pf_shift   (bank_parameter[3][3:0])
  );

  correlator u_corr (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[67:56]),
    .scan_out    (scan_out[67:56]),
    .ctl_start   (corr_start),
    .ctl_subband (subband),
    .ctl_member  (corr_member),
    .rq_valid    (corr_rq_valid),
    .rq_user     (corr_rq_user),
    .rq_subband  (corr_rq_subband),
    .rd_valid    (corr_rd_valid),
    .rd_sig      (corr_rd_sig),
    .rd_norm     (corr_rd_norm),
    .dr_valid    (corr_dr_valid),
    .dr_user     (corr_dr_user),
    .dr_step     (corr_dr_step),
    .dr_exclude  (corr_dr_exclude),
    .dr_last     (corr_dr_last)
  );

  // the top's own chains are stitched in the flow
  assign scan_out[15:0] = 16'd0;

endmodule
