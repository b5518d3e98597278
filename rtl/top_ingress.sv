module top_ingress (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rst_core_n,
  input  logic         scan_en,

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

  input  logic [27:0]  avg_init,
  input  logic [3:0]   pf_shift,

  input  logic         ingress_close,
  input  logic         hold_active,
  input  logic [2:0]   hold_subband,
  output logic         ingress_empty,

  output logic [3:0]   bank_wr_valid,
  output logic [3:0]   bank_fb_valid,
  output logic [4:0]   write_user,
  output logic [2:0]   write_subband,
  output logic [15:0]  write_rate,
  output logic [255:0] write_sig,
  output logic [3:0][27:0] bank_parameter,
  input  logic [3:0]   bank_wr_done,
  input  logic [3:0]   bank_fb_done
);

  localparam int DEPTH = 4;

  logic                    ready_q;
  logic                    ready_seen_q;
  logic                    csi_valid_q;
  logic                    fb_valid_q;
  logic                    port_clk;
  logic [6:0]              csi_user_q;
  logic [2:0]              csi_subband_q;
  logic [15:0]             csi_rate_q;
  logic [255:0]            csi_sig_q;
  logic [6:0]              fb_user_q;
  logic [2:0]              fb_subband_q;
  logic [23:0]             fb_rate_q;
  logic [27:0]             csi_parameter_q;
  logic [3:0]              fb_parameter_q;
  logic                    csi_take;
  logic                    fb_take;

  logic [1:0]              write_ptr_q;
  logic [1:0]              read_ptr_q;
  logic [2:0]              count_q;
  logic [DEPTH-1:0]        entry_csi_load;
  logic [DEPTH-1:0]        entry_fb_load;
  logic [DEPTH-1:0]        entry_feedback;
  logic [DEPTH-1:0][6:0]   entry_user;
  logic [DEPTH-1:0][2:0]   entry_subband;
  logic [DEPTH-1:0][15:0]  entry_rate;
  logic [DEPTH-1:0][255:0] entry_sig;
  logic [DEPTH-1:0][27:0]  entry_parameter;

  logic                    head_feedback;
  logic [6:0]              head_user;
  logic [2:0]              head_subband;
  logic [1:0]              head_bank;
  logic                    head_held;
  logic                    pop;
  logic                    station_clk;
  logic [3:0]              bank_busy_q;

  logic [1:0]              push_count;
  logic [1:0]              arrivals;
  logic [3:0]              occupancy;
  logic                    ready_next;

  // port registers
  mus_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    csi_valid_q <= csi_valid;
    fb_valid_q  <= fb_valid;
  end

  always_ff @(posedge port_clk) begin
    csi_user_q    <= csi_user;
    csi_subband_q <= csi_subband;
    csi_rate_q    <= csi_rate;
    csi_sig_q     <= csi_sig;
    fb_user_q     <= fb_user;
    fb_subband_q  <= fb_subband;
    fb_rate_q     <= fb_rate;
    csi_parameter_q <= avg_init;
    fb_parameter_q  <= pf_shift;
  end

  assign csi_take = csi_valid_q & ready_seen_q;
  assign fb_take  = fb_valid_q & ready_seen_q;

  // queue entries, CSI first when both arrive
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_csi_load[i] = csi_take & (write_ptr_q == 2'(i));
      entry_fb_load[i]  = fb_take & (write_ptr_q + 2'(csi_take) == 2'(i));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic         feedback_q;
    logic [6:0]   user_q;
    logic [2:0]   subband_q;
    logic [15:0]  rate_q;
    logic [255:0] sig_q;
    logic [27:0]  parameter_q;

    mus_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_csi_load[i] | entry_fb_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // a feedback word keeps its rate in the low signature bits
    always_ff @(posedge entry_clk) begin
      feedback_q     <= entry_fb_load[i];
      user_q         <= entry_fb_load[i] ? fb_user_q : csi_user_q;
      subband_q      <= entry_fb_load[i] ? fb_subband_q : csi_subband_q;
      rate_q         <= csi_rate_q;
      sig_q[255:24]  <= csi_sig_q[255:24];
      sig_q[23:0]    <= entry_fb_load[i] ? fb_rate_q : csi_sig_q[23:0];
      parameter_q    <= entry_fb_load[i] ? 28'(fb_parameter_q) : csi_parameter_q;
    end

    assign entry_feedback[i] = feedback_q;
    assign entry_user[i]     = user_q;
    assign entry_subband[i]  = subband_q;
    assign entry_rate[i]     = rate_q;
    assign entry_sig[i]      = sig_q;
    assign entry_parameter[i] = parameter_q;
  end

  // queue head
  assign head_feedback = entry_feedback[read_ptr_q];
  assign head_user     = entry_user[read_ptr_q];
  assign head_subband  = entry_subband[read_ptr_q];
  assign head_bank     = head_user[6:5];
  assign head_held     = hold_active & (head_subband == hold_subband);
  assign pop           = (count_q != 3'd0) & ~bank_busy_q[head_bank] & ~head_held;

  // write station
  mus_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    write_user    <= head_user[4:0];
    write_subband <= head_subband;
    write_rate    <= entry_rate[read_ptr_q];
    write_sig     <= entry_sig[read_ptr_q];
  end

  // Each write carries the AVG_INIT or PF_SHIFT that was in force when it
  // was accepted, and its bank sees that value until the write is done,
  // since a pass may end and unfreeze the configuration meanwhile.
  for (genvar b = 0; b < 4; b++) begin : g_bank_parameter
    logic parameter_clk;

    mus_clock_gate u_parameter_gate (
      .clk         (clk),
      .enable      (pop & (head_bank == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (parameter_clk)
    );

    always_ff @(posedge parameter_clk) begin
      bank_parameter[b] <= entry_parameter[read_ptr_q];
    end
  end

  // Ready stays high only while the queue has room for the words already
  // taken, those arriving at this edge and two more at the next.
  assign push_count = 2'(csi_take) + 2'(fb_take);
  assign arrivals   = 2'(csi_valid & ready_q) + 2'(fb_valid & ready_q);
  assign occupancy  = 4'(count_q) + 4'(push_count) - 4'(pop);
  assign ready_next = ~ingress_close & (occupancy + 4'(arrivals) <= 4'd2);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ready_q       <= 1'b0;
      ready_seen_q  <= 1'b0;
      write_ptr_q   <= 2'd0;
      read_ptr_q    <= 2'd0;
      count_q       <= 3'd0;
      bank_wr_valid <= 4'd0;
      bank_fb_valid <= 4'd0;
      bank_busy_q   <= 4'd0;
    end else begin
      ready_q      <= ready_next;
      ready_seen_q <= ready_q;
      write_ptr_q  <= write_ptr_q + push_count;
      read_ptr_q   <= read_ptr_q + 2'(pop);
      count_q      <= count_q + 3'(push_count) - 3'(pop);
      for (int b = 0; b < 4; b++) begin
        bank_wr_valid[b] <= pop & ~head_feedback & (head_bank == 2'(b));
        bank_fb_valid[b] <= pop & head_feedback & (head_bank == 2'(b));
        bank_busy_q[b]   <= (bank_busy_q[b] & ~(bank_wr_done[b] | bank_fb_done[b]))
                          | (pop & (head_bank == 2'(b)));
      end
    end
  end

  assign ingress_empty = (count_q == 3'd0) & ~csi_take & ~fb_take & (bank_busy_q == 4'd0);

  // port outputs
  assign csi_ready = ready_q & rst_sync_n & rst_core_n;
  assign fb_ready  = ready_q & rst_sync_n & rst_core_n;

endmodule
