`timescale 1ns / 1ps

module scan_shift_tb;

  // LEVEL, CHAINS, OWN, BANK, LONGEST and LENGTHS, written by
  // scripts/scan_shift.sh from the chain reports
  `include "scan_chains.svh"

  localparam real PERIOD       = 10.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE       = 4;
  localparam int  RUN          = 16;
  localparam int  PATTERN      = 96;
  localparam int  CYCLES       = LONGEST + PATTERN + 1;
  localparam int  WINDOW       = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              axi_rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Level under test. The top's functional inputs are unknown (X) throughout:
  // its shift-mode constraints take them as false paths, since with scan_en
  // high no chain depends on them, and a chain that did would read X. The
  // partitions' functional inputs are low.
  if (LEVEL == "mus_top") begin : g_top
    mus_top dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .axi_rst_n     (axi_rst_n),
      .axi_clk_out   (),
      .csi_valid     (1'bx),
      .csi_ready     (),
      .csi_user      (7'bx),
      .csi_subband   (3'bx),
      .csi_rate      (16'bx),
      .csi_sig       (256'bx),
      .fb_valid      (1'bx),
      .fb_ready      (),
      .fb_user       (7'bx),
      .fb_subband    (3'bx),
      .fb_rate       (24'bx),
      .res_valid     (),
      .res_ready     (1'bx),
      .res_subband   (),
      .res_layer_valid (),
      .res_user      (),
      .res_metric    (),
      .s_axi_awaddr  (8'bx),
      .s_axi_awvalid (1'bx),
      .s_axi_awready (),
      .s_axi_wdata   (32'bx),
      .s_axi_wstrb   (4'bx),
      .s_axi_wvalid  (1'bx),
      .s_axi_wready  (),
      .s_axi_bresp   (),
      .s_axi_bvalid  (),
      .s_axi_bready  (1'bx),
      .s_axi_araddr  (8'bx),
      .s_axi_arvalid (1'bx),
      .s_axi_arready (),
      .s_axi_rdata   (),
      .s_axi_rresp   (),
      .s_axi_rvalid  (),
      .s_axi_rready  (1'bx),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else if (LEVEL == "sig_bank") begin : g_bank
    sig_bank dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .wr_valid       (1'b0),
      .wr_user        (5'd0),
      .wr_subband     (3'd0),
      .wr_rate        (16'd0),
      .wr_sig         (256'd0),
      .wr_done        (),
      .fb_valid       (1'b0),
      .fb_user        (5'd0),
      .fb_subband     (3'd0),
      .fb_rate        (24'd0),
      .fb_done        (),
      .rq_valid       (1'b0),
      .rq_user        (5'd0),
      .rq_subband     (3'd0),
      .rd_valid       (),
      .rd_sig         (),
      .rd_norm        (),
      .dr_valid       (1'b0),
      .dr_user        (5'd0),
      .dr_step        (12'd0),
      .dr_exclude     (1'b0),
      .dr_last        (1'b0),
      .mt_valid       (),
      .mt_hit         (),
      .mt_user        (),
      .mt_metric      (),
      .mt_last        (),
      .ctl_setup      (1'b0),
      .ctl_subband    (3'd0),
      .ctl_pick       (1'b0),
      .ctl_pick_user  (5'd0),
      .ctl_min_metric (12'd0),
      .ctl_mask       (32'd0),
      .ctl_avg_init   (28'd0),
      .ctl_pf_shift   (4'd0)
    );
  end else begin : g_correlator
    correlator dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .ctl_start   (1'b0),
      .ctl_subband (3'd0),
      .ctl_member  (7'd0),
      .rq_valid    (),
      .rq_user     (),
      .rq_subband  (),
      .rd_valid    (1'b0),
      .rd_sig      (256'd0),
      .rd_norm     (20'd0),
      .dr_valid    (),
      .dr_user     (),
      .dr_step     (),
      .dr_exclude  (),
      .dr_last     ()
    );
  end

  // a run of zeros, a run of ones, then a pseudo-random sequence of its own
  // on each chain
  logic stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  task automatic make_stimulus();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int t = 0; t < CYCLES; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][t] = t < RUN ? 1'b0 : t < 2 * RUN ? 1'b1 : state[0];
      end
    end
  endtask

  function automatic int length_of(int chain);
    return int'(LENGTHS[16*chain +: 16]);
  endfunction

  // the top's own chains, then those of u_bank0 to u_bank3 and u_corr
  function automatic string place(int chain);
    int bank = (chain - OWN) / BANK;
    if (chain < OWN)
      return $sformatf("%s chain %0d", LEVEL, chain);
    if (bank < 4)
      return $sformatf("u_bank%0d chain %0d", bank, chain - OWN - BANK * bank);
    return $sformatf("u_corr chain %0d", chain - OWN - 4 * BANK);
  endfunction

  function automatic string polarity(bit invert);
    if (invert)
      return "inverted";
    return "not inverted";
  endfunction

  // bits that differ from the stimulus delayed by delay cycles, inverted or not
  function automatic int differences(int chain, int delay, bit invert);
    int count = 0;
    for (int t = delay; t < CYCLES; t++) begin
      if (observed[chain][t] !== (stimulus[chain][t - delay] ^ invert))
        count++;
    end
    return count;
  endfunction

  // What a failing chain does instead: the first delay and polarity that it
  // matches over at least WINDOW bits, if any. Icarus crashes on a return
  // from nested loops, so the search stops on a flag.
  function automatic string behaviour(int chain);
    int delay = 0;
    int invert = 0;
    bit found = 1'b0;
    int unknown = 0;
    while (!found && delay <= CYCLES - WINDOW) begin
      found = differences(chain, delay, invert) == 0;
      if (!found) begin
        delay  += invert;
        invert = 1 - invert;
      end
    end
    if (found)
      return $sformatf("it shifts as a chain of %0d flops, %s", delay, polarity(invert));
    for (int t = LONGEST; t < CYCLES; t++) begin
      if ($isunknown(observed[chain][t]))
        unknown++;
    end
    if (unknown > 0)
      return $sformatf("it matches no delayed copy of the pattern and is unknown in %0d of the last %0d cycles",
                       unknown, CYCLES - LONGEST);
    return "it matches no delayed copy of the pattern";
  endfunction

  int failed;
  int shortest;
  int length;
  int wrong;
  bit invert;

  initial begin
    make_stimulus();

    // Shift mode throughout. The resets are asserted for their minimum
    // length and held released while the chains shift.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (SETTLE) @(negedge clk);

    // Each falling edge samples scan_out and then drives scan_in, so the
    // sample of cycle t shows what entered a chain of L flops in cycle t - L.
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        scan_in[chain]     = stimulus[chain][t];
      end
    end

    // Every SDFH flop drives the next one from QN, so a chain of odd length
    // returns the complement of the pattern.
    shortest = LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = length_of(chain);
      invert = length % 2;
      wrong  = differences(chain, length, invert);
      shortest = length < shortest ? length : shortest;
      if (wrong == 0) begin
        $display("chain %0d (%s): %0d flops, %0d bits compared, %s, pass", chain, place(chain),
                 length, CYCLES - length, polarity(invert));
      end else begin
        $display("SCAN fail chain %0d (%s): %0d flops, %0d of %0d bits differ; %s",
                 chain, place(chain), length, wrong, CYCLES - length, behaviour(chain));
        failed++;
      end
    end

    if (failed == 0 && shortest == LONGEST)
      $display("SCAN PASS: %0d chains of %0d flops, each compared over %0d bits in %0d shift cycles",
               CHAINS, LONGEST, CYCLES - LONGEST, CYCLES);
    else if (failed == 0)
      $display("SCAN PASS: %0d chains of %0d to %0d flops, each compared over at least %0d bits in %0d shift cycles",
               CHAINS, shortest, LONGEST, CYCLES - LONGEST, CYCLES);
    else
      $display("SCAN FAIL: %0d of %0d chains do not shift by their reported length", failed, CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD * (RESET_CYCLES + SETTLE + CYCLES + 100));
    $display("SCAN FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
