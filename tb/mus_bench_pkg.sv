package mus_bench_pkg;

  import mus_model_pkg::*;

  // register map
  localparam bit [7:0]  CTRL       = 8'h00;
  localparam bit [7:0]  STATUS     = 8'h04;
  localparam bit [7:0]  MIN_METRIC = 8'h08;
  localparam bit [7:0]  PF_SHIFT   = 8'h0C;
  localparam bit [7:0]  AVG_INIT   = 8'h10;
  localparam bit [7:0]  PASS_COUNT = 8'h14;
  localparam bit [7:0]  ID         = 8'h18;
  localparam bit [7:0]  MASK0      = 8'h20;
  localparam bit [7:0]  MASK1      = 8'h24;
  localparam bit [7:0]  MASK2      = 8'h28;
  localparam bit [7:0]  MASK3      = 8'h2C;
  localparam bit [31:0] ID_VALUE   = 32'h4D555301;

  localparam bit [11:0] MIN_METRIC_RESET = 12'hE00;
  localparam bit [3:0]  PF_SHIFT_RESET   = 4'd7;
  localparam bit [27:0] AVG_INIT_RESET   = 28'h100;

  typedef struct {
    bit [6:0]   user;
    bit [2:0]   subband;
    bit [15:0]  rate;
    bit [255:0] sig;
  } csi_item_t;

  typedef struct {
    bit [6:0]  user;
    bit [2:0]  subband;
    bit [23:0] rate;
  } fb_item_t;

  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        check;
    int        tag;
  } axi_command_t;

  typedef struct {
    bit [11:0]  min_metric;
    bit [3:0]   pf_shift;
    bit [27:0]  avg_init;
    bit [127:0] mask;
  } config_t;

  // values of every port just before a rising edge of clk
  typedef struct {
    bit         rst_n;
    bit         axi_rst_n;
    bit         csi_valid;
    bit         csi_ready;
    bit [6:0]   csi_user;
    bit [2:0]   csi_subband;
    bit [15:0]  csi_rate;
    bit [255:0] csi_sig;
    bit         fb_valid;
    bit         fb_ready;
    bit [6:0]   fb_user;
    bit [2:0]   fb_subband;
    bit [23:0]  fb_rate;
    bit         res_valid;
    bit         res_ready;
    bit [2:0]   res_subband;
    bit [7:0]   res_layer_valid;
    bit [55:0]  res_user;
    bit [95:0]  res_metric;
    bit [7:0]   awaddr;
    bit         awvalid;
    bit         awready;
    bit [31:0]  wdata;
    bit [3:0]   wstrb;
    bit         wvalid;
    bit         wready;
    bit [1:0]   bresp;
    bit         bvalid;
    bit         bready;
    bit [7:0]   araddr;
    bit         arvalid;
    bit         arready;
    bit [31:0]  rdata;
    bit [1:0]   rresp;
    bit         rvalid;
    bit         rready;
    bit         axi_clk;
    bit         axi_edge;
    bit         scan_en;
    bit         test_mode;
    bit [67:0]  scan_out;
  } port_sample_t;

  function automatic config_t reset_config();
    config_t value;

    value.min_metric = MIN_METRIC_RESET;
    value.pf_shift = PF_SHIFT_RESET;
    value.avg_init = AVG_INIT_RESET;
    value.mask = '0;
    return value;
  endfunction

  // These are static class methods, so that Verilator keeps one copy of each
  // instead of inlining it at every call.
  class signatures;

    static function bit [255:0] put_element(bit [255:0] sig, int e, int i, int q);
      sig[16 * e +: 8] = 8'(i);
      sig[16 * e + 8 +: 8] = 8'(q);
      return sig;
    endfunction

    static function bit [255:0] make_random(int span);
      bit [255:0] sig;

      sig = '0;
      for (int e = 0; e < 16; e++)
        sig = put_element(sig, e, $urandom_range(2 * span) - span, $urandom_range(2 * span) - span);
      return sig;
    endfunction

    // amplitude from 3 to full scale, so that inner products of every size occur
    static function bit [255:0] make_any();
      int spans [4] = '{3, 12, 60, 128};

      return make_random(spans[$urandom_range(3)]);
    endfunction

    static function bit [255:0] make_uniform(int i, int q);
      bit [255:0] sig;

      sig = '0;
      for (int e = 0; e < 16; e++)
        sig = put_element(sig, e, i, q);
      return sig;
    endfunction

    // one nonzero element, so signatures on different elements are orthogonal
    static function bit [255:0] make_single(int e, int i, int q);
      return put_element('0, e, i, q);
    endfunction

    static function bit [255:0] make_pairs(int elements [16][2]);
      bit [255:0] sig;

      sig = '0;
      for (int e = 0; e < 16; e++)
        sig = put_element(sig, e, elements[e][0], elements[e][1]);
      return sig;
    endfunction

    static function int root(int value);
      int r;

      if (value <= 0)
        return 0;
      r = int'($floor($sqrt(real'(value))));
      while (r * r > value)
        r--;
      while ((r + 1) * (r + 1) <= value)
        r++;
      return r;
    endfunction

    // Components of nearly equal size with random signs, the last three solved
    // for the exact norm. Magnitudes stay at 127 or less, so the signature can
    // be turned by 90 degrees.
    static function bit [255:0] make_norm(int norm);
      int magnitude [32];
      int elements [16][2];
      int size;
      int rest;
      int left;
      bit found;

      size = root(norm / 32);
      found = 1'b0;
      while (!found) begin
        rest = norm;
        for (int k = 0; k < 29; k++) begin
          magnitude[k] = size + $urandom_range(10) - 5;
          if (magnitude[k] > 127)
            magnitude[k] = 127;
          if (magnitude[k] < 0)
            magnitude[k] = 0;
          rest -= magnitude[k] * magnitude[k];
        end
        for (int x = 127; x >= 0 && rest >= 0 && !found; x--)
          for (int y = x; y >= 0 && !found; y--) begin
            left = rest - x * x - y * y;
            if (left >= 0 && left <= y * y) begin
              magnitude[31] = root(left);
              if (magnitude[31] * magnitude[31] == left) begin
                magnitude[29] = x;
                magnitude[30] = y;
                found = 1'b1;
              end
            end
          end
      end

      for (int k = 0; k < 32; k++)
        elements[k / 2][k % 2] = ($urandom_range(1) == 1) ? -magnitude[k] : magnitude[k];
      return make_pairs(elements);
    endfunction

    // multiplied by j: (i, q) becomes (-q, i)
    static function bit [255:0] turn(bit [255:0] sig);
      bit [255:0] turned;

      turned = '0;
      for (int e = 0; e < 16; e++)
        turned = put_element(turned, e, -int'($signed(sig[16 * e + 8 +: 8])), int'($signed(sig[16 * e +: 8])));
      return turned;
    endfunction

    static function int norm(bit [255:0] sig);
      int norm;

      norm = 0;
      for (int e = 0; e < 16; e++) begin
        norm += int'($signed(sig[16 * e +: 8])) * int'($signed(sig[16 * e +: 8]));
        norm += int'($signed(sig[16 * e + 8 +: 8])) * int'($signed(sig[16 * e + 8 +: 8]));
      end
      return norm;
    endfunction

    // squared magnitude of the inner product
    static function longint power(bit [255:0] member, bit [255:0] candidate);
      longint ip_i;
      longint ip_q;
      longint m_i;
      longint m_q;
      longint c_i;
      longint c_q;

      ip_i = 0;
      ip_q = 0;
      for (int e = 0; e < 16; e++) begin
        m_i = longint'($signed(member[16 * e +: 8]));
        m_q = longint'($signed(member[16 * e + 8 +: 8]));
        c_i = longint'($signed(candidate[16 * e +: 8]));
        c_q = longint'($signed(candidate[16 * e + 8 +: 8]));
        ip_i += m_i * c_i + m_q * c_q;
        ip_q += m_i * c_q - m_q * c_i;
      end
      return ip_i * ip_i + ip_q * ip_q;
    endfunction

  endclass

  class results;

    static function mus_result_t from_port(port_sample_t sample);
      mus_result_t result;

      result.layer_valid = sample.res_layer_valid;
      for (int l = 0; l < 8; l++) begin
        result.user[l] = sample.res_user[7 * l +: 7];
        result.metric[l] = sample.res_metric[12 * l +: 12];
      end
      return result;
    endfunction

    static function bit same(mus_result_t a, mus_result_t b);
      if (a.layer_valid != b.layer_valid)
        return 1'b0;
      for (int l = 0; l < 8; l++)
        if (a.user[l] != b.user[l] || a.metric[l] != b.metric[l])
          return 1'b0;
      return 1'b1;
    endfunction

    static function string text(mus_result_t result);
      string text;

      text = $sformatf("layer_valid %b", result.layer_valid);
      for (int l = 0; l < 8; l++)
        text = {text, $sformatf(" | %0d:%0d", result.user[l], $signed(result.metric[l]))};
      return text;
    endfunction

    static function string difference(mus_result_t expected, mus_result_t actual);
      string text;

      text = "";
      if (expected.layer_valid != actual.layer_valid)
        text = {text, $sformatf(" layer_valid expected %b got %b;", expected.layer_valid, actual.layer_valid)};
      for (int l = 0; l < 8; l++) begin
        if (expected.user[l] != actual.user[l])
          text = {text, $sformatf(" layer %0d user expected %0d got %0d;", l, expected.user[l], actual.user[l])};
        if (expected.metric[l] != actual.metric[l])
          text = {text, $sformatf(" layer %0d metric expected %0d got %0d;", l,
                                  $signed(expected.metric[l]), $signed(actual.metric[l]))};
      end
      return text;
    endfunction

    static function int layers(mus_result_t result);
      int count;

      count = 0;
      for (int l = 0; l < 8; l++)
        count += int'(result.layer_valid[l]);
      return count;
    endfunction

    // a user picked in two layers of one subband
    static function bit repeated(mus_result_t result);
      for (int l = 0; l < 8; l++)
        for (int k = l + 1; k < 8; k++)
          if (result.layer_valid[l] && result.layer_valid[k] && result.user[l] == result.user[k])
            return 1'b1;
      return 1'b0;
    endfunction

    static function bit picked(mus_result_t result, int user);
      for (int l = 0; l < 8; l++)
        if (result.layer_valid[l] && result.user[l] == 7'(user))
          return 1'b1;
      return 1'b0;
    endfunction

  endclass

endpackage
