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
  input  logic [59:0]  scan_in,
  output logic [59:0]  scan_out
);

endmodule
