module sig_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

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

endmodule
