module bank_metric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        setup_start,
  input  logic        setup_read,
  input  logic        entry_valid,
  input  logic [15:0] read_rate,
  input  logic [27:0] read_average,

  input  logic        dr_valid,
  input  logic [4:0]  dr_user,
  input  logic [11:0] dr_step,
  input  logic        dr_exclude,
  input  logic        dr_last,

  input  logic        pick,
  input  logic [4:0]  pick_user,
  input  logic [11:0] min_metric,
  input  logic [31:0] mask,

  output logic        mt_valid,
  output logic        mt_hit,
  output logic [4:0]  mt_user,
  output logic [11:0] mt_metric,
  output logic        mt_last
);

  logic [11:0]        rate_log;
  logic               rate_zero;
  logic [11:0]        average_log;
  logic [1:0]         setup_stage_q;
  logic [1:0]         valid_stage_q;
  logic               setup_slot;
  logic [4:0]         setup_user;
  logic [11:0]        base_new;

  logic [31:0]        eligible;
  logic [31:0]        picked;
  logic [31:0]        excluded;
  logic [11:0]        derate_read;
  logic [11:0]        base_read;

  logic               select_valid_q;
  logic [4:0]         select_user_q;
  logic signed [11:0] select_step_q;
  logic               select_exclude_q;
  logic               select_last_q;
  logic signed [11:0] select_derate_q;
  logic               select_active_q;
  logic signed [12:0] derate_sum;
  logic [11:0]        derate_new;
  logic               update;

  logic               update_valid_q;
  logic               update_write_q;
  logic [4:0]         update_user_q;
  logic               update_last_q;
  logic signed [11:0] update_base_q;
  logic signed [11:0] update_derate_q;
  logic               update_active_q;
  logic signed [12:0] metric_sum;
  logic [11:0]        metric_new;

  logic               slot_valid_q;
  logic               slot_setup_q;
  logic [4:0]         slot_user_q;
  logic               slot_last_q;
  logic [11:0]        slot_metric_q;
  logic               slot_active_q;
  logic               slot_hit;

  // base metric
  mus_log2 #(
    .WIDTH (16)
  ) u_log_rate (
    .clk   (clk),
    .value (read_rate),
    .log   (rate_log),
    .zero  (rate_zero)
  );

  mus_log2 #(
    .WIDTH (28)
  ) u_log_average (
    .clk   (clk),
    .value (read_average),
    .log   (average_log),
    .zero  ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_stage_q <= '0;
    end else begin
      setup_stage_q <= {setup_stage_q[0], setup_read};
    end
  end

  always_ff @(posedge clk) begin
    valid_stage_q <= {valid_stage_q[0], entry_valid};
  end

  assign setup_slot = setup_stage_q[1];

  // L(rate) - L(average) + 256 lies within -1536 to 1280, so it needs no
  // saturation and wraps correctly in 12 bits.
  assign base_new = rate_zero ? 12'h800 : rate_log - average_log + 12'd256;

  always_ff @(posedge clk) begin
    if (setup_start) begin
      setup_user <= '0;
    end else if (setup_slot) begin
      setup_user <= setup_user + 5'd1;
    end
  end

  // candidate select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= dr_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_user_q    <= dr_user;
    select_step_q    <= dr_step;
    select_exclude_q <= dr_exclude;
    select_last_q    <= dr_last;
    select_derate_q  <= derate_read;
    select_active_q  <= eligible[dr_user] & !picked[dr_user] & !excluded[dr_user];
  end

  // derate with floor
  assign derate_sum = 13'(select_derate_q) + 13'(select_step_q);
  assign derate_new = (derate_sum < -13'sd2048) ? 12'h800 : derate_sum[11:0];
  assign update     = select_valid_q & select_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      update_write_q <= 1'b0;
    end else begin
      update_valid_q <= select_valid_q;
      update_write_q <= update;
    end
  end

  always_ff @(posedge clk) begin
    update_user_q   <= select_user_q;
    update_last_q   <= select_last_q;
    update_base_q   <= base_read;
    update_derate_q <= derate_new;
    update_active_q <= select_active_q & !select_exclude_q;
  end

  // A user gets one step per layer, so its derate is written back long
  // before it is read again and the pipeline needs no bypass.
  bank_user_state u_user_state (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (setup_slot | update_write_q),
    .write_user   (setup_slot ? setup_user : update_user_q),
    .write_base   (setup_slot ? base_new : update_base_q),
    .write_derate (setup_slot ? 12'd0 : update_derate_q),
    .derate_user  (dr_user),
    .derate       (derate_read),
    .base_user    (select_user_q),
    .base         (base_read)
  );

  // metric slot
  assign metric_sum = 13'(update_base_q) + 13'(update_derate_q);

  always_comb begin
    if (metric_sum > 13'sd2047) begin
      metric_new = 12'h7FF;
    end else if (metric_sum < -13'sd2048) begin
      metric_new = 12'h800;
    end else begin
      metric_new = metric_sum[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= setup_slot | update_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    slot_setup_q <= setup_slot;
    if (setup_slot) begin
      slot_user_q   <= setup_user;
      slot_last_q   <= (setup_user == 5'd31);
      slot_metric_q <= base_new;
      slot_active_q <= valid_stage_q[1] & !mask[setup_user];
    end else begin
      slot_user_q   <= update_user_q;
      slot_last_q   <= update_last_q;
      slot_metric_q <= metric_new;
      slot_active_q <= update_active_q;
    end
  end

  assign slot_hit = slot_valid_q & slot_active_q
                  & ($signed(slot_metric_q) >= $signed(min_metric));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_valid <= 1'b0;
    end else begin
      mt_valid <= slot_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mt_hit    <= slot_hit;
    mt_user   <= slot_valid_q ? slot_user_q : '0;
    mt_metric <= slot_hit ? slot_metric_q : '0;
    mt_last   <= slot_valid_q & slot_last_q;
  end

  // Per-user flags are not reset, because every setup clears them before a
  // layer reads them.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 32; u++) begin
      if (setup_slot & (setup_user == 5'(u))) begin
        picked[u]   <= 1'b0;
        excluded[u] <= 1'b0;
      end
      if (update & select_exclude_q & (select_user_q == 5'(u))) begin
        excluded[u] <= 1'b1;
      end
      if (pick & (pick_user == 5'(u))) begin
        picked[u] <= 1'b1;
      end
      if (slot_valid_q & slot_setup_q & (slot_user_q == 5'(u))) begin
        eligible[u] <= slot_hit;
      end
    end
  end

endmodule
