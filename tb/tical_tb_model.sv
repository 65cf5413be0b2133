// =============================================================================
// tical_tb_model.sv
// Reference model of correction path and fit sums
// =============================================================================

  // ---------------------------------------------------------------------------
  // Number formats
  // ---------------------------------------------------------------------------

  function automatic longint round_half_up(longint value, int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint limit;
    limit = longint'(1) <<< (width - 1);
    if (value >= limit) return limit - 1;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed12(logic [11:0] value);
    return longint'($signed(value));
  endfunction

  // ---------------------------------------------------------------------------
  // Correction path
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] offset;
    logic [15:0] gain;
    logic [15:0] delay;
  } coef_t;

  typedef coef_t [3:0] coef_set_t;

  function automatic coef_set_t reset_coefficients();
    coef_set_t set;
    for (int k = 0; k < 4; k++) set[k] = '{offset: 16'h0000, gain: 16'h8000, delay: 16'h0000};
    return set;
  endfunction

  // words before first_new use set_old, the rest set_new
  coef_set_t set_old;
  coef_set_t set_new;

  function automatic coef_set_t set_of_word(int word, int first_new);
    return (word >= first_new) ? set_new : set_old;
  endfunction

  function automatic longint gain_stage(logic [11:0] sample, coef_t coef);
    longint offset_out;
    offset_out = signed12(sample) * 16 - signed16(coef.offset);
    return round_half_up(offset_out * longint'({1'b0, coef.gain}), 15);
  endfunction

  // {ovr[3:0], data[55:0]} expected on cor_* for input word `word`
  function automatic logic [59:0] model_word(int word, int first_new);
    longint      z [12];
    logic [51:0] raw;
    logic [59:0] result;
    coef_set_t   set;
    longint      slope;
    longint      moved;
    longint      value;
    int          m;

    for (int w = 0; w < 3; w++) begin
      raw = hist[(word - 1 + w) & HistMask];
      set = set_of_word(word - 1 + w, first_new);
      for (int k = 0; k < 4; k++) z[4 * w + k] = gain_stage(raw[12 * k +: 12], set[k]);
    end

    set = set_of_word(word, first_new);
    for (int k = 0; k < 4; k++) begin
      m     = 4 + k;
      slope = 49 * (z[m + 1] - z[m - 1]) - 10 * (z[m + 2] - z[m - 2]) + (z[m + 3] - z[m - 3]);
      moved = round_half_up(round_half_up(slope, 6) * signed16(set[k].delay), 15);
      value = saturate(round_half_up(z[m] + moved, 2), 14);
      result[14 * k +: 14] = value[13:0];
    end
    result[59:56] = hist[word & HistMask][51:48];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Fit engine
  // ---------------------------------------------------------------------------

  logic [15:0] sine_model     [256];
  logic [15:0] cosine_model   [256];
  logic [31:0] theta0_model;
  logic [31:0] omega_model;
  logic [15:0] estimate_model [4][3];
  logic [12:0] record_model   [4][2048];
  logic [39:0] sum_model      [4][14];

  task automatic fold(input logic [9:0] address, output longint cos_value, output longint sin_value);
    longint sine;
    longint cosine;
    sine   = signed16(sine_model[address[7:0]]);
    cosine = signed16(cosine_model[address[7:0]]);
    case (address[9:8])
      2'd0:    begin cos_value = cosine;  sin_value = sine;    end
      2'd1:    begin cos_value = -sine;   sin_value = cosine;  end
      2'd2:    begin cos_value = -cosine; sin_value = -sine;   end
      default: begin cos_value = sine;    sin_value = -cosine; end
    endcase
  endtask

  task automatic model_clear_sums();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 14; i++) sum_model[k][i] = '0;
  endtask

  task automatic model_sweep_body(logic [3:0] lanes);
    logic [31:0] dither;
    logic [31:0] theta;
    logic [31:0] time_word;
    logic [9:0]  address1;
    logic [9:0]  address2;
    longint      t, x, a, b, c_est;
    longint      c, s, c2, s2;
    longint      ac, bs, bc, as_term, q, r, g;
    longint      term [14];

    for (int k = 0; k < 4; k++) begin
      if (!lanes[k]) continue;
      dither = 32'h2545F491;
      a     = signed16(estimate_model[k][0]);
      b     = signed16(estimate_model[k][1]);
      c_est = signed16(estimate_model[k][2]);

      for (int n = 0; n < 2048; n++) begin
        t         = 4 * n + k - 4096;
        time_word = t[31:0];
        theta     = theta0_model + omega_model * time_word;

        dither = dither ^ (dither << 13);
        dither = dither ^ (dither >> 17);
        dither = dither ^ (dither << 5);

        if (record_model[k][n][12]) continue;

        address1 = 10'((theta + {10'b0, dither[21:0]}) >> 22);
        address2 = 10'(({theta[30:0], 1'b0} + {10'b0, dither[31:10]}) >> 22);
        fold(address1, c, s);
        fold(address2, c2, s2);

        x       = signed12(record_model[k][n][11:0]);
        ac      = round_half_up(a * c, 15);
        bs      = round_half_up(b * s, 15);
        bc      = round_half_up(b * c, 15);
        as_term = round_half_up(a * s, 15);
        q       = bc - as_term;
        r       = x * 16 - ac - bs - c_est;
        g       = round_half_up(t * q, 12);

        term[0]  = 1;
        term[1]  = c;
        term[2]  = s;
        term[3]  = g;
        term[4]  = round_half_up(32768 + c2, 1);
        term[5]  = round_half_up(s2, 1);
        term[6]  = round_half_up(32768 - c2, 1);
        term[7]  = round_half_up(c * g, 15);
        term[8]  = round_half_up(s * g, 15);
        term[9]  = round_half_up(g * g, 15);
        term[10] = r;
        term[11] = round_half_up(c * r, 15);
        term[12] = round_half_up(s * r, 15);
        term[13] = round_half_up(g * r, 15);

        for (int i = 0; i < 14; i++) sum_model[k][i] = sum_model[k][i] + term[i][39:0];
      end
    end
  endtask

  // one copy of the sweep model, for the same reason as the register host
  bit         model_go = 1'b0;
  logic [3:0] model_lanes;

  initial forever begin
    wait (model_go);
    model_sweep_body(model_lanes);
    model_go = 1'b0;
  end

  task automatic model_sweep(logic [3:0] lanes);
    model_lanes = lanes;
    model_go    = 1'b1;
    wait (!model_go);
  endtask
