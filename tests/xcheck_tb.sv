`timescale 1ns / 1ps

module xcheck_tb;

  localparam int  SETTLE_EDGES = 4;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  OUTPUTS      = 11;
`ifdef NETLIST
  localparam string SCAN_RULE  = "not judged";
`else
  localparam string SCAN_RULE  = "0";
`endif

  `include "mus_harness.svh"

  // control outputs under watch
  logic [OUTPUTS-1:0] unknown;
  string              names [OUTPUTS] = '{
    "csi_ready", "fb_ready", "res_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
    "s_axi_arready", "s_axi_rvalid", "axi_clk_out", "s_axi_bresp", "s_axi_rresp"};

  assign unknown = {$isunknown(s_axi_rresp), $isunknown(s_axi_bresp), $isunknown(axi_clk_out),
                    $isunknown(s_axi_rvalid), $isunknown(s_axi_arready), $isunknown(s_axi_bvalid),
                    $isunknown(s_axi_wready), $isunknown(s_axi_awready), $isunknown(res_valid),
                    $isunknown(fb_ready), $isunknown(csi_ready)};

  bit  watching;
  int  samples;
  int  misses [OUTPUTS];

  // scan_out after reset
  bit  released;
  int  scan_samples;
  int  scan_misses;

  // two samples a cycle, a quarter period after each clock edge
  always @(clk) begin
    #(PERIOD / 4);
    if (watching) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (misses[i] == 0)
            $display("XCHECK unknown %s at %0.3f ns (cycle %0d)", names[i], $realtime, cycle);
          misses[i]++;
        end
      end
    end

    // The RTL ties scan_out low. In a netlist whose chains are stitched, each
    // bit follows the last flop of its chain, which may hold data that no
    // reset clears, so it is not judged there.
    if (released) begin
      scan_samples++;
`ifndef NETLIST
      if (scan_out !== '0) begin
        if (scan_misses == 0)
          $display("XCHECK nonzero scan_out %h at %0.3f ns (cycle %0d)", scan_out, $realtime, cycle);
        scan_misses++;
      end
`endif
    end
  end

  logic [31:0] read_value;
  int          unknown_total;

  initial begin
    // power-up: both resets for their shortest length, from a quarter cycle in
    #(PERIOD / 4);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (SETTLE_EDGES) @(posedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - SETTLE_EDGES) @(posedge clk);
    #(PERIOD / 4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    released  = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    #(PERIOD / 10);

    // one register write and read back, one CSI write
    axi_write(8'h08, 32'h0000_0E10);
    axi_read(8'h08, read_value);
    if (read_value !== 32'h0000_0E10)
      fail($sformatf("MIN_METRIC read back as %h", read_value));
    axi_read(8'h18, read_value);
    if (read_value !== 32'h4D55_5301)
      fail($sformatf("ID read as %h", read_value));
    clk_step();
    csi_write(7'd37, 3'd2, 16'd1500, {16{8'h05, 8'hFB}});

    repeat (IDLE_CYCLES) @(posedge clk);

    for (int i = 0; i < OUTPUTS; i++)
      unknown_total += misses[i];
    if (scan_samples == 0)
      fail("scan_out was never sampled after reset");
    if (unknown_total == 0 && scan_misses == 0 && failures == 0)
      $display("XCHECK PASS: 0 unknown samples of %0d control outputs in %0d samples over %0d cycles, scan_out %s in %0d samples after reset",
               OUTPUTS, samples, cycle, SCAN_RULE, scan_samples);
    else
      $display("XCHECK FAIL: %0d unknown samples of %0d control outputs in %0d samples over %0d cycles, scan_out not %s in %0d of %0d samples after reset, %0d errors",
               unknown_total, OUTPUTS, samples, cycle, SCAN_RULE, scan_misses, scan_samples, failures);
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $display("XCHECK FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
