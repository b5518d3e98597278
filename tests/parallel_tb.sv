`timescale 1ns / 1ps

// Parallel signatures of unequal norms, at the ports of mus_top.
//
// A candidate whose signature is the newest member's times 2, 3, 4 or 1 + j,
// or the member's whose signature is the candidate's times one of them, is
// parallel to it: P = Nc Nm exactly, with one norm 4, 9, 16 or 2 times the
// other. Each pair here is chosen so that the logarithms give n = 1, where
// D[1] = -418 would only derate the copy, so the exact test P = Nc Nm alone
// excludes it (flycatcher-mus interface, Arithmetic). In half of the pairs
// the member holds the larger norm, in the other half the candidate. The
// smaller norm of a pair is at least 1,024, so neither norm has its upper
// ten bits all zero.
//
// Each subband holds two such pairs and two users with random signatures.
// Every result is compared with the reference model, and no copy may be
// picked beside its original. The pairs come from a fixed pseudo-random
// sequence of the bench's own, so a run repeats exactly.

module parallel_tb;

  import mus_model_pkg::*;
  import mus_bench_pkg::*;

  localparam int PAIRS_PER_SUBBAND = 2;
  localparam int PAIRS             = 8 * PAIRS_PER_SUBBAND;
  localparam int FILLERS           = 2;

  `include "mus_harness.svh"

  mus_model    model;
  mus_result_t pass_results [8];
  bit          seen [8];
  int          results_seen;
  bit          collecting;

  int          originals [PAIRS];
  int          copies    [PAIRS];
  int          pair_subband [PAIRS];

  // the bench's own sequence (xorshift32), independent of the simulator's
  bit [31:0] state = 32'h2545_F491;

  function automatic int draw(int low, int high);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return low + int'(state % 32'(high - low + 1));
  endfunction

  // the multiples: 2, 3, 4 and 1 + j, as (real, imaginary)
  int factors [4][2] = '{'{2, 0}, '{3, 0}, '{4, 0}, '{1, 1}};

  // A member signature whose elements keep its multiple by factor f within
  // 8 bits, with an amplitude from a quarter of that limit to all of it.
  function automatic bit [255:0] make_base(int f);
    int limit;
    int span;
    bit [255:0] sig;

    limit = 127 / (factors[f][0] + factors[f][1]);
    span = (limit * draw(1, 4)) / 4;
    if (span < 2)
      span = 2;
    return make_random_sig(span);
  endfunction

  // elements drawn from -span to span
  function automatic bit [255:0] make_random_sig(int span);
    bit [255:0] sig;

    sig = '0;
    for (int e = 0; e < 16; e++)
      sig = signatures::put_element(sig, e, draw(-span, span), draw(-span, span));
    return sig;
  endfunction

  // (a + jb)(i + jq) element by element
  function automatic bit [255:0] multiply(bit [255:0] sig, int f);
    bit [255:0] product;
    int i;
    int q;

    product = '0;
    for (int e = 0; e < 16; e++) begin
      i = int'($signed(sig[16 * e +: 8]));
      q = int'($signed(sig[16 * e + 8 +: 8]));
      product = signatures::put_element(product, e, factors[f][0] * i - factors[f][1] * q,
                                        factors[f][0] * q + factors[f][1] * i);
    end
    return product;
  endfunction

  // n from the logarithms of a parallel pair, P = Nc Nm
  function automatic int pair_n(int norm_a, int norm_b);
    return mus_model::log2q(64'(norm_a)) + mus_model::log2q(64'(norm_b))
         - mus_model::log2q(64'(longint'(norm_a) * longint'(norm_b)));
  endfunction

  // results are taken at every rising edge at which res_valid and res_ready
  // are both high
  always @(posedge clk) begin
    if (collecting && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (seen[res_subband])
        fail($sformatf("a second result for subband %0d", res_subband));
      seen[res_subband] = 1'b1;
      pass_results[res_subband].layer_valid = res_layer_valid;
      for (int l = 0; l < 8; l++) begin
        pass_results[res_subband].user[l] = res_user[7 * l +: 7];
        pass_results[res_subband].metric[l] = res_metric[12 * l +: 12];
      end
      results_seen++;
    end
  end

  task automatic write_user(int user, int subband, int rate, bit [255:0] sig);
    csi_write(7'(user), 3'(subband), 16'(rate), sig);
    model.csi_write(user, subband, 16'(rate), sig);
  endtask

  bit [255:0]  base_sig;
  bit [255:0]  multiple_sig;
  int          factor;
  int          tries;
  int          user;
  int          waited;
  int          larger_first;
  mus_result_t expected;
  int          mismatches;
  int          copies_picked;

  initial begin
    model = new();

    // both resets for 24 cycles, from a quarter cycle in
    #(PERIOD / 4);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    #(PERIOD / 4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    clk_step();

    // two parallel pairs and two random users in each subband; the first
    // user of a pair has the higher rate, so it is picked first
    user = 0;
    for (int p = 0; p < PAIRS; p++) begin
      factor = p % 4;
      larger_first = (p / 4) % 2;
      tries = 0;
      do begin
        base_sig = make_base(factor);
        multiple_sig = multiply(base_sig, factor);
        tries++;
      end while ((signatures::norm(base_sig) < 1024
                  || pair_n(signatures::norm(base_sig), signatures::norm(multiple_sig)) != 1)
                 && tries < 10000);
      if (tries == 10000)
        fail($sformatf("stimulus: no pair by factor %0d gives n = 1", factor));
      if (signatures::power(base_sig, multiple_sig)
          != longint'(signatures::norm(base_sig)) * longint'(signatures::norm(multiple_sig)))
        fail($sformatf("stimulus: pair %0d is not parallel", p));

      pair_subband[p] = p / PAIRS_PER_SUBBAND;
      originals[p] = user;
      copies[p] = user + 1;
      $display("pair %0d in subband %0d: users %0d and %0d, norms %0d and %0d, multiple %0d + %0dj of the %0s norm's signature",
               p, pair_subband[p], originals[p], copies[p],
               signatures::norm(larger_first ? multiple_sig : base_sig),
               signatures::norm(larger_first ? base_sig : multiple_sig),
               factors[factor][0], factors[factor][1], larger_first ? "second" : "first");
      write_user(originals[p], pair_subband[p], 40000 - 4000 * (p % PAIRS_PER_SUBBAND),
                 larger_first ? multiple_sig : base_sig);
      write_user(copies[p], pair_subband[p], 38000 - 4000 * (p % PAIRS_PER_SUBBAND),
                 larger_first ? base_sig : multiple_sig);
      user += 2;

      if (p % PAIRS_PER_SUBBAND == PAIRS_PER_SUBBAND - 1)
        for (int k = 0; k < FILLERS; k++) begin
          write_user(user, pair_subband[p], 2000 - 300 * k, make_random_sig(60));
          user++;
        end
    end

    // one pass over the eight subbands
    repeat (20) clk_step();
    collecting = 1'b1;
    axi_write(CTRL, 32'h1);
    waited = 0;
    while (results_seen < 8 && waited < 40000) begin
      clk_step();
      waited++;
    end
    if (results_seen < 8)
      fail($sformatf("%0d of 8 results in %0d cycles after START", results_seen, waited));

    for (int s = 0; s < 8; s++) begin
      if (!seen[s])
        continue;
      expected = model.schedule(s);
      if (!results::same(expected, pass_results[s])) begin
        fail($sformatf("subband %0d differs from the model:%s", s, results::difference(expected, pass_results[s])));
        mismatches++;
      end
    end
    for (int p = 0; p < PAIRS; p++)
      if (seen[pair_subband[p]] && results::picked(pass_results[pair_subband[p]], originals[p])
          && results::picked(pass_results[pair_subband[p]], copies[p])) begin
        fail($sformatf("parallel: users %0d and %0d of pair %0d were both picked in subband %0d",
                       originals[p], copies[p], p, pair_subband[p]));
        copies_picked++;
      end

    $display("%0d parallel pairs of unequal norms over 8 subbands: %0d errors, %0d results unlike the model's, %0d copies picked beside their originals",
             PAIRS, failures, mismatches, copies_picked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    #(PERIOD * 60000);
    $display("BENCH FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
