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

endmodule
