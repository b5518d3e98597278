module top_select (
  input  logic             clk,
  input  logic             rst_core_n,

  input  logic             round_start,
  input  logic             round_setup,

  input  logic [3:0]       mt_valid,
  input  logic [3:0]       mt_hit,
  input  logic [3:0][4:0]  mt_user,
  input  logic [3:0][11:0] mt_metric,
  input  logic [3:0]       mt_last,

  output logic             best_final,
  output logic             best_valid,
  output logic [6:0]       best_user,
  output logic [11:0]      best_metric
);

  logic [3:0]       slot_hit_q;
  logic [3:0]       slot_last_q;
  logic [3:0][4:0]  slot_user_q;
  logic [3:0][11:0] slot_metric_q;

  logic [1:0]       pair_hit_q;
  logic [1:0][6:0]  pair_user_q;
  logic [1:0][11:0] pair_metric_q;

  logic             group_hit_q;
  logic [6:0]       group_user_q;
  logic [11:0]      group_metric_q;
  logic             take_high;
  logic             better;

  logic [3:0]       last_required_q;
  logic [3:0]       last_seen_q;
  logic [3:0]       last_seen_next;
  logic             pair_final_q;
  logic             group_final_q;

  // slot registers
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slot_hit_q  <= 4'd0;
      slot_last_q <= 4'd0;
    end else begin
      slot_hit_q  <= mt_valid & mt_hit;
      slot_last_q <= mt_valid & mt_last;
    end
  end

  always_ff @(posedge clk) begin
    slot_user_q   <= mt_user;
    slot_metric_q <= mt_metric;
  end

  // pairwise best, ties to the lower bank
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pair_hit_q <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_hit_q[p] <= slot_hit_q[2*p] | slot_hit_q[2*p+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (slot_hit_q[2*p+1] & (~slot_hit_q[2*p]
          | ($signed(slot_metric_q[2*p+1]) > $signed(slot_metric_q[2*p])))) begin
        pair_user_q[p]   <= {2'(2*p+1), slot_user_q[2*p+1]};
        pair_metric_q[p] <= slot_metric_q[2*p+1];
      end else begin
        pair_user_q[p]   <= {2'(2*p), slot_user_q[2*p]};
        pair_metric_q[p] <= slot_metric_q[2*p];
      end
    end
  end

  // best of the two pairs
  assign take_high = pair_hit_q[1]
                   & (~pair_hit_q[0] | ($signed(pair_metric_q[1]) > $signed(pair_metric_q[0])));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      group_hit_q <= 1'b0;
    end else begin
      group_hit_q <= |pair_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    group_user_q   <= take_high ? pair_user_q[1] : pair_user_q[0];
    group_metric_q <= take_high ? pair_metric_q[1] : pair_metric_q[0];
  end

  // running best, ties to the lower user
  assign better = group_hit_q
                & (~best_valid
                   | ($signed(group_metric_q) > $signed(best_metric))
                   | ((group_metric_q == best_metric) & (group_user_q < best_user)));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      best_valid <= 1'b0;
    end else if (round_start) begin
      best_valid <= 1'b0;
    end else if (better) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (better) begin
      best_user   <= group_user_q;
      best_metric <= group_metric_q;
    end
  end

  // Setup ends on the last slot of every bank, a layer on that of bank 3. The
  // end marker travels with the slots so that it meets the final running best.
  assign last_seen_next = last_seen_q | slot_last_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      last_required_q <= 4'b1111;
      last_seen_q     <= 4'd0;
      pair_final_q    <= 1'b0;
      group_final_q   <= 1'b0;
      best_final      <= 1'b0;
    end else begin
      if (round_start) begin
        last_required_q <= round_setup ? 4'b1111 : 4'b1000;
        last_seen_q     <= 4'd0;
      end else begin
        last_seen_q     <= last_seen_next;
      end
      pair_final_q  <= ~round_start
                     & ((last_seen_next & last_required_q) == last_required_q)
                     & ((last_seen_q & last_required_q) != last_required_q);
      group_final_q <= pair_final_q;
      best_final    <= group_final_q;
    end
  end

endmodule
