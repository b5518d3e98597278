package mus_model_pkg;

  typedef struct {
    bit [7:0]  layer_valid;
    bit [6:0]  user   [8];
    bit [11:0] metric [8];
  } mus_result_t;

  class mus_model;

    localparam int USERS = 128;
    localparam int SUBBANDS = 8;
    localparam int LAYERS = 8;

    // entry state
    bit         valid_bits [USERS][SUBBANDS];
    bit [255:0] signatures [USERS][SUBBANDS];
    bit [15:0]  rates      [USERS][SUBBANDS];
    bit [19:0]  norms      [USERS][SUBBANDS];
    bit [27:0]  averages   [USERS][SUBBANDS];

    // configuration copy
    int         min_metric_value;
    int         pf_shift_value;
    bit [27:0]  avg_init_value;
    bit [127:0] mask_bits;

    function new();
      foreach (valid_bits[u, s]) begin
        valid_bits[u][s] = 1'b0;
        signatures[u][s] = '0;
        rates[u][s] = '0;
        norms[u][s] = '0;
        averages[u][s] = '0;
      end
      set_config(12'hE00, 4'd7, 28'h100, '0);
    endfunction

    function void core_reset();
      foreach (valid_bits[u, s])
        valid_bits[u][s] = 1'b0;
    endfunction

    function void set_config(bit [11:0] min_metric, bit [3:0] pf_shift,
                             bit [27:0] avg_init, bit [127:0] mask);
      min_metric_value = int'($signed(min_metric));
      pf_shift_value = int'(pf_shift);
      avg_init_value = avg_init;
      mask_bits = mask;
    endfunction

    // an AVG_INIT of 0 is stored as 1, because an average is never below one
    // step and its logarithm must exist
    function void csi_write(int user, int subband, bit [15:0] rate, bit [255:0] sig);
      int norm;

      norm = 0;
      for (int e = 0; e < 16; e++) begin
        norm += element_i(sig, e) * element_i(sig, e);
        norm += element_q(sig, e) * element_q(sig, e);
      end

      if (!valid_bits[user][subband])
        averages[user][subband] = (avg_init_value == 0) ? 28'd1 : avg_init_value;
      signatures[user][subband] = sig;
      rates[user][subband] = rate;
      norms[user][subband] = 20'(norm);
      valid_bits[user][subband] = 1'b1;
    endfunction

    function void fb_write(int user, int subband, bit [23:0] rate);
      longint target;
      longint diff;
      longint step;
      longint updated;

      if (!valid_bits[user][subband])
        return;

      target = longint'(rate) * 16;
      diff = target - longint'(averages[user][subband]);
      if (pf_shift_value == 0)
        step = diff;
      else
        step = (diff + (longint'(1) << (pf_shift_value - 1))) >>> pf_shift_value;
      if (step == 0 && diff > 0)
        step = 1;
      if (step == 0 && diff < 0)
        step = -1;

      updated = longint'(averages[user][subband]) + step;
      averages[user][subband] = (updated < 1) ? 28'd1 : 28'(updated);
    endfunction

    function mus_result_t schedule(int subband);
      mus_result_t result;
      int  base      [USERS];
      int  derate    [USERS];
      bit  candidate [USERS];
      int  member;
      int  best_user;
      int  best_metric;
      int  metric;
      int  step;
      bit  exclude;

      result.layer_valid = '0;
      for (int l = 0; l < LAYERS; l++) begin
        result.user[l] = '0;
        result.metric[l] = '0;
      end

      // setup
      for (int u = 0; u < USERS; u++) begin
        base[u] = base_metric(rates[u][subband], averages[u][subband]);
        derate[u] = 0;
        candidate[u] = valid_bits[u][subband] && !mask_bits[u]
                       && base[u] >= min_metric_value;
      end

      member = -1;
      for (int l = 0; l < LAYERS; l++) begin

        // derate against the newest member
        if (member >= 0) begin
          for (int u = 0; u < USERS; u++) begin
            if (candidate[u]) begin
              pair_derate(member, u, subband, step, exclude);
              if (exclude)
                candidate[u] = 1'b0;
              else
                derate[u] = max_int(derate[u] + step, -2048);
            end
          end
        end

        // pick, ties to the lower user
        best_user = -1;
        best_metric = 0;
        for (int u = 0; u < USERS; u++) begin
          if (candidate[u]) begin
            metric = sat12(base[u] + derate[u]);
            if (metric >= min_metric_value && (best_user < 0 || metric > best_metric)) begin
              best_user = u;
              best_metric = metric;
            end
          end
        end

        if (best_user < 0)
          break;

        result.layer_valid[l] = 1'b1;
        result.user[l] = 7'(best_user);
        result.metric[l] = 12'(best_metric);
        candidate[best_user] = 1'b0;
        member = best_user;
      end

      return result;
    endfunction

    function bit entry_valid(int user, int subband);
      return valid_bits[user][subband];
    endfunction

    function bit [27:0] average(int user, int subband);
      return averages[user][subband];
    endfunction

    // step of one candidate against one member, or its exclusion
    local function void pair_derate(int member, int candidate, int subband,
                                    output int step, output bit exclude);
      bit [255:0] member_sig;
      bit [255:0] candidate_sig;
      longint ip_i;
      longint ip_q;
      longint power;
      int x;
      int n;

      member_sig = signatures[member][subband];
      candidate_sig = signatures[candidate][subband];
      ip_i = 0;
      ip_q = 0;
      for (int e = 0; e < 16; e++) begin
        ip_i += element_i(member_sig, e) * element_i(candidate_sig, e)
              + element_q(member_sig, e) * element_q(candidate_sig, e);
        ip_q += element_i(member_sig, e) * element_q(candidate_sig, e)
              - element_q(member_sig, e) * element_i(candidate_sig, e);
      end
      power = ip_i * ip_i + ip_q * ip_q;

      step = 0;
      exclude = 1'b0;
      if (power == 0)
        return;

      if (power == longint'(norms[candidate][subband]) * longint'(norms[member][subband])) begin
        exclude = 1'b1;
        return;
      end

      x = log2q(64'(power)) - log2q(64'(norms[candidate][subband]))
        - log2q(64'(norms[member][subband]));
      n = max_int(-x, 0);
      if (n == 0)
        exclude = 1'b1;
      else
        step = derate_step(n);
    endfunction

    static function int log2q(bit [63:0] value);
      int p;
      int k;

      if (value == 0)
        return -1;

      p = 63;
      while (!value[p])
        p--;

      if (p >= 8)
        k = int'((value >> (p - 8)) & 64'hFF);
      else
        k = int'((value << (8 - p)) & 64'hFF);

      return 64 * p + log_table(k);
    endfunction

    // n = 0 means exclusion and is not a table entry, so it gives 0 here
    static function int derate_step(int n);
      if (n < 1 || n > 511)
        return 0;
      return derate_table(n);
    endfunction

    static function int base_metric(bit [15:0] rate, bit [27:0] average);
      if (rate == 0)
        return -2048;
      return sat12(log2q(64'(rate)) - log2q(64'(average)) + 256);
    endfunction

    // T[k] and D[n] from their definitions
    static function int log_table(int k);
      real value;

      value = 64.0 * $ln(1.0 + (real'(k) + 0.5) / 256.0) / $ln(2.0);
      return int'(value);
    endfunction

    static function int derate_table(int n);
      real value;

      value = 64.0 * $ln(1.0 - $pow(2.0, -real'(n) / 64.0)) / $ln(2.0);
      return int'(value);
    endfunction

    static function int element_i(bit [255:0] sig, int e);
      return int'($signed(sig[16 * e +: 8]));
    endfunction

    static function int element_q(bit [255:0] sig, int e);
      return int'($signed(sig[16 * e + 8 +: 8]));
    endfunction

    static function int sat12(int value);
      if (value > 2047)
        return 2047;
      if (value < -2048)
        return -2048;
      return value;
    endfunction

    static function int max_int(int a, int b);
      return (a > b) ? a : b;
    endfunction

  endclass

endpackage
