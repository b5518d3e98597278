`timescale 1ns / 1ps

module read_latency_tb;

  `include "mus_harness.svh"

  localparam int LIMIT      = 8;
  localparam int SAMPLES    = 3;
  localparam int RUN_CYCLES = 6000;

  // one user in each bank, subband 0
  logic [6:0]   users [4] = '{7'd5, 7'd37, 7'd69, 7'd101};
  logic [255:0] signatures [4];

  // requests in flight per user, and the latencies seen per bank
  int pending [4][4];
  int pending_count [4];
  int reads [4];
  int shortest [4];
  int longest [4];

  function automatic logic [255:0] signature_of(int k);
    logic [255:0] value;
    for (int e = 0; e < 16; e++) begin
      value[16*e +: 8]     = 8'((e * (k + 1) * 7) % 61 - 30);
      value[16*e + 8 +: 8] = 8'((e * (k + 3) * 5) % 53 - 26);
    end
    return value;
  endfunction

  // Request and data are observed at the correlator's pins between edges. A
  // request seen after edge c left its register at edge c, and data seen
  // after edge c enters the input register at edge c + 1.
  always @(negedge clk) begin
    if (dut.u_corr.rq_valid === 1'b1) begin
      for (int k = 0; k < 4; k++) begin
        if (dut.u_corr.rq_user === users[k] && pending_count[k] < 4) begin
          pending[k][pending_count[k]] = cycle;
          pending_count[k]++;
        end
      end
    end
    if (dut.u_corr.rd_valid === 1'b1) begin
      for (int k = 0; k < 4; k++) begin
        if (dut.u_corr.rd_sig === signatures[k]) begin
          if (pending_count[k] == 0)
            fail($sformatf("data of user %0d without a request", users[k]));
          else
            record(k, cycle + 1 - pending[k][0]);
        end
      end
    end
  end

  function automatic void record(int k, int cycles);
    shortest[k] = reads[k] == 0 || cycles < shortest[k] ? cycles : shortest[k];
    longest[k]  = reads[k] == 0 || cycles > longest[k] ? cycles : longest[k];
    reads[k]++;
    for (int i = 1; i < pending_count[k]; i++)
      pending[k][i-1] = pending[k][i];
    pending_count[k]--;
  endfunction

  function automatic bit enough();
    for (int k = 0; k < 4; k++) begin
      if (reads[k] < SAMPLES)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  int first;
  bit equal;

  initial begin
    for (int k = 0; k < 4; k++)
      signatures[k] = signature_of(k);

    // The core reset is released after the AXI side has been cleared, so that
    // the power-up contents of the AXI reset stages, unknown in a four-state
    // netlist simulation, never reach the sequencer.
    #(PERIOD / 4);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    axi_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // CSI, then a pass
    clk_step();
    for (int k = 0; k < 4; k++)
      csi_write(users[k], 3'd0, 16'(1000 + 100 * k), signatures[k]);
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 10);
    axi_write(8'h00, 32'h1);

    while (!enough() && cycle < RUN_CYCLES)
      @(posedge clk);

    // verdict
    first = shortest[0];
    equal = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (reads[k] == 0) begin
        fail($sformatf("no read of bank %0d reached the correlator", k));
        equal = 1'b0;
      end else begin
        equal &= shortest[k] == first && longest[k] == first;
        $display("FIGURE read_latency_bank%0d %0d (%0d reads, %0d to %0d cycles)", k, shortest[k],
                 reads[k], shortest[k], longest[k]);
      end
    end
    if (failures == 0 && equal && first <= LIMIT)
      $display("LATENCY PASS: %0d cycles for every bank, limit %0d", first, LIMIT);
    else if (equal)
      $display("LATENCY FAIL: %0d cycles for every bank, limit %0d, %0d errors", first, LIMIT, failures);
    else
      $display("LATENCY FAIL: the banks differ, limit %0d, %0d errors", LIMIT, failures);
    $finish;
  end

endmodule
