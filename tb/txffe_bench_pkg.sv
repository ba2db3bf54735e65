package txffe_bench_pkg;

  import txffe_pkg::*;

  // PLL MODEL CONTROL
  bit pll_hold_unlock;                     // forces the PLL model's lock low
  logic [63:0] pll_phase_code;             // phase codes as the PLL model last took them

  // SIZES
  localparam int PROFILES = 64;
  localparam int POINTS = 256;
  localparam int LATENCY = 8;
  localparam int LMS_LATENCY = 14;
  localparam int TIME_OUT_CYCLES = 64;
  localparam logic [31:0] ID_VALUE = {24'h7FFE00, 8'(TAPS)};

  // TOP REGISTERS
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_CYCLE = 16'h0002;
  localparam logic [15:0] ADDR_PAT_STAMP = 16'h0003;
  localparam logic [15:0] ADDR_LMS_STAMP = 16'h0004;
  localparam logic [15:0] ADDR_LMS_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_LMS_RANGE = 16'h0011;
  localparam logic [15:0] ADDR_LMS_STATUS = 16'h0012;
  localparam logic [15:0] ADDR_STG_CTRL = 16'h0018;
  localparam logic [15:0] ADDR_STG_STATUS = 16'h0019;
  localparam logic [15:0] ADDR_LMS_TAP = 16'h0020;
  localparam logic [15:0] TARGET_BASE = 16'h1000;
  localparam logic [15:0] STAGED_BASE = 16'h2000;

  // PIN REGISTERS
  localparam int PIN_CTRL = 'h000;
  localparam int PIN_STATUS = 'h001;
  localparam int CAP_CTRL = 'h002;
  localparam int CAP_STATUS = 'h003;
  localparam int PROFILE_BASE = 'h400;
  localparam int ACCUM_BASE = 'h800;

  function automatic logic [15:0] pin_address(int pin, int local_address);
    return 16'(32'h8000 + 32'h1000 * pin + local_address);
  endfunction

  function automatic logic [15:0] profile_address(int pin, int profile, int slice);
    return pin_address(pin, PROFILE_BASE + 8 * profile + slice);
  endfunction

  function automatic logic [15:0] accum_address(int pin, int point);
    return pin_address(pin, ACCUM_BASE + point);
  endfunction

  // SYMBOLS AND TAPS
  function automatic int level(logic [1:0] symbol);
    return (symbol[1] ? 2 : -2) + (symbol[0] ? 1 : -1);
  endfunction

  function automatic int read_tap(logic [9:0] field);
    int tap;
    tap = int'($signed(field));
    if (tap == -512)
      tap = -511;
    return tap;
  endfunction

  function automatic logic [TAP_VECTOR-1:0] word_taps(logic [255:0] word);
    return word[TAP_VECTOR-1:0];
  endfunction

  function automatic logic [255:0] replace_taps(logic [255:0] word, logic [TAP_VECTOR-1:0] taps);
    logic [255:0] result;
    result = word;
    result[TAP_VECTOR-1:0] = taps;
    return result;
  endfunction

  // DAC CODES OF ONE PIN AND CYCLE
  // The window holds the previous, current and next cycle, 16 symbols each, so symbol j of the
  // current cycle sits at 16 + j.
  function automatic logic [127:0] pin_codes(logic [255:0] word, logic [95:0] window);
    logic [127:0] codes;
    int taps [TAPS];
    for (int k = 0; k < TAPS; k++)
      taps[k] = read_tap(word[10*k +: 10]);
    for (int lane = 0; lane < 16; lane++) begin
      int n;
      int y;
      int code;
      logic [3:0] index;
      n = 16 + lane;
      y = 0;
      for (int k = 0; k < TAPS; k++)
        y += taps[k] * level(window[2*(n+2-k) +: 2]);
      index = {window[2*(n-1) +: 2], window[2*n +: 2]};
      code = 128 + ((y + 2) >>> 2) + int'($signed(word[128 + 8*index +: 8]));
      if (code < 0)
        code = 0;
      if (code > 255)
        code = 255;
      codes[8*lane +: 8] = 8'(code);
    end
    return codes;
  endfunction

  // LMS ARITHMETIC
  // Accumulators are packed 32 bits a tap, sign-extended from 24 bits.
  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic logic [32*TAPS-1:0] lms_seed(logic [TAP_VECTOR-1:0] taps);
    logic [32*TAPS-1:0] accumulators;
    for (int k = 0; k < TAPS; k++)
      accumulators[32*k +: 32] = 32'(read_tap(taps[10*k +: 10]) * 16384);
    return accumulators;
  endfunction

  function automatic logic [32*TAPS-1:0] lms_point(logic [32*TAPS-1:0] accumulators, int x, int g,
                                                   logic [11*TAPS-1:0] regressors, int mu);
    logic [32*TAPS-1:0] result;
    longint error;
    error = longint'(x - g);
    for (int k = 0; k < TAPS; k++) begin
      longint step;
      longint value;
      step = error * longint'($signed(regressors[11*k +: 11])) * longint'(mu);
      value = longint'($signed(accumulators[32*k +: 32])) - (step >>> 16);
      result[32*k +: 32] = 32'(saturate(value, -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1));
    end
    return result;
  endfunction

  function automatic logic [TAP_VECTOR-1:0] lms_taps(logic [32*TAPS-1:0] accumulators);
    logic [TAP_VECTOR-1:0] taps;
    for (int k = 0; k < TAPS; k++) begin
      longint value;
      value = (longint'($signed(accumulators[32*k +: 32])) + 8192) >>> 14;
      taps[10*k +: 10] = 10'(saturate(value, -511, 511));
    end
    return taps;
  endfunction

  // TARGET WORD
  // The target sits in the low 16 bits and regressor k at 16 + 11k.
  function automatic logic [127:0] target_word(int g, logic [11*TAPS-1:0] regressors);
    logic [127:0] word;
    word = '0;
    word[15:0] = 16'(g);
    word[16 +: 11*TAPS] = regressors;
    return word;
  endfunction

  // CAPTURE STAGING
  function automatic logic [15:0] stage_value(logic [31:0] sum, int shift);
    longint value;
    value = longint'($signed(sum)) >>> shift;
    return 16'(saturate(value, -32768, 32767));
  endfunction

endpackage
