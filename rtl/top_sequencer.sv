module top_sequencer (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         start_pulse,
  input  logic         start_enable,
  input  logic         ingress_empty,
  output logic         ingress_close,
  output logic         hold_active,
  output logic [2:0]   subband,

  output logic         bank_setup,
  output logic [3:0]   bank_pick,
  output logic [4:0]   bank_pick_user,
  output logic         corr_start,
  output logic [6:0]   corr_member,

  output logic         round_start,
  output logic         round_setup,
  input  logic         best_final,
  input  logic         best_valid,
  input  logic [6:0]   best_user,
  input  logic [11:0]  best_metric,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [2:0]   res_subband,
  output logic [7:0]   res_layer_valid,
  output logic [55:0]  res_user,
  output logic [95:0]  res_metric,

  output logic         pass_busy,
  output logic         pass_done,
  output logic [15:0]  pass_count
);

  typedef enum logic [1:0] {
    IDLE,
    PREP,
    SELECT,
    OFFER
  } state_t;

  state_t      state_q;
  logic        start_sample_q;
  logic        start_prev_q;
  logic [2:0]  busy_history_q;
  logic        res_valid_q;
  logic [2:0]  layer_q;

  logic        start_take;
  logic        result_accept;
  logic        pass_end_q;
  logic        setup_issue;
  logic        member_found;
  logic        layer_issue;
  logic        select_end;
  logic        result_clear;
  logic        layer_valid_next;
  logic [6:0]  layer_user_next;
  logic [11:0] layer_metric_next;

  // The edge detector resets high, so a START level left over across a reset
  // is never seen as an edge.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      start_sample_q <= 1'b1;
      start_prev_q   <= 1'b1;
    end else begin
      start_sample_q <= start_pulse;
      start_prev_q   <= start_sample_q;
    end
  end

  // A START write is accepted at an axi_clk edge, and its pulse is taken here
  // at the fourth clk edge after it: one axi_clk cycle in top_axi and the two
  // stages above. busy_history_q[2] is the pass state after the accepting
  // edge, so a START accepted while a pass runs is ignored even if the pass
  // ends before its pulse arrives, and one accepted at or after the edge that
  // accepts the result of subband 7 starts a new pass.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      busy_history_q <= 3'd0;
    end else begin
      busy_history_q <= {busy_history_q[1:0], pass_busy};
    end
  end

  // decisions
  assign start_take    = (state_q == IDLE) & ~busy_history_q[2] & start_sample_q & ~start_prev_q
                       & start_enable;
  assign result_accept = res_valid_q & res_ready;
  assign setup_issue   = (state_q == PREP) & ingress_empty;
  assign member_found  = (state_q == SELECT) & best_final & best_valid;
  assign layer_issue   = member_found & (layer_q != 3'd7);
  assign select_end    = (state_q == SELECT) & best_final & (~best_valid | (layer_q == 3'd7));

  // The ingress closes at the edge that takes START or accepts a result, so
  // the next subband uses exactly the writes accepted up to that edge.
  assign ingress_close = start_take
                       | (result_accept & (subband != 3'd7))
                       | ((state_q == PREP) & ~setup_issue);

  assign round_start = setup_issue | layer_issue;
  assign round_setup = setup_issue;

  // pass state
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state_q     <= IDLE;
      subband     <= 3'd0;
      layer_q     <= 3'd0;
      hold_active <= 1'b0;
      res_valid_q <= 1'b0;
      bank_setup  <= 1'b0;
      bank_pick   <= 4'd0;
      corr_start  <= 1'b0;
      pass_done   <= 1'b0;
      pass_end_q  <= 1'b0;
      pass_count  <= 16'd0;
    end else begin
      pass_end_q <= result_accept & (subband == 3'd7);
      if (pass_end_q) begin
        pass_count <= pass_count + 16'd1;
      end
      bank_setup <= setup_issue;
      corr_start <= layer_issue;
      for (int b = 0; b < 4; b++) begin
        bank_pick[b] <= layer_issue & (best_user[6:5] == 2'(b));
      end

      case (state_q)
        IDLE: begin
          if (start_take) begin
            state_q   <= PREP;
            subband   <= 3'd0;
            pass_done <= 1'b0;
          end
        end

        PREP: begin
          if (setup_issue) begin
            state_q     <= SELECT;
            layer_q     <= 3'd0;
            hold_active <= 1'b1;
          end
        end

        SELECT: begin
          if (layer_issue) begin
            layer_q <= layer_q + 3'd1;
          end
          if (select_end) begin
            state_q     <= OFFER;
            hold_active <= 1'b0;
            res_valid_q <= 1'b1;
          end
        end

        default: begin
          if (result_accept) begin
            res_valid_q <= 1'b0;
            if (subband == 3'd7) begin
              state_q    <= IDLE;
              pass_done  <= 1'b1;
            end else begin
              state_q <= PREP;
              subband <= subband + 3'd1;
            end
          end
        end
      endcase
    end
  end

  assign pass_busy = (state_q != IDLE);

  // newest member
  always_ff @(posedge clk) begin
    if (layer_issue) begin
      bank_pick_user <= best_user[4:0];
      corr_member    <= best_user;
    end
  end

  // result register, written one layer at a time
  assign result_clear      = setup_issue;
  assign layer_valid_next  = ~result_clear;
  assign layer_user_next   = result_clear ? 7'd0 : best_user;
  assign layer_metric_next = result_clear ? 12'd0 : best_metric;

  for (genvar l = 0; l < 8; l++) begin : g_layer
    logic        layer_clk;
    logic        valid_q;
    logic [6:0]  user_q;
    logic [11:0] metric_q;

    mus_clock_gate u_layer_gate (
      .clk         (clk),
      .enable      (result_clear | (member_found & (layer_q == 3'(l)))),
      .test_enable (scan_en),
      .gated_clk   (layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      valid_q  <= layer_valid_next;
      user_q   <= layer_user_next;
      metric_q <= layer_metric_next;
    end

    assign res_layer_valid[l]     = valid_q;
    assign res_user[7*l +: 7]     = user_q;
    assign res_metric[12*l +: 12] = metric_q;
  end

  always_ff @(posedge clk) begin
    if (setup_issue) begin
      res_subband <= subband;
    end
  end

  // port output
  assign res_valid = res_valid_q & rst_sync_n & rst_core_n;

endmodule
