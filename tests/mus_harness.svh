  localparam real PERIOD       = 1.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  TIMEOUT      = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         axi_rst_n = 1'bx;
  logic         axi_clk_out;

  logic         csi_valid = 1'b0;
  logic         csi_ready;
  logic [6:0]   csi_user = '0;
  logic [2:0]   csi_subband = '0;
  logic [15:0]  csi_rate = '0;
  logic [255:0] csi_sig = '0;

  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [6:0]   fb_user = '0;
  logic [2:0]   fb_subband = '0;
  logic [23:0]  fb_rate = '0;

  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [2:0]   res_subband;
  logic [7:0]   res_layer_valid;
  logic [55:0]  res_user;
  logic [95:0]  res_metric;

  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  mus_top dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  int cycle;
  int failures;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    $display("error: %s at %0.3f ns", message, $realtime);
    failures++;
  endtask

  // core port handshakes, driven a tenth of a period after the edge
  task automatic clk_step();
    @(posedge clk);
    #(PERIOD / 10);
  endtask

  task automatic axi_step();
    @(posedge axi_clk_out);
    #(PERIOD / 10);
  endtask

  task automatic csi_write(logic [6:0] user, logic [2:0] subband, logic [15:0] rate,
                           logic [255:0] signature);
    int waited = 0;
    csi_user    = user;
    csi_subband = subband;
    csi_rate    = rate;
    csi_sig     = signature;
    csi_valid   = 1'b1;
    while (csi_ready !== 1'b1 && waited < TIMEOUT) begin
      clk_step();
      waited++;
    end
    if (csi_ready !== 1'b1)
      fail("csi_ready never rose");
    clk_step();
    csi_valid = 1'b0;
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    int waited = 0;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < TIMEOUT) begin
      axi_step();
      waited++;
    end
    if (waited == TIMEOUT)
      fail("the AXI write was never accepted");
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT) begin
      axi_step();
      waited++;
    end
    if (s_axi_bvalid !== 1'b1)
      fail("no write response");
    else if (s_axi_bresp !== 2'b00)
      fail($sformatf("write response %b", s_axi_bresp));
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1 && waited < TIMEOUT) begin
      axi_step();
      waited++;
    end
    if (s_axi_arready !== 1'b1)
      fail("the AXI read was never accepted");
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT) begin
      axi_step();
      waited++;
    end
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1)
      fail("no read response");
    else if (s_axi_rresp !== 2'b00)
      fail($sformatf("read response %b", s_axi_rresp));
    axi_step();
    s_axi_rready = 1'b0;
  endtask
