package gsp_ref_pkg;

  localparam int LANES = 4;
  localparam logic [31:0] ID_VALUE = 32'h4753_5001;

  // register map
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_COMMIT   = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0002;
  localparam logic [15:0] ADDR_REGION_X = 16'h0003;
  localparam logic [15:0] ADDR_REGION_Y = 16'h0004;
  localparam logic [15:0] ADDR_WEIGHT   = 16'h0005;
  localparam logic [15:0] ADDR_LEAK     = 16'h0006;
  localparam logic [15:0] ADDR_STEP     = 16'h0007;
  localparam logic [15:0] ADDR_WAVE     = 16'h1000;
  localparam logic [15:0] ADDR_MODEL    = 16'h2000;

  localparam logic [1:0] CODE_HOLD = 2'd0;
  localparam logic [1:0] CODE_PLUS = 2'd1;
  localparam logic [1:0] CODE_MINUS = 2'd2;
  localparam logic [1:0] CODE_END = 2'd3;

  typedef struct packed {
    logic [1:0]        reserved;
    logic [5:0]        d;
    logic              a;
    logic [5:0]        p;
    logic [6:0]        w;
    logic [3:0]        g;
    logic signed [9:0] q;
    logic [11:0]       r;
  } record_t;

  typedef struct packed {
    logic [11:0] x_first;
    logic [11:0] x_last;
    logic [11:0] y_first;
    logic [11:0] y_last;
    logic        arm;
    logic        forced;
    logic [7:0]  weight;
    logic [7:0]  leak;
    logic [31:0] steps;
  } settings_t;

  typedef struct packed {
    record_t    rec;
    logic [1:0] code;
  } pixel_t;

  // rounding and saturation
  function automatic logic [11:0] sat_u12(int value);
    if (value < 0)
      return 12'd0;
    if (value > 4095)
      return 12'd4095;
    return value[11:0];
  endfunction

  function automatic logic signed [9:0] sat_s10(int value);
    if (value < -512)
      return -10'sd512;
    if (value > 511)
      return 10'sd511;
    return value[9:0];
  endfunction

  function automatic int round_shift(int value, int shift);
    return (value + (1 <<< (shift - 1))) >>> shift;
  endfunction

  // start unit
  function automatic logic in_region(settings_t set, logic [11:0] x, logic [11:0] y);
    return x >= set.x_first && x <= set.x_last && y >= set.y_first && y <= set.y_last;
  endfunction

  function automatic record_t start_unit(record_t rec, logic [3:0] target, logic [11:0] x,
                                         logic [11:0] y, settings_t set);
    record_t result = rec;
    if (set.arm && in_region(set, x, y) && !rec.a && (target != rec.g || set.forced)) begin
      result.w = {target, rec.r[11:9]};
      result.p = 6'd0;
      result.d = 6'd0;
      result.a = 1'b1;
      result.g = target;
    end
    return result;
  endfunction

  // waveform unit
  function automatic logic [8:0] wave_address(record_t rec);
    return {rec.w, rec.p[5:4]};
  endfunction

  function automatic logic [1:0] code_select(logic [31:0] word, logic [5:0] p);
    return word[2 * p[3:0] +: 2];
  endfunction

  function automatic record_t waveform_step(record_t rec, logic [1:0] code);
    record_t result = rec;
    if (code == CODE_END || rec.p == 6'd63)
      result.a = 1'b0;
    else
      result.p = rec.p + 6'd1;
    return result;
  endfunction

  // model unit
  function automatic logic [7:0] model_address(logic [1:0] code, logic [11:0] r,
                                               logic signed [9:0] q);
    return {code, r[11:9], q[9:7] ^ 3'd4};
  endfunction

  function automatic logic [11:0] band_value(logic [31:0] half, logic [8:0] f_r, logic [6:0] f_q);
    int value = int'(half[11:0]);
    int slope_r = int'($signed(half[21:12]));
    int slope_q = int'($signed(half[31:22]));
    int acc = slope_r * int'(f_r) + 4 * slope_q * int'(f_q);
    return sat_u12(value + round_shift(acc, 9));
  endfunction

  function automatic logic [11:0] blend(logic [11:0] band0, logic [11:0] band1, logic [7:0] weight);
    int diff = int'(band1) - int'(band0);
    return sat_u12(int'(band0) + round_shift(diff * int'(weight), 8));
  endfunction

  function automatic logic [11:0] model_step(logic [63:0] word, logic [11:0] r, logic signed [9:0] q,
                                             logic [7:0] weight);
    logic [11:0] band0 = band_value(word[31:0], r[8:0], q[6:0]);
    logic [11:0] band1 = band_value(word[63:32], r[8:0], q[6:0]);
    return blend(band0, band1, weight);
  endfunction

  // charge unit
  function automatic logic signed [7:0] step_for(logic [31:0] steps, logic [1:0] code);
    return steps[8 * code +: 8];
  endfunction

  function automatic logic signed [9:0] charge_step(logic signed [9:0] q, logic [7:0] leak,
                                                    logic signed [7:0] step);
    int leak_amount = round_shift(int'(q) * int'(leak), 8);
    return sat_s10(int'(q) - leak_amount + int'(step));
  endfunction

  // resting pixel
  function automatic record_t rest(record_t rec);
    record_t result = rec;
    result.a = 1'b0;
    if (rec.d != 6'd63)
      result.d = rec.d + 6'd1;
    return result;
  endfunction

  // frame set and commit
  typedef struct packed {
    settings_t staged;
    logic      commit;
    settings_t frame_set;
  } control_t;

  function automatic control_t frame_start(control_t state);
    control_t result = state;
    if (state.commit)
      result.frame_set = state.staged;
    else begin
      result.frame_set.arm = 1'b0;
      result.frame_set.forced = 1'b0;
    end
    result.commit = 1'b0;
    return result;
  endfunction

  function automatic control_t register_write(control_t state, logic [15:0] addr, logic [31:0] data);
    control_t result = state;
    case (addr)
      ADDR_COMMIT:   result.commit = data[0];
      ADDR_CONTROL:  {result.staged.forced, result.staged.arm} = data[1:0];
      ADDR_REGION_X: {result.staged.x_last, result.staged.x_first} = {data[27:16], data[11:0]};
      ADDR_REGION_Y: {result.staged.y_last, result.staged.y_first} = {data[27:16], data[11:0]};
      ADDR_WEIGHT:   result.staged.weight = data[7:0];
      ADDR_LEAK:     result.staged.leak = data[7:0];
      ADDR_STEP:     result.staged.steps = data;
      default: ;
    endcase
    if (addr >= ADDR_CONTROL && addr <= ADDR_STEP)
      result.commit = 1'b0;
    return result;
  endfunction

  function automatic logic [31:0] register_read(control_t state, logic [15:0] addr);
    case (addr)
      ADDR_ID:       return ID_VALUE;
      ADDR_COMMIT:   return {31'd0, state.commit};
      ADDR_CONTROL:  return {30'd0, state.staged.forced, state.staged.arm};
      ADDR_REGION_X: return {4'd0, state.staged.x_last, 4'd0, state.staged.x_first};
      ADDR_REGION_Y: return {4'd0, state.staged.y_last, 4'd0, state.staged.y_first};
      ADDR_WEIGHT:   return {24'd0, state.staged.weight};
      ADDR_LEAK:     return {24'd0, state.staged.leak};
      ADDR_STEP:     return state.staged.steps;
      default:       return 32'd0;
    endcase
  endfunction

  function automatic logic is_wave_address(logic [15:0] addr);
    return addr[15:11] == 5'b00010;
  endfunction

  function automatic logic is_model_address(logic [15:0] addr);
    return addr[15:11] == 5'b00100;
  endfunction

  // whole pixel
  function automatic record_t pixel_open(record_t rec, logic [3:0] target, logic [11:0] x,
                                         logic [11:0] y, settings_t set);
    return start_unit(rec, target, x, y, set);
  endfunction

  function automatic logic [7:0] pixel_model_address(record_t opened, logic [31:0] wave_word);
    return model_address(code_select(wave_word, opened.p), opened.r, opened.q);
  endfunction

  function automatic pixel_t pixel_step(record_t rec, logic [3:0] target, logic [11:0] x,
                                        logic [11:0] y, settings_t set, logic [31:0] wave_word,
                                        logic [63:0] model_word);
    pixel_t result;
    record_t opened = start_unit(rec, target, x, y, set);
    if (!opened.a) begin
      result.rec = rest(opened);
      result.code = CODE_HOLD;
      return result;
    end
    result.code = code_select(wave_word, opened.p);
    result.rec = waveform_step(opened, result.code);
    result.rec.r = model_step(model_word, opened.r, opened.q, set.weight);
    result.rec.q = charge_step(opened.q, set.leak, step_for(set.steps, result.code));
    result.rec.d = 6'd0;
    return result;
  endfunction

endpackage
