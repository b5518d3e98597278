module mus_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mus_model_pkg::*;
  import mus_bench_pkg::*;

  localparam int RACE_CYCLES   = 16;
  localparam int STATUS_LAG    = 12;
  localparam int CONFIG_SETTLE = 32;
  localparam int START_GUARD   = 12;
  localparam int ERROR_LIMIT   = 20;

  // The first write after the resets gives base metric L(65535) - L(0x100) + 256 = 768.
  localparam int FIRST_RATE     = 65535;
  localparam int FIRST_FEEDBACK = 4096;

  // dut ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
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
  logic         res_ready = 1'b0;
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

  mus_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .axi_clk_out     (axi_clk_out),
    .csi_valid       (csi_valid),
    .csi_ready       (csi_ready),
    .csi_user        (csi_user),
    .csi_subband     (csi_subband),
    .csi_rate        (csi_rate),
    .csi_sig         (csi_sig),
    .fb_valid        (fb_valid),
    .fb_ready        (fb_ready),
    .fb_user         (fb_user),
    .fb_subband      (fb_subband),
    .fb_rate         (fb_rate),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_subband     (res_subband),
    .res_layer_valid (res_layer_valid),
    .res_user        (res_user),
    .res_metric      (res_metric),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run control
  string  test_name = "workload";
  int     seed = 1;
  real    period = 1.0;
  longint cycle = 0;
  longint cycle_limit = 100000;
  int     errors = 0;
  bit     trace_on = 1'b0;
  longint trace_until = 0;

  mus_model model = new();

  // sampling
  port_sample_t sample = '{default: 0};
  port_sample_t previous = '{default: 0};
  realtime      sample_time = 0;
  longint       axi_edges = 0;
  bit           csi_fire = 1'b0;
  bit           fb_fire = 1'b0;
  bit           res_fire = 1'b0;
  bit           aw_fire = 1'b0;
  bit           w_fire = 1'b0;
  bit           b_fire = 1'b0;
  bit           ar_fire = 1'b0;
  bit           r_fire = 1'b0;

  // reset tracking
  realtime core_assert_time = 0;
  realtime core_release_time = 0;
  bit      core_reset_seen = 1'b0;
  int      core_release_edges = 0;
  bit      axi_releasing = 1'b0;
  int      axi_release_edges = 0;

  // ports that must take a waiting access at their first ready after a release
  bit      watch_csi = 1'b0;
  bit      watch_fb = 1'b0;
  bit      watch_aw = 1'b0;
  bit      watch_ar = 1'b0;

  // registers and the core's copy
  config_t    register_config = reset_config();
  config_t    core_config = reset_config();
  config_t    pass_config = reset_config();
  longint     quiet_until = 0;

  // pass and results
  bit          pass_active = 1'b0;
  longint      pass_start_cycle = 0;
  longint      pass_end_cycle = -1000;
  longint      last_pass_cycles = 0;
  int          next_subband = 0;
  mus_result_t expected [$];
  longint      race_until = 0;
  longint      ready_low_cycle = -1;
  int          passes_started = 0;
  int          passes_done = 0;
  int          passes_cancelled = 0;
  int          starts_ignored = 0;
  int          starts_in_reset = 0;
  int          results_accepted = 0;
  bit          require_full_layers = 1'b0;
  mus_result_t pass_results [8];

  // START against the acceptance of the subband 7 result
  bit          end_race = 1'b0;
  int          end_race_offset = 0;
  longint      end_race_start = -1;
  string       stray_start = "";

  // status seen by software
  typedef struct {
    longint    cycle;
    bit [31:0] status;
    bit [31:0] count;
  } status_entry_t;

  bit            core_busy = 1'b0;
  bit            core_done = 1'b0;
  bit [15:0]     pass_count = '0;
  status_entry_t status_log [$];

  // write ports
  csi_item_t csi_queue [$];
  fb_item_t  fb_queue [$];
  bit        csi_hold = 1'b0;
  bit        fb_hold = 1'b0;
  int        csi_idle_percent = 0;
  int        fb_idle_percent = 0;
  longint    csi_accepted = 0;
  longint    fb_accepted = 0;
  longint    csi_cycle = 0;
  longint    fb_cycle = 0;
  longint    same_cycle_pairs = 0;

  // result port
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;

  int res_mode = READY_ALWAYS;
  int res_ready_percent = 50;
  int hold_from_subband = 8;

  // axi master
  axi_command_t axi_write_queue [$];
  axi_command_t axi_read_queue [$];
  axi_command_t axi_write_command = '{default: 0};
  axi_command_t axi_read_command = '{default: 0};
  int           axi_write_state = 0;
  int           axi_read_state = 0;
  int           axi_idle_percent = 0;
  bit           axi_split = 1'b0;
  bit           axi_random_ready = 1'b0;
  bit           axi_bready_hold = 1'b0;
  int           axi_tag = 0;
  int           axi_state [int];
  bit           axi_accepted [int];
  bit [31:0]    axi_data [int];

  // axi monitor
  bit        write_outstanding = 1'b0;
  bit        read_outstanding = 1'b0;
  bit [7:0]  read_address = '0;
  longint    read_cycle = 0;
  bit        read_check = 1'b0;
  int        read_tag = 0;
  bit [31:0] read_allowed [$];

  // background traffic
  bit  traffic_on = 1'b0;
  int  traffic_csi_percent = 10;
  int  traffic_fb_percent = 40;
  int  traffic_users [$];
  int  traffic_subbands [$];
  bit  traffic_wide = 1'b1;
  int  traffic_rate_low = 200;
  int  traffic_rate_high = 4000;
  int  traffic_fb_high = 3000;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s cycle %0d (%0t): %s", test_name, cycle, $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic int pick(int values [$]);
    return values[$urandom_range(values.size() - 1)];
  endfunction

  function automatic bit [7:0] pick_address(bit [7:0] addresses [$]);
    return addresses[$urandom_range(addresses.size() - 1)];
  endfunction

  function automatic bit [255:0] random_bits256();
    bit [255:0] value;

    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // clock, sampling and checking

  // Every port is sampled just before the rising edge and checked shortly after
  // it, once axi_clk_out shows whether the edge was an axi_clk edge too, so that
  // no check depends on the order of events at the edge. Resets are asserted
  // at least 5% of a period away from the edge, after the check.
  task automatic clock_loop();
    forever begin
      #(period / 2.0);
      take_sample();
      clk = 1'b1;
      #(period * 0.02);
      sample.axi_edge = !sample.axi_clk && axi_clk_out;
      on_edge();
      #(period * 0.48);
      drive();
      clk = 1'b0;
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: test still running after %0d cycles", cycle));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  endtask

  function automatic void take_sample();
    sample_time = $realtime;
    sample.rst_n = rst_n;
    sample.axi_rst_n = axi_rst_n;
    sample.csi_valid = csi_valid;
    sample.csi_ready = csi_ready;
    sample.csi_user = csi_user;
    sample.csi_subband = csi_subband;
    sample.csi_rate = csi_rate;
    sample.csi_sig = csi_sig;
    sample.fb_valid = fb_valid;
    sample.fb_ready = fb_ready;
    sample.fb_user = fb_user;
    sample.fb_subband = fb_subband;
    sample.fb_rate = fb_rate;
    sample.res_valid = res_valid;
    sample.res_ready = res_ready;
    sample.res_subband = res_subband;
    sample.res_layer_valid = res_layer_valid;
    sample.res_user = res_user;
    sample.res_metric = res_metric;
    sample.awaddr = s_axi_awaddr;
    sample.awvalid = s_axi_awvalid;
    sample.awready = s_axi_awready;
    sample.wdata = s_axi_wdata;
    sample.wstrb = s_axi_wstrb;
    sample.wvalid = s_axi_wvalid;
    sample.wready = s_axi_wready;
    sample.bresp = s_axi_bresp;
    sample.bvalid = s_axi_bvalid;
    sample.bready = s_axi_bready;
    sample.araddr = s_axi_araddr;
    sample.arvalid = s_axi_arvalid;
    sample.arready = s_axi_arready;
    sample.rdata = s_axi_rdata;
    sample.rresp = s_axi_rresp;
    sample.rvalid = s_axi_rvalid;
    sample.rready = s_axi_rready;
    sample.axi_clk = axi_clk_out;
    sample.axi_edge = 1'b0;
    sample.scan_en = scan_en;
    sample.test_mode = test_mode;
    sample.scan_out = scan_out;
  endfunction

  function automatic void on_edge();
    cycle++;
    if (sample.axi_edge)
      axi_edges++;

    csi_fire = sample.csi_valid && sample.csi_ready;
    fb_fire = sample.fb_valid && sample.fb_ready;
    res_fire = sample.res_valid && sample.res_ready;
    aw_fire = sample.axi_edge && sample.awvalid && sample.awready;
    w_fire = sample.axi_edge && sample.wvalid && sample.wready;
    b_fire = sample.axi_edge && sample.bvalid && sample.bready;
    ar_fire = sample.axi_edge && sample.arvalid && sample.arready;
    r_fire = sample.axi_edge && sample.rvalid && sample.rready;

    check_reset_ports();
    check_test_ports();
    check_protocol();
    check_first_access();
    if (trace_on && (sample.axi_edge || !sample.rst_n || !sample.axi_rst_n) && cycle < trace_until)
      $display("TRACE %0d rst %b%b axe %b aw %b%b w %b%b b %b%b ar %b%b r %b%b csi %b%b res %b%b", cycle, sample.rst_n, sample.axi_rst_n,
               sample.axi_edge, sample.awvalid, sample.awready, sample.wvalid, sample.wready, sample.bvalid, sample.bready,
               sample.arvalid, sample.arready, sample.rvalid, sample.rready, sample.csi_valid, sample.csi_ready, sample.res_valid, sample.res_ready);

    // writes first, so that an edge's writes count for a start at that edge
    if (csi_fire)
      accept_csi();
    if (fb_fire)
      accept_fb();
    if (csi_fire && fb_fire && sample.csi_user == sample.fb_user && sample.csi_subband == sample.fb_subband)
      same_cycle_pairs++;

    // the result before the AXI write, so that a START at the edge that ends
    // the pass starts the next one
    if (sample.res_valid && !pass_active)
      stray_result();
    if (res_fire && pass_active)
      accept_result();

    if (b_fire)
      accept_write_response();
    if (r_fire)
      accept_read_data();
    if (aw_fire || w_fire)
      accept_write();
    if (ar_fire)
      accept_read_address();

    if (cycle == ready_low_cycle && (sample.csi_ready || sample.fb_ready))
      fail("csi_ready or fb_ready is high in the cycle after a result was accepted");

    previous = sample;
  endfunction

  function automatic void check_reset_ports();
    if (!sample.rst_n || core_release_edges > 0) begin
      if (sample.csi_ready || sample.fb_ready || sample.res_valid)
        fail($sformatf("core reset: csi_ready %b fb_ready %b res_valid %b, all must be low",
                       sample.csi_ready, sample.fb_ready, sample.res_valid));
      if (sample.rst_n)
        core_release_edges--;
    end

    // a core reset keeps the AXI write channels closed
    if (core_reset_seen && sample_time >= core_assert_time + 4.0 * period
        && (!sample.rst_n || sample_time <= core_release_time + 8.0 * period)) begin
      if (sample.awready || sample.wready)
        fail($sformatf("core reset: s_axi_awready %b s_axi_wready %b, both must be low",
                       sample.awready, sample.wready));
    end

    if (!sample.axi_rst_n || axi_releasing) begin
      if (sample.awready || sample.wready || sample.bvalid || sample.arready || sample.rvalid)
        fail($sformatf("AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b, all must be low",
                       sample.awready, sample.wready, sample.bvalid, sample.arready, sample.rvalid));
      if (sample.axi_rst_n && sample.axi_edge) begin
        axi_release_edges++;
        if (axi_release_edges >= 3)
          axi_releasing = 1'b0;
      end
    end
  endfunction

  // test ports in functional use
  function automatic void check_test_ports();
    if (sample.scan_en || sample.test_mode)
      fail($sformatf("stimulus: scan_en %b test_mode %b, both must be low in functional use",
                     sample.scan_en, sample.test_mode));
  endfunction

  function automatic void check_first_access();
    if (watch_csi && sample.csi_ready) begin
      if (!sample.csi_valid)
        fail("stimulus: no CSI write waited for the first csi_ready after the reset");
      watch_csi = 1'b0;
    end
    if (watch_fb && sample.fb_ready) begin
      if (!sample.fb_valid)
        fail("stimulus: no feedback word waited for the first fb_ready after the reset");
      watch_fb = 1'b0;
    end
    if (watch_aw && sample.axi_edge && sample.awready) begin
      if (!sample.awvalid || !sample.wvalid)
        fail("stimulus: no AXI write waited for the first s_axi_awready after the reset");
      watch_aw = 1'b0;
    end
    if (watch_ar && sample.axi_edge && sample.arready) begin
      if (!sample.arvalid)
        fail("stimulus: no AXI read waited for the first s_axi_arready after the reset");
      watch_ar = 1'b0;
    end
  endfunction

  function automatic void check_protocol();
    if (previous.res_valid && !previous.res_ready && sample.rst_n) begin
      if (!sample.res_valid)
        fail("res_valid fell before the result was accepted");
      else if (sample.res_subband != previous.res_subband || sample.res_layer_valid != previous.res_layer_valid
               || sample.res_user != previous.res_user || sample.res_metric != previous.res_metric)
        fail("result payload changed while res_valid waited for res_ready");
    end

    if (previous.bvalid && !(previous.axi_edge && previous.bready) && sample.axi_rst_n) begin
      if (!sample.bvalid)
        fail("s_axi_bvalid fell before the response was accepted");
      else if (sample.bresp != previous.bresp)
        fail("s_axi_bresp changed while s_axi_bvalid waited");
    end

    if (previous.rvalid && !(previous.axi_edge && previous.rready) && sample.axi_rst_n) begin
      if (!sample.rvalid)
        fail("s_axi_rvalid fell before the read data was accepted");
      else if (sample.rdata != previous.rdata || sample.rresp != previous.rresp)
        fail("read data changed while s_axi_rvalid waited");
    end

    if (sample.axi_edge && sample.bvalid && !write_outstanding)
      fail("s_axi_bvalid with no write outstanding");
    if (sample.axi_edge && sample.rvalid && !read_outstanding)
      fail("s_axi_rvalid with no read outstanding");
  endfunction

  // scoreboard

  function automatic void accept_csi();
    if (cycle < quiet_until)
      fail("stimulus: CSI accepted while the core copy of the configuration settles");
    if (trace_on)
      $display("TRACE %0d CSI user %0d subband %0d pass %b next %0d avg_init %0h quiet %0d", cycle, sample.csi_user,
               sample.csi_subband, pass_active, next_subband, core_config.avg_init, quiet_until);
    model.csi_write(sample.csi_user, sample.csi_subband, sample.csi_rate, sample.csi_sig);
    csi_accepted++;
    csi_cycle = cycle;
    race_write(sample.csi_subband);
  endfunction

  function automatic void accept_fb();
    if (cycle < quiet_until)
      fail("stimulus: feedback accepted while the core copy of the configuration settles");
    model.fb_write(sample.fb_user, sample.fb_subband, sample.fb_rate);
    fb_accepted++;
    fb_cycle = cycle;
    race_write(sample.fb_subband);
  endfunction

  // a write in the window after START may or may not reach subband 0
  function automatic void race_write(bit [2:0] subband);
    if (pass_active && next_subband == 0 && cycle <= race_until && subband == 0)
      expected.push_back(model.schedule(0));
  endfunction

  // A pass that a START should not have started is reported once and then
  // followed like any other, so that the rest of the run still checks.
  function automatic void stray_result();
    if (stray_start == "") begin
      fail("res_valid is high while no pass runs");
      return;
    end
    fail(stray_start);
    stray_start = "";
    begin_pass();
  endfunction

  function automatic void accept_result();
    mus_result_t actual;
    bit          match;

    actual = results::from_port(sample);
    results_accepted++;
    if (sample.res_subband != 3'(next_subband))
      fail($sformatf("result for subband %0d, expected subband %0d", sample.res_subband, next_subband));

    match = 1'b0;
    foreach (expected[i])
      if (results::same(expected[i], actual))
        match = 1'b1;
    if (!match) begin
      fail($sformatf("subband %0d result differs from the model:%s", next_subband,
                     results::difference(expected[0], actual)));
      $display("  expected %s", results::text(expected[0]));
      for (int i = 1; i < expected.size(); i++)
        $display("  or       %s", results::text(expected[i]));
      $display("  got      %s", results::text(actual));
    end
    if (results::repeated(actual))
      fail($sformatf("subband %0d result holds one user in two layers: %s", next_subband, results::text(actual)));
    if (require_full_layers && expected[0].layer_valid != 8'hFF)
      fail($sformatf("stimulus: subband %0d does not fill 8 layers", next_subband));
    pass_results[next_subband] = actual;

    if (next_subband == 7) begin
      end_pass();
    end else begin
      next_subband++;
      expected.delete();
      expected.push_back(model.schedule(next_subband));
      ready_low_cycle = cycle + 1;
    end
  endfunction

  function automatic void begin_pass();
    if (trace_on)
      $display("TRACE %0d pass start", cycle);
    pass_active = 1'b1;
    pass_start_cycle = cycle;
    next_subband = 0;
    pass_config = register_config;
    core_config = pass_config;
    apply_config(core_config);
    expected.delete();
    expected.push_back(model.schedule(0));
    race_until = cycle + RACE_CYCLES;
    passes_started++;
    core_busy = 1'b1;
    core_done = 1'b0;
    log_status();
  endfunction

  function automatic void end_pass();
    if (trace_on)
      $display("TRACE %0d pass end", cycle);
    pass_active = 1'b0;
    pass_end_cycle = cycle;
    last_pass_cycles = cycle - pass_start_cycle;
    passes_done++;
    core_busy = 1'b0;
    core_done = 1'b1;
    pass_count++;
    log_status();
    follow_registers();
  endfunction

  function automatic void apply_config(config_t value);
    model.set_config(value.min_metric, value.pf_shift, value.avg_init, value.mask);
  endfunction

  // the core copy follows the registers while no pass runs
  function automatic void follow_registers();
    if (pass_active)
      return;
    if (register_config.avg_init != core_config.avg_init || register_config.pf_shift != core_config.pf_shift)
      quiet_until = cycle + CONFIG_SETTLE;
    core_config = register_config;
    apply_config(core_config);
  endfunction

  function automatic void log_status();
    status_entry_t entry;

    entry.cycle = cycle;
    entry.status = {30'd0, core_done, core_busy};
    entry.count = {16'd0, pass_count};
    status_log.push_back(entry);
    while (status_log.size() > 2 && status_log[1].cycle < cycle - 2000)
      void'(status_log.pop_front());
  endfunction

  // axi monitor

  function automatic bit [31:0] register_value(bit [7:0] address);
    case (address[7:2])
      6'h02: return {20'd0, register_config.min_metric};
      6'h03: return {28'd0, register_config.pf_shift};
      6'h04: return {4'd0, register_config.avg_init};
      6'h06: return ID_VALUE;
      6'h08: return register_config.mask[31:0];
      6'h09: return register_config.mask[63:32];
      6'h0A: return register_config.mask[95:64];
      6'h0B: return register_config.mask[127:96];
      default: return 32'd0;
    endcase
  endfunction

  // STATUS and PASS_COUNT cross from the core, so any value that they held
  // shortly before the read address was accepted is correct
  function automatic void status_values(bit count, longint from_cycle, ref bit [31:0] values [$]);
    int first;

    first = 0;
    foreach (status_log[i])
      if (status_log[i].cycle <= from_cycle)
        first = i;
    for (int i = first; i < status_log.size(); i++)
      values.push_back(count ? status_log[i].count : status_log[i].status);
  endfunction

  function automatic void accept_write();
    bit [31:0] mask;
    bit [31:0] value;

    if (aw_fire != w_fire) begin
      fail("write address and write data were accepted in different cycles");
      return;
    end
    if (write_outstanding)
      fail("a write was accepted before the previous write response");
    if (!sample.rst_n && sample_time >= core_assert_time + 4.0 * period)
      fail("a write was accepted during the core reset");
    write_outstanding = 1'b1;
    axi_accepted[axi_write_command.tag] = 1'b1;

    for (int b = 0; b < 4; b++)
      mask[8 * b +: 8] = {8{sample.wstrb[b]}};
    value = (register_value(sample.awaddr) & ~mask) | (sample.wdata & mask);
    case (sample.awaddr[7:2])
      6'h00: if (sample.wstrb[0] && sample.wdata[0]) begin
        end_race_start = cycle;
        start_request();
      end
      6'h02: register_config.min_metric = value[11:0];
      6'h03: register_config.pf_shift = value[3:0];
      6'h04: register_config.avg_init = value[27:0];
      6'h08: register_config.mask[31:0] = value;
      6'h09: register_config.mask[63:32] = value;
      6'h0A: register_config.mask[95:64] = value;
      6'h0B: register_config.mask[127:96] = value;
      default: ;
    endcase
    if (read_outstanding && read_address[7:2] == sample.awaddr[7:2])
      read_allowed.push_back(register_value(read_address));
    follow_registers();
  endfunction

  function automatic void start_request();
    if (!sample.rst_n) begin
      starts_in_reset++;
      return;
    end
    if (pass_active) begin
      starts_ignored++;
      return;
    end
    if (cycle - pass_end_cycle < START_GUARD && !end_race)
      fail("stimulus: START too close to the end of the previous pass");
    begin_pass();
  endfunction

  function automatic void accept_write_response();
    if (!write_outstanding)
      return;
    if (sample.bresp != 2'd0)
      fail($sformatf("write response %0d, expected OKAY", sample.bresp));
    write_outstanding = 1'b0;
    axi_state[axi_write_command.tag] = 1;
  endfunction

  function automatic void accept_read_address();
    if (read_outstanding && !r_fire)
      fail("a read address was accepted before the previous read data");
    read_outstanding = 1'b1;
    axi_accepted[axi_read_command.tag] = 1'b1;
    read_address = sample.araddr;
    read_cycle = cycle;
    read_check = axi_read_command.check;
    read_tag = axi_read_command.tag;
    read_allowed.delete();
    read_allowed.push_back(register_value(sample.araddr));
  endfunction

  function automatic void accept_read_data();
    bit match;

    if (!read_outstanding)
      return;
    read_outstanding = 1'b0;
    if (sample.rresp != 2'd0)
      fail($sformatf("read response %0d, expected OKAY", sample.rresp));
    if (read_address[7:2] == STATUS[7:2] || read_address[7:2] == PASS_COUNT[7:2]) begin
      read_allowed.delete();
      status_values(read_address[7:2] == PASS_COUNT[7:2], read_cycle - STATUS_LAG, read_allowed);
    end
    match = 1'b0;
    foreach (read_allowed[i])
      if (read_allowed[i] == sample.rdata)
        match = 1'b1;
    if (read_check && !match)
      fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", read_address, sample.rdata,
                     read_allowed[read_allowed.size() - 1]));
    axi_data[read_tag] = sample.rdata;
    axi_state[read_tag] = 1;
  endfunction

  // drivers, at the falling edge

  function automatic void drive();
    drive_csi();
    drive_fb();
    drive_result_ready();
    drive_axi_write();
    drive_axi_read();
    drive_end_race();
  endfunction

  function automatic void drive_csi();
    csi_item_t item;

    if (csi_fire)
      csi_valid = 1'b0;
    if (csi_valid)
      return;
    if (!csi_hold && csi_queue.size() > 0 && cycle >= quiet_until && $urandom_range(99) >= csi_idle_percent) begin
      item = csi_queue.pop_front();
      csi_user = item.user;
      csi_subband = item.subband;
      csi_rate = item.rate;
      csi_sig = item.sig;
      csi_valid = 1'b1;
    end else begin
      csi_user = 7'($urandom);
      csi_subband = 3'($urandom);
      csi_rate = 16'($urandom);
      csi_sig = random_bits256();
    end
  endfunction

  function automatic void drive_fb();
    fb_item_t item;

    if (fb_fire)
      fb_valid = 1'b0;
    if (fb_valid)
      return;
    if (!fb_hold && fb_queue.size() > 0 && cycle >= quiet_until && $urandom_range(99) >= fb_idle_percent) begin
      item = fb_queue.pop_front();
      fb_user = item.user;
      fb_subband = item.subband;
      fb_rate = item.rate;
      fb_valid = 1'b1;
    end else begin
      fb_user = 7'($urandom);
      fb_subband = 3'($urandom);
      fb_rate = 24'($urandom);
    end
  endfunction

  function automatic void drive_result_ready();
    if (pass_active && next_subband >= hold_from_subband)
      res_ready = 1'b0;
    else if (res_mode == READY_RANDOM)
      res_ready = $urandom_range(99) < res_ready_percent;
    else
      res_ready = res_mode == READY_ALWAYS;
  endfunction

  // The subband 7 result waits until the edge that lies end_race_offset edges
  // after the START write. Before the write is accepted, its edge is the next
  // axi_clk edge once valid and ready are both high.
  function automatic void drive_end_race();
    longint start_edge;

    if (!end_race || !pass_active || next_subband != 7)
      return;
    if (end_race_start >= 0) begin
      res_ready = cycle + 1 >= end_race_start + end_race_offset;
    end else if (axi_write_state == 1 && s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
      start_edge = axi_clk_out ? cycle + 2 : cycle + 1;
      res_ready = cycle + 1 == start_edge + end_race_offset;
    end else begin
      res_ready = 1'b0;
    end
  endfunction

  function automatic void drive_axi_write();
    case (axi_write_state)
      0: begin
        if (axi_rst_n && axi_write_queue.size() > 0 && $urandom_range(99) >= axi_idle_percent) begin
          axi_write_command = axi_write_queue.pop_front();
          s_axi_awaddr = axi_write_command.address;
          s_axi_wdata = axi_write_command.data;
          s_axi_wstrb = axi_write_command.strobe;
          s_axi_awvalid = axi_split ? 1'($urandom) : 1'b1;
          s_axi_wvalid = axi_split ? 1'($urandom) : 1'b1;
          axi_write_state = 1;
        end else begin
          s_axi_awaddr = 8'($urandom);
          s_axi_wdata = $urandom;
          s_axi_wstrb = 4'($urandom);
        end
      end
      1: begin
        if (aw_fire || w_fire) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          axi_write_state = 2;
        end else begin
          if (!s_axi_awvalid && $urandom_range(1) == 1)
            s_axi_awvalid = 1'b1;
          if (!s_axi_wvalid && $urandom_range(1) == 1)
            s_axi_wvalid = 1'b1;
        end
      end
      default: begin
        if (b_fire)
          axi_write_state = 0;
      end
    endcase
    s_axi_bready = axi_bready_hold ? 1'b0 : axi_random_ready ? 1'($urandom) : 1'b1;
  endfunction

  function automatic void drive_axi_read();
    case (axi_read_state)
      0: begin
        if (axi_rst_n && axi_read_queue.size() > 0 && $urandom_range(99) >= axi_idle_percent) begin
          axi_read_command = axi_read_queue.pop_front();
          s_axi_araddr = axi_read_command.address;
          s_axi_arvalid = 1'b1;
          axi_read_state = 1;
        end else begin
          s_axi_araddr = 8'($urandom);
        end
      end
      1: begin
        if (ar_fire) begin
          s_axi_arvalid = 1'b0;
          axi_read_state = 2;
        end
      end
      default: begin
        if (r_fire)
          axi_read_state = 0;
      end
    endcase
    s_axi_rready = axi_random_ready ? 1'($urandom) : 1'b1;
  endfunction

  // An AXI reset ends every transfer in flight. The master drops its valids at
  // the assertion, as a master in the same reset domain would.
  function automatic void axi_abort();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (axi_write_state != 0)
      axi_state[axi_write_command.tag] = 2;
    if (axi_read_state != 0)
      axi_state[axi_read_command.tag] = 2;
    axi_write_state = 0;
    axi_read_state = 0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
  endfunction

  // stimulus

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void send_csi(int user, int subband, int rate, bit [255:0] sig);
    csi_item_t item;

    item.user = 7'(user);
    item.subband = 3'(subband);
    item.rate = 16'(rate);
    item.sig = sig;
    csi_queue.push_back(item);
  endfunction

  function automatic void send_fb(int user, int subband, int rate);
    fb_item_t item;

    item.user = 7'(user);
    item.subband = 3'(subband);
    item.rate = 24'(rate);
    fb_queue.push_back(item);
  endfunction

  task automatic drain_writes(int limit = 40000);
    longint deadline;

    deadline = cycle + limit;
    while (csi_queue.size() > 0 || csi_valid || fb_queue.size() > 0 || fb_valid) begin
      if (cycle > deadline) begin
        fail("CSI or feedback writes not accepted in time");
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic pause_traffic();
    traffic_on = 1'b0;
    drain_writes();
  endtask

  function automatic int axi_post(bit write, bit [7:0] address, bit [31:0] data, bit [3:0] strobe, bit check);
    axi_command_t command;

    axi_tag++;
    command.write = write;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.check = check;
    command.tag = axi_tag;
    axi_state[axi_tag] = 0;
    axi_accepted[axi_tag] = 1'b0;
    if (write)
      axi_write_queue.push_back(command);
    else
      axi_read_queue.push_back(command);
    return axi_tag;
  endfunction

  task automatic axi_wait(int tag, int limit = 2000);
    longint deadline;

    deadline = cycle + limit;
    while (axi_state[tag] == 0) begin
      if (cycle > deadline) begin
        fail($sformatf("AXI transfer %0d not completed in time", tag));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic axi_wait_accept(int tag, int limit = 2000);
    longint deadline;

    deadline = cycle + limit;
    while (!axi_accepted[tag] && axi_state[tag] == 0) begin
      if (cycle > deadline) begin
        fail($sformatf("AXI write %0d not accepted in time", tag));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic axi_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_wait(axi_post(1'b1, address, data, strobe, 1'b1));
  endtask

  task automatic axi_read(bit [7:0] address, output bit [31:0] data, input bit check = 1'b1);
    int tag;

    tag = axi_post(1'b0, address, '0, '0, check);
    axi_wait(tag);
    data = axi_data.exists(tag) ? axi_data[tag] : '0;
  endtask

  task automatic axi_expect(bit [7:0] address, bit [31:0] value);
    bit [31:0] data;

    axi_read(address, data);
    if (data != value)
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, value));
  endtask

  task automatic start_pass();
    int count_before;

    while (cycle - pass_end_cycle < START_GUARD)
      @(negedge clk);
    count_before = passes_started;
    axi_write(CTRL, 32'd1);
    if (passes_started != count_before + 1)
      fail("START did not start a pass");
  endtask

  task automatic wait_pass(int limit = 40000);
    longint deadline;

    deadline = cycle + limit;
    while (pass_active) begin
      if (cycle > deadline) begin
        fail($sformatf("pass not finished after %0d cycles, at subband %0d", limit, next_subband));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic run_pass(int limit = 40000);
    start_pass();
    wait_pass(limit);
  endtask

  task automatic wait_subband(int subband, int limit = 40000);
    longint deadline;

    deadline = cycle + limit;
    while (pass_active && next_subband < subband) begin
      if (cycle > deadline) begin
        fail($sformatf("subband %0d not reached in time", subband));
        return;
      end
      @(negedge clk);
    end
  endtask

  // no result may appear for a while; the monitor flags any res_valid
  task automatic expect_idle(int count);
    int count_before;

    count_before = results_accepted;
    cycles(count);
    if (results_accepted != count_before)
      fail("a result was accepted while no pass was expected");
  endtask

  // resets

  // a random point of the clock period after a falling edge, away from the
  // rising edge, with clk low for half 0 and high for half 1
  function automatic real random_phase(int half = -1);
    real fraction;

    fraction = 0.05 + 0.4 * real'($urandom_range(1000)) / 1000.0;
    if (half == 1 || (half < 0 && $urandom_range(1) == 1))
      fraction = fraction + 0.5;
    return fraction * period;
  endfunction

  function automatic void check_core_ports_low(string when);
    if (csi_ready || fb_ready || res_valid)
      fail($sformatf("core reset %s: csi_ready %b fb_ready %b res_valid %b", when, csi_ready, fb_ready, res_valid));
  endfunction

  function automatic void check_axi_ports_low(string when);
    if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
      fail($sformatf("AXI reset %s: an AXI valid or ready output is high", when));
  endfunction

  function automatic void core_reset_asserted();
    model.core_reset();
    if (pass_active) begin
      pass_active = 1'b0;
      passes_cancelled++;
    end
    expected.delete();
    core_busy = 1'b0;
    core_done = 1'b0;
    pass_count = '0;
    log_status();
    core_assert_time = $realtime;
    core_release_time = 1.0e12;
    core_reset_seen = 1'b1;
    core_release_edges = 0;
    follow_registers();
    apply_config(core_config);
  endfunction

  // the port registers stay in reset for the two synchronizer stages
  function automatic void core_reset_released();
    core_release_time = $realtime;
    core_release_edges = 3;
  endfunction

  // With the core in reset as well, the copy holds the reset values by the
  // time any write can be accepted, so no settling time is allowed for.
  function automatic void axi_reset_asserted();
    axi_abort();
    register_config = reset_config();
    if (!rst_n) begin
      core_config = register_config;
      apply_config(core_config);
    end
    follow_registers();
    axi_releasing = 1'b0;
  endfunction

  function automatic void axi_reset_released();
    axi_releasing = 1'b1;
    axi_release_edges = 0;
  endfunction

  task automatic core_reset(int length, int half = -1);
    longint edges;

    @(negedge clk);
    #(random_phase(half));
    rst_n = 1'b0;
    core_reset_asserted();
    #(period * 0.01);
    check_core_ports_low("at the assertion");
    edges = axi_edges;
    #(period * (real'(length) - 0.01));
    rst_n = 1'b1;
    core_reset_released();
    if (axi_rst_n && axi_edges - edges < length / 2 - 1)
      fail("axi_clk_out stopped during a core reset");
  endtask

  task automatic axi_reset(int length, bit aligned = 1'b0);
    longint edges;

    if (!aligned) begin
      @(negedge clk);
      #(random_phase());
    end
    axi_rst_n = 1'b0;
    axi_reset_asserted();
    #(period * 0.01);
    check_axi_ports_low("at the assertion");
    edges = axi_edges;
    #(period * (real'(length) - 0.01));
    axi_rst_n = 1'b1;
    axi_reset_released();
    if (rst_n && axi_edges - edges < length / 2 - 1)
      fail("axi_clk_out stopped during an AXI reset");
  endtask

  // order 0 releases both together, 1 rst_n first, 2 axi_rst_n first
  task automatic both_resets(int length, int order, int gap, bit check_stop, bit first_access, int half = -1);
    longint edges;
    longint stop_edges;

    @(negedge clk);
    #(random_phase(half));
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_reset_asserted();
    axi_reset_asserted();
    #(period * 0.01);
    check_core_ports_low("at the assertion");
    check_axi_ports_low("at the assertion");
    #(period * (real'(length - 8) - 0.01));
    stop_edges = axi_edges;
    #(period * 8.0);
    if (check_stop && (axi_edges != stop_edges || axi_clk_out))
      fail("axi_clk_out did not stop low while both resets were asserted");

    if (order != 2)
      release_core(first_access);
    if (order != 1)
      release_axi(first_access);
    edges = axi_edges;
    #(period * real'(gap));
    if (order != 0 && gap >= 16 && axi_edges == edges)
      fail("axi_clk_out did not restart after the first reset was released");
    if (order == 1)
      release_axi(first_access);
    if (order == 2)
      release_core(first_access);
    edges = axi_edges;
    #(period * 16.0);
    if (axi_edges == edges)
      fail("axi_clk_out did not restart after both resets were released");
  endtask

  // a CSI write or an AXI read waits at each port for its first ready
  function automatic void release_core(bit first_access);
    rst_n = 1'b1;
    core_reset_released();
    if (first_access) begin
      send_csi($urandom_range(127), $urandom_range(7), $urandom_range(4000, 400), signatures::make_random(60));
      watch_csi = 1'b1;
    end
  endfunction

  function automatic void release_axi(bit first_access);
    axi_rst_n = 1'b1;
    axi_reset_released();
    if (first_access) begin
      void'(axi_post(1'b0, pick_address('{MIN_METRIC, ID, AVG_INIT, STATUS}), '0, '0, 1'b1));
      watch_ar = 1'b1;
    end
  endfunction

  task automatic power_on();
    #(period * 0.25);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_reset_asserted();
    axi_reset_asserted();
    #(period * 0.01);
    check_core_ports_low("at power-on");
    check_axi_ports_low("at power-on");
    both_resets_tail();
  endtask

  // power-on from any state: both resets for 40 cycles, released together
  task automatic both_resets_tail();
    longint edges;

    cycles(32);
    edges = axi_edges;
    cycles(8);
    if (axi_edges != edges || axi_clk_out)
      fail("axi_clk_out did not stop low while both resets were asserted");
    #(random_phase());
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_reset_released();
    axi_reset_released();
    edges = axi_edges;
    cycles(16);
    if (axi_edges == edges)
      fail("axi_clk_out did not restart after both resets were released");
  endtask

  // background traffic

  function automatic csi_item_t traffic_csi();
    csi_item_t item;

    item.user = 7'(traffic_users.size() > 0 ? pick(traffic_users) : $urandom_range(127));
    item.subband = 3'(traffic_subbands.size() > 0 ? pick(traffic_subbands) : $urandom_range(7));
    item.rate = 16'(traffic_wide ? wide_rate(16) : $urandom_range(traffic_rate_high, traffic_rate_low));
    item.sig = traffic_wide ? signatures::make_any() : signatures::make_random(60);
    return item;
  endfunction

  function automatic fb_item_t traffic_fb();
    fb_item_t item;

    item.user = 7'($urandom_range(127));
    item.subband = 3'($urandom_range(7));
    if ($urandom_range(9) == 0)
      item.rate = '0;
    else
      item.rate = 24'(traffic_wide ? wide_rate(24) : $urandom_range(traffic_fb_high));
    return item;
  endfunction

  task automatic traffic_loop();
    forever begin
      @(negedge clk);
      if (traffic_on) begin
        if (csi_queue.size() < 2 && $urandom_range(99) < traffic_csi_percent)
          csi_queue.push_back(traffic_csi());
        if (fb_queue.size() < 2 && $urandom_range(99) < traffic_fb_percent)
          fb_queue.push_back(traffic_fb());
      end
    end
  endtask

  // rates spread evenly over their octaves, so that base metrics run from
  // below MIN_METRIC to above +8.0
  function automatic int wide_rate(int bits);
    int octave;

    octave = $urandom_range(bits - 1);
    return $urandom_range((2 << octave) - 1, 1 << octave);
  endfunction

  // loads users into the listed subbands, with wide rates and amplitudes unless
  // a rate range is given
  task automatic load_users(int users [$], int subbands [$], int rate_low = 0, int rate_high = 0);
    foreach (subbands[s])
      foreach (users[u])
        if (rate_high == 0)
          send_csi(users[u], subbands[s], wide_rate(16), signatures::make_any());
        else
          send_csi(users[u], subbands[s], $urandom_range(rate_high, rate_low), signatures::make_random(60));
    drain_writes();
  endtask


  // tests

  // workload: every entry valid, 8 layers in every subband, traffic through the pass
  task automatic test_workload();
    int users [$];
    int subbands [$];

    cycle_limit = 80000;
    power_on();

    // users in bank order 0, 32, 64, 96, 1, 33 and so on
    for (int u = 0; u < 128; u++)
      users.push_back(32 * (u % 4) + u / 4);
    for (int s = 0; s < 8; s++)
      subbands.push_back(s);
    load_users(users, subbands, 400, 4000);
    repeat (256)
      send_fb($urandom_range(127), $urandom_range(7), $urandom_range(3000));
    drain_writes();

    traffic_wide = 1'b0;
    traffic_csi_percent = 10;
    traffic_fb_percent = 40;
    traffic_on = 1'b1;
    require_full_layers = 1'b1;
    run_pass(30000);
    require_full_layers = 1'b0;
    pause_traffic();
    $display("FIGURE pass_cycles %0d", last_pass_cycles);
  endtask

  // core resets of minimum length in mid-traffic and in mid-pass
  task automatic test_core_reset();
    int         users [$];
    int         tag;
    int         read_tag;
    int         rounds;
    bit [255:0] sig;

    cycle_limit = 40000;
    users = '{3, 40, 77, 110};
    power_on();
    load_users('{3, 77}, '{1});
    load_users('{40, 110}, '{6});
    traffic_users = users;
    traffic_subbands = '{1, 6};
    traffic_csi_percent = 15;
    traffic_fb_percent = 40;
    traffic_on = 1'b1;

    rounds = 6;
    for (int i = 0; i < rounds; i++) begin
      cycles($urandom_range(150, 20));
      if (i % 2 == 1) begin
        start_pass();
        cycles($urandom_range(1500, 30));
      end
      if (i == 4) begin
        tag = axi_post(1'b1, CTRL, 32'd1, 4'hF, 1'b1);
        axi_wait_accept(tag);
        cycles($urandom_range(3));
      end

      // writes and an AXI write wait for the end of the reset, a read is served during it
      fork
        core_reset(8);
        begin
          cycles(1);
          read_tag = axi_post(1'b0, pick_address('{ID, MIN_METRIC, AVG_INIT, MASK0}), '0, '0, 1'b1);
          cycles(1);
          send_csi(pick(users), pick('{1, 6}), $urandom_range(4000, 400), signatures::make_random(60));
          send_fb(pick(users), pick('{1, 6}), $urandom_range(3000));
          cycles(4);
          tag = axi_post(1'b1, MASK0 + 8'(4 * $urandom_range(3)), $urandom, 4'hF, 1'b1);
        end
      join
      watch_csi = 1'b1;
      watch_fb = 1'b1;
      watch_aw = 1'b1;
      if (!axi_accepted[read_tag])
        fail("a register read was not accepted during the core reset");
      axi_wait(read_tag);
      axi_wait(tag);
    end

    // a pass after the resets
    cycles(20);
    run_pass();

    // a core reset in mid-pass ends it, and the valid bits are cleared
    pause_traffic();
    start_pass();
    wait_subband($urandom_range(5, 1));
    cycles($urandom_range(400));
    core_reset(8);
    expect_idle(1500);
    axi_expect(STATUS, 32'd0);
    axi_expect(PASS_COUNT, 32'd0);
    axi_write(MASK0, 32'd0);
    axi_write(MASK1, 32'd0);
    axi_write(MASK2, 32'd0);
    axi_write(MASK3, 32'd0);
    send_csi(77, 2, 2000, signatures::make_random(60));
    send_csi(40, 5, 2000, signatures::make_random(60));
    drain_writes();
    run_pass();
    for (int s = 0; s < 8; s++)
      if (pass_results[s].layer_valid != ((s == 2 || s == 5) ? 8'h01 : 8'h00))
        fail($sformatf("after the core reset subband %0d shows layers %b", s, pass_results[s].layer_valid));

    // the core copy of AVG_INIT and PF_SHIFT survives a core reset alone
    sig = signatures::make_random(60);
    for (int half = 0; half < 2; half++)
      first_write_after_core_reset(half, sig);
  endtask

  // one AXI reset for each stage of a transfer and each clk cycle after it
  task automatic axi_reset_stage(int stage, int offset);
    int        tag;
    bit [31:0] data;
    bit        started;

    case (stage)
      0: begin
        tag = axi_post(1'b1, MASK2, $urandom, 4'hF, 1'b1);
        axi_wait_accept(tag);
      end
      1: begin
        axi_bready_hold = 1'b1;
        tag = axi_post(1'b1, MASK1, $urandom, 4'hF, 1'b1);
        axi_wait_accept(tag);
        cycles(2);
      end
      2: begin
        tag = axi_post(1'b0, MIN_METRIC, '0, '0, 1'b1);
        axi_wait_accept(tag);
      end
      3: begin
        tag = axi_post(1'b1, CTRL, 32'd1, 4'hF, 1'b1);
        axi_wait_accept(tag);
      end
      default: begin
        hold_from_subband = 7;
        start_pass();
        while (!(pass_active && next_subband == 7 && res_valid))
          @(negedge clk);
        hold_from_subband = 8;
        while (pass_active)
          @(negedge clk);
      end
    endcase
    cycles(offset);
    #(period * 0.1);
    axi_reset(16, 1'b1);
    axi_bready_hold = 1'b0;

    // the first accesses after the release
    tag = axi_post(1'b0, AVG_INIT, '0, '0, 1'b1);
    void'(axi_post(1'b1, MASK0, $urandom, 4'hF, 1'b1));
    watch_ar = 1'b1;
    watch_aw = 1'b1;
    axi_wait(tag);
    if (axi_data[tag] != {4'd0, AVG_INIT_RESET})
      fail("AVG_INIT is not at its reset value after the AXI reset");

    if (stage == 3) begin
      resolve_start(started);
      if (started)
        wait_pass();
      cycles(START_GUARD);
    end
    if (stage == 4) begin
      cycles(4);
      axi_expect(STATUS, 32'd2);
      axi_expect(PASS_COUNT, {16'd0, pass_count});
    end
    cycles(8);
  endtask

  // A START that an AXI reset meets in its crossing may be lost. The pass
  // either runs in full or never starts.
  task automatic resolve_start(output bit started);
    bit [31:0] status;

    cycles(40);
    axi_read(STATUS, status, 1'b0);
    started = status[0];
    if (!started && pass_active) begin
      $display("note: a START lost in the AXI reset at cycle %0d", cycle);
      forget_pass(status[1]);
      expect_idle(200);
    end
  endtask

  // the bench stops following a pass that the engine never started
  function automatic void forget_pass(bit done);
    pass_active = 1'b0;
    passes_cancelled++;
    expected.delete();
    core_busy = 1'b0;
    core_done = done;
    log_status();
    follow_registers();
  endfunction

  task automatic test_axi_reset();
    int stages;
    int offsets;
    int tag;
    bit started;

    cycle_limit = 60000;
    power_on();
    load_users('{5, 38}, '{0});
    load_users('{71}, '{4});
    traffic_users = '{5, 38, 71};
    traffic_subbands = '{0, 4};
    traffic_csi_percent = 10;
    traffic_fb_percent = 30;
    traffic_on = 1'b1;

    stages = 5;
    offsets = 4;
    for (int stage = 0; stage < stages; stage++)
      for (int offset = 0; offset < offsets; offset++)
        axi_reset_stage(stage, offset);

    // an AXI reset in mid-pass leaves the pass its latched configuration
    pause_traffic();
    axi_write(MIN_METRIC, 32'hF00);
    axi_write(MASK1, 32'h40);
    axi_write(AVG_INIT, 32'h200);
    axi_write(PF_SHIFT, 32'd3);
    cycles(CONFIG_SETTLE);
    send_csi(12, 0, 1000, signatures::make_random(60));
    drain_writes();
    hold_from_subband = 7;
    start_pass();
    traffic_users = '{5, 38, 71, 12, 45, 100};
    traffic_on = 1'b1;
    wait_subband(2);
    axi_reset(16);
    cycles(12);
    axi_expect(MIN_METRIC, {20'd0, MIN_METRIC_RESET});
    axi_expect(PF_SHIFT, {28'd0, PF_SHIFT_RESET});
    axi_expect(AVG_INIT, {4'd0, AVG_INIT_RESET});
    axi_expect(MASK1, 32'd0);
    wait_subband(7);
    while (pass_active && !res_valid)
      @(negedge clk);
    pause_traffic();
    hold_from_subband = 8;
    wait_pass();
    cycles(CONFIG_SETTLE);

    // the next pass takes the reset values
    traffic_on = 1'b1;
    run_pass();
    pause_traffic();

    // An AXI reset within 2 cycles after START: a pass that starts keeps the
    // configuration written before the START, for its picks and for the
    // feedback it takes.
    send_csi(14, 1, 3000, signatures::make_random(60));
    send_csi(47, 1, 1500, signatures::make_random(60));
    send_csi(15, 7, 2000, signatures::make_random(60));
    send_csi(48, 7, 1800, signatures::make_random(60));
    drain_writes();
    for (int offset = 0; offset < 3; offset++) begin
      axi_write(MIN_METRIC, 32'h0C0);
      axi_write(MASK0, 32'h4000);
      axi_write(PF_SHIFT, 32'd0);
      cycles(CONFIG_SETTLE);
      tag = axi_post(1'b1, CTRL, 32'd1, 4'hF, 1'b1);
      axi_wait_accept(tag);
      #(period * (0.1 + 0.6 * real'(offset)));
      axi_reset(16, 1'b1);
      resolve_start(started);
      if (started) begin
        send_fb(15, 7, (offset % 2 == 0) ? 20000 : 500);
        wait_pass();
      end
      cycles(START_GUARD);
    end
  endtask

  // Power-up with both resets at their minimum length, axi_rst_n released
  // together with rst_n or gap cycles after it. The first CSI write waits
  // through the reset.
  task automatic power_on_first_write(int gap, int half, bit [255:0] sig);
    #(period * 0.25);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_reset_asserted();
    axi_reset_asserted();
    send_csi(0, 0, FIRST_RATE, sig);
    watch_csi = 1'b1;
    cycles(16);
    #(random_phase(half));
    rst_n = 1'b1;
    core_reset_released();
    #(period * real'(gap));
    axi_rst_n = 1'b1;
    axi_reset_released();
  endtask

  // Both resets after every register was written away from its reset value.
  // The first CSI write, and with feedback a feedback word to the same entry,
  // wait through the reset for the first ready cycle. Both edges of the resets
  // fall in the given half of the clk period.
  task automatic first_write_after_resets(int gap, bit feedback, int half, bit [255:0] sig);
    mus_model reference;
    string    when;

    axi_write(AVG_INIT, $urandom_range(28'hFFFFFF, 28'h400));
    axi_write(PF_SHIFT, pick('{0, 2, 4, 10}));
    axi_write(MIN_METRIC, 32'h7FF);
    axi_write(MASK0, 32'h1 | $urandom);
    axi_write(MASK3, $urandom);
    cycles(CONFIG_SETTLE);

    fork
      both_resets(16, (gap == 0) ? 0 : 1, gap, 1'b0, 1'b0, half);
      begin
        cycles(2);
        send_csi(0, 0, FIRST_RATE, sig);
        watch_csi = 1'b1;
        if (feedback) begin
          send_fb(0, 0, FIRST_FEEDBACK);
          watch_fb = 1'b1;
        end
      end
    join
    drain_writes();
    if (feedback && fb_cycle < csi_cycle)
      fail("stimulus: the first feedback word after the resets was accepted ahead of the CSI write");
    axi_expect(AVG_INIT, {4'd0, AVG_INIT_RESET});
    axi_expect(PF_SHIFT, {28'd0, PF_SHIFT_RESET});
    axi_expect(MIN_METRIC, {20'd0, MIN_METRIC_RESET});
    axi_expect(MASK0, 32'd0);
    axi_expect(MASK3, 32'd0);

    run_pass();
    reference = new();
    reference.csi_write(0, 0, 16'(FIRST_RATE), sig);
    if (feedback)
      reference.fb_write(0, 0, 24'(FIRST_FEEDBACK));
    when = $sformatf("both resets released with clk %s, axi_rst_n %0d cycles after rst_n", clock_level(half), gap);
    if (feedback)
      when = {when, ", with feedback in the first ready cycle"};
    check_first_entry(when, mus_model::base_metric(16'(FIRST_RATE), reference.average(0, 0)));
  endtask

  function automatic string clock_level(int half);
    if (half == 1)
      return "high";
    return "low";
  endfunction

  // user 0 alone in subband 0, with the average of the first writes
  function automatic void check_first_entry(string when, int metric);
    if (!pass_results[0].layer_valid[0])
      fail($sformatf("%s: subband 0 has no layer, expected user 0 with metric %0d", when, metric));
    else if (pass_results[0].user[0] != 7'd0 || $signed(pass_results[0].metric[0]) != metric)
      fail($sformatf("%s: subband 0 layer 0 is user %0d with metric %0d, expected user 0 with metric %0d", when,
                     pass_results[0].user[0], $signed(pass_results[0].metric[0]), metric));
  endfunction

  // A core reset alone leaves the registers, so the first writes after it use
  // the AVG_INIT and PF_SHIFT written before it.
  task automatic first_write_after_core_reset(int half, bit [255:0] sig);
    mus_model reference;

    axi_write(AVG_INIT, $urandom_range(28'hFFFFFF, 28'h400));
    axi_write(PF_SHIFT, pick('{0, 2, 4, 10}));
    cycles(CONFIG_SETTLE);
    fork
      core_reset(8, half);
      begin
        cycles(2);
        send_csi(0, 0, FIRST_RATE, sig);
        send_fb(0, 0, FIRST_FEEDBACK);
        watch_csi = 1'b1;
        watch_fb = 1'b1;
      end
    join
    drain_writes();
    if (fb_cycle < csi_cycle)
      fail("stimulus: the first feedback word after the core reset was accepted ahead of the CSI write");

    run_pass();
    reference = new();
    reference.set_config(register_config.min_metric, register_config.pf_shift, register_config.avg_init,
                         register_config.mask);
    reference.csi_write(0, 0, 16'(FIRST_RATE), sig);
    reference.fb_write(0, 0, 24'(FIRST_FEEDBACK));
    check_first_entry($sformatf("core reset released with clk %s, AVG_INIT 0x%0h and PF_SHIFT %0d", clock_level(half),
                                register_config.avg_init, register_config.pf_shift),
                      mus_model::base_metric(16'(FIRST_RATE), reference.average(0, 0)));
  endtask

  // both resets, released together and in each order
  task automatic test_both_resets();
    int         tag;
    int         orders;
    int         gap;
    int         half;
    bit [255:0] sig;

    cycle_limit = 60000;
    sig = signatures::make_random(60);
    gap = $urandom_range(4);
    half = $urandom_range(1);
    power_on_first_write(gap, half, sig);
    drain_writes();
    run_pass();
    check_first_entry($sformatf("power-up released with clk %s, axi_rst_n %0d cycles after rst_n",
                                clock_level(half), gap),
                      mus_model::base_metric(16'(FIRST_RATE), AVG_INIT_RESET));
    load_users('{9, 42}, '{3});

    orders = 3;
    for (int order = 0; order < orders; order++)
      for (int variant = 0; variant < orders - 1; variant++) begin
        if (variant == 1) begin
          tag = axi_post(1'b1, CTRL, 32'd1, 4'hF, 1'b1);
          axi_wait_accept(tag);
          cycles($urandom_range(2));
        end
        both_resets(16, order, $urandom_range(6, 1), 1'b0, 1'b1);
        expect_idle(400);
        axi_expect(STATUS, 32'd0);
        axi_expect(PASS_COUNT, 32'd0);
        axi_expect(MIN_METRIC, {20'd0, MIN_METRIC_RESET});
      end

    // the core copy of the configuration restarts from the reset values
    for (int feedback = 0; feedback < 2; feedback++)
      for (int skew = 0; skew <= 4; skew++)
        for (int half = 0; half < 2; half++)
          first_write_after_resets(skew, feedback == 1, half, sig);

    // a long reset stops axi_clk_out, with the rst_n release far ahead
    both_resets(32, 1, 20, 1'b1, 1'b1);
    expect_idle(200);
    both_resets(32, 2, 20, 1'b1, 1'b1);
    expect_idle(200);

    // START after the resets
    load_users('{9, 42}, '{3});
    run_pass();
  endtask

  // START written while only rst_n is asserted
  task automatic test_start_in_reset();
    int tag;
    int count_before;
    int rounds;

    cycle_limit = 40000;
    power_on();
    load_users('{17, 50}, '{2});

    // held through the reset, accepted after it, so it starts a pass
    count_before = passes_started;
    fork
      core_reset(8);
      begin
        cycles(6);
        tag = axi_post(1'b1, CTRL, 32'd1, 4'hF, 1'b1);
        send_csi(17, 2, 3000, signatures::make_random(60));
        send_csi(50, 2, 1500, signatures::make_random(60));
      end
    join
    axi_wait(tag);
    if (passes_started != count_before + 1)
      fail("a START held through the core reset did not start a pass after it");
    wait_pass();
    cycles(START_GUARD);

    // offered around the assertion, so it is taken before, in or after the reset
    rounds = 4;
    for (int i = 0; i < rounds; i++) begin
      count_before = passes_started;
      tag = axi_post(1'b1, CTRL, 32'd1, 4'hF, 1'b1);
      cycles(i);
      core_reset(8);
      send_csi(17, 2, 3000, signatures::make_random(60));
      axi_wait(tag);
      if (pass_active)
        wait_pass();
      else
        expect_idle(600);
      cycles(START_GUARD);
    end

    // accepted just before the assertion, so the reset cancels it
    for (int offset = 0; offset < rounds; offset++) begin
      tag = axi_post(1'b1, CTRL, 32'd1, 4'hF, 1'b1);
      axi_wait_accept(tag);
      cycles(offset);
      core_reset(8);
      axi_wait(tag);
      expect_idle(600);
      axi_expect(STATUS, 32'd0);
    end

    // and a START after the reset
    send_csi(17, 2, 3000, signatures::make_random(60));
    send_csi(50, 2, 1500, signatures::make_random(60));
    drain_writes();
    run_pass();
  endtask

  // random valid on the inputs, random ready on the outputs
  task automatic test_backpressure();
    int  users [$];
    bit  polling;

    cycle_limit = 60000;
    power_on();
    csi_idle_percent = 40;
    fb_idle_percent = 40;
    res_mode = READY_RANDOM;
    res_ready_percent = 30;
    axi_split = 1'b1;
    axi_random_ready = 1'b1;
    axi_idle_percent = 40;

    for (int i = 0; i < 6; i++)
      users.push_back($urandom_range(127));
    load_users(users, '{0, 3, 7});
    traffic_users = users;
    traffic_subbands = '{0, 3, 7};
    traffic_csi_percent = 20;
    traffic_fb_percent = 50;
    traffic_on = 1'b1;

    polling = 1'b1;
    fork
      begin
        bit [31:0] data;
        while (polling) begin
          axi_read(pick_address('{STATUS, PASS_COUNT, MIN_METRIC, ID, MASK2}), data);
          cycles($urandom_range(30));
        end
      end
    join_none

    run_pass();
    axi_write(MASK0 + 8'(4 * $urandom_range(3)), $urandom);
    axi_write(MIN_METRIC, 32'hF80);
    run_pass();
    polling = 1'b0;
    pause_traffic();
    cycles(200);
  endtask

  // corner cases, checked against the model and on their own
  task automatic test_corners();
    bit [255:0] pair_member;
    bit [255:0] pair_candidate;
    int         pair_elements [16][2];
    int         tie_users [$];
    int         order [$];
    int         layers;

    cycle_limit = 60000;
    power_on();

    // subband 0 empty, feedback to it and to an entry of subband 1 before any CSI
    send_fb(70, 0, 900);
    repeat (3)
      send_fb(70, 1, 500);
    send_csi(37, 1, 1500, signatures::make_random(60));

    // subband 2: seven eligible users, two masked, one with rate 0, one with a high average
    tie_users = '{1, 33, 65, 97, 2, 34, 66};
    foreach (tie_users[i])
      send_csi(tie_users[i], 2, $urandom_range(3000, 500), signatures::make_random(60));
    send_csi(98, 2, 4000, signatures::make_random(60));
    send_csi(3, 2, 4000, signatures::make_random(60));
    send_csi(35, 2, 0, signatures::make_random(60));
    send_csi(67, 2, 100, signatures::make_random(60));
    repeat (40)
      send_fb(67, 2, 200000);

    // subband 3: a duplicate whose exclusion the arithmetic reaches (norm 6400)
    send_csi(10, 3, 3000, signatures::make_uniform(20, 0));
    send_csi(75, 3, 3000, signatures::make_uniform(20, 0));
    send_csi(11, 3, 500, signatures::make_random(60));
    send_csi(76, 3, 500, signatures::make_random(60));

    // subband 4: norms 5760 and an inner product of 5516, rho^2 0.917
    pair_elements = '{'{20, 12}, '{16, 12}, '{23, 3}, '{13, 7}, '{18, 4}, '{14, 10}, '{12, 5}, '{19, 4},
                      '{18, 9}, '{12, 0}, '{14, 9}, '{12, 4}, '{23, 5}, '{20, 11}, '{21, 6}, '{12, 14}};
    pair_member = signatures::make_uniform(18, 6);
    pair_candidate = signatures::make_pairs(pair_elements);
    if (signatures::norm(pair_member) != 5760 || signatures::norm(pair_candidate) != 5760)
      fail("stimulus: pair norms are not 5760");
    send_csi(20, 4, 4000, pair_member);
    send_csi(90, 4, 3500, pair_candidate);
    send_csi(21, 4, 150, signatures::make_random(60));
    send_csi(55, 4, 150, signatures::make_random(60));

    // subband 5: equal metrics and orthogonal signatures, so every layer is a tie
    tie_users = '{100, 4, 68, 36, 99, 33, 65, 1};
    foreach (tie_users[i])
      send_csi(tie_users[i], 5, 1000, signatures::make_single(i, 30, 10));

    // subband 6: zero-rate feedback takes the average to its floor
    send_csi(50, 6, 800, signatures::make_random(60));
    send_csi(51, 6, 800, signatures::make_random(60));
    repeat (300)
      send_fb(50, 6, 0);

    // subband 7: zero signatures, which no member ever excludes, one in each bank
    send_csi(9, 7, 65535, '0);
    send_csi(41, 7, 60000, '0);
    send_csi(73, 7, 55000, '0);
    send_csi(105, 7, 50000, '0);
    load_users('{8, 40, 72}, '{7}, 400, 4000);
    drain_writes();
    axi_write(MASK0, 32'h8);
    axi_write(MASK3, 32'h4);
    run_pass();

    if (pass_results[0].layer_valid != 8'h00)
      fail("corner: subband 0 has no valid entry and must give no layer");
    if (pass_results[1].layer_valid != 8'h01 || pass_results[1].user[0] != 7'd37)
      fail("corner: subband 1 must give user 37 alone; feedback before CSI leaves user 70 invalid");
    if (results::layers(pass_results[2]) != 7)
      fail($sformatf("corner: subband 2 has 7 eligible users and gave %0d layers", results::layers(pass_results[2])));
    order = '{98, 3, 35, 67};
    foreach (order[i])
      if (results::picked(pass_results[2], order[i]))
        fail($sformatf("corner: user %0d in subband 2 is masked or below MIN_METRIC and was picked", order[i]));
    if (results::picked(pass_results[3], 10) && results::picked(pass_results[3], 75))
      fail("corner: users 10 and 75 share a signature and were both picked");
    if (pass_results[4].user[0] != 7'd20 || pass_results[4].user[1] != 7'd90 || !pass_results[4].layer_valid[1])
      fail("corner: the candidate with rho^2 0.917 must be derated and picked at layer 1, not excluded");
    order = '{1, 4, 33, 36, 65, 68, 99, 100};
    layers = order.size();
    for (int l = 0; l < layers; l++)
      if (!pass_results[5].layer_valid[l] || pass_results[5].user[l] != 7'(order[l]))
        fail($sformatf("corner: tie at layer %0d of subband 5 must go to user %0d", l, order[l]));
    if (pass_results[6].user[0] != 7'd50)
      fail("corner: user 50 with its average at the floor must come first in subband 6");
    order = '{9, 41, 73, 105};
    foreach (order[i])
      if (pass_results[7].user[i] != 7'(order[i]))
        fail($sformatf("corner: user %0d with a zero signature must be picked at layer %0d of subband 7", order[i], i));
    if (results::layers(pass_results[7]) != 7)
      fail("corner: subband 7 has seven users, each to be picked once");

    // grants after the zero-rate run, a higher MIN_METRIC and no masks
    repeat (40)
      send_fb(50, 6, 100);
    drain_writes();
    axi_write(MIN_METRIC, 32'h000);
    axi_write(MASK0, 32'h0);
    run_pass();
    if (pass_results[6].user[0] != 7'd51 || !pass_results[6].layer_valid[1])
      fail("corner: after the grants user 50's average must have left the floor, so user 51 comes first in subband 6");
    for (int s = 0; s < layers; s++)
      for (int l = 0; l < layers; l++)
        if (pass_results[s].layer_valid[l] && $signed(pass_results[s].metric[l]) < 0)
          fail($sformatf("corner: subband %0d layer %0d picked below MIN_METRIC 0", s, l));

    // MIN_METRIC 5.0 leaves user 51 alone in subband 6
    axi_write(MIN_METRIC, 32'h140);
    run_pass();
    if (results::layers(pass_results[6]) != 1)
      fail("corner: MIN_METRIC 5.0 must leave one user in subband 6");
  endtask

  // duplicated signatures under two user numbers: the duplicate is never picked
  task automatic test_duplicates();
    bit [255:0] alternating;
    bit [255:0] large_sig;
    bit [255:0] near;
    bit [255:0] near_copy;
    int         large_norms [5];
    int         large_members [5];
    int         large_copies [5];
    int         near_elements [16][2];
    longint     near_power;

    cycle_limit = 30000;
    power_on();

    // norm 8704, where L(N^2) - 2 L(N) is -1
    alternating = '0;
    for (int e = 0; e < 16; e++)
      alternating = signatures::put_element(alternating, e, (e % 2 == 0) ? 20 : -20, (e % 2 == 0) ? 12 : -12);
    send_csi(20, 1, 4000, signatures::make_uniform(20, 12));
    send_csi(84, 1, 3500, signatures::make_uniform(20, 12));
    send_csi(45, 1, 80, alternating);

    // norm 6400, where it is 0
    send_csi(30, 2, 4000, signatures::make_uniform(20, 0));
    send_csi(94, 2, 3500, signatures::make_uniform(20, 0));
    send_csi(61, 2, 80, signatures::make_random(60));

    // the same signature turned by 90 degrees, and doubled
    send_csi(25, 3, 4000, signatures::make_uniform(20, 12));
    send_csi(89, 3, 3500, signatures::make_uniform(-12, 20));
    send_csi(26, 4, 4000, signatures::make_uniform(10, 6));
    send_csi(58, 4, 3500, signatures::make_uniform(20, 12));
    send_csi(27, 4, 80, alternating);

    // large norms, where L(N^2) - 2 L(N) is -1, so that the exact test alone
    // excludes the turned copy; three pairs in subband 0 and two in subband 5
    large_norms = '{364725, 429798, 345897, 463681, 190525};
    large_members = '{0, 33, 66, 12, 45};
    large_copies = '{97, 2, 35, 109, 76};
    foreach (large_norms[i]) begin
      large_sig = signatures::make_norm(large_norms[i]);
      if (signatures::norm(large_sig) != large_norms[i]
          || mus_model::log2q(64'(signatures::power(large_sig, large_sig))) != 2 * mus_model::log2q(64'(large_norms[i])) - 1)
        fail($sformatf("stimulus: the signature of norm %0d does not give n = 1", large_norms[i]));
      send_csi(large_members[i], (i < 3) ? 0 : 5, 4000 - 200 * i, large_sig);
      send_csi(large_copies[i], (i < 3) ? 0 : 5, 3900 - 200 * i, signatures::turn(large_sig));
    end

    // nearly parallel, P below Nc Nm but L(P) = L(Nc) + L(Nm), so n = 0
    near_elements = '{'{51, -31}, '{-2, -31}, '{83, -34}, '{27, -16}, '{-85, 16}, '{52, 74}, '{-65, -43}, '{71, -15},
                      '{-60, -5}, '{38, 18}, '{39, 81}, '{-42, -13}, '{-18, 60}, '{37, 39}, '{10, 60}, '{-82, 32}};
    near = signatures::make_pairs(near_elements);
    near_elements[7][0] = 72;
    near_copy = signatures::make_pairs(near_elements);
    near_power = signatures::power(near, near_copy);
    if (near_power == longint'(signatures::norm(near)) * longint'(signatures::norm(near_copy))
        || mus_model::log2q(64'(near_power)) != mus_model::log2q(64'(signatures::norm(near)))
                                               + mus_model::log2q(64'(signatures::norm(near_copy))))
      fail("stimulus: the nearly parallel pair does not give n = 0");
    send_csi(77, 6, 4000, near);
    send_csi(44, 6, 3900, near_copy);

    // full scale in every element, so that P is 2^38
    send_csi(108, 7, 4000, signatures::make_uniform(-128, -128));
    send_csi(13, 7, 3900, signatures::make_uniform(-128, -128));
    drain_writes();
    run_pass();

    if (results::picked(pass_results[1], 20) && results::picked(pass_results[1], 84))
      fail("duplicate: users 20 and 84 share a signature of norm 8704 and were both picked");
    if (results::picked(pass_results[2], 30) && results::picked(pass_results[2], 94))
      fail("duplicate: users 30 and 94 share a signature of norm 6400 and were both picked");
    if (results::picked(pass_results[3], 25) && results::picked(pass_results[3], 89))
      fail("duplicate: user 89 holds user 25's signature turned by 90 degrees and both were picked");
    if (results::picked(pass_results[4], 26) && results::picked(pass_results[4], 58))
      fail("duplicate: user 58 holds twice user 26's signature and both were picked");
    foreach (large_norms[i])
      if (results::picked(pass_results[(i < 3) ? 0 : 5], large_members[i])
          && results::picked(pass_results[(i < 3) ? 0 : 5], large_copies[i]))
        fail($sformatf("duplicate: users %0d and %0d share a signature of norm %0d, turned, and were both picked",
                       large_members[i], large_copies[i], large_norms[i]));
    if (results::picked(pass_results[6], 77) && results::picked(pass_results[6], 44))
      fail("duplicate: users 77 and 44 give n = 0 and were both picked");
    if (results::picked(pass_results[7], 108) && results::picked(pass_results[7], 13))
      fail("duplicate: users 108 and 13 share the full-scale signature and were both picked");
  endtask

  // Zero signatures give P = 0, so no member derates or excludes them and only
  // its picked flag keeps a member from being picked again. Every user is
  // picked that way at a layer below 7 in some subband, over three passes with
  // a core reset between them to clear the valid bits.
  localparam int ZERO_GROUPS = 19;

  function automatic int zero_user(int index);
    return 32 * (index % 4) + (index % 128) / 4;
  endfunction

  task automatic load_zero_groups(int round);
    for (int s = 0; s < 8; s++)
      if (8 * round + s < ZERO_GROUPS)
        for (int l = 0; l < 8; l++)
          send_csi(zero_user(7 * (8 * round + s) + l), s, 40000 - 4000 * l, '0);
  endtask

  task automatic check_zero_groups(int round);
    int group;

    for (int s = 0; s < 8; s++) begin
      group = 8 * round + s;
      if (group < ZERO_GROUPS)
        for (int l = 0; l < 8; l++)
          if (!pass_results[s].layer_valid[l] || pass_results[s].user[l] != 7'(zero_user(7 * group + l)))
            fail($sformatf("layers: zero signatures in subband %0d must be picked by rate, user %0d at layer %0d",
                           s, zero_user(7 * group + l), l));
    end
  endtask

  // P from 2 to 13 against the member of norm 1, so every L(P) has p below 4
  task automatic load_small_products(int subband);
    int         users [7] = '{35, 67, 99, 4, 36, 68, 100};
    int         parts [7][2] = '{'{1, 1}, '{2, 0}, '{2, 1}, '{2, 2}, '{3, 0}, '{3, 1}, '{3, 2}};
    bit [255:0] sig;

    send_csi(3, subband, 60000, signatures::make_single(0, 1, 0));
    foreach (users[k]) begin
      sig = signatures::put_element(signatures::make_single(0, parts[k][0], parts[k][1]), k + 1, 1, 0);
      send_csi(users[k], subband, 50000 - 3000 * k, sig);
    end
  endtask

  // Each pair gives n = 2 and a step of -355, so the last two members reach
  // the running derate's floor of -2048.
  function automatic int floor_rate(int layer);
    return 40000 - 2000 * layer;
  endfunction

  task automatic load_floor(int subband, int users [8]);
    for (int k = 0; k < 8; k++)
      send_csi(users[k], subband, floor_rate(k), signatures::put_element(signatures::make_uniform(20, 0), k, 30, 0));
  endtask

  // picked flags, small inner products and the derate floor
  task automatic test_layers();
    int floor_users [8] = '{98, 66, 34, 97, 65, 33, 2, 1};
    int expected_metric;

    cycle_limit = 90000;
    power_on();
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        core_reset(8);
        cycles(20);
      end
      load_zero_groups(round);
      if (round == 2) begin
        load_small_products(3);
        load_floor(4, floor_users);
        axi_write(MIN_METRIC, 32'h800);
      end
      drain_writes();
      run_pass();
      check_zero_groups(round);
    end

    if (pass_results[3].layer_valid != 8'hFF || pass_results[3].user[0] != 7'd3)
      fail("layers: the small inner products must fill 8 layers after user 3");
    for (int l = 6; l < 8; l++) begin
      expected_metric = mus_model::base_metric(16'(floor_rate(l)), AVG_INIT_RESET) - 2048;
      if (pass_results[4].user[l] != 7'(floor_users[l]) || $signed(pass_results[4].metric[l]) != expected_metric)
        fail($sformatf("layers: user %0d at layer %0d must be picked with its derate at the floor, metric %0d",
                       floor_users[l], l, expected_metric));
    end
  endtask

  // A START accepted at offset edges before the edge that accepts the subband 7
  // result is ignored, and one accepted at that edge or after it starts a new
  // pass. A new pass is left running with its subband 7 result held, for the
  // next offset.
  task automatic end_race_step(int offset);
    int        done_before;
    int        started_before;
    bit [31:0] data;

    hold_from_subband = 7;
    if (!pass_active)
      start_pass();
    while (!(pass_active && next_subband == 7 && res_valid))
      @(negedge clk);

    // posted with axi_clk_out low, so that the write is first presented two
    // clk edges ahead of an axi_clk edge
    while (axi_clk_out)
      @(negedge clk);
    done_before = passes_done;
    started_before = passes_started;
    end_race_start = -1;
    end_race_offset = offset;
    end_race = 1'b1;
    void'(axi_post(1'b1, CTRL, 32'd1, 4'hF, 1'b1));
    while (passes_done == done_before || end_race_start < 0)
      @(negedge clk);
    end_race = 1'b0;
    if (pass_end_cycle - end_race_start != longint'(offset))
      fail($sformatf("stimulus: START at edge %0d and the subband 7 result at edge %0d are not %0d edges apart",
                     end_race_start, pass_end_cycle, offset));

    // A is the edge that accepts the subband 7 result
    if (offset <= 0) begin
      if (passes_started != started_before + 1)
        fail($sformatf("stimulus: START accepted at A+%0d was not taken as a new pass", -offset));
      cycles(STATUS_LAG + 4);
      axi_read(STATUS, data, 1'b0);
      if (data != 32'd1) begin
        fail($sformatf("START accepted at A+%0d: STATUS reads 0x%0h, expected BUSY alone (0x1)", -offset, data));
        forget_pass(data[1]);
        expect_idle(200);
      end
      return;
    end

    hold_from_subband = 8;
    stray_start = $sformatf("START accepted at A-%0d started a new pass", offset);
    cycles(STATUS_LAG + 4);
    axi_read(STATUS, data, 1'b0);
    if (data != 32'd2)
      fail($sformatf("START accepted at A-%0d: STATUS reads 0x%0h, expected DONE alone (0x2)", offset, data));
    axi_read(PASS_COUNT, data, 1'b0);
    if (data != {16'd0, pass_count})
      fail($sformatf("START accepted at A-%0d: PASS_COUNT reads %0d, expected %0d", offset, data, pass_count));
    expect_idle(200);
    stray_start = "";
    wait_pass();
  endtask

  // requests that meet
  task automatic test_races();
    int tag;
    int count_before;
    int attempts;
    int offsets [$];

    cycle_limit = 60000;
    power_on();

    // START at the end of a pass, on an empty engine so that passes are short
    offsets = '{0, -1, 1, 2, 3, 4};
    foreach (offsets[i])
      end_race_step(offsets[i]);

    load_users('{6, 39}, '{0});
    load_users('{72, 105, 7}, '{2});
    load_users('{40}, '{5});

    // MIN_METRIC just before START, and writes to subband 0 in the window after START
    axi_write(MIN_METRIC, 32'hF40);
    tag = axi_post(1'b1, CTRL, 32'd1, 4'hF, 1'b1);
    axi_wait_accept(tag);
    send_csi(6, 0, 20, signatures::make_random(60));
    send_fb(39, 0, 100000);
    axi_wait(tag);
    if (pass_config.min_metric != 12'hF40)
      fail("stimulus: MIN_METRIC was not latched by the pass");

    // writes to the subband being scheduled are held for the next pass
    wait_subband(2);
    cycles(100);
    send_csi(72, 2, 1, signatures::make_random(60));
    send_fb(105, 2, 100000);
    send_csi(40, 5, 3000, signatures::make_random(60));

    // START while busy is ignored
    count_before = starts_ignored;
    axi_write(CTRL, 32'd1);
    if (starts_ignored != count_before + 1)
      fail("stimulus: START during the pass was not seen as ignored");

    // register writes during the pass take effect for the next
    axi_write(MIN_METRIC, 32'hE00);
    axi_write(MASK2, 32'h100);
    axi_write(AVG_INIT, 32'h80);
    axi_write(PF_SHIFT, 32'd2);
    send_csi(120, 6, 700, signatures::make_random(60));
    send_fb(40, 5, 900);
    hold_from_subband = 7;
    wait_subband(7);
    while (pass_active && !res_valid)
      @(negedge clk);
    drain_writes();

    // writes accepted in the last cycles of the pass still use its copy
    send_csi(101, 3, 700, signatures::make_random(60));
    send_csi(102, 4, 700, signatures::make_random(60));
    send_fb(40, 5, 900);
    send_fb(101, 3, 5000);
    drain_writes();
    hold_from_subband = 8;
    wait_pass();
    expect_idle(400);
    axi_expect(STATUS, 32'd2);
    axi_expect(PASS_COUNT, {16'd0, pass_count});
    run_pass();

    // a CSI write and a feedback word to one entry in one cycle: CSI first
    attempts = 10;
    for (int attempt = 0; attempt < attempts && same_cycle_pairs == 0; attempt++) begin
      csi_hold = 1'b1;
      fb_hold = 1'b1;
      send_csi(121 + attempt, 6, 700, signatures::make_random(60));
      send_fb(121 + attempt, 6, 20000);
      cycles(2);
      csi_hold = 1'b0;
      fb_hold = 1'b0;
      drain_writes();
    end
    if (same_cycle_pairs == 0)
      fail("no edge accepted a CSI write and a feedback word to one entry together");
    run_pass();
  endtask

  // the SoC accepts results only after sending every feedback word of the slot
  task automatic test_deadlock();
    cycle_limit = 40000;
    power_on();
    load_users('{13, 46}, '{0, 1, 6});

    res_mode = READY_HOLD;
    start_pass();
    for (int s = 0; s < 8; s++)
      for (int u = 0; u < 128; u++)
        send_fb(u, s, $urandom_range(2000));
    drain_writes(30000);
    if (results_accepted != 0)
      fail("stimulus: a result was accepted before the feedback was sent");
    res_mode = READY_ALWAYS;
    wait_pass();
  endtask

  // register reset values, strobes, read-only and unmapped addresses
  task automatic test_registers();
    bit [7:0]  address;
    bit [31:0] data;
    bit [7:0]  writable [$];
    bit [3:0]  strobes [$];

    cycle_limit = 90000;
    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000};
    power_on();
    axi_split = 1'b1;
    axi_random_ready = 1'b1;
    axi_idle_percent = 30;

    writable = '{MIN_METRIC, PF_SHIFT, AVG_INIT, MASK0, MASK1, MASK2, MASK3};
    axi_expect(CTRL, 32'd0);
    axi_expect(STATUS, 32'd0);
    axi_expect(PASS_COUNT, 32'd0);
    axi_expect(ID, ID_VALUE);
    axi_expect(8'h1C, 32'd0);
    foreach (writable[i])
      axi_expect(writable[i], writable[i] == MIN_METRIC ? 32'hE00 : writable[i] == PF_SHIFT ? 32'd7
                              : writable[i] == AVG_INIT ? 32'h100 : 32'd0);
    axi_expect(8'h30, 32'd0);
    axi_expect(8'hFC, 32'd0);
    axi_expect(ID + 8'd3, ID_VALUE);

    // every writable register with random data and strobes, low address bits set
    repeat (40) begin
      address = pick_address(writable) + 8'($urandom_range(3));
      axi_write(address, $urandom, 4'($urandom));
      axi_read(pick_address(writable), data);
    end
    foreach (writable[i]) begin
      axi_write(writable[i], 32'hFFFFFFFF);
      axi_read(writable[i], data);
    end

    // each byte strobe alone, clearing and then setting its byte
    foreach (writable[i])
      foreach (strobes[b]) begin
        axi_write(writable[i], 32'h0, strobes[b]);
        axi_read(writable[i], data);
        axi_write(writable[i], 32'hFFFFFFFF, strobes[b]);
        axi_read(writable[i], data);
      end

    // read-only and unmapped addresses ignore writes
    axi_write(STATUS, 32'hFFFFFFFF);
    axi_write(PASS_COUNT, 32'hFFFFFFFF);
    axi_write(ID, 32'hFFFFFFFF);
    axi_write(8'h1C, 32'hFFFFFFFF);
    axi_write(8'h40, 32'hFFFFFFFF);
    axi_expect(STATUS, 32'd0);
    axi_expect(PASS_COUNT, 32'd0);
    axi_expect(ID, ID_VALUE);
    axi_expect(8'h1C, 32'd0);
    axi_expect(8'h40, 32'd0);

    // START needs its byte strobe and a one
    axi_write(CTRL, 32'd1, 4'b1110);
    axi_write(CTRL, 32'd0);
    axi_write(CTRL, 32'hFFFFFFFE);
    expect_idle(200);
    axi_expect(STATUS, 32'd0);
    axi_expect(CTRL, 32'd0);

    // passes count, an AXI reset keeps the count, a core reset clears it
    run_pass();
    cycles(20);
    axi_expect(STATUS, 32'd2);
    axi_expect(PASS_COUNT, 32'd1);
    run_pass();
    cycles(20);
    axi_expect(PASS_COUNT, 32'd2);
    axi_reset(16);
    cycles(8);
    axi_expect(MIN_METRIC, 32'hE00);
    axi_expect(MASK0 + 8'd12, 32'd0);
    axi_expect(PASS_COUNT, 32'd2);
    axi_expect(STATUS, 32'd2);
    axi_write(MIN_METRIC, 32'h123);
    core_reset(8);
    cycles(20);
    axi_expect(PASS_COUNT, 32'd0);
    axi_expect(STATUS, 32'd0);
    axi_expect(MIN_METRIC, 32'h123);

    axi_write(MIN_METRIC, {20'd0, MIN_METRIC_RESET});
    mask_sweep();
  endtask

  // Every mask bit decides a pick: each half of the users fills eight layers'
  // worth of subbands, under a random mask and then under its complement.
  task automatic mask_sweep();
    int        users [$];
    bit [31:0] pattern [4];

    axi_split = 1'b0;
    axi_random_ready = 1'b0;
    axi_idle_percent = 0;
    for (int half = 0; half < 2; half++) begin
      for (int s = 0; s < 8; s++) begin
        users.delete();
        for (int k = 0; k < 8; k++)
          users.push_back(64 * half + 8 * s + k);
        foreach (users[u])
          send_csi(users[u], s, $urandom_range(4000, 400), signatures::make_random(60));
      end
      drain_writes();

      for (int k = 0; k < 4; k++)
        pattern[k] = (k / 2 == half) ? $urandom : 32'hFFFFFFFF;
      for (int flip = 0; flip < 2; flip++) begin
        for (int k = 0; k < 4; k++)
          axi_write(MASK0 + 8'(4 * k), (flip == 1 && k / 2 == half) ? ~pattern[k] : pattern[k]);
        run_pass();
        for (int s = 0; s < 8; s++)
          for (int k = 0; k < 8; k++)
            if (results::picked(pass_results[s], 64 * half + 8 * s + k)
                == register_config.mask[64 * half + 8 * s + k])
              fail($sformatf("mask sweep: user %0d is %s and %s picked", 64 * half + 8 * s + k,
                             register_config.mask[64 * half + 8 * s + k] ? "masked" : "not masked",
                             register_config.mask[64 * half + 8 * s + k] ? "was" : "was not"));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    trace_on = $value$plusargs("trace=%d", trace_until);
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period);

    fork
      clock_loop();
      traffic_loop();
    join_none

    case (test_name)
      "workload":       test_workload();
      "core_reset":     test_core_reset();
      "axi_reset":      test_axi_reset();
      "both_resets":    test_both_resets();
      "start_in_reset": test_start_in_reset();
      "backpressure":   test_backpressure();
      "corners":        test_corners();
      "duplicates":     test_duplicates();
      "races":          test_races();
      "deadlock":       test_deadlock();
      "registers":      test_registers();
      "layers":         test_layers();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    finish_test();
  end

  task automatic finish_test();
    if (pass_active)
      fail("a pass is still running at the end of the test");
    cycles(8);
    $display("test %s: %0d cycles, %0d passes done, %0d cancelled, %0d results, %0d CSI, %0d feedback, %0d START ignored, %0d START in reset",
             test_name, cycle, passes_done, passes_cancelled, results_accepted, csi_accepted, fb_accepted,
             starts_ignored, starts_in_reset);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
