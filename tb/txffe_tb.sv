`timescale 1ns / 1ps

module txffe_tb;

  import txffe_pkg::*;
  import txffe_bench_pkg::*;

  // PORTS
  logic ref_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [255:0] pat_sym = '0;
  logic [47:0] pat_prof = '0;
  logic pat_valid = 1'b0;
  wire [1023:0] dac_code;
  logic [95:0] cap_data = '0;
  logic [7:0] cap_valid = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  txffe dut (
    .ref_clk(ref_clk),
    .core_rst_n(core_rst_n),
    .pat_sym(pat_sym),
    .pat_prof(pat_prof),
    .pat_valid(pat_valid),
    .dac_code(dac_code),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  int error_count = 0;
  real ref_period = 5.926;
  real core_half;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL %0t ns: %s", $realtime, message);
  endtask

  // CLOCKS
  // The bench keeps its own copy of core_clk, restarted on every ref_clk rising edge as the PLL
  // model does. The half period is rounded down to the picosecond so that eight periods never
  // run into the next reference edge.
  initial begin
    void'($value$plusargs("period_ns=%f", ref_period));

    // a core_clk period names the PLL output, so the reference runs eight times slower
    if (ref_period < 2.0)
      ref_period = ref_period * 8.0;
    core_half = $floor(ref_period * 1000.0 / 16.0) / 1000.0;
    forever begin
      ref_clk = 1'b1;
      #(ref_period / 2.0);
      ref_clk = 1'b0;
      #(ref_period / 2.0);
    end
  end

  logic clk = 1'b0;                        // bench copy of core_clk
  always @(posedge ref_clk) begin
    for (int i = 0; i < 8; i++) begin
      clk = 1'b1;
      #(core_half);
      clk = 1'b0;
      #(core_half);
    end
  end

  initial begin
    #(3.3);
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  longint edge_count = 0;
  always @(posedge clk)
    edge_count <= edge_count + 1;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // MEMORY SHADOWS
  logic [255:0] profile_shadow [PINS][PROFILES];
  bit profile_known [PINS][PROFILES];
  logic [127:0] target_shadow [POINTS];
  logic [127:0] staged_shadow [POINTS];
  logic [31:0] accum_shadow [PINS][POINTS];

  // PATTERN GENERATOR
  // Test threads change these only after a core_clk rising edge; the driver reads them at the
  // falling edge.
  bit traffic = 0;                         // valid cycles are driven
  int gap_percent = 0;                     // chance of an invalid cycle while traffic is on
  int select_force [PINS];                 // fixed select, or -1 to walk the pin's list
  logic [5:0] select_list [PINS][4];
  int select_list_length [PINS];
  int segment_min = 8;
  int segment_max = 40;
  int segment_left [PINS];
  logic [5:0] select_now [PINS];

  // A hogged pin starts a segment in every valid cycle from hog_first to hog_last, switching
  // between two profiles, and then keeps its last select.
  int hog_pin = -1;
  logic [5:0] hog_profiles [2];
  longint hog_first = 0;
  longint hog_last = -1;

  // OUTPUT CHECK MODE
  localparam int MODE_IGNORE = 0;          // before the first reset has acted
  localparam int MODE_NORMAL = 1;          // every code against the model
  localparam int MODE_EITHER = 2;          // a pin may already show reset codes
  localparam int MODE_RESET = 3;           // every code must be 128
  int out_mode = MODE_IGNORE;

  // PIN MODEL
  localparam int RING = 16;
  logic [255:0] ring_sym [RING];
  bit ring_valid [RING];
  bit ring_tracked [RING];
  logic [255:0] ring_word [RING][PINS];
  bit ring_known [RING][PINS];
  bit ring_flex [RING][PINS];

  bit first_valid_pending [PINS];
  bit reload_pending [PINS];
  logic [5:0] last_select [PINS];
  logic [5:0] active_profile [PINS];
  logic [255:0] active_word [PINS];
  bit active_known [PINS];
  bit model_tracking = 0;
  longint first_valid_edge = 0;
  bit first_valid_seen = 0;

  // LMS CANDIDATES
  // During a sweep the adapted profile may play any update from the lowest one that matched so
  // far onwards, because the bench cannot place the sweep to the cycle.
  localparam int CANDIDATE_LIMIT = 8192;
  logic [TAP_VECTOR-1:0] lms_candidate [CANDIDATE_LIMIT];
  int lms_candidate_count = 0;
  bit lms_flex = 0;
  int lms_pin = 0;
  int lms_profile = 0;
  int lms_low = 0;
  longint lms_change_edge = 0;
  bit lms_strict = 0;                      // one pass with no memory access: one update a cycle
  int lms_points = 1;                      // points in a pass

  // FIGURES
  bit window_open = 0;
  longint window_codes = 0;
  longint window_first_edge = 0;
  longint window_last_edge = 0;
  bit latency_armed = 0;
  longint latency_seen [PINS];
  int lms_latency_max = 0;
  longint codes_checked = 0;

  // VECTORS
  localparam int VECTOR_LIMIT = 4096;
  localparam int PROFILE_LINES = 1024;
  logic [267:0] vector_profiles [PROFILE_LINES];
  logic [307:0] vector_stimulus [VECTOR_LIMIT];
  logic [1023:0] vector_expected [VECTOR_LIMIT];
  bit vector_run = 0;
  int vector_index = 0;
  int vector_count = 0;
  longint vector_first_edge = 0;

  // MODEL
  task automatic model_reset();
    for (int p = 0; p < PINS; p++) begin
      first_valid_pending[p] = 1;
      reload_pending[p] = 0;
      active_known[p] = 0;
      active_word[p] = '0;
      active_profile[p] = '0;
      segment_left[p] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      ring_valid[i] = 0;
      ring_tracked[i] = 0;
    end
    first_valid_seen = 0;
    model_tracking = 1;
  endtask

  function automatic logic [95:0] pin_window(longint cycle, int pin);
    logic [95:0] window;
    for (int c = 0; c < 3; c++) begin
      int slot;
      slot = int'((cycle - 1 + c) % RING);
      window[32*c +: 32] = ring_valid[slot] ? ring_sym[slot][32*pin +: 32] : 32'h0;
    end
    return window;
  endfunction

  function automatic logic [5:0] next_select(int pin);
    int length;
    length = select_list_length[pin];
    if (select_force[pin] >= 0)
      return 6'(select_force[pin]);
    if (length <= 1)
      return select_list[pin][0];
    if (segment_left[pin] > 0)
      return select_now[pin];
    for (int i = 0; i < length; i++)
      if (select_list[pin][i] == select_now[pin])
        return select_list[pin][(i + 1 + $urandom_range(length - 2)) % length];
    return select_list[pin][$urandom_range(length - 1)];
  endfunction

  task automatic drive_cycle(longint cycle);
    int slot;
    logic valid;
    logic [255:0] symbols;
    logic [47:0] selects;
    slot = int'(cycle % RING);
    symbols = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int p = 0; p < PINS; p++)
      selects[6*p +: 6] = 6'($urandom);
    valid = traffic && ($urandom_range(99) >= gap_percent);

    // selects of valid cycles
    if (valid) begin
      for (int p = 0; p < PINS; p++) begin
        logic [5:0] pick;
        pick = next_select(p);
        if (p == hog_pin) begin
          pick = select_now[p];
          if (cycle >= hog_first && cycle <= hog_last)
            pick = select_now[p] == hog_profiles[0] ? hog_profiles[1] : hog_profiles[0];
        end
        if (pick != select_now[p] || segment_left[p] <= 0)
          segment_left[p] = segment_min + $urandom_range(segment_max - segment_min);
        segment_left[p]--;
        select_now[p] = pick;
        selects[6*p +: 6] = pick;
      end
    end

    pat_valid = valid;
    pat_sym = symbols;
    pat_prof = selects;

    // segments
    ring_sym[slot] = symbols;
    ring_valid[slot] = valid;
    ring_tracked[slot] = model_tracking;
    if (valid && !first_valid_seen) begin
      first_valid_seen = 1;
      first_valid_edge = cycle;
    end
    for (int p = 0; p < PINS; p++) begin
      if (valid) begin
        logic [5:0] pick;
        pick = selects[6*p +: 6];
        if (first_valid_pending[p] || pick != last_select[p] || reload_pending[p]) begin
          active_profile[p] = pick;
          active_word[p] = profile_shadow[p][pick];
          active_known[p] = profile_known[p][pick];
          first_valid_pending[p] = 0;
          reload_pending[p] = 0;
        end
        last_select[p] = pick;
      end
      ring_word[slot][p] = active_word[p];
      ring_known[slot][p] = active_known[p];
      ring_flex[slot][p] = lms_flex && p == lms_pin && active_profile[p] == 6'(lms_profile);
    end
  endtask

  // OUTPUT CHECK
  function automatic bit all_mid(logic [127:0] codes);
    return codes === {16{8'd128}};
  endfunction

  task automatic check_pin(longint edge_now, longint cycle, int pin, logic [127:0] seen);
    int slot;
    logic [127:0] expected;
    slot = int'(cycle % RING);
    if (!ring_valid[slot]) begin
      expected = {16{8'd128}};
    end else if (!ring_known[slot][pin]) begin
      return;
    end else if (ring_flex[slot][pin]) begin
      logic [95:0] window;
      window = pin_window(cycle, pin);

      // once the first update shows, update i must show exactly i - 1 cycles later
      if (lms_strict && lms_change_edge != 0) begin
        longint index;
        index = edge_now - lms_change_edge + 1;
        if (index >= lms_candidate_count)
          index = lms_candidate_count - 1;
        expected = pin_codes(replace_taps(ring_word[slot][pin], lms_candidate[index]), window);
        if (seen !== expected && !(out_mode == MODE_EITHER && all_mid(seen)))
          fail($sformatf("pin %0d cycle %0d: codes %h, expected update %0d, %h", pin, cycle,
                         seen, index, expected));
        lms_low = int'(index);
        codes_checked += 16;
        return;
      end

      for (int i = lms_low; i < lms_candidate_count; i++) begin
        expected = pin_codes(replace_taps(ring_word[slot][pin], lms_candidate[i]), window);
        if (seen === expected) begin
          if (i > 0 && lms_change_edge == 0) begin
            lms_change_edge = edge_now;
            if (lms_strict && i != 1)
              fail($sformatf("pin %0d: the first code that changed shows update %0d", pin, i));
          end
          lms_low = i;
          codes_checked += 16;
          if (window_open)
            window_codes += 16;
          return;
        end
      end
      if (out_mode == MODE_EITHER && all_mid(seen))
        return;
      fail($sformatf("pin %0d cycle %0d: codes %h match no LMS update from %0d of %0d",
                     pin, cycle, seen, lms_low, lms_candidate_count));
      return;
    end else begin
      expected = pin_codes(ring_word[slot][pin], pin_window(cycle, pin));
    end
    if (seen !== expected && !(out_mode == MODE_EITHER && all_mid(seen)))
      fail($sformatf("pin %0d cycle %0d profile %0d: codes %h, expected %h", pin, cycle,
                     active_profile[pin], seen, expected));
    codes_checked += 16;
    if (window_open)
      window_codes += 16;
  endtask

  task automatic check_outputs(longint edge_now);
    longint cycle;
    cycle = edge_now - (LATENCY - 1);

    // latency from the first valid cycle
    if (latency_armed && first_valid_seen) begin
      for (int p = 0; p < PINS; p++)
        if (latency_seen[p] == 0 && !all_mid(dac_code[128*p +: 128]))
          latency_seen[p] = edge_now;
    end

    if (out_mode == MODE_IGNORE)
      return;
    if (out_mode == MODE_RESET) begin
      if (dac_code !== {128{8'd128}})
        fail($sformatf("codes %h during core reset", dac_code));
      return;
    end
    if (cycle < 1 || !ring_tracked[int'(cycle % RING)])
      return;
    for (int p = 0; p < PINS; p++)
      check_pin(edge_now, cycle, p, dac_code[128*p +: 128]);
  endtask

  always @(negedge clk) begin
    check_outputs(edge_count);
    if (vector_run)
      vector_cycle(edge_count);
    else
      drive_cycle(edge_count + 1);
    if (window_open)
      window_last_edge = edge_count;
  end

  // CAPTURE LOOP
  // Each pin answers with a value of its own phase code, one cycle after the PLL model took it.
  // With pass_samples set the value also depends on the pin's sweep count, which moves each
  // time its phase code returns to point 0, so the passes of a run add different samples.
  // With capture_prompt set the answer comes a cycle earlier, in the cycle after the PLL took
  // the code, which is the earliest an analog side can answer.
  logic [63:0] phase_delayed = '0;
  bit pass_samples = 0;
  bit capture_prompt = 0;
  bit capture_steady = 0;                  // every sample valid
  bit capture_fixed = 0;                   // each pin answers fixed_sample whatever its code
  int fixed_sample [PINS] = '{-2048, 2047, -1, 1, -1371, 999, 1234, -700};
  int sweep_count [PINS];

  function automatic logic [11:0] capture_value(int pin, logic [7:0] point);
    return 12'((int'(point) * 13 + pin * 301) % 4096 - 2048);
  endfunction

  function automatic logic [11:0] pass_value(int pin, logic [7:0] point, int sweep);
    logic [31:0] mixed;
    mixed = 32'(int'(point) * 2897 + pin * 301 + sweep * 1733 + 17) * 32'd2654435761;
    return mixed[27:16];
  endfunction

  always @(negedge clk) begin
    logic [63:0] answered;
    answered = capture_prompt ? pll_phase_code : phase_delayed;
    for (int p = 0; p < PINS; p++)
      if (capture_fixed)
        cap_data[12*p +: 12] = 12'(fixed_sample[p]);
      else
        cap_data[12*p +: 12] = pass_samples ? pass_value(p, answered[8*p +: 8], sweep_count[p])
                                            : capture_value(p, answered[8*p +: 8]);
    cap_valid = capture_steady ? 8'hFF : 8'($urandom) | 8'($urandom);
    for (int p = 0; p < PINS; p++)
      if (pll_phase_code[8*p +: 8] == 8'd0 && phase_delayed[8*p +: 8] != 8'd0)
        sweep_count[p]++;
    phase_delayed = pll_phase_code;
  end

  // REGISTER PORT
  localparam int STATUS_OK = 0;
  localparam int STATUS_ABORTED = 1;
  localparam int STATUS_HUNG = 2;
  int access_limit = 400;                  // reg_clk cycles an access may wait for reg_ack
  longint access_start_edge;
  longint access_end_edge;
  longint request_edge;                    // last core edge before the port took the request
  real request_time;
  int completed_accesses = 0;
  bit align_requests = 0;                  // keep the taking reg_clk edge clear of core edges
  event request_taken;
  int writes_done = 0;

  // The bench's core edges run up to 6 ps apart from the PLL model's, so a reg_clk edge is
  // only placed against core edges when it is well clear of both.
  function automatic bit clear_of_core_edges(real when);
    real phase;
    real step;
    step = ref_period / 8.0;
    phase = when - $floor(when / ref_period) * ref_period;
    phase = phase - $floor(phase / step) * step;
    return phase > 0.03 && step - phase > 0.03;
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int status);
    int count;
    status = STATUS_OK;
    read_data = 'x;
    @(negedge reg_clk);
    while (align_requests && !clear_of_core_edges($realtime + 5.0))
      @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_start_edge = edge_count;
    count = 0;
    forever begin
      @(posedge reg_clk);
      if (count == 0) begin
        request_edge = edge_count;
        request_time = $realtime;
        -> request_taken;
      end
      if (reg_rst_n !== 1'b1) begin
        status = STATUS_ABORTED;
        break;
      end
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        break;
      end
      count++;
      if (count > access_limit) begin
        fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
        status = STATUS_HUNG;
        break;
      end
    end
    access_end_edge = edge_count;
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (status == STATUS_OK) begin
      count = 0;
      while (reg_ack !== 1'b0 && reg_rst_n === 1'b1) begin
        @(posedge reg_clk);
        count++;
        if (count > 3) begin
          fail($sformatf("reg_ack stays high after the access to %h", address));
          break;
        end
      end
      if (write && read_data !== 32'h0)
        fail($sformatf("write to %h returned read data %h", address, read_data));
      completed_accesses++;
      if (write)
        writes_done++;
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    int status;
    reg_access(1'b1, address, data, read_data, status);
    if (status != STATUS_OK)
      fail($sformatf("write to %h did not complete", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int status;
    reg_access(1'b0, address, 32'h0, data, status);
    if (status != STATUS_OK)
      fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                           string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", name, address, data, expected,
                     mask));
  endtask

  // Handshake monitor: reg_ack may only be high for a request, for at most three reg_clk cycles
  // after the request falls, and never once the register reset has passed its synchronizer.
  int request_low_cycles = 0;
  int reg_reset_cycles = 0;
  bit ack_monitor = 0;
  always @(posedge reg_clk) begin
    request_low_cycles = reg_req ? 0 : request_low_cycles + 1;
    reg_reset_cycles = reg_rst_n ? 0 : reg_reset_cycles + 1;
    if (ack_monitor) begin
      if (reg_reset_cycles > 3 && reg_ack !== 1'b0)
        fail("reg_ack is not 0 during the register reset");
      if (reg_rst_n && request_low_cycles > 3 && reg_ack !== 1'b0)
        fail("reg_ack without a request");
    end
  end

  // The core reset passes two core_clk flops and its own register, and its state two reg_clk
  // flops. An access in flight must have reg_ack by the reg_clk edge after the second of those.
  int reset_acks_checked = 0;
  bit request_before_edge;                 // reg_req and reg_ack 2 ns before each reg_clk edge
  bit ack_before_edge;
  always @(negedge reg_clk) begin
    #3.0;
    request_before_edge = reg_req === 1'b1;
    ack_before_edge = reg_ack === 1'b1;
  end

  always @(negedge core_rst_n) begin
    real asserted;
    bit in_flight;
    bit acknowledged;
    if (ack_monitor && reg_rst_n === 1'b1 && clear_of_core_edges($realtime)) begin
      repeat (3) @(posedge clk);
      asserted = $realtime;
      @(posedge reg_clk);
      in_flight = request_before_edge && !ack_before_edge;
      acknowledged = 0;
      if ($realtime - asserted > 0.03 && $realtime - asserted < 9.97) begin
        for (int edge_index = 0; edge_index < 3; edge_index++) begin
          @(negedge reg_clk);
          #1.0;
          acknowledged |= reg_ack === 1'b1;
        end
        if (in_flight && reg_rst_n === 1'b1) begin
          reset_acks_checked++;
          if (!acknowledged)
            fail("an access in flight at a core reset has no reg_ack by the third reg_clk edge");
        end
      end
    end
  end

  // WIDE WORDS
  task automatic write_profile(int pin, int profile, logic [255:0] word);
    for (int s = 0; s < 8; s++)
      reg_write(profile_address(pin, profile, s), word[32*s +: 32]);
    profile_shadow[pin][profile] = word;
    profile_known[pin][profile] = 1;
  endtask

  task automatic read_profile(input int pin, input int profile, output logic [255:0] word);
    for (int s = 0; s < 8; s++) begin
      logic [31:0] data;
      reg_read(profile_address(pin, profile, s), data);
      word[32*s +: 32] = data;
    end
  endtask

  task automatic check_profile(int pin, int profile);
    logic [255:0] word;
    read_profile(pin, profile, word);
    if (word !== profile_shadow[pin][profile])
      fail($sformatf("pin %0d profile %0d reads %h, expected %h", pin, profile, word,
                     profile_shadow[pin][profile]));
  endtask

  task automatic write_quad(logic [15:0] base, int point, logic [127:0] word);
    for (int s = 0; s < 4; s++)
      reg_write(base + 16'(4 * point + s), word[32*s +: 32]);
  endtask

  task automatic check_quad(logic [15:0] base, int point, logic [127:0] expected,
                            logic [127:0] mask, string name);
    logic [127:0] word;
    for (int s = 0; s < 4; s++) begin
      logic [31:0] data;
      reg_read(base + 16'(4 * point + s), data);
      word[32*s +: 32] = data;
    end
    if ((word & mask) !== (expected & mask))
      fail($sformatf("%s word %0d reads %h, expected %h (mask %h)", name, point, word, expected,
                     mask));
  endtask

  task automatic write_accum(int pin, int point, logic [31:0] value);
    reg_write(accum_address(pin, point), value);
    accum_shadow[pin][point] = value;
  endtask

  // PROFILES
  function automatic logic [255:0] random_profile(int main_tap, int side = 80);
    logic [255:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int k = 0; k < TAPS; k++) begin
      int tap;
      if (k == 2)
        tap = main_tap;
      else
        tap = int'($urandom_range(2 * side)) - side;
      word[10*k +: 10] = 10'(tap);
    end
    for (int i = 0; i < 16; i++)
      word[128 + 8*i +: 8] = 8'(int'($urandom_range(40)) - 20);
    return word;
  endfunction

  task automatic set_selects(int pin, int count, int first, int second = 0, int third = 0,
                             int fourth = 0);
    select_list_length[pin] = count;
    select_list[pin][0] = 6'(first);
    select_list[pin][1] = 6'(second);
    select_list[pin][2] = 6'(third);
    select_list[pin][3] = 6'(fourth);
  endtask

  // RESET SEQUENCES
  task automatic start_up();
    out_mode = MODE_IGNORE;
    traffic = 0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40;
    reg_rst_n = 1'b1;
    #20;
    core_rst_n = 1'b1;
    ack_monitor = 1;
    access_limit = 20000;
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    access_limit = 400;
    core_cycles(20);
    model_reset();
    out_mode = MODE_NORMAL;
  endtask

  // Brings the pattern to rest, marks every code as a reset code once the reset has had time
  // to act, and resumes checked traffic well after the core has left reset.
  task automatic core_reset_traffic(real length_ns, bit use_lock, bit placed = 0);
    bit was_on;
    was_on = traffic;
    if (!placed) begin
      @(posedge clk);
      #0.2;
    end
    out_mode = MODE_EITHER;
    if (use_lock)
      pll_hold_unlock = 1;
    else
      core_rst_n = 1'b0;
    fork
      begin
        core_cycles(12);
        out_mode = MODE_RESET;
      end
      begin
        #(length_ns);
        if (use_lock)
          pll_hold_unlock = 0;
        else
          core_rst_n = 1'b1;
      end
    join
    core_cycles(30);
    traffic = 0;
    core_cycles(110);
    model_reset();
    out_mode = MODE_NORMAL;
    traffic = was_on;
  endtask

  // A poll of STG_STATUS or LMS_STATUS after an accepted start. Every read shows busy or done.
  task automatic wait_run_status(logic [15:0] address, logic [31:0] mask, logic [31:0] value,
                                 int limit, output logic [31:0] data);
    for (int i = 0; i < limit; i++) begin
      reg_read(address, data);
      if (data[1:0] === 2'b00)
        fail($sformatf("%s reads neither busy nor done (%h) in a poll after a start",
                       address == ADDR_LMS_STATUS ? "LMS_STATUS" : "STG_STATUS", data));
      if ((data & mask) === value)
        return;
    end
    fail($sformatf("status %h stays at %h", address, data));
  endtask

  // PASS PROGRESS
  // A pin's position is its pass since the last accepted start times 256 plus its phase code,
  // as the PLL model shows them. A CAP_STATUS read is sampled somewhere between the request
  // and reg_ack, so the position that its passes left and current point give must lie between
  // the positions seen at those two moments.
  int left_m [PINS];                       // m of the pin's last accepted start
  int left_sweep [PINS];                   // sweep count of that start's first pass
  int reads_at_last_point = 0;             // busy reads at point 255 of a pass but the last
  int reads_at_first_point = 0;            // busy reads at point 0 of a pass but the first

  task automatic note_start(int pin, int m);
    left_m[pin] = m;
    left_sweep[pin] = sweep_count[pin] + (phase_delayed[8*pin +: 8] != 8'd0 ? 1 : 0);
  endtask

  // The sweep count moves at the falling edge after the code returns to 0, so a return that
  // the count has not yet seen is added here.
  function automatic longint pass_position(int pin);
    int sweep;
    sweep = sweep_count[pin];
    if (pll_phase_code[8*pin +: 8] == 8'd0 && phase_delayed[8*pin +: 8] != 8'd0)
      sweep++;
    return longint'(sweep - left_sweep[pin]) * POINTS + longint'(pll_phase_code[8*pin +: 8]);
  endfunction

  task automatic check_passes(int pin, logic [31:0] data, longint earliest, longint latest,
                              string name);
    longint passes;
    longint seen;
    if ($isunknown(data)) begin
      fail($sformatf("%s: pin %0d CAP_STATUS %h has unknown bits", name, pin, data));
      return;
    end
    if (data[0] !== 1'b1) begin
      if (data[31:16] !== 16'h0)
        fail($sformatf("%s: pin %0d CAP_STATUS %h, passes left %0d while not busy", name, pin,
                       data, data[31:16]));
      return;
    end
    passes = longint'(1) << left_m[pin];
    seen = (passes - 1 - longint'(data[31:16])) * POINTS + longint'(data[15:8]);
    if (longint'(data[31:16]) >= passes || seen < earliest || seen > latest) begin
      fail($sformatf("%s: pin %0d CAP_STATUS %h, passes left %0d at point %0d, expected pass.point %0d.%0d to %0d.%0d of %0d passes",
                     name, pin, data, data[31:16], data[15:8], earliest / POINTS,
                     earliest % POINTS, latest / POINTS, latest % POINTS, passes));
      return;
    end
    if (data[15:8] == 8'd255 && data[31:16] != 16'h0)
      reads_at_last_point++;
    if (data[15:8] == 8'd0 && seen >= POINTS)
      reads_at_first_point++;
  endtask

  task automatic status_read(input int pin, output logic [31:0] data, output longint earliest,
                             output longint latest);
    int status;
    fork
      reg_access(1'b0, pin_address(pin, CAP_STATUS), 32'h0, data, status);
      begin
        @(request_taken);
        earliest = pass_position(pin);
      end
    join
    latest = pass_position(pin);
    if (status != STATUS_OK)
      fail($sformatf("read of pin %0d CAP_STATUS did not complete", pin));
  endtask

  // The masked fields as reg_check has them, then passes left: the given value, or the range.
  task automatic status_check(int pin, logic [31:0] expected, logic [31:0] mask, string name,
                              int left = -1);
    logic [31:0] data;
    longint earliest;
    longint latest;
    status_read(pin, data, earliest, latest);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", name,
                     pin_address(pin, CAP_STATUS), data, expected, mask));
    if (left >= 0 && data[31:16] !== 16'(left))
      fail($sformatf("%s: pin %0d CAP_STATUS %h, passes left %0d, expected %0d", name, pin, data,
                     data[31:16], left));
    check_passes(pin, data, earliest, latest, name);
  endtask

  task automatic wait_done(int pin, int limit, string name);
    logic [31:0] data;
    longint earliest;
    longint latest;
    for (int i = 0; i < limit; i++) begin
      status_read(pin, data, earliest, latest);
      check_passes(pin, data, earliest, latest, name);
      if (data[1:0] === 2'b10)
        return;
    end
    fail($sformatf("%s: pin %0d CAP_STATUS stays at %h", name, pin, data));
  endtask

  // LMS SWEEPS
  task automatic build_candidates(int pin, int profile, int first, int last, int passes,
                                  int mu);
    logic [32*TAPS-1:0] accumulators;
    logic [TAP_VECTOR-1:0] seed;
    seed = word_taps(profile_shadow[pin][profile]);
    accumulators = lms_seed(seed);
    lms_candidate[0] = seed;
    lms_candidate_count = 1;
    for (int pass = 0; pass < (passes == 0 ? 1 : passes); pass++)
      for (int point = first; point <= last; point++) begin
        int x;
        int g;
        x = int'($signed(staged_shadow[point][16*pin +: 16]));
        g = int'($signed(target_shadow[point][15:0]));
        accumulators = lms_point(accumulators, x, g, target_shadow[point][16 +: 11*TAPS], mu);
        if (lms_candidate_count < CANDIDATE_LIMIT) begin
          lms_candidate[lms_candidate_count] = lms_taps(accumulators);
          lms_candidate_count++;
        end
      end
  endtask

  task automatic lms_start(int pin, int profile, int first, int last, int passes, int mu);
    build_candidates(pin, profile, first, last, passes, mu);
    @(posedge clk);
    lms_strict = passes <= 1;
    lms_points = last - first + 1;
    lms_pin = pin;
    lms_profile = profile;
    lms_low = 0;
    lms_change_edge = 0;
    lms_flex = 1;
    reg_write(ADDR_LMS_RANGE, {16'h0, 8'(last), 8'(first)});
    reg_write(ADDR_LMS_CTRL, {8'(passes), 8'(mu), 2'b00, 6'(profile), 1'b0, 3'(pin), 4'b0001});
  endtask

  // Places the first point in the bench's cycle count through the stamps, and measures the
  // edge of the first code that shows an update.
  task automatic lms_measure();
    logic [31:0] pat_stamp;
    logic [31:0] lms_stamp;
    longint point_edge;
    int latency;
    reg_read(ADDR_PAT_STAMP, pat_stamp);
    reg_read(ADDR_LMS_STAMP, lms_stamp);
    if (lms_change_edge == 0) begin
      fail("no code showed the first LMS update");
      return;
    end
    point_edge = longint'(lms_stamp) + (first_valid_edge - longint'(pat_stamp));
    latency = int'(lms_change_edge - point_edge);
    $display("lms: first point at edge %0d, first changed code at edge %0d, latency %0d",
             point_edge, lms_change_edge, latency);
    if (latency != LMS_LATENCY)
      fail($sformatf("LMS latency %0d, expected %0d", latency, LMS_LATENCY));
    if (latency > lms_latency_max)
      lms_latency_max = latency;
  endtask

  // Checks the end of a sweep: status, LMS_TAP registers and the written-back word, and then
  // lets the adapted profile play only the final taps.
  task automatic lms_finish(int passes_expected, bit stopped);
    logic [31:0] data;
    logic [TAP_VECTOR-1:0] final_taps;
    int index;
    logic [7:0] passes_done;
    wait_run_status(ADDR_LMS_STATUS, 32'h3, 32'h2, 200, data);
    passes_done = data[15:8];
    if (passes_expected >= 0 && passes_done != 8'(passes_expected))
      fail($sformatf("LMS_STATUS passes %0d, expected %0d", passes_done, passes_expected));
    for (int k = 0; k < TAPS; k++) begin
      reg_read(ADDR_LMS_TAP + 16'(k), data);
      final_taps[10*k +: 10] = data[9:0];
    end

    // A stop that meets the last point of a pass may or may not count that pass.
    if (stopped) begin
      bit placed;
      placed = 0;
      for (int i = lms_low > 1 ? lms_low : 1; i < lms_candidate_count; i++)
        if (lms_candidate[i] == final_taps && (passes_done == 8'((i - 1) / lms_points) ||
            (i % lms_points == 0 && passes_done == 8'(i / lms_points))))
          placed = 1;
      if (!placed)
        fail($sformatf("stopped sweep reports %0d passes, which no update with taps %h fits",
                       passes_done, final_taps));
    end
    index = -1;
    for (int i = lms_candidate_count - 1; i >= 0; i--)
      if (lms_candidate[i] == final_taps) begin
        index = i;
        break;
      end
    if (!stopped && final_taps !== lms_candidate[lms_candidate_count - 1])
      fail($sformatf("LMS_TAP %h, expected %h", final_taps,
                     lms_candidate[lms_candidate_count - 1]));
    if (stopped && (index < lms_low || index <= 0))
      fail($sformatf("stopped sweep left taps %h, not an update at or after %0d", final_taps,
                     lms_low));
    @(posedge clk);
    if (index >= 0) begin
      lms_low = index;
      lms_candidate_count = index + 1;
    end
    profile_shadow[lms_pin][lms_profile] = replace_taps(profile_shadow[lms_pin][lms_profile],
                                                        final_taps);
    if (active_profile[lms_pin] == 6'(lms_profile))
      active_word[lms_pin] = replace_taps(active_word[lms_pin], final_taps);
    check_profile(lms_pin, lms_profile);
    reg_write(ADDR_LMS_STATUS, 32'h6);
    reg_check(ADDR_LMS_STATUS, 32'h0, 32'h7, "LMS_STATUS after clearing");
  endtask

  // Cycles already marked for the candidates drain before the list is reused.
  task automatic lms_release();
    core_cycles(2);
    lms_flex = 0;
    core_cycles(12);
  endtask

  // TESTS
  task automatic test_workload();
    int profiles [3];
    start_up();
    for (int p = 0; p < PINS; p++) begin
      profiles[0] = 1 + p;
      profiles[1] = 20 + 3 * p;
      profiles[2] = 63 - p;
      for (int i = 0; i < (p == 0 ? 3 : 2); i++) begin
        logic [255:0] word;
        word = random_profile(int'($urandom_range(300)) + 120);
        if (i == 0)
          word[9:0] = 10'h200;
        write_profile(p, profiles[i], word);
      end
      set_selects(p, p == 0 ? 3 : 2, profiles[0], profiles[1], profiles[2]);
      select_force[p] = -1;
    end

    @(posedge clk);
    segment_min = 8;
    segment_max = 40;
    gap_percent = 0;
    latency_armed = 1;
    traffic = 1;
    core_cycles(40);
    window_open = 1;
    window_first_edge = edge_count;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    core_cycles(3000);
    window_open = 0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    traffic = 0;
    core_cycles(20);

    // figures
    begin
      longint cycles;
      int latency;
      cycles = window_last_edge - window_first_edge;
      $display("FIGURE dac_codes_per_cycle %0d", window_codes / (cycles > 0 ? cycles : 1));
      latency = int'(latency_seen[0] - first_valid_edge + 1);
      for (int p = 0; p < PINS; p++)
        if (latency_seen[p] - first_valid_edge + 1 != latency || latency_seen[p] == 0)
          fail($sformatf("pin %0d latency %0d differs from pin 0's %0d", p,
                         latency_seen[p] - first_valid_edge + 1, latency));
      $display("FIGURE pattern_latency_cycles %0d", latency);
      if (latency != LATENCY)
        fail($sformatf("pattern latency %0d, expected %0d", latency, LATENCY));
    end
    reg_check(pin_address(3, PIN_STATUS), {18'h0, select_now[3], 8'h0}, 32'h00003F01,
              "PIN_STATUS after the workload");
  endtask

  task automatic test_profiles();
    logic [31:0] data;
    int status;
    start_up();

    // one profile from reset with select 0
    for (int p = 0; p < PINS; p++) begin
      write_profile(p, 0, random_profile(250));
      set_selects(p, 1, 0);
      select_force[p] = -1;
    end
    @(posedge clk);
    traffic = 1;
    core_cycles(200);

    // taps and offsets switch together on short segments
    for (int p = 2; p <= 5; p += 3) begin
      write_profile(p, 7, random_profile(-200));
      write_profile(p, 12, random_profile(400));
      set_selects(p, 3, 0, 7, 12);
    end
    @(posedge clk);
    segment_min = 2;
    segment_max = 6;
    core_cycles(400);

    // rewrite and reload of the active profile
    @(posedge clk);
    select_force[2] = 7;
    select_force[3] = 0;
    core_cycles(20);
    write_profile(2, 7, random_profile(-320));
    write_profile(3, 0, random_profile(180));
    core_cycles(100);
    @(posedge clk);
    traffic = 0;
    core_cycles(4);
    reg_write(pin_address(2, PIN_CTRL), 32'h1);
    reg_check(pin_address(2, PIN_CTRL), 32'h0, 32'h1, "PIN_CTRL");
    @(posedge clk);
    reload_pending[2] = 1;
    traffic = 1;
    core_cycles(100);
    reg_check(pin_address(2, PIN_STATUS), 32'h0700, 32'h3F01, "PIN_STATUS of pin 2");

    // time-out under a select change every cycle
    write_profile(4, 7, random_profile(100));
    write_profile(4, 12, random_profile(300));
    @(posedge clk);
    select_force[4] = -1;
    set_selects(4, 2, 0, 7);
    segment_min = 1;
    segment_max = 1;
    core_cycles(10);
    reg_access(1'b0, profile_address(4, 12, 0), 32'h0, data, status);
    if (status != STATUS_OK || data !== 32'h0)
      fail($sformatf("profile read during select changes gave %h, expected a time-out", data));
    reg_access(1'b1, profile_address(4, 12, 7), 32'hDEADBEEF, data, status);
    if (status != STATUS_OK)
      fail("commit during select changes did not end");
    @(posedge clk);
    segment_min = 2;
    segment_max = 6;
    select_force[4] = 7;
    core_cycles(10);
    reg_check(pin_address(4, PIN_STATUS), 32'h0701, 32'h3F01, "PIN_STATUS after a time-out");
    reg_write(pin_address(4, PIN_STATUS), 32'h1);
    reg_check(pin_address(4, PIN_STATUS), 32'h0700, 32'h3F01, "PIN_STATUS after clearing");
    check_profile(4, 12);
    for (int p = 0; p < PINS; p++)
      if (p != 4)
        reg_check(pin_address(p, PIN_STATUS), 32'h0, 32'h1, "PIN_STATUS of a quiet pin");

    // switch after the time-out
    @(posedge clk);
    select_force[4] = 12;
    core_cycles(60);

    // exact time-out count
    timeout_count();
    traffic = 0;
    core_cycles(20);
  endtask

  // One read of slice 0 of a pin 4 profile while pin 4 is hogged over the cycles from the
  // request edge plus first to plus last. The outcome is checked against PIN_STATUS.
  task automatic timeout_trial(int first, int last, int profile, output bit timed_out,
                               input int pin = 4);
    logic [31:0] data;
    logic [31:0] status_word;
    int status;
    align_requests = 1;
    fork
      reg_access(1'b0, profile_address(pin, profile, 0), 32'h0, data, status);
      begin
        @(request_taken);
        hog_first = request_edge + first;
        hog_last = request_edge + last;
      end
    join
    align_requests = 0;
    while (edge_count <= hog_last + 2)
      @(posedge clk);
    reg_read(pin_address(pin, PIN_STATUS), status_word);
    timed_out = status_word[0];
    if (status != STATUS_OK)
      fail("profile read under a hog did not end");
    else if (timed_out && data !== 32'h0)
      fail($sformatf("timed-out read returned %h", data));
    else if (!timed_out && data !== profile_shadow[pin][profile][31:0])
      fail($sformatf("read under a hog returned %h, expected %h", data,
                     profile_shadow[pin][profile][31:0]));
    if (timed_out)
      reg_write(pin_address(pin, PIN_STATUS), 32'h1);
  endtask

  // A request taken at edge b reaches the pair at a fixed edge b + d. Hogs that start later
  // and later place d, as the last start that still times the read out. Then a hog over d to
  // d + 62 refuses the read 63 times, which must not time it out, and one to d + 63 must.
  task automatic timeout_count();
    bit timed_out;
    int arrival;
    int served_in_row;
    logic [255:0] word;
    word = random_profile(150);
    word[31:0] = 32'hC0DE0000 | 32'($urandom_range(65535));
    write_profile(4, 20, word);
    @(posedge clk);
    select_force[4] = 7;
    core_cycles(10);
    hog_profiles[0] = 6'd7;
    hog_profiles[1] = 6'd12;
    hog_pin = 4;

    arrival = -1;
    served_in_row = 0;
    for (int first = 2; first < 30 && served_in_row < 3; first++) begin
      timeout_trial(first, first + 90, 20, timed_out);
      if (timed_out && served_in_row > 0)
        fail($sformatf("hog from request edge + %0d timed out after a later start served", first));
      if (timed_out)
        arrival = first;
      else
        served_in_row++;
    end
    if (arrival < 0) begin
      fail("no hog timed the read out, so the arrival edge is not placed");
    end else begin
      $display("profiles: the pair takes a request %0d edges after the reg_clk edge", arrival);
      timeout_trial(2, arrival + 62, 20, timed_out);
      if (timed_out)
        fail("a read refused 63 times in a row timed out");
      timeout_trial(2, arrival + 63, 12, timed_out);
      if (!timed_out)
        fail("a read refused 64 times in a row was served");
      reg_check(profile_address(4, 12, 1), word[63:32], 32'hFFFFFFFF,
                "holding register after a time-out");
    end
    hog_pin = -1;

    // every pin: a short hog is waited out, a long one times out
    for (int p = 0; p < PINS && arrival >= 0; p++) begin
      logic [255:0] other;
      other = random_profile(100);
      write_profile(p, 21, random_profile(-100));
      write_profile(p, 22, other);
      @(posedge clk);
      select_force[p] = 21;
      core_cycles(4);
      hog_profiles[0] = 6'd21;
      hog_profiles[1] = 6'd22;
      hog_pin = p;
      timeout_trial(2, arrival + 12, 22, timed_out, p);
      if (timed_out)
        fail($sformatf("pin %0d: a read refused 13 times timed out", p));
      timeout_trial(2, arrival + 80, 21, timed_out, p);
      if (!timed_out)
        fail($sformatf("pin %0d: a read refused 81 times was served", p));
      hog_pin = -1;
    end
  endtask

  task automatic test_gaps();
    start_up();
    for (int p = 0; p < PINS; p++) begin
      write_profile(p, 3, random_profile(300));
      write_profile(p, 40, random_profile(-150));
      set_selects(p, 2, 3, 40);
      select_force[p] = -1;
    end
    @(posedge clk);
    segment_min = 2;
    segment_max = 12;
    gap_percent = 30;
    traffic = 1;
    core_cycles(600);

    // Rewritten active words show any segment that the select of an invalid cycle started.
    @(posedge clk);
    for (int p = 0; p < PINS; p++)
      select_force[p] = select_now[p];
    core_cycles(10);
    for (int p = 0; p < PINS; p += 3)
      write_profile(p, select_now[p], random_profile(200));
    gap_percent = 50;
    core_cycles(300);

    // long gaps and single valid cycles
    gap_percent = 90;
    core_cycles(300);
    traffic = 0;
    core_cycles(20);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] first_cycle;
    logic [127:0] quad_a;
    logic [127:0] quad_b;
    logic [255:0] word_a;
    logic [255:0] word_b;
    logic [15:0] unmapped [13] = '{16'h0005, 16'h000F, 16'h0013, 16'h001A, 16'h001F,
                                 16'h0020 + 16'(TAPS), 16'h00FF, 16'h0100, 16'h0FFF, 16'h1400,
                                 16'h2400, 16'h3000, 16'h7FFF};
    int local_unmapped [6] = '{'h004, 'h3FF, 'h600, 'h7FF, 'h900, 'hFFF};
    start_up();

    // top registers after reset
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_check(ADDR_STATUS, 32'h1, 32'h1, "STATUS");
    reg_check(ADDR_LMS_STAMP, 32'h0, 32'hFFFFFFFF, "LMS_STAMP after reset");
    reg_check(ADDR_PAT_STAMP, 32'h0, 32'hFFFFFFFF, "PAT_STAMP before the first valid cycle");
    reg_check(ADDR_LMS_STATUS, 32'h0, 32'hFF07, "LMS_STATUS after reset");
    reg_check(ADDR_STG_STATUS, 32'h0, 32'h7, "STG_STATUS after reset");
    reg_check(ADDR_STG_CTRL, 32'h0, 32'h1, "STG_CTRL");
    reg_check(ADDR_LMS_CTRL, 32'h0, 32'h3, "LMS_CTRL");
    for (int k = 0; k < TAPS; k++)
      reg_check(ADDR_LMS_TAP + 16'(k), 32'h0, 32'h3FF, "LMS_TAP after reset");
    reg_write(ADDR_LMS_RANGE, 32'h0000A512);
    reg_check(ADDR_LMS_RANGE, 32'h0000A512, 32'h0000FFFF, "LMS_RANGE");

    // CYCLE runs and agrees with PAT_STAMP
    reg_read(ADDR_CYCLE, first_cycle);
    reg_read(ADDR_CYCLE, data);
    if (data - first_cycle < 5 || data - first_cycle > 1000)
      fail($sformatf("CYCLE went from %0d to %0d over one access", first_cycle, data));
    for (int p = 0; p < PINS; p++) begin
      write_profile(p, 0, random_profile(200));
      set_selects(p, 1, 0);
      select_force[p] = -1;
    end
    @(posedge clk);
    traffic = 1;
    core_cycles(50);
    reg_read(ADDR_PAT_STAMP, first_cycle);
    reg_read(ADDR_CYCLE, data);
    begin
      longint offset;
      offset = first_valid_edge - longint'(first_cycle);
      if (longint'(data) < access_start_edge - offset || longint'(data) > access_end_edge - offset)
        fail($sformatf("CYCLE %0d outside edges %0d to %0d with PAT_STAMP %0d", data,
                       access_start_edge - offset, access_end_edge - offset, first_cycle));
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFFFFFF);
      reg_check(unmapped[i], 32'h0, 32'hFFFFFFFF, "unmapped top address");
    end

    // pin registers
    for (int p = 0; p < PINS; p++) begin
      logic [31:0] control;
      control = {8'h0, 8'(3 + p), 4'(p % 4), 4'(p % 5), 8'h0};
      reg_check(pin_address(p, PIN_CTRL), 32'h0, 32'h1, "PIN_CTRL");
      reg_check(pin_address(p, PIN_STATUS), 32'h0, 32'h3F01, "PIN_STATUS");
      reg_write(pin_address(p, CAP_CTRL), control);
      reg_check(pin_address(p, CAP_CTRL), control, 32'h00FFFF01, "CAP_CTRL");
      status_check(p, 32'h0, 32'h7, "CAP_STATUS");
      if (p == 0 || p >= 6) begin
        write_profile(p, 33 + p, random_profile(-50));
        check_profile(p, 33 + p);
      end else begin
        check_profile(p, 0);
      end
      write_accum(p, 5, $urandom);
      write_accum(p, 6, 32'h7FFFFFFF - 32'(p));
      reg_check(accum_address(p, 5), accum_shadow[p][5], 32'hFFFFFFFF, "accumulator");
      if (p == 0 || p == 7)
        foreach (local_unmapped[i]) begin
          reg_write(pin_address(p, local_unmapped[i]), 32'hFFFFFFFF);
          reg_check(pin_address(p, local_unmapped[i]), 32'h0, 32'hFFFFFFFF,
                    "unmapped pin address");
        end
    end
    for (int p = 0; p < PINS; p++) begin
      reg_check(pin_address(p, CAP_CTRL), {8'h0, 8'(3 + p), 4'(p % 4), 4'(p % 5), 8'h0},
                32'h00FFFF01, "CAP_CTRL after other accesses");
      reg_write(pin_address(p, CAP_CTRL), 32'h0);
    end
    check_profile(0, 0);

    // staging of words written straight into the accumulators
    reg_write(ADDR_STG_CTRL, 32'h1);
    wait_run_status(ADDR_STG_STATUS, 32'h3, 32'h2, 40, data);
    for (int point = 5; point <= 6; point++) begin
      for (int p = 0; p < PINS; p++)
        staged_shadow[point][16*p +: 16] = stage_value(accum_shadow[p][point], 0);
      check_quad(STAGED_BASE, point, staged_shadow[point], '1, "staged");
    end
    reg_write(ADDR_STG_STATUS, 32'h4);
    reg_check(ADDR_STG_STATUS, 32'h2, 32'h7, "STG_STATUS after writing 0 to done");
    reg_write(ADDR_STG_STATUS, 32'h2);
    reg_check(ADDR_STG_STATUS, 32'h0, 32'h7, "STG_STATUS after clearing");

    // target and staged words, all slices
    quad_a = {$urandom, $urandom, $urandom, $urandom};
    write_quad(TARGET_BASE, 17, quad_a);
    check_quad(TARGET_BASE, 17, quad_a, '1, "target");
    reg_check(TARGET_BASE + 16'(4 * 17 + 2), quad_a[95:64], 32'hFFFFFFFF, "target slice again");
    quad_b = {$urandom, $urandom, $urandom, $urandom};
    write_quad(STAGED_BASE, 33, quad_b);
    check_quad(STAGED_BASE, 33, quad_b, '1, "staged");

    // a read of slice 0 between slice writes discards them
    quad_b = {$urandom, $urandom, $urandom, $urandom};
    reg_write(TARGET_BASE + 16'(4 * 17 + 0), quad_b[31:0]);
    reg_write(TARGET_BASE + 16'(4 * 17 + 1), quad_b[63:32]);
    reg_check(TARGET_BASE + 16'(4 * 17), quad_a[31:0], 32'hFFFFFFFF, "target slice 0");
    reg_write(TARGET_BASE + 16'(4 * 17 + 2), quad_b[95:64]);
    reg_write(TARGET_BASE + 16'(4 * 17 + 3), quad_b[127:96]);
    check_quad(TARGET_BASE, 17, {quad_b[127:64], quad_a[63:0]}, '1, "target after a discard");
    word_a = profile_shadow[6][39];
    word_b = random_profile(10);
    for (int s = 0; s < 4; s++)
      reg_write(profile_address(6, 39, s), word_b[32*s +: 32]);
    reg_check(profile_address(6, 39, 0), word_a[31:0], 32'hFFFFFFFF, "profile slice 0");
    for (int s = 4; s < 8; s++)
      reg_write(profile_address(6, 39, s), word_b[32*s +: 32]);
    profile_shadow[6][39] = {word_b[255:128], word_a[127:0]};
    check_profile(6, 39);

    // the active profile field follows the selects
    write_profile(5, 37, random_profile(90));
    @(posedge clk);
    select_force[5] = 37;
    core_cycles(30);
    reg_check(pin_address(5, PIN_STATUS), 32'h2500, 32'h3F01, "PIN_STATUS after a switch");

    end_status_checks();
    traffic = 0;
    core_cycles(20);
  endtask

  // Pin 4 starts a segment every cycle, so the seed waits for the profile memory while the
  // stop is written. The seeded taps are written back, with -512 read as -511.
  task automatic lms_seed_stop();
    logic [31:0] data;
    logic [31:0] stamp;
    logic [255:0] word;
    logic [TAP_VECTOR-1:0] seeded;
    word = random_profile(260);
    word[10*3 +: 10] = 10'h200;
    write_profile(4, 20, word);
    write_profile(4, 7, random_profile(120));
    write_profile(4, 12, random_profile(-140));
    for (int k = 0; k < TAPS; k++)
      seeded[10*k +: 10] = 10'(read_tap(word[10*k +: 10]));
    @(posedge clk);
    select_force[4] = 7;
    core_cycles(10);
    reg_read(ADDR_LMS_STAMP, stamp);
    hog_profiles[0] = 6'd7;
    hog_profiles[1] = 6'd12;
    hog_first = edge_count + 4;
    hog_last = 64'h7FFFFFFFFFFFFFFF;
    hog_pin = 4;
    core_cycles(10);
    reg_write(ADDR_LMS_RANGE, 32'h00000F08);
    reg_write(ADDR_LMS_CTRL, {8'd3, 8'd50, 2'b00, 6'd20, 1'b0, 3'd4, 4'b0001});
    reg_write(ADDR_LMS_CTRL, 32'h2);
    reg_check(ADDR_LMS_STATUS, 32'h1, 32'h7, "LMS_STATUS, stop written during a held seed");
    hog_last = edge_count + 3;
    wait_run_status(ADDR_LMS_STATUS, 32'h3, 32'h2, 20, data);
    if (data[15:8] != 8'd0)
      fail($sformatf("sweep stopped in its seed reports %0d passes", data[15:8]));
    for (int k = 0; k < TAPS; k++)
      reg_check(ADDR_LMS_TAP + 16'(k), 32'(seeded[10*k +: 10]), 32'h3FF,
                "LMS_TAP after a stop in the seed");
    reg_check(ADDR_LMS_STAMP, stamp, 32'hFFFFFFFF, "LMS_STAMP after a stop in the seed");
    profile_shadow[4][20] = replace_taps(word, seeded);
    check_profile(4, 20);
    reg_write(ADDR_LMS_STATUS, 32'h6);
    hog_pin = -1;
  endtask

  // LMS ARITHMETIC ON ROUNDING EDGES
  // Each block ends with a corner point (|e| = 65535, |r| up to 1024, mu = 255) that moves every
  // tap. One point per tap before it sets that tap's accumulator so that the corner step leaves
  // it exactly on a rounding edge: at 8192 modulo 16384 where d is negative, so that a step one
  // too high lowers the tap, and at 8191 where d is positive, so that one too low raises it.
  localparam int EDGE_FIRST_POINT = 176;
  localparam int EDGE_MU = 255;
  int edge_regressors [10] = '{1023, -1024, 1, -1, 1000, -999, 3, -3, 513, -512};

  function automatic longint floor_step(longint error, longint regressor, longint mu);
    return (error * regressor * mu) >>> 16;
  endfunction

  // Finds e and r with floor(e r mu / 2^16) = step, trying the largest r first.
  function automatic bit reach_step(longint step, int mu, output int error, output int regressor);
    longint low;
    low = step * 65536;
    for (int r = 1023; r >= 1; r--) begin
      longint unit;
      longint e;
      unit = longint'(r) * mu;
      e = low >= 0 ? (low + unit - 1) / unit : -((-low) / unit);
      if (e * unit <= low + 65535 && e >= -65535 && e <= 65535) begin
        error = int'(e);
        regressor = r;
        return 1;
      end
    end
    return 0;
  endfunction

  // The staged word differs between points only in slice 3, which holds pin 7, so after the
  // first point a write of slice 3 commits each word.
  task automatic edge_point(int point, int error, logic [11*TAPS-1:0] regressors,
                            inout logic [32*TAPS-1:0] accumulators);
    int x;
    int g;
    x = error >>> 1;
    g = x - error;
    target_shadow[point] = target_word(g, regressors);
    write_quad(TARGET_BASE, point, target_shadow[point]);
    staged_shadow[point] = staged_shadow[EDGE_FIRST_POINT];
    staged_shadow[point][127:112] = 16'(x);
    if (point == EDGE_FIRST_POINT)
      write_quad(STAGED_BASE, point, staged_shadow[point]);
    else
      reg_write(STAGED_BASE + 16'(4 * point + 3), staged_shadow[point][127:96]);
    accumulators = lms_point(accumulators, x, g, regressors, EDGE_MU);
  endtask

  task automatic lms_rounding_edges();
    logic [255:0] word;
    logic [32*TAPS-1:0] accumulators;
    int point;
    word = random_profile(24, 6);
    write_profile(7, 30, word);
    accumulators = lms_seed(word_taps(word));
    staged_shadow[EDGE_FIRST_POINT] = {$urandom, $urandom, $urandom, $urandom};
    point = EDGE_FIRST_POINT;
    for (int block = 0; block < 2; block++) begin
      int corner_error;
      logic [11*TAPS-1:0] corner;
      corner_error = block == 0 ? -65535 : 65535;
      for (int k = 0; k < TAPS; k++)
        corner[11*k +: 11] = 11'(edge_regressors[(k + 2 * block) % 10]);

      // one point per tap to place its accumulator
      for (int j = 0; j < TAPS; j++) begin
        longint corner_step;
        longint wanted;
        longint base;
        longint step;
        int error;
        int regressor;
        logic [11*TAPS-1:0] regressors;
        corner_step = floor_step(corner_error, edge_regressors[(j + 2 * block) % 10], EDGE_MU);
        wanted = corner_step < 0 ? 8192 : 8191;
        base = longint'($signed(accumulators[32*j +: 32])) - wanted - corner_step;
        base = ((base % 16384) + 16384) % 16384;

        // The first point moves tap 0 by at least 5, so that the first update shows in every
        // lane and places the latency.
        if (point == EDGE_FIRST_POINT)
          step = base + 5 * 16384;
        else
          step = j % 2 == 0 ? base + 16384 : base - 32768;
        if (!reach_step(step, EDGE_MU, error, regressor)) begin
          fail($sformatf("no e and r give an LMS step of %0d", step));
          return;
        end
        regressors = '0;
        regressors[11*j +: 11] = 11'(regressor);
        edge_point(point, error, regressors, accumulators);
        point++;
      end

      // the corner point
      edge_point(point, corner_error, corner, accumulators);
      for (int k = 0; k < TAPS; k++) begin
        longint value;
        value = longint'($signed(accumulators[32*k +: 32]));
        if (((value % 16384) + 16384) % 16384 != (floor_step(corner_error, $signed(corner[11*k +: 11]),
                                                              EDGE_MU) < 0 ? 8192 : 8191))
          fail($sformatf("tap %0d: accumulator %0d after corner point %0d is off its edge", k,
                         value, point));
      end
      point++;
    end

    @(posedge clk);
    select_force[7] = 30;
    core_cycles(10);
    lms_start(7, 30, EDGE_FIRST_POINT, point - 1, 1, EDGE_MU);
    lms_finish(1, 0);
    lms_measure();
    lms_release();
  endtask

  // A sweep keeps the mu of its start through a refused start and a write of LMS_CTRL without
  // start, both with another mu. The sweep before it ran with mu 255, so a start whose mu did
  // not reach the taps shows too.
  task automatic lms_mu_held();
    @(posedge clk);
    select_force[6] = 2;
    core_cycles(10);
    lms_start(6, 2, 8, 31, 40, 5);
    reg_write(ADDR_LMS_CTRL, {8'd1, 8'd250, 2'b00, 6'd2, 1'b0, 3'd6, 4'b0001});
    reg_write(ADDR_LMS_CTRL, {8'd1, 8'd250, 2'b00, 6'd2, 1'b0, 3'd6, 4'b0000});
    reg_check(ADDR_LMS_STATUS, 32'h5, 32'h7, "LMS_STATUS after writes of another mu in a sweep");
    lms_finish(40, 0);
    lms_release();
  endtask

  task automatic test_lms();
    logic [31:0] data;
    int high_points [8] = '{8'h54, 8'h55, 8'h56, 8'h57, 8'hA8, 8'hA9, 8'hAA, 8'hAB};
    logic [127:0] shared_target;
    logic [127:0] shared_staged;
    logic [11*TAPS-1:0] regressors;
    start_up();

    // profiles on pins 1 and 6
    write_profile(1, 5, random_profile(200));
    write_profile(1, 3, random_profile(-150));
    write_profile(1, 7, random_profile(500));
    write_profile(6, 2, random_profile(150));
    write_profile(6, 9, random_profile(330));

    // Points 0 to 7 have words of their own. Point 0 has a large error, so that the first
    // update shows in the codes.
    for (int point = 0; point < 8; point++) begin
      for (int k = 0; k < TAPS; k++)
        regressors[11*k +: 11] = 11'(int'($urandom_range(2047)) - 1024);
      if (point == 0)
        regressors[11*2 +: 11] = 11'(-900);
      target_shadow[point] = target_word(point == 0 ? -15000 : int'($urandom_range(8000)) - 4000,
                                         regressors);
      for (int p = 0; p < PINS; p++)
        staged_shadow[point][16*p +: 16] = point == 0 ? 16'(15000)
                                                      : 16'(int'($urandom_range(8000)) - 4000);
      write_quad(TARGET_BASE, point, target_shadow[point]);
      write_quad(STAGED_BASE, point, staged_shadow[point]);
    end

    // Points 8 to 31 share one word. Each is committed by a write of slice 3 alone, which
    // stores the holding register as the first point left it.
    for (int k = 0; k < TAPS; k++)
      regressors[11*k +: 11] = 11'(k == 2 ? 1000 : 20 * k - 70);
    shared_target = target_word(12000, regressors);
    for (int p = 0; p < PINS; p++)
      shared_staged[16*p +: 16] = 16'(-12000);
    write_quad(TARGET_BASE, 8, shared_target);
    write_quad(STAGED_BASE, 8, shared_staged);
    for (int point = 9; point < 32; point++) begin
      reg_write(TARGET_BASE + 16'(4 * point + 3), shared_target[127:96]);
      reg_write(STAGED_BASE + 16'(4 * point + 3), shared_staged[127:96]);
    end
    for (int point = 8; point < 32; point++) begin
      target_shadow[point] = shared_target;
      staged_shadow[point] = shared_staged;
    end
    check_quad(TARGET_BASE, 3, target_shadow[3], '1, "target");
    check_quad(TARGET_BASE, 31, shared_target, '1, "target");
    check_quad(STAGED_BASE, 20, shared_staged, '1, "staged");

    for (int p = 0; p < PINS; p++) begin
      set_selects(p, 1, 0);
      select_force[p] = -1;
    end
    set_selects(1, 1, 5);
    set_selects(6, 1, 2);
    @(posedge clk);
    segment_min = 3;
    segment_max = 3;
    traffic = 1;
    core_cycles(20);

    // sweep on pin 1 over the distinct points
    lms_start(1, 5, 0, 7, 1, 120);
    lms_finish(1, 0);
    lms_measure();
    lms_release();

    // sweep on pin 6, two passes, switching away and back
    set_selects(6, 2, 2, 9);
    lms_start(6, 2, 2, 7, 2, 100);
    lms_finish(2, 0);
    lms_release();
    set_selects(6, 1, 2);

    // main tap into saturation
    @(posedge clk);
    select_force[1] = 7;
    core_cycles(10);
    lms_start(1, 7, 8, 15, 2, 200);
    lms_finish(2, 0);
    if (profile_shadow[1][7][29:20] !== 10'd511)
      fail($sformatf("saturated main tap is %0d", $signed(profile_shadow[1][7][29:20])));
    lms_release();

    // A switch back to the adapted profile around the last update. The first changed code
    // places the updates, so the load of the profile can be put at the edge of the last update
    // plus the shift. Profile 11 has small taps, so that no lane saturates and every update
    // shows in the codes.
    write_profile(1, 11, random_profile(-90, 12));
    for (int shift = -1; shift <= 3; shift++) begin
      @(posedge clk);
      select_force[1] = 11;
      core_cycles(10);
      fork
        lms_start(1, 11, 8, 31, shift % 2 ? 0 : 1, 60);
        begin
          longint back_edge;
          core_cycles(2);
          for (int i = 0; i < 2000 && lms_change_edge == 0; i++) begin
            @(posedge clk);
            #0.1;
          end
          select_force[1] = 3;
          back_edge = lms_change_edge + 24 - 8 + shift;
          if (edge_count >= back_edge - 1)
            fail("the switch back came too late to place");
          do begin
            @(posedge clk);
            #0.1;
          end while (edge_count < back_edge - 1);
          select_force[1] = 11;
        end
      join
      lms_finish(1, 0);
      lms_measure();
      core_cycles(30);
      lms_release();
    end

    // High range bits, profiles and pass counts. The two points of each range cancel, and the
    // points beside a range would pull the taps far, so a range one point too wide shows.
    write_profile(5, 53, random_profile(210));
    write_profile(2, 42, random_profile(-170));
    for (int k = 0; k < TAPS; k++)
      regressors[11*k +: 11] = 11'(k == 2 ? 1000 : 150 * k - 600);
    foreach (high_points[i]) begin
      int point;
      int error;
      point = high_points[i];
      error = i % 4 == 1 ? 6000 : i % 4 == 2 ? -6000 : 15000;
      target_shadow[point] = target_word(-error, regressors);
      for (int p = 0; p < PINS; p++)
        staged_shadow[point][16*p +: 16] = 16'(error);
      write_quad(TARGET_BASE, point, target_shadow[point]);
      write_quad(STAGED_BASE, point, staged_shadow[point]);
    end
    set_selects(5, 1, 53);
    set_selects(2, 1, 42);
    core_cycles(20);
    lms_start(5, 53, 8'h55, 8'h56, 8'hA5, 200);
    lms_finish(8'hA5, 0);
    lms_release();
    lms_start(2, 42, 8'hA9, 8'hAA, 8'h5A, 170);
    lms_finish(8'h5A, 0);
    lms_release();
    reg_check(ADDR_LMS_RANGE, 32'h0000AAA9, 32'hFFFFFFFF, "LMS_RANGE after the sweeps");

    // a stop during a seed that the sequencer holds off
    lms_seed_stop();

    // a long sweep refuses starts and ends by a stop with a write-back
    @(posedge clk);
    select_force[6] = 2;
    core_cycles(10);
    lms_start(6, 2, 8, 31, 255, 3);
    reg_write(ADDR_STG_CTRL, 32'h1);
    reg_check(ADDR_STG_STATUS, 32'h4, 32'h7, "STG_STATUS, start during a sweep");
    reg_write(ADDR_LMS_CTRL, {8'd1, 8'd9, 2'b00, 6'd2, 1'b0, 3'd6, 4'b0001});
    reg_check(ADDR_LMS_STATUS, 32'h5, 32'h7, "LMS_STATUS, start while busy");

    // memory accesses during the sweep
    check_quad(TARGET_BASE, 12, shared_target, '1, "target during a sweep");
    check_quad(STAGED_BASE, 30, shared_staged, '1, "staged during a sweep");
    target_shadow[40] = {$urandom, $urandom, $urandom, $urandom};
    write_quad(TARGET_BASE, 40, target_shadow[40]);
    reg_check(ADDR_LMS_STATUS, 32'h5, 32'h7, "LMS_STATUS during a long sweep");

    // Another profile on the memory output must not reach the codes with the next updates.
    reg_check(profile_address(6, 9, 0), profile_shadow[6][9][31:0], 32'hFFFFFFFF,
              "profile read during a sweep");
    core_cycles(40);
    reg_write(ADDR_LMS_CTRL, 32'h2);
    lms_finish(-1, 1);
    lms_release();
    reg_write(ADDR_STG_STATUS, 32'h4);
    reg_check(ADDR_STG_STATUS, 32'h0, 32'h7, "STG_STATUS after clearing");

    lms_rounding_edges();
    lms_mu_held();

    $display("FIGURE lms_latency_cycles %0d", lms_latency_max);
    @(posedge clk);
    traffic = 0;
    core_cycles(20);
  endtask

  // AVERAGER PASSES
  // Every pass adds samples of its own, so each add of the write-back has two different
  // operands, and a run that follows another on the same pin starts from non-zero words.
  int run_n [PINS];
  int run_m [PINS];
  int run_sweep [PINS];

  function automatic logic [31:0] point_sum(int pin, int point);
    logic [31:0] sum;
    sum = '0;
    for (int k = 0; k < (1 << run_m[pin]); k++)
      sum += 32'($signed(pass_value(pin, 8'(point), run_sweep[pin] + k))) << run_n[pin];
    return sum;
  endfunction

  // A pin left at point 255 counts a sweep when its first pass moves the phase code to 0.
  task automatic averager_run(int settle);
    for (int p = 0; p < PINS; p++) begin
      run_sweep[p] = sweep_count[p] + (phase_delayed[8*p +: 8] != 8'd0 ? 1 : 0);
      note_start(p, run_m[p]);
      reg_write(pin_address(p, CAP_CTRL), {8'h0, 8'(settle), 4'(run_m[p]), 4'(run_n[p]), 8'h01});
    end
    for (int p = 0; p < PINS; p++)
      wait_done(p, 400, "averager run");
    core_cycles(4);
    for (int p = 0; p < PINS; p++)
      reg_write(pin_address(p, CAP_STATUS), 32'h2);
  endtask

  task automatic check_sums(int pin, int stride, string name);
    for (int point = pin % stride; point < POINTS; point += stride)
      reg_check(accum_address(pin, point), point_sum(pin, point), 32'hFFFFFFFF, name);
    reg_check(accum_address(pin, 255), point_sum(pin, 255), 32'hFFFFFFFF, name);
  endtask

  task automatic averager_passes();
    int first_n [PINS] = '{1, 2, 0, 0, 2, 1, 0, 1};
    int first_m [PINS] = '{2, 0, 2, 0, 0, 2, 1, 0};
    int second_n [PINS] = '{2, 0, 0, 0, 1, 2, 1, 0};
    int second_m [PINS] = '{0, 2, 0, 2, 1, 0, 0, 2};
    pass_samples = 1;

    // words left from before, which the first pass must replace
    for (int p = 0; p < PINS; p++) begin
      for (int point = p % 64; point < POINTS; point += 128)
        write_accum(p, point, 32'h5A5A0000 + 32'(257 * p + point));
      write_accum(p, 255, 32'hA5A50000 + 32'(p));
    end

    // m of 0 to 2, n of 0 on pins 2 and 3
    run_n = first_n;
    run_m = first_m;
    averager_run(4);
    for (int p = 0; p < PINS; p++)
      check_sums(p, p == 2 ? 16 : 64, "sum of the first run");

    // the same pins again, single-pass runs after multi-pass ones and the reverse
    run_n = second_n;
    run_m = second_m;
    averager_run(4);
    for (int p = 0; p < PINS; p++)
      check_sums(p, p == 2 || p == 3 ? 32 : 64, "sum of the second run");
    pass_samples = 0;
  endtask

  // SETTLE BOUNDARY
  // A pair's phase-code step at edge W is on the PLL's pins from W + 2, and the PLL takes it at
  // W + 3. With the prompt answer and every sample valid, the first eligible sample, registered
  // at W + settle + 1, carries the new point with settle 3 and the previous one with settle 2.
  // Point 0 follows the code that the pin held before the start.
  task automatic settle_boundary();
    logic [7:0] held [PINS];
    int points [3] = '{0, 97, 255};
    capture_prompt = 1;
    capture_steady = 1;
    for (int settle = 3; settle >= 2; settle--) begin
      for (int p = 0; p < PINS; p++) begin
        held[p] = pll_phase_code[8*p +: 8];
        note_start(p, 0);
        reg_write(pin_address(p, CAP_CTRL), {8'h0, 8'(settle), 4'd0, 4'(1 + p % 3), 8'h01});
      end
      for (int p = 0; p < PINS; p++)
        wait_done(p, 400, "settle run");
      for (int p = 0; p < PINS; p++) begin
        reg_write(pin_address(p, CAP_STATUS), 32'h2);
        foreach (points[i]) begin
          int count;
          int first;
          logic [7:0] previous;
          count = 1 << (1 + p % 3);
          previous = points[i] == 0 ? held[p] : 8'(points[i] - 1);
          first = int'($signed(capture_value(p, settle == 2 ? previous : 8'(points[i]))));
          reg_check(accum_address(p, points[i]),
                    32'(first + (count - 1) * int'($signed(capture_value(p, 8'(points[i]))))),
                    32'hFFFFFFFF, $sformatf("sum with settle %0d", settle));
        end
      end
    end
    capture_prompt = 0;
    capture_steady = 0;
  endtask

  // The phase code may move while the read is in flight, and the check is exact only when
  // it held still.
  task automatic check_point(int pin, output bit exact);
    logic [31:0] data;
    logic [7:0] code_before;
    logic [7:0] code_after;
    longint position_before;
    longint position_after;
    int status;
    fork
      reg_access(1'b0, pin_address(pin, CAP_STATUS), 32'h0, data, status);
      begin
        @(request_taken);
        code_before = pll_phase_code[8*pin +: 8];
        position_before = pass_position(pin);
      end
    join
    code_after = pll_phase_code[8*pin +: 8];
    position_after = pass_position(pin);
    check_passes(pin, data, position_before, position_after, "current point");
    exact = code_before == code_after;
    if (exact && data[15:8] !== code_before)
      fail($sformatf("pin %0d CAP_STATUS point %0d, phase code %0d", pin, data[15:8],
                     code_before));
    if (!exact && !(code_before <= code_after ? data[15:8] >= code_before &&
                                                data[15:8] <= code_after
                                              : data[15:8] >= code_before ||
                                                data[15:8] <= code_after))
      fail($sformatf("pin %0d CAP_STATUS point %0d outside phase codes %0d to %0d", pin,
                     data[15:8], code_before, code_after));
  endtask

  // CYCLE as read by an access whose request was taken clear of core edges, against the edge
  // that took it. The difference is fixed while no staging read is in flight.
  task automatic cycle_offset(output longint offset);
    logic [31:0] data;
    align_requests = 1;
    reg_read(ADDR_CYCLE, data);
    align_requests = 0;
    offset = longint'(data) - request_edge;
  endtask

  task automatic test_capture();
    logic [31:0] data;
    bit exact;
    int exact_count;
    longint offset;
    longint idle_low;
    longint idle_high;
    int points [5] = '{0, 1, 77, 128, 255};
    int shift [PINS];
    start_up();
    averager_passes();

    // averagers on every pin, n = 1 on odd pins but pin 5, m = 1
    note_start(3, 1);
    reg_write(pin_address(3, CAP_CTRL), 32'h00051101);
    reg_check(pin_address(3, CAP_CTRL), 32'h00051100, 32'h00FFFF01, "CAP_CTRL while running");
    status_check(3, 32'h1, 32'h7, "CAP_STATUS while running", 1);
    for (int p = 0; p < PINS; p++) begin
      shift[p] = p % 2 == 1 && p != 5 ? 2 : 1;
      if (p != 3) begin
        note_start(p, 1);
        reg_write(pin_address(p, CAP_CTRL), {8'h0, 8'd5, 4'd1, 4'(shift[p] - 1), 8'h01});
      end
    end
    reg_write(ADDR_STG_CTRL, 32'h1);
    reg_check(ADDR_STG_STATUS, 32'h4, 32'h7, "STG_STATUS, start during an averager run");
    reg_write(ADDR_STG_STATUS, 32'h4);

    // a start while running is refused and leaves n and m as they were
    reg_write(pin_address(3, CAP_CTRL), 32'h00072201);
    status_check(3, 32'h5, 32'h7, "CAP_STATUS, start while running");
    reg_check(pin_address(3, CAP_CTRL), 32'h00072200, 32'h00FFFF01, "CAP_CTRL after a refusal");

    // The clearing write also sets every bit of passes left, which must be ignored.
    reg_write(pin_address(3, CAP_STATUS), 32'hFFFF0004);
    reg_read(accum_address(3, 10), data);
    reg_read(accum_address(3, 11), data);
    exact_count = 0;
    for (int i = 0; i < 6; i++)
      check_point(3, exact);
    for (int p = 0; p < PINS; p++)
      wait_done(p, 200, "averager with m = 1");
    core_cycles(4);
    if (pll_phase_code !== {PINS{8'd255}})
      fail($sformatf("phase codes %h after the runs", pll_phase_code));
    foreach (points[i])
      reg_check(accum_address(3, points[i]), 32'($signed(capture_value(3, 8'(points[i])))) * 4,
                32'hFFFFFFFF, "averaged sum");
    reg_check(accum_address(5, 200), 32'($signed(capture_value(5, 8'd200))) * 2, 32'hFFFFFFFF,
              "averaged sum");

    // done stays through other accesses and clears only by a 1
    for (int p = 0; p < PINS; p++) begin
      write_accum(p ^ 1, 254, 32'h00000006);
      status_check(p, 32'h0000FF02, 32'h0000FF07, "CAP_STATUS after the run");
      reg_write(pin_address(p, CAP_STATUS), 32'h4);
      status_check(p, 32'h0000FF02, 32'h0000FF07, "CAP_STATUS after writing 0 to done");
      reg_write(pin_address(p, CAP_STATUS), 32'h2);
      status_check(p, 32'h0000FF00, 32'h0000FF07, "CAP_STATUS after clearing done");
    end

    // staging of averaged and written sums
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < PINS; p++) begin
        logic [31:0] value;
        if (p == 3)
          continue;
        case (i)
          0: value = 32'h00012345;
          1: value = 32'hFFFF0000;
          2: value = 32'(-5 - p);
          default: value = $urandom_range(60000) - 30000;
        endcase
        write_accum(p, points[i + 1], value);
      end
    write_accum(3, 200, 32'(-7));

    reg_write(ADDR_STG_CTRL, 32'h1);
    reg_write(pin_address(5, CAP_CTRL), 32'h00020001);
    reg_write(ADDR_LMS_CTRL, {8'd1, 8'd9, 2'b00, 6'd2, 1'b0, 3'd6, 4'b0001});
    reg_read(STAGED_BASE + 16'(4 * 128), data);
    reg_check(ADDR_LMS_STATUS, 32'h4, 32'h7, "LMS_STATUS, start during staging");
    wait_run_status(ADDR_STG_STATUS, 32'h3, 32'h2, 40, data);

    // averaged pins stage back to their samples
    for (int point = 0; point < POINTS; point += 5) begin
      if (point == 200 || point == 255)
        continue;
      for (int p = 0; p < PINS; p++)
        staged_shadow[point][16*p +: 16] = 16'($signed(capture_value(p, 8'(point))));
      check_quad(STAGED_BASE, point, staged_shadow[point], '1, "staged average");
    end
    for (int i = 1; i < 5; i++) begin
      int point;
      point = points[i];
      for (int p = 0; p < PINS; p++)
        if (p == 3)
          staged_shadow[point][16*p +: 16] = 16'($signed(capture_value(3, 8'(point))));
        else
          staged_shadow[point][16*p +: 16] = stage_value(accum_shadow[p][point], shift[p]);
      check_quad(STAGED_BASE, point, staged_shadow[point], '1, "staged");
    end
    check_quad(STAGED_BASE, 200, {64'h0, 16'hFFFE, 48'h0}, {64'h0, 16'hFFFF, 48'h0},
               "staged pin 3");
    reg_check(pin_address(5, CAP_CTRL), 32'h00020000, 32'h00FFFF01, "CAP_CTRL of pin 5");

    // a start refused for n + m over 20 keeps n and m too
    reg_write(pin_address(3, CAP_STATUS), 32'h7);
    reg_write(pin_address(3, CAP_CTRL), 32'h00026F01);
    status_check(3, 32'h4, 32'h7, "CAP_STATUS, n + m over 20");
    reg_check(pin_address(3, CAP_CTRL), 32'h00026F00, 32'h00FFFF01, "CAP_CTRL after n + m over 20");
    reg_write(pin_address(3, CAP_STATUS), 32'h4);
    status_check(3, 32'h0, 32'h7, "CAP_STATUS after clearing");
    write_accum(3, 9, 32'h0001234F);
    write_accum(5, 9, 32'hFFFEDCB3);

    // access wait during staging
    idle_low = 64'h7FFFFFFFFFFFFFFF;
    idle_high = -idle_low;
    for (int i = 0; i < 4; i++) begin
      cycle_offset(offset);
      idle_low = offset < idle_low ? offset : idle_low;
      idle_high = offset > idle_high ? offset : idle_high;
    end
    if (idle_high - idle_low > 1)
      fail($sformatf("idle CYCLE reads lag their requests by %0d to %0d edges", idle_low,
                     idle_high));
    reg_write(ADDR_STG_CTRL, 32'h1);
    for (int i = 0; i < 2; i++) begin
      cycle_offset(offset);
      if (offset < idle_low || offset > idle_high + 4)
        fail($sformatf("CYCLE read during staging lags %0d edges, %0d to %0d when idle", offset,
                       idle_low, idle_high));
      if (i == 0)
        reg_check(ADDR_STG_STATUS, 32'h1, 32'h1, "STG_STATUS after a read meant to meet staging");
    end
    wait_run_status(ADDR_STG_STATUS, 32'h3, 32'h2, 40, data);
    staged_shadow[9][16*3 +: 16] = stage_value(accum_shadow[3][9], 2);
    staged_shadow[9][16*5 +: 16] = stage_value(accum_shadow[5][9], 1);
    check_quad(STAGED_BASE, 9, staged_shadow[9], {32'h0, 16'hFFFF, 16'h0, 16'hFFFF, 48'h0},
               "staged after refused starts");

    // current point and passes left of a slow run of 8 passes on pin 2, which alone holds
    // staging off
    note_start(2, 3);
    reg_write(pin_address(2, CAP_CTRL), 32'h00FF3301);
    reg_write(ADDR_STG_CTRL, 32'h1);
    reg_check(ADDR_STG_STATUS, 32'h4, 32'h5, "STG_STATUS, start during a run on pin 2");
    reg_write(ADDR_STG_STATUS, 32'h4);
    core_cycles(300);
    exact_count = 0;
    for (int i = 0; i < 8; i++) begin
      check_point(2, exact);
      exact_count += exact;
    end
    if (exact_count < 4)
      fail($sformatf("only %0d CAP_STATUS reads met a steady phase code", exact_count));

    // the core reset clears the phase codes and stops the run
    core_reset_traffic(30.0, 0);
    if (pll_phase_code !== '0)
      fail($sformatf("phase codes %h after a core reset", pll_phase_code));
    for (int p = 0; p < PINS; p++)
      status_check(p, 32'h0, 32'hFF07, "CAP_STATUS after a core reset");
    settle_boundary();
  endtask

  // LONG AVERAGE
  // Every pin runs 2^9 passes, so the pass count must go past 2^8. With settle 0 the single
  // sample of a point is taken before the PLL has the point's code, so each pin answers a fixed
  // value and every sum must be exactly 512 times it.
  localparam int LONG_M = 9;
  localparam int LONG_POLL_CYCLES = 8192;
  localparam int LONG_CYCLE_LIMIT = 760_000;   // 15% over the RTL's finish near 655,000
  localparam int LONG_BOUNDARY_READS = 8;

  // Between the polls the run reads CAP_STATUS without pause, pins 0 and 1 in two reads of
  // every three and the other pins in turn in the third. A read takes 140 to 190 core cycles,
  // so pins 0 and 1 are read in every pass of about 1,280 cycles, the others in about three
  // passes of four. Once every pin has read done the next poll comes at once.
  bit long_pass_read [PINS][1 << LONG_M];
  int long_read_index = 0;
  bit long_done_seen [PINS];
  int long_done_count = 0;

  task automatic long_status(int pin, output logic [31:0] data);
    longint earliest;
    longint latest;
    status_read(pin, data, earliest, latest);
    check_passes(pin, data, earliest, latest, "long_average");
    if (data[0] === 1'b1 && data[31:16] < 16'(1 << LONG_M))
      long_pass_read[pin][(1 << LONG_M) - 1 - int'(data[31:16])] = 1;
    if (data[1] === 1'b1 && !long_done_seen[pin]) begin
      long_done_seen[pin] = 1;
      long_done_count++;
    end
  endtask

  task automatic watch_passes(int cycles);
    logic [31:0] data;
    longint stop_edge;
    stop_edge = edge_count + cycles;
    while (edge_count < stop_edge && long_done_count < PINS) begin
      long_status(long_read_index % 3 < 2 ? long_read_index % 3 : 2 + long_read_index / 3 % 6,
                  data);
      long_read_index++;
    end
  endtask

  task automatic test_long_average();
    logic [31:0] data;
    logic [31:0] expected [PINS];
    logic [127:0] staged;
    int points [6] = '{0, 1, 127, 128, 254, 255};
    int passes_seen;
    int passes_last;
    int passes_past_half;
    longint start_edge;
    longint cycles;
    bit all_done;
    start_up();
    capture_steady = 1;
    capture_fixed = 1;

    // stale words that the first pass must replace
    for (int p = 0; p < PINS; p++) begin
      expected[p] = 32'(fixed_sample[p] * (1 << LONG_M));
      foreach (points[i])
        write_accum(p, points[i], 32'h7A5A0000 + 32'(16 * p + i));
    end

    // start every pin, n = 0, settle = 0, pin 0 last so that pins 0 and 1 are read from
    // their first pass on
    for (int p = PINS - 1; p >= 0; p--) begin
      note_start(p, LONG_M);
      reg_write(pin_address(p, CAP_CTRL), {8'h0, 8'd0, 4'(LONG_M), 4'd0, 8'h01});
      start_edge = access_end_edge;
      reg_check(pin_address(p, CAP_CTRL), {8'h0, 8'd0, 4'(LONG_M), 4'd0, 8'h00}, 32'h00FFFF01,
                "long_average CAP_CTRL");
      long_status(p, data);
      if (data[2:0] !== 3'b001 || data[31:16] !== 16'((1 << LONG_M) - 1))
        fail($sformatf("long_average: pin %0d CAP_STATUS %h after the start, expected busy and %0d passes left",
                       p, data, (1 << LONG_M) - 1));
    end

    // wait for done, bounded by the run's own limit
    passes_last = 0;
    passes_past_half = 0;
    do begin
      watch_passes(LONG_POLL_CYCLES);
      cycles = edge_count - start_edge;

      // partial sum of pin 0, point 128, in whole passes
      reg_read(accum_address(0, 128), data);
      if ($signed(data) % fixed_sample[0] != 0) begin
        fail($sformatf("long_average: pin 0 point 128 holds %h, not a whole number of passes",
                       data));
        return;
      end else begin
        passes_seen = int'($signed(data)) / fixed_sample[0];
        if (passes_seen < passes_last || passes_seen > (1 << LONG_M)) begin
          fail($sformatf("long_average: pin 0 point 128 at %0d passes after %0d", passes_seen,
                         passes_last));
          return;
        end
        if (passes_seen > (1 << (LONG_M - 1)) && passes_seen < (1 << LONG_M))
          passes_past_half = passes_seen;
        passes_last = passes_seen;
      end

      all_done = 1;
      for (int p = 0; p < PINS; p++) begin
        long_status(p, data);
        if (data[2] !== 1'b0 || data[1:0] === 2'b00)
          fail($sformatf("long_average: pin %0d CAP_STATUS %h during the run", p, data));
        if (data[1] !== 1'b1)
          all_done = 0;

        // pins 0 and 1 between the others, so that the poll takes no pass from them
        if (p >= 2)
          long_status(p % 2, data);
      end
      if (!all_done && cycles > LONG_CYCLE_LIMIT) begin
        fail($sformatf("long_average: the averagers are not done %0d core cycles after the start, limit %0d",
                       cycles, LONG_CYCLE_LIMIT));
        return;
      end
    end while (!all_done);
    $display("bench: long_average done within %0d core cycles of the start", cycles);
    if (passes_past_half == 0)
      fail("long_average: no poll found pin 0 between 256 and 512 passes");

    // passes left in every pass of pins 0 and 1, and reads on both sides of a pass boundary
    for (int p = 0; p < PINS; p++) begin
      int missed;
      missed = 0;
      for (int k = 0; k < (1 << LONG_M); k++)
        missed += long_pass_read[p][k] ? 0 : 1;
      $display("bench: long_average read pin %0d CAP_STATUS in %0d of %0d passes", p,
               (1 << LONG_M) - missed, 1 << LONG_M);
      if (p < 2 && missed > 0)
        fail($sformatf("long_average: pin %0d CAP_STATUS was not read in %0d of %0d passes", p,
                       missed, 1 << LONG_M));
    end
    $display("bench: long_average read point 255 before a pass boundary %0d times, point 0 after one %0d times",
             reads_at_last_point, reads_at_first_point);
    if (reads_at_last_point < LONG_BOUNDARY_READS || reads_at_first_point < LONG_BOUNDARY_READS)
      fail($sformatf("long_average: %0d reads at point 255 and %0d at point 0 around pass boundaries, expected %0d of each",
                     reads_at_last_point, reads_at_first_point, LONG_BOUNDARY_READS));

    // status, phase codes and sums
    core_cycles(4);
    if (pll_phase_code !== {PINS{8'd255}})
      fail($sformatf("long_average: phase codes %h after the runs", pll_phase_code));
    for (int p = 0; p < PINS; p++) begin
      status_check(p, 32'h0000FF02, 32'h0000FF07, "long_average CAP_STATUS");
      foreach (points[i])
        reg_check(accum_address(p, points[i]), expected[p], 32'hFFFFFFFF, "long_average sum");
      reg_check(accum_address(p, 64 + 8 * p), expected[p], 32'hFFFFFFFF, "long_average sum");
      reg_write(pin_address(p, CAP_STATUS), 32'h2);
      status_check(p, 32'h0000FF00, 32'h0000FF07, "long_average CAP_STATUS after clearing done");
    end

    // staged averages, sum / 2^(n + m)
    for (int p = 0; p < PINS; p++)
      staged[16*p +: 16] = stage_value(expected[p], LONG_M);
    reg_write(ADDR_STG_CTRL, 32'h1);
    wait_run_status(ADDR_STG_STATUS, 32'h3, 32'h2, 40, data);
    foreach (points[i])
      check_quad(STAGED_BASE, points[i], staged, '1, "long_average staged");
    check_quad(STAGED_BASE, 200, staged, '1, "long_average staged");
    reg_write(ADDR_STG_STATUS, 32'h2);
    capture_fixed = 0;
    capture_steady = 0;
  endtask

  // Reads one accumulator word that an interrupted access may have written, then writes a new
  // value over it, so that a repeated write shows in the later reads.
  task automatic check_no_repeat(input int pin, input int point, input logic [31:0] older,
                                 input logic [31:0] newer, input string name,
                                 inout logic [31:0] current);
    logic [31:0] data;
    reg_read(accum_address(pin, point), data);
    if (data !== older && data !== newer)
      fail($sformatf("%s: word reads %h, neither %h nor %h", name, data, older, newer));
    current = current + 32'h00010001;
    reg_write(accum_address(pin, point), current);
    reg_check(accum_address(pin, point), current, 32'hFFFFFFFF, name);
    core_cycles(200);
    reg_check(accum_address(pin, point), current, 32'hFFFFFFFF, name);
  endtask

  // A start that the core reset ended must not run again once the core is back.
  task automatic check_no_start(string name);
    core_cycles(400);
    reg_check(ADDR_STG_STATUS, 32'h0, 32'h7, name);
  endtask

  task automatic load_pin_profiles();
    for (int p = 0; p < PINS; p++) begin
      set_selects(p, 1, 0);
      select_force[p] = -1;
    end
    for (int p = 0; p < 2; p++) begin
      write_profile(p, 0, random_profile(220));
      write_profile(p, 9, random_profile(-260));
      set_selects(p, 2, 0, 9);
    end
  endtask

  // The core reset register acts 0.15 to 0.6 ns before a reg_clk edge, so one core edge more
  // on the way moves reg_ack by a whole reg_clk cycle.
  task automatic reset_before_reg_edge();
    logic [31:0] data;
    int status;
    for (int trial = 0; trial < 3; trial++) begin
      fork
        begin
          reg_access(1'b0, ADDR_ID, 32'h0, data, status);
          if (status != STATUS_OK || (data !== 32'h0 && data !== ID_VALUE))
            fail($sformatf("read ended by a placed core reset gave %0d, %h", status, data));
        end
        begin
          real reg_edge;
          real lead;
          @(request_taken);
          reg_edge = request_time + 10.0;
          do begin
            @(posedge clk);
            lead = reg_edge - ($realtime + 3.0 * ref_period / 8.0);
          end while (lead > 0.6);
          if (lead < 0.15) begin
            @(posedge reg_clk);
            reg_edge = $realtime + 10.0;
            do begin
              @(posedge clk);
              lead = reg_edge - ($realtime + 3.0 * ref_period / 8.0);
            end while (lead > 0.6);
          end
          #0.2;
          core_reset_traffic(30.0, 0, 1);
        end
      join
      core_cycles(50);
    end
  endtask

  // RESET ENTRY
  // core_rst_n falls clear of core edges with the PLL locked. The next two edges pass the
  // synchronizer, the third loads the core reset register, the fourth the pairs' copies and the
  // fifth the DAC registers, so the codes follow the model up to that edge and are all 128 from
  // it on. Registers written before the reset read their reset value after it.
  localparam int RESET_ENTRY_EDGES = 5;

  task automatic reset_entry(int trial);
    logic [31:0] data;
    logic [31:0] range;
    logic [31:0] stamp;
    int status;
    longint entry_edge;
    longint rise_edge;
    longint origin;
    real fall_time;
    range = 32'h0000C3A5 + 32'(trial);
    reg_write(ADDR_LMS_RANGE, range);
    reg_write(pin_address(1, CAP_CTRL), 32'h00072300);
    reg_check(ADDR_LMS_RANGE, range, 32'h0000FFFF, "LMS_RANGE before a core reset");
    fork
      begin
        reg_access(1'b0, ADDR_LMS_RANGE, 32'h0, data, status);
        if (status != STATUS_OK || (data !== 32'h0 && data !== range))
          fail($sformatf("read in flight at reset entry %0d ended with %0d, %h", trial, status,
                         data));
      end
      begin
        @(request_taken);
        #(2.0);
        @(posedge clk);
        #(0.2 + 0.15 * trial);
        core_rst_n = 1'b0;
        fall_time = $realtime;
        entry_edge = edge_count + RESET_ENTRY_EDGES;
        do begin
          @(posedge clk);
          #0.1;
        end while (edge_count < entry_edge);
        out_mode = MODE_RESET;
        #(30.0 - ($realtime - fall_time));
        @(posedge clk);
        #0.2;
        core_rst_n = 1'b1;
        rise_edge = edge_count + 1;
        core_cycles(30);
        traffic = 0;
        core_cycles(110);
        model_reset();
        out_mode = MODE_NORMAL;
        traffic = 1;
      end
    join
    core_cycles(20);

    // reset values, lock and the restarted CYCLE
    reg_check(ADDR_STATUS, 32'h1, 32'h1, "STATUS after a core reset");
    reg_check(ADDR_LMS_RANGE, 32'h0, 32'hFFFFFFFF, "LMS_RANGE after a core reset");
    reg_check(pin_address(1, CAP_CTRL), 32'h0, 32'h00FFFF01, "CAP_CTRL after a core reset");
    reg_read(ADDR_PAT_STAMP, stamp);
    origin = first_valid_edge - longint'(stamp);
    if (origin < rise_edge + 64 || origin > rise_edge + 72)
      fail($sformatf("CYCLE restarted at edge %0d, core_rst_n rose at edge %0d", origin,
                     rise_edge));
    reg_read(ADDR_CYCLE, data);
    if (longint'(data) < access_start_edge - origin || longint'(data) > access_end_edge - origin)
      fail($sformatf("CYCLE %0d outside edges %0d to %0d after a core reset", data,
                     access_start_edge - origin, access_end_edge - origin));
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] current;
    int status;
    start_up();
    load_pin_profiles();
    @(posedge clk);
    traffic = 1;
    core_cycles(100);
    core_reset_traffic(30.0, 0);
    core_cycles(100);
    for (int trial = 0; trial < 3; trial++)
      reset_entry(trial);

    // reset in mid-access
    write_accum(0, 10, 32'h11110000);
    current = 32'h11110000;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      logic [31:0] previous_value;
      value = 32'h22220000 + 32'(k);
      previous_value = current;
      fork
        begin
          if (k % 4 == 3) begin
            reg_access(1'b1, ADDR_STG_CTRL, 32'h1, data, status);
            if (status != STATUS_OK || data !== 32'h0)
              fail($sformatf("start in flight at reset %0d ended with %0d, %h", k, status, data));
          end else if (k % 2 == 0) begin
            reg_access(1'b1, accum_address(0, 10), value, data, status);
            if (status != STATUS_OK || data !== 32'h0)
              fail($sformatf("write in flight at reset %0d ended with %0d, %h", k, status, data));
          end else begin
            reg_access(1'b0, accum_address(0, 10), 32'h0, data, status);
            if (status != STATUS_OK || (data !== 32'h0 && data !== previous_value))
              fail($sformatf("read in flight at reset %0d ended with %0d, %h", k, status, data));
          end
        end
        begin
          @(negedge reg_clk);
          #(8.0 * k + 1.0);
          core_reset_traffic(30.0, 0);
        end
      join
      if (k % 4 == 3)
        check_no_start("staging start in flight at a core reset");
      else
        check_no_repeat(0, 10, previous_value, k % 2 == 0 ? value : previous_value,
                        "access in flight at a core reset", current);
    end

    // A request 5 ns into the reset may start before the register side sees the reset and is
    // then ended with read data 0. Later requests wait for the core.
    for (int k = 0; k < 11; k++) begin
      longint release_edge;
      @(posedge clk);
      traffic = 0;
      out_mode = MODE_EITHER;
      #0.2;
      core_rst_n = 1'b0;
      core_cycles(12);
      out_mode = MODE_RESET;
      fork
        begin
          #(k == 1 ? 120.0 : 30.0);
          core_rst_n = 1'b1;
          release_edge = edge_count;
        end
        begin
          if (k == 0) begin
            #(5.0);
          end else if (k == 1) begin
            #(50.0);
          end else begin
            #(30.0);
            repeat (k - 1) @(posedge reg_clk);
          end
          reg_access(1'b0, k % 2 ? ADDR_ID : accum_address(0, 10), 32'h0, data, status);
          if (!(k == 0 && data === 32'h0)) begin
            if (data !== (k % 2 ? ID_VALUE : current))
              fail($sformatf("first access after a core reset read %h", data));
            if (access_end_edge < release_edge + 64)
              fail($sformatf("access acknowledged at edge %0d, reset released at %0d",
                             access_end_edge, release_edge));
          end
        end
      join
      core_cycles(120);
      model_reset();
      out_mode = MODE_NORMAL;
    end
    reset_before_reg_edge();
    $display("reset_core: %0d accesses in flight at a core reset had their reg_ack timed",
             reset_acks_checked);
    if (reset_acks_checked < 4)
      fail($sformatf("only %0d accesses were in flight at a core reset", reset_acks_checked));
    @(posedge clk);
    traffic = 1;
    core_cycles(300);
    traffic = 0;
    core_cycles(20);
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] current;
    int status;
    start_up();
    load_pin_profiles();
    @(posedge clk);
    traffic = 1;
    write_accum(2, 30, 32'h33330000);
    current = 32'h33330000;
    for (int k = 0; k < 12; k++) begin
      logic [31:0] value;
      logic [31:0] older;
      value = 32'h44440000 + 32'(k);
      older = current;
      fork
        begin
          if (k % 3 != 2)
            reg_access(1'b1, accum_address(2, 30), value, data, status);
          else
            reg_access(1'b0, accum_address(2, 30), 32'h0, data, status);
          if (status == STATUS_OK && k % 3 == 2 && data !== older)
            fail($sformatf("read before a register reset gave %h", data));
        end
        begin
          @(negedge reg_clk);
          repeat (k) @(posedge reg_clk);
          #(1.0);
          reg_rst_n = 1'b0;
          #(30.0);
          reg_rst_n = 1'b1;
        end
      join
      @(posedge reg_clk);
      check_no_repeat(2, 30, older, k % 3 != 2 ? value : older, "access around a register reset",
                      current);
    end
    staging_across_reset();
    core_cycles(100);
    traffic = 0;
    core_cycles(20);
  endtask

  // STAGING ACROSS A REGISTER RESET
  // Staging takes one point a core cycle unless an access pauses it, so the point it has reached
  // at a known core edge fixes its end to one core cycle. A point trial writes a new value into
  // pin 0's accumulator at one point, starts staging and reads that point of the staged-capture
  // memory at a probe edge, where the new value shows that staging had taken the point. Trials at
  // chosen points find the lag (the probe's distance from the start in core edges, less the
  // points taken), so the last point is taken 256 + lag edges after the start. A status trial
  // reads STG_STATUS instead, at a probe edge just before or just after that end.
  localparam real REG_PERIOD = 10.0;
  localparam int TRIAL_LIMIT = 100;        // keeps a failing run inside the watchdog
  localparam int START_SEARCH = 32;        // reg_clk rises tried for a clear start
  logic [15:0] stage_reads [5];
  int accesses_at_reset = 0;
  int stage_trials = 0;
  int stage_repeats = 0;
  bit stage_stopped = 0;
  int probe_ready [10];                    // reg_clk cycles from start to probe, by read and reset
  int write_cycles = 7;                    // reg_clk cycles from a write's request to the next
  logic [15:0] staged_value [int];         // pin 0's staged average by point, once written
  int point_low;
  int point_high;
  int end_before_low;
  int end_before_high;
  int end_after_low;
  int end_after_high;
  real phase_low;
  real phase_high;

  // CORE EDGE PLACES
  // The bench's core edges restart at every ref_clk rise, two core_half apart. The ref_clk period
  // is measured instead of taken from ref_period, because the simulator rounds each half period
  // to the picosecond (5.516 ns for 5.5168 ns).
  real ref_rise = 0.0;
  real ref_step = 0.0;
  always @(posedge ref_clk) begin
    ref_step = $realtime - ref_rise;
    ref_rise = $realtime;
  end

  // time since the last core edge, and the core edges up to that time
  function automatic real core_phase(real when, output longint count);
    real offset;
    longint periods;
    longint slot;
    periods = longint'($floor((when - ref_rise) / ref_step));
    offset = when - ref_rise - periods * ref_step;
    slot = longint'($floor(offset / (2.0 * core_half)));
    if (slot > 7)
      slot = 7;
    count = 8 * periods + slot + 1;
    return offset - slot * 2.0 * core_half;
  endfunction

  // The PLL model puts its rise j of a ref_clk period at floor(j x period / 8), so the bench's
  // rise leads it by up to 15 ps (10.5 ps at 5.5168 ns, under 1 ps near 5.714 ns). A reg_clk
  // edge is clear when it falls EDGE_GUARD after the model's rise and before the bench's next
  // one, so that the bench and the core count the same edges before it. A flat 30 ps margin
  // found no clear edge for up to 124 reg_clk cycles near 5.714 ns, where reg_clk drifts by
  // 0.25 ps a cycle against the core edges.
  localparam real EDGE_GUARD = 0.005;

  function automatic bit edge_clear(real when);
    longint count;
    longint slot;
    real phase;
    real lead;
    real gap;
    phase = core_phase(when, count);
    slot = (count - 1) % 8;
    lead = $floor(slot * ref_step * 125.0 + 0.000001) / 1000.0 - slot * 2.0 * core_half;
    gap = slot == 7 ? ref_step - 14.0 * core_half : 2.0 * core_half;
    return phase > lead + EDGE_GUARD && gap - phase > EDGE_GUARD;
  endfunction

  function automatic int edges_after(real when, int cycles);
    longint first;
    longint last;
    void'(core_phase(when, first));
    void'(core_phase(when + REG_PERIOD * cycles, last));
    return int'(last - first);
  endfunction

  // reg_access raises reg_req at the next reg_clk fall (8.3 ns and every 10 ns after), and the
  // port takes it at the rise after.
  function automatic real next_request_time();
    real since_fall;
    since_fall = $realtime - 8.3 - REG_PERIOD * $floor(($realtime - 8.3) / REG_PERIOD);
    if (since_fall < 0.001)
      return $realtime + 1.5 * REG_PERIOD;
    return $realtime + 1.5 * REG_PERIOD - since_fall;
  endfunction

  task automatic wait_for_request(real when);
    while (next_request_time() < when - 0.001)
      @(posedge reg_clk);
  endtask

  // PLANS
  // A point plan takes the first clear start and, for a low point, the first clear probe edge.
  // Otherwise it takes the last probe edge whose point is still in the memory, so that every
  // pause up to that point shows in the lag.
  task automatic plan_point(real earliest, int ready, int target, bit low_point,
                            output real start_time, output int cycles, output int distance,
                            output bit found);
    found = 0;
    for (int waited = 0; waited < START_SEARCH && !found; waited++) begin
      real start;
      start = earliest + REG_PERIOD * waited;
      if (!edge_clear(start))
        continue;
      for (int k = ready; k < ready + 12; k++) begin
        int span;
        if (!edge_clear(start + REG_PERIOD * k))
          continue;
        span = edges_after(start, k);
        if (found && span - target > POINTS - 1)
          break;
        found = 1;
        start_time = start;
        cycles = k;
        distance = span;
        if (low_point || span - target > POINTS - 1)
          break;
      end
    end
  endtask

  // A status plan looks for the probe edge nearest the end on the side asked for, over the
  // clear starts of the next START_SEARCH cycles, since the start's phase moves the distance by
  // one edge.
  task automatic plan_status(real earliest, int ready, int end_edge, bit after_end,
                             output real start_time, output int cycles, output int distance,
                             output bit found);
    int best;
    found = 0;
    best = 1 << 20;
    for (int waited = 0; waited < START_SEARCH && best > 0; waited++) begin
      real start;
      start = earliest + REG_PERIOD * waited;
      if (!edge_clear(start))
        continue;
      for (int k = ready; k < ready + 12; k++) begin
        int span;
        int miss;
        if (!edge_clear(start + REG_PERIOD * k))
          continue;
        span = edges_after(start, k);
        miss = after_end ? span - end_edge : end_edge - 1 - span;
        if (miss >= 0 && miss < best) begin
          best = miss;
          found = 1;
          start_time = start;
          cycles = k;
          distance = span;
        end
        if (span >= end_edge)
          break;
      end
    end
  endtask

  task automatic reg_reset_pulse();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(30.0);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    accesses_at_reset = completed_accesses;
  endtask

  // TRIAL
  // A point trial (status_probe 0) aims at a target lag and gives the point and whether it was
  // staged. A status trial aims at an end edge, before it or (option) after it, and gives the
  // STG_STATUS bits. placed is 0 when the trial missed its planned edges and must be run again.
  task automatic stage_trial(int kind, bit with_reset, int parity, bit status_probe, int aim,
                             bit option, output int distance, output int point, output bit seen,
                             output logic [2:0] status, output bit placed);
    int shape;
    int ready;
    int cycles;
    int planned;
    int accesses;
    bit found;
    logic [15:0] value;
    logic [31:0] data;
    longint start_edge;
    longint count;
    real start_time;
    real probe_time;
    real phase;
    real written;
    string shape_text;
    string result_text;
    shape = 2 * kind + int'(with_reset);
    distance = -1;
    point = -1;
    seen = 0;
    status = 'x;
    placed = 0;
    stage_trials++;
    value = 16'h1000 + 16'(stage_trials);

    // CLEAR AND PARITY
    // The count runs to the start, and a point trial's write comes before it.
    reg_write(ADDR_STG_STATUS, 32'h7);
    accesses = completed_accesses - accesses_at_reset + (status_probe ? 1 : 2);
    if (with_reset && accesses % 2 != parity) begin
      reg_read(ADDR_ID, data);
      accesses++;
    end

    // START AND PROBE EDGES
    ready = probe_ready[shape];
    if (ready == 0 && probe_ready[shape ^ 1] > 0)
      ready = probe_ready[shape ^ 1] + int'(with_reset);
    if (ready == 0)
      ready = kind == 0 ? 11 : 17;
    if (status_probe)
      plan_status(next_request_time(), ready, aim, option, start_time, cycles, planned, found);
    else
      plan_point(next_request_time() + REG_PERIOD * write_cycles, ready, aim, option, start_time,
                 cycles, planned, found);
    if (!found) begin
      fail($sformatf("no start and probe edge clear of core edges within %0d reg_clk cycles %s",
                     START_SEARCH, status_probe ? $sformatf("on the %s side of edge %0d",
                     option ? "done" : "busy", aim) : "for a staging trial"));
      stage_stopped = 1;
      return;
    end
    probe_time = start_time + REG_PERIOD * cycles;

    // POINT AND NEW VALUE
    if (!status_probe) begin
      point = planned - aim;
      if (point < 0)
        point = 0;
      if (point > POINTS - 1)
        point = POINTS - 1;
      written = next_request_time();
      write_accum(0, point, {16'h0, value});
      if (next_request_time() - written > REG_PERIOD * write_cycles + 0.001)
        write_cycles = int'((next_request_time() - written) / REG_PERIOD);
    end

    // START AND REGISTER RESET
    // The reset falls as the bench lowers reg_req on the start's reg_ack, so the start counts as
    // completed before it. A trial without a reset waits the same time.
    if (next_request_time() > start_time + 0.001) begin
      if (point >= 0)
        staged_value.delete(point);
      stage_repeats++;
      $display("reset_reg: trial %0d missed its start edge and is run again", stage_trials);
      return;
    end
    wait_for_request(start_time);
    fork
      reg_write(ADDR_STG_CTRL, 32'h1);
      begin
        wait (reg_req === 1'b1);
        wait (reg_req === 1'b0);
        if (with_reset)
          reg_rst_n = 1'b0;
        #(30.0);
        reg_rst_n = 1'b1;
      end
    join
    start_edge = request_edge;
    placed = request_time > start_time - 0.001 && request_time < start_time + 0.001;
    phase = core_phase(request_time, count);
    if (with_reset)
      accesses_at_reset = completed_accesses;
    @(posedge reg_clk);

    // READ DURING STAGING
    if (stage_reads[kind] != 16'hFFFF)
      reg_read(stage_reads[kind], data);
    else
      repeat (2) @(posedge reg_clk);

    // PROBE
    cycles = int'($floor((next_request_time() - start_time) / REG_PERIOD + 0.5));
    if (cycles > probe_ready[shape])
      probe_ready[shape] = cycles;
    if (next_request_time() > probe_time + 0.001)
      placed = 0;
    if (placed) begin
      wait_for_request(probe_time);
      reg_read(status_probe ? ADDR_STG_STATUS : STAGED_BASE + 16'(4 * point), data);
      distance = int'(request_edge - start_edge);
      placed = distance == planned && request_time > probe_time - 0.001 &&
               request_time < probe_time + 0.001;
      if (status_probe) begin
        status = data[2:0];
        seen = data[0] === 1'b0;
        if ($isunknown(data[2:0]))
          fail($sformatf("STG_STATUS reads %h during staging", data));
      end else begin
        seen = data[15:0] === value;
        if ($isunknown(data[15:0]))
          fail($sformatf("staged word %0d reads %h during staging", point, data));
        else if (!seen && staged_value.exists(point) && data[15:0] !== staged_value[point])
          fail($sformatf("staged word %0d reads %h during staging, neither %h nor %h", point,
                         data[15:0], staged_value[point], value));
      end
    end

    // END OF STAGING
    wait_run_status(ADDR_STG_STATUS, 32'h7, 32'h2, 40, data);
    if (point >= 0)
      staged_value[point] = value;
    shape_text = with_reset ? $sformatf("reset after %0d accesses", accesses) : "no reset";
    if (!placed) begin
      stage_repeats++;
      $display("reset_reg: trial %0d, read of %h, %s: probe missed edge %0d and is run again",
               stage_trials, stage_reads[kind], shape_text, planned);
      return;
    end
    if (phase < phase_low)
      phase_low = phase;
    if (phase > phase_high)
      phase_high = phase;
    if (status_probe)
      result_text = $sformatf("STG_STATUS %b, end at %0d", status, aim);
    else
      result_text = $sformatf("point %0d %s", point, seen ? "staged" : "not staged");
    $display("reset_reg: trial %0d, read of %h, %s: start %0.3f ns after a core edge, %s",
             stage_trials, stage_reads[kind], shape_text, phase,
             $sformatf("probe %0d edges later, %s", distance, result_text));
  endtask

  // A trial that misses its edges is run again, up to three times in a row.
  task automatic placed_trial(int kind, bit with_reset, int parity, bit status_probe, int aim,
                              bit option, output int distance, output int point, output bit seen,
                              output logic [2:0] status, output bit placed);
    placed = 0;
    for (int attempt = 0; attempt < 3 && !placed && !stage_stopped; attempt++) begin
      if (stage_trials >= TRIAL_LIMIT) begin
        fail($sformatf("staging check stopped after %0d trials", stage_trials));
        stage_stopped = 1;
        return;
      end
      stage_trial(kind, with_reset, parity, status_probe, aim, option, distance, point, seen,
                  status, placed);
    end
    if (!placed && !stage_stopped) begin
      fail($sformatf("three staging trials in a row with a read of %h missed their edges",
                     stage_reads[kind]));
      stage_stopped = 1;
    end
  endtask

  // The lag lies from lag_low to lag_high, and a trial at target asks whether it is below target.
  // A hint is tried first and then the value below it, and without one the range is halved. A
  // trial whose point was clamped tried another target, and its bound comes from the point used.
  task automatic find_lag(int kind, bit with_reset, int parity, int low, int high, int hint,
                          bit low_point, output int lag_low, output int lag_high);
    lag_low = low;
    lag_high = high;
    point_low = POINTS;
    point_high = -1;
    for (int trial = 0; trial < 10 && lag_low < lag_high && !stage_stopped; trial++) begin
      int target;
      int distance;
      int point;
      int tried;
      bit staged;
      bit placed;
      logic [2:0] status;
      if (hint > lag_low && hint <= lag_high)
        target = hint;
      else if (hint - 1 > lag_low && hint - 1 <= lag_high)
        target = hint - 1;
      else
        target = (lag_low + lag_high + 1) >>> 1;
      placed_trial(kind, with_reset, parity, 0, target, low_point, distance, point, staged,
                   status, placed);
      if (!placed)
        return;
      if (point < point_low)
        point_low = point;
      if (point > point_high)
        point_high = point;
      tried = distance - point;
      if (staged && tried - 1 < lag_high)
        lag_high = tried - 1;
      if (!staged && tried > lag_low)
        lag_low = tried;
    end
  endtask

  function automatic string end_text(int low, int high, int range_low, int range_high);
    if (low == high && low > range_low && high < range_high)
      return $sformatf("%0d", POINTS + low);
    if (low >= range_high)
      return $sformatf("%0d or later", POINTS + range_high);
    if (high <= range_low)
      return $sformatf("%0d or earlier", POINTS + range_low);
    return $sformatf("%0d to %0d", POINTS + low, POINTS + high);
  endfunction

  // STG_STATUS must read busy alone at the last reachable probe edge before the end, and done
  // alone at the first one from the end on. How close these come is set by the reg_clk grid, and
  // is printed. A probe that reaches the core while the last staging reads are in flight waits
  // for them and is served in the cycle in which busy falls, where it must already read done.
  int neither_reads = 0;

  task automatic status_at_end(int kind, bit with_reset, int parity, int end_edge,
                               string count_text, output string offsets);
    int distance;
    int point;
    int busy_gap;
    int done_gap;
    bit ended;
    bit placed;
    logic [2:0] status;
    offsets = "";

    // BUSY SIDE
    placed_trial(kind, with_reset, parity, 1, end_edge, 0, distance, point, ended, status,
                 placed);
    if (!placed)
      return;
    busy_gap = end_edge - distance;
    if (status !== 3'b001 && with_reset)
      fail($sformatf("a register reset brought the end of staging forward: %s %b at edge %0d, %s",
                     "STG_STATUS reads", status, distance, $sformatf("before the end at %0d %s",
                     end_edge, count_text)));
    else if (status !== 3'b001)
      fail($sformatf("STG_STATUS reads %b at edge %0d, before the end of staging at %0d %s",
                     status, distance, end_edge, count_text));

    // DONE SIDE
    placed_trial(kind, with_reset, parity, 1, end_edge, 1, distance, point, ended, status,
                 placed);
    if (!placed)
      return;
    done_gap = distance - end_edge;
    if (status === 3'b000) begin
      neither_reads++;
      fail($sformatf("STG_STATUS reads neither busy nor done at edge %0d, %0d after the end of %s",
                     distance, done_gap, $sformatf("staging at %0d %s", end_edge, count_text)));
    end else if (status !== 3'b010 && with_reset)
      fail($sformatf("a register reset delayed the end of staging: %s %b at edge %0d, %s",
                     "STG_STATUS reads", status, distance, $sformatf("after the end at %0d %s",
                     end_edge, count_text)));
    else if (status !== 3'b010)
      fail($sformatf("STG_STATUS reads %b at edge %0d, after the end of staging at %0d %s",
                     status, distance, end_edge, count_text));
    if (busy_gap < end_before_low)
      end_before_low = busy_gap;
    if (busy_gap > end_before_high)
      end_before_high = busy_gap;
    if (done_gap < end_after_low)
      end_after_low = done_gap;
    if (done_gap > end_after_high)
      end_after_high = done_gap;
    offsets = $sformatf("%0d/%0d", busy_gap, done_gap);
  endtask

  // A register reset performs no access, so each read must end staging where the same trial
  // without a reset does, after an even and after an odd count of accesses, both in the points
  // taken and in STG_STATUS. Every read must end it later than no read.
  task automatic staging_across_reset();
    int lag [5];
    stage_reads[0] = 16'hFFFF;
    stage_reads[1] = ADDR_ID;
    stage_reads[2] = STAGED_BASE + 16'(4 * 250);
    stage_reads[3] = pin_address(1, CAP_STATUS);
    stage_reads[4] = accum_address(6, 3);
    foreach (probe_ready[i])
      probe_ready[i] = 0;
    phase_low = ref_period;
    phase_high = 0.0;
    end_before_low = 1 << 20;
    end_before_high = -1;
    end_after_low = 1 << 20;
    end_after_high = -1;
    reg_reset_pulse();
    foreach (stage_reads[i]) begin
      int base;
      int low;
      int high;
      int first_point;
      int last_point;
      string reset_ends [2];
      string offsets [3];
      base = i == 0 ? 0 : lag[0];

      // WITHOUT A RESET
      find_lag(i, 0, 0, base - 16, base + 48, base - 16, 0, low, high);
      if (stage_stopped)
        break;
      if (low != high || low <= base - 16 || high >= base + 48) begin
        fail($sformatf("the end of staging with a read of %h was not found: %s core edges",
                       stage_reads[i], end_text(low, high, base - 16, base + 48)));
        break;
      end
      lag[i] = low;
      first_point = point_low;
      last_point = point_high;

      // ONE POINT A CYCLE
      // The lag found at the points next to the end must hold at the first points a probe can
      // reach, or staging does not take its points one a cycle in order.
      if (i == 0) begin
        find_lag(0, 0, 0, lag[0] - 8, lag[0] + 40, lag[0] + 1, 1, low, high);
        if (stage_stopped)
          break;
        if (low != lag[0] || high != lag[0])
          fail($sformatf("staging's lag is %0d core cycles at points %0d to %0d and %s at %s",
                         lag[0], first_point, last_point, end_text(low, high, lag[0] - 8,
                         lag[0] + 40), $sformatf("points %0d to %0d (as last point)", point_low,
                         point_high)));
        $display("reset_reg: staging's lag %0d core cycles at points %0d to %0d and %s", lag[0],
                 first_point, last_point, $sformatf("at points %0d to %0d", point_low,
                 point_high));
      end

      // AFTER A REGISTER RESET
      for (int parity = 0; parity < 2 && !stage_stopped; parity++) begin
        string count_text;
        count_text = $sformatf("with a read of %h after an %s count of accesses", stage_reads[i],
                               parity ? "odd" : "even");
        find_lag(i, 1, parity, lag[i] - 8, lag[i] + 16, lag[i] + 1, 0, low, high);
        reset_ends[parity] = end_text(low, high, lag[i] - 8, lag[i] + 16);
        if (stage_stopped)
          break;
        if (low > lag[i] && low == high && high < lag[i] + 16)
          fail($sformatf("a register reset delayed the end of staging by %0d core cycles %s",
                         low - lag[i], count_text));
        else if (low > lag[i])
          fail($sformatf("a register reset delayed the end of staging by %0d or more cycles %s",
                         low - lag[i], count_text));
        else if (high < lag[i])
          fail($sformatf("a register reset brought the end of staging forward %s", count_text));
        else if (low != high)
          fail($sformatf("the end of staging after a register reset was not found %s",
                         count_text));
      end
      if (stage_stopped)
        break;
      $display("reset_reg: read of %h, staging's last point %0d core edges after the start, %s",
               stage_reads[i], POINTS + lag[i],
               $sformatf("%s and %s after a register reset (even and odd accesses)",
                         reset_ends[0], reset_ends[1]));
      if (i > 0 && lag[i] <= lag[0])
        fail($sformatf("a read of %h during staging did not delay its end", stage_reads[i]));

      // END AS STG_STATUS SHOWS IT
      status_at_end(i, 0, 0, POINTS + lag[i], $sformatf("with a read of %h and no reset",
                    stage_reads[i]), offsets[0]);
      for (int parity = 0; parity < 2 && !stage_stopped; parity++)
        status_at_end(i, 1, parity, POINTS + lag[i], $sformatf("%s %h after an %s count %s",
                      "with a read of", stage_reads[i], parity ? "odd" : "even", "of accesses"),
                      offsets[parity + 1]);
      if (stage_stopped)
        break;
      $display("reset_reg: read of %h, STG_STATUS busy/done %s edges %s, %s and %s %s",
               stage_reads[i], offsets[0], "before/after the end without a reset", offsets[1],
               offsets[2], "after a register reset (even and odd accesses)");
    end
    $display("reset_reg: %0d staging trials, %0d run again, %0.1f us; %s", stage_trials,
             stage_repeats, $realtime / 1000.0, $sformatf("%s %0.3f to %0.3f ns %s",
             "started", phase_low, phase_high, "after a core edge"));
    if (end_after_high >= 0)
      $display("reset_reg: STG_STATUS busy %0d to %0d edges before the end, %s %0d to %0d %s %0d",
               end_before_low, end_before_high, "not busy", end_after_low, end_after_high,
               "after it, neither busy nor done in", neither_reads);
  endtask

  // STATUS AT THE END OF A RUN
  // The reads that matter reach the core in the last cycles of staging or a sweep, which the
  // reg_clk grid alone places only to about 14 core cycles. A hog on a pin's profile memory holds
  // the run for a chosen count of core edges instead (staging waits for a profile read made after
  // its start, a sweep for its seed), so a poll d edges after the start lands at offset d - hold
  // against the end, at any period.
  localparam int HOLD_LOW = 12;            // core edges from the held request to the hog's end
  localparam int HOLD_HIGH = 48;
  localparam int HOLD_PIN = 2;
  localparam int HOLD_PROFILE = 45;        // played by turns with profile 0 during a hog
  localparam int HELD_CYCLES = 8;          // from the staging start to the held read
  localparam int PLAN_SEARCH = 64;         // reg_clk rises tried for clear start, held read and probe
  localparam int SWEEP_PROFILE = 44;
  localparam int SWEEP_FIRST = 5;
  localparam int SWEEP_LAST = 6;
  localparam int SWEEP_PASSES = 7;
  localparam int SWEEP_MU = 30;
  localparam int RUN_SEARCH = 0;
  localparam int RUN_AIMED = 1;
  localparam int RUN_PLAIN = 2;
  int run_mode = RUN_PLAIN;
  int run_ready [2] = '{16, 7};            // reg_clk cycles from a start to its first poll
  int run_trials [2];
  int run_repeats [2];
  int run_reads [2][3];
  int run_neither [2][3];
  real run_phase_low [2];
  real run_phase_high [2];

  // Done was cleared before the start, so each read shows busy or done alone. A sweep's passes
  // completed never fall, and reach its passes with done.
  task automatic check_run_status(bit lms, logic [31:0] data, inout int passes_seen,
                                  input string where);
    string name;
    name = lms ? "LMS_STATUS" : "STG_STATUS";
    run_reads[lms][run_mode]++;
    if ($isunknown(data)) begin
      fail($sformatf("%s reads %h %s", name, data, where));
      return;
    end
    if (data[1:0] == 2'b00) begin
      run_neither[lms][run_mode]++;
      fail($sformatf("%s reads neither busy nor done (%h) %s", name, data, where));
    end else if (data[1:0] == 2'b11) begin
      fail($sformatf("%s reads busy and done (%h) %s", name, data, where));
    end
    if ((data & (lms ? 32'hFFFF00FC : 32'hFFFFFFFC)) != 32'h0)
      fail($sformatf("%s reads %h %s, with bits set beside busy, done%s", name, data, where,
                     lms ? " and passes completed" : ""));
    if (!lms)
      return;
    if (int'(data[15:8]) < passes_seen || int'(data[15:8]) > SWEEP_PASSES)
      fail($sformatf("LMS_STATUS reads %0d passes completed %s, after %0d, of %0d passes",
                     data[15:8], where, passes_seen, SWEEP_PASSES));
    else if (data[1] && int'(data[15:8]) != SWEEP_PASSES)
      fail($sformatf("LMS_STATUS reads done with %0d of %0d passes completed %s", data[15:8],
                     SWEEP_PASSES, where));
    passes_seen = int'(data[15:8]);
  endtask

  // Polls until busy is 0, and gives the first poll's request edge and time.
  task automatic poll_run(bit lms, string where, output bit first_busy, output longint first_edge,
                          output real first_time);
    logic [31:0] data;
    int passes_seen;
    passes_seen = 0;
    first_busy = 0;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(lms ? ADDR_LMS_STATUS : ADDR_STG_STATUS, data);
      if (poll == 0) begin
        first_busy = data[0] === 1'b1;
        first_edge = request_edge;
        first_time = request_time;
      end
      check_run_status(lms, data, passes_seen, $sformatf("%s, poll %0d", where, poll));
      if (data[0] !== 1'b1)
        return;
    end
    fail($sformatf("%s stays busy %s", lms ? "LMS_STATUS" : "STG_STATUS", where));
  endtask

  // Starts staging or a sweep. With a hold, the hog ends that many edges after the request of
  // the sweep's start or of the profile read that follows the staging start at held_time.
  task automatic start_run(bit lms, int hold, real held_time, output longint start_edge,
                           output real start_time, output bit held_placed);
    logic [31:0] data;
    int status;
    held_placed = 1;
    if (lms) begin
      build_candidates(HOLD_PIN, SWEEP_PROFILE, SWEEP_FIRST, SWEEP_LAST, SWEEP_PASSES, SWEEP_MU);
      fork
        reg_write(ADDR_LMS_CTRL, {8'(SWEEP_PASSES), 8'(SWEEP_MU), 2'b00, 6'(SWEEP_PROFILE), 1'b0,
                                  3'(HOLD_PIN), 4'b0001});
        if (hold > 0) begin
          @(request_taken);
          hog_first = request_edge + 2;
          hog_last = request_edge + hold;
        end
      join
      start_edge = request_edge;
      start_time = request_time;
      profile_shadow[HOLD_PIN][SWEEP_PROFILE] = replace_taps(
          profile_shadow[HOLD_PIN][SWEEP_PROFILE], lms_candidate[lms_candidate_count - 1]);
      return;
    end
    reg_write(ADDR_STG_CTRL, 32'h1);
    start_edge = request_edge;
    start_time = request_time;
    if (hold <= 0)
      return;

    // Staging pauses from the edge at which the core takes the read, so that edge must be a
    // clear one, as the start's.
    held_placed = next_request_time() < held_time + 0.001;
    wait_for_request(held_time);
    fork
      reg_access(1'b0, profile_address(HOLD_PIN, HOLD_PROFILE, 0), 32'h0, data, status);
      begin
        @(request_taken);
        hog_first = request_edge + 2;
        hog_last = request_edge + hold;
      end
    join
    if (status != STATUS_OK || data !== profile_shadow[HOLD_PIN][HOLD_PROFILE][31:0])
      fail($sformatf("profile read held during staging returned %h, expected %h", data,
                     profile_shadow[HOLD_PIN][HOLD_PROFILE][31:0]));
  endtask

  // A run whose first poll comes offset edges after the end less the hold, from the first clear
  // start with a clear probe edge that leaves the hold in range. placed is 0 when the start or
  // the probe missed its edge.
  task automatic offset_trial(bit lms, int offset, output bit first_busy, output bit placed);
    real start_time;
    real probe_time;
    real started;
    real polled;
    real phase;
    int distance;
    int hold;
    int cycles;
    bit found;
    longint start_edge;
    longint probe_edge;
    longint count;
    first_busy = 0;
    placed = 0;
    run_trials[lms]++;
    reg_write(lms ? ADDR_LMS_STATUS : ADDR_STG_STATUS, 32'h7);

    // START AND PROBE EDGES
    found = 0;
    for (int waited = 0; waited < PLAN_SEARCH && !found; waited++) begin
      real start;
      start = next_request_time() + REG_PERIOD * waited;
      if (!edge_clear(start) || (!lms && !edge_clear(start + REG_PERIOD * HELD_CYCLES)))
        continue;
      for (int k = run_ready[lms]; k < run_ready[lms] + 40 && !found; k++) begin
        if (!edge_clear(start + REG_PERIOD * k))
          continue;
        distance = edges_after(start, k);
        hold = distance - offset;
        if (hold >= HOLD_LOW && hold <= HOLD_HIGH) begin
          found = 1;
          start_time = start;
          probe_time = start + REG_PERIOD * k;
        end
      end
    end
    if (!found) begin
      fail($sformatf("%s: no clear start and probe edge for offset %0d within %0d reg_clk cycles",
                     lms ? "LMS_STATUS" : "STG_STATUS", offset, PLAN_SEARCH));
      return;
    end

    // RUN AND POLLS
    wait_for_request(start_time);
    start_run(lms, hold, start_time + REG_PERIOD * HELD_CYCLES, start_edge, started, placed);
    placed &= started > start_time - 0.001 && started < start_time + 0.001;
    cycles = int'($floor((next_request_time() - start_time) / REG_PERIOD + 0.5));
    if (cycles > run_ready[lms])
      run_ready[lms] = cycles;
    if (next_request_time() > probe_time + 0.001)
      placed = 0;
    if (placed)
      wait_for_request(probe_time);
    poll_run(lms, $sformatf("%0d core edges after the start with a hold of %0d (offset %0d)",
                            distance, hold, offset), first_busy, probe_edge, polled);
    placed &= probe_edge - start_edge == distance && polled > probe_time - 0.001 &&
              polled < probe_time + 0.001;
    if (!placed) begin
      run_repeats[lms]++;
      $display("registers: %s trial %0d missed its edges and is run again",
               lms ? "LMS_STATUS" : "STG_STATUS", run_trials[lms]);
      return;
    end
    phase = core_phase(started, count);
    if (phase < run_phase_low[lms])
      run_phase_low[lms] = phase;
    if (phase > run_phase_high[lms])
      run_phase_high[lms] = phase;
    $display("registers: %s trial %0d: start %0.3f ns after a core edge, hold %0d, %s",
             lms ? "LMS_STATUS" : "STG_STATUS", run_trials[lms], phase, hold,
             $sformatf("first poll %0d edges later (offset %0d) %s", distance, offset,
                       first_busy ? "busy" : "not busy"));
  endtask

  task automatic placed_offset_trial(bit lms, int offset, output bit first_busy,
                                     output bit placed);
    placed = 0;
    for (int attempt = 0; attempt < 3 && !placed; attempt++)
      offset_trial(lms, offset, first_busy, placed);
    if (!placed)
      fail($sformatf("three %s trials in a row missed their edges",
                     lms ? "LMS_STATUS" : "STG_STATUS"));
  endtask

  // The first offset whose first poll is not busy, by bisection from a busy low to a free high.
  task automatic find_run_end(bit lms, int low, int high, output int first_free);
    bit busy;
    bit placed;
    first_free = -1;
    placed_offset_trial(lms, low, busy, placed);
    if (placed && !busy)
      fail($sformatf("the end was not found: %s is not busy at offset %0d",
                     lms ? "LMS_STATUS" : "STG_STATUS", low));
    if (!placed || !busy)
      return;
    placed_offset_trial(lms, high, busy, placed);
    if (placed && busy)
      fail($sformatf("the end was not found: %s is still busy at offset %0d",
                     lms ? "LMS_STATUS" : "STG_STATUS", high));
    if (!placed || busy)
      return;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      placed_offset_trial(lms, middle, busy, placed);
      if (!placed)
        return;
      if (busy)
        low = middle;
      else
        high = middle;
    end
    first_free = high;
  endtask

  // The search, reads aimed from one offset before the end to last after it, and a host's
  // polling loops that start at once or a few reg_clk cycles after the start.
  task automatic run_end_status(bit lms, int low, int high, int last, int repeats, int loops);
    string name;
    int first_free;
    bit busy;
    bit placed;
    longint edge_seen;
    real time_seen;
    real began;
    bit held_placed;
    name = lms ? "LMS_STATUS" : "STG_STATUS";
    began = $realtime;
    run_trials[lms] = 0;
    run_repeats[lms] = 0;
    run_phase_low[lms] = ref_period;
    run_phase_high[lms] = 0.0;
    for (int mode = 0; mode < 3; mode++) begin
      run_reads[lms][mode] = 0;
      run_neither[lms][mode] = 0;
    end

    // SEARCH
    run_mode = RUN_SEARCH;
    find_run_end(lms, low, high, first_free);

    // AIMED READS
    run_mode = RUN_AIMED;
    for (int offset = -1; offset <= last && first_free >= 0; offset++)
      for (int i = 0; i < repeats; i++) begin
        placed_offset_trial(lms, first_free + offset, busy, placed);
        if (!placed)
          break;
        if (busy != (offset < 0))
          fail($sformatf("%s reads %s at offset %0d, where the search found the end at %0d",
                         name, busy ? "busy" : "not busy", first_free + offset, first_free));
      end

    // POLLING LOOPS
    run_mode = RUN_PLAIN;
    for (int i = 0; i < loops; i++) begin
      reg_write(lms ? ADDR_LMS_STATUS : ADDR_STG_STATUS, 32'h7);
      start_run(lms, 0, 0.0, edge_seen, time_seen, held_placed);
      repeat (i % 8) @(posedge reg_clk);
      poll_run(lms, $sformatf("in polling loop %0d", i), busy, edge_seen, time_seen);
    end

    $display("registers: %s, first poll not busy at offset %0d; %0d trials, %0d run again, %s",
             name, first_free, run_trials[lms], run_repeats[lms],
             $sformatf("starts %0.3f to %0.3f ns after a core edge, %0.1f us", run_phase_low[lms],
                       run_phase_high[lms], ($realtime - began) / 1000.0));
    $display("registers: %s reads of neither busy nor done: %0d of %0d %s, %0d of %0d %s, %s",
             name, run_neither[lms][RUN_SEARCH], run_reads[lms][RUN_SEARCH], "in the search",
             run_neither[lms][RUN_AIMED], run_reads[lms][RUN_AIMED], "aimed",
             $sformatf("%0d of %0d in %0d polling loops", run_neither[lms][RUN_PLAIN],
                       run_reads[lms][RUN_PLAIN], loops));
  endtask

  // Staging and sweeps on pin 2 while the pin's profile memory is free to hog. The sweep's
  // profile is never played, so its updates do not reach the codes.
  task automatic end_status_checks();
    // PROFILES AND TARGETS
    write_profile(HOLD_PIN, HOLD_PROFILE, random_profile(120));
    write_profile(HOLD_PIN, SWEEP_PROFILE, random_profile(60, 20));
    for (int point = SWEEP_FIRST; point <= SWEEP_LAST; point++) begin
      logic [11*TAPS-1:0] regressors;
      for (int k = 0; k < TAPS; k++)
        regressors[11*k +: 11] = 11'(int'($urandom_range(400)) - 200);
      target_shadow[point] = target_word(int'($urandom_range(2000)) - 1000, regressors);
      write_quad(TARGET_BASE, point, target_shadow[point]);
    end
    reg_write(ADDR_LMS_RANGE, {16'h0, 8'(SWEEP_LAST), 8'(SWEEP_FIRST)});

    // RUNS
    hog_profiles[0] = 6'd0;
    hog_profiles[1] = 6'(HOLD_PROFILE);
    hog_pin = HOLD_PIN;
    run_end_status(0, 220, 320, 5, 2, 16);
    run_end_status(1, 64, 320, 1, 3, 10);
    hog_pin = -1;

    // TAPS AFTER THE SWEEPS
    for (int k = 0; k < TAPS; k++)
      reg_check(ADDR_LMS_TAP + 16'(k), 32'(profile_shadow[HOLD_PIN][SWEEP_PROFILE][10*k +: 10]),
                32'h3FF, "LMS_TAP after the sweeps");
    check_profile(HOLD_PIN, SWEEP_PROFILE);
    reg_write(ADDR_LMS_STATUS, 32'h2);
    reg_write(ADDR_STG_STATUS, 32'h2);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    int status;
    start_up();
    load_pin_profiles();
    @(posedge clk);
    traffic = 1;
    for (int round = 0; round < 3; round++) begin
      reg_write(ADDR_LMS_RANGE, 32'h0000FF00);
      reg_write(ADDR_LMS_CTRL, {8'd200, 8'd3, 2'b00, 6'd4, 1'b0, 3'd7, 4'b0001});
      reg_write(pin_address(6, CAP_CTRL), 32'h00030001);
      core_cycles(int'($urandom_range(80)));
      fork
        reg_access(1'b1, accum_address(1, 3), 32'h55550000 + 32'(round), data, status);
        begin
          #(real'($urandom_range(40)));
          @(posedge clk);
          out_mode = MODE_EITHER;
          core_rst_n = 1'b0;
          reg_rst_n = 1'b0;
          fork
            begin
              core_cycles(12);
              out_mode = MODE_RESET;
            end
            begin
              #(30.0);
              core_rst_n = 1'b1;
              reg_rst_n = 1'b1;
            end
          join
          core_cycles(30);
          traffic = 0;
          core_cycles(110);
          model_reset();
          out_mode = MODE_NORMAL;
          traffic = 1;
        end
      join
      reg_check(ADDR_LMS_STATUS, 32'h0, 32'hFF07, "LMS_STATUS after both resets");
      reg_check(ADDR_STG_STATUS, 32'h0, 32'h7, "STG_STATUS after both resets");
      reg_check(pin_address(6, CAP_STATUS), 32'h0, 32'h7, "CAP_STATUS after both resets");
      reg_check(ADDR_LMS_STAMP, 32'h0, 32'hFFFFFFFF, "LMS_STAMP after both resets");
      reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after both resets");
      write_accum(1, 3, 32'h66660000 + 32'(round));
      reg_check(accum_address(1, 3), accum_shadow[1][3], 32'hFFFFFFFF, "write after both resets");
      core_cycles(100);
    end
    traffic = 0;
    core_cycles(20);
  endtask

  task automatic test_lock_loss();
    logic [31:0] data;
    logic [31:0] current;
    int status;
    start_up();
    load_pin_profiles();
    @(posedge clk);
    traffic = 1;
    write_accum(4, 50, 32'h77770000);
    current = 32'h77770000;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      logic [31:0] older;
      value = 32'h88880000 + 32'(k);
      older = current;
      fork
        begin
          reg_access(1'b1, k % 2 ? ADDR_STG_CTRL : accum_address(4, 50), k % 2 ? 32'h1 : value,
                     data, status);
          if (status != STATUS_OK || data !== 32'h0)
            fail($sformatf("write in flight at lock loss %0d ended with %0d, %h", k, status,
                           data));
        end
        begin
          @(posedge reg_clk);
          repeat (k) @(posedge reg_clk);
          #(0.5);
          core_reset_traffic(4.0, 1);
        end
      join
      if (k % 2)
        check_no_start("staging start around a lock loss");
      else
        check_no_repeat(4, 50, older, value, "write around a lock loss", current);
      reg_check(ADDR_STATUS, 32'h1, 32'h1, "STATUS after a lock loss");
    end
    core_cycles(100);
    traffic = 0;
    core_cycles(20);
  endtask

  task automatic test_vectors();
    int profile_count;
    int lines_file;
    start_up();
    for (int i = 0; i < PROFILE_LINES; i++)
      vector_profiles[i] = '1;
    for (int i = 0; i < VECTOR_LIMIT; i++)
      vector_stimulus[i] = '1;
    $readmemh("tests/cases/vectors/profiles.hex", vector_profiles);
    $readmemh("tests/cases/vectors/stimulus.hex", vector_stimulus);
    $readmemh("tests/cases/vectors/expected.hex", vector_expected);
    profile_count = 0;
    while (profile_count < PROFILE_LINES && vector_profiles[profile_count][267:264] != 4'hF)
      profile_count++;
    vector_count = 0;
    while (vector_count < VECTOR_LIMIT && vector_stimulus[vector_count][307:304] != 4'hF)
      vector_count++;
    lines_file = $fopen("tests/cases/vectors/count.txt", "r");
    if (lines_file != 0) begin
      int lines;
      if ($fscanf(lines_file, "%d", lines) == 1 && lines != vector_count)
        fail($sformatf("count.txt gives %0d lines, stimulus.hex has %0d", lines, vector_count));
      $fclose(lines_file);
    end
    if (vector_count == 0) begin
      fail("no vectors in tests/cases/vectors");
      return;
    end
    $display("vectors: %0d profiles, %0d cycles", profile_count, vector_count);
    for (int i = 0; i < profile_count; i++)
      write_profile(int'(vector_profiles[i][267:264]), int'(vector_profiles[i][263:256]),
                    vector_profiles[i][255:0]);
    @(posedge clk);
    vector_index = 0;
    vector_run = 1;
    wait (vector_run == 0);
    core_cycles(20);
  endtask

  // Vector cycles replace the generator's; the bench model checks them as well.
  task automatic vector_cycle(longint edge_now);
    int slot;
    longint line_index;
    slot = int'((edge_now + 1) % RING);
    if (vector_index == 0)
      vector_first_edge = edge_now + 1;
    if (vector_index < vector_count) begin
      logic [307:0] line;
      line = vector_stimulus[vector_index];
      pat_valid = line[304];
      pat_prof = line[303:256];
      pat_sym = line[255:0];
    end else begin
      pat_valid = 1'b0;
      pat_sym = '0;
    end
    ring_sym[slot] = pat_sym;
    ring_valid[slot] = pat_valid;
    ring_tracked[slot] = 1;
    if (pat_valid && !first_valid_seen) begin
      first_valid_seen = 1;
      first_valid_edge = edge_now + 1;
    end
    for (int p = 0; p < PINS; p++) begin
      if (pat_valid) begin
        logic [5:0] pick;
        pick = pat_prof[6*p +: 6];
        if (first_valid_pending[p] || pick != last_select[p]) begin
          active_profile[p] = pick;
          active_word[p] = profile_shadow[p][pick];
          active_known[p] = profile_known[p][pick];
          first_valid_pending[p] = 0;
        end
        last_select[p] = pick;
      end
      ring_word[slot][p] = active_word[p];
      ring_known[slot][p] = active_known[p];
      ring_flex[slot][p] = 0;
    end

    line_index = edge_now - (LATENCY - 1) - vector_first_edge;
    if (line_index >= 0 && line_index < vector_count) begin
      if (dac_code !== vector_expected[line_index])
        fail($sformatf("vector line %0d: codes %h, expected %h", line_index, dac_code,
                       vector_expected[line_index]));
      if (line_index == vector_count - 1)
        vector_run = 0;
    end
    vector_index++;
  endtask

  // WATCHDOG
  // long_average alone needs about 0.5 ms for its 512 passes, and keeps a bound of its own.
  initial begin
    string name;
    real limit_ns;
    limit_ns = 80_000.0;
    if ($value$plusargs("test=%s", name) && name == "long_average")
      limit_ns = 700_000.0;
    #(limit_ns);
    $display("BENCH FAIL watchdog: %s still running at %0t ns", test_name, $realtime);
    $finish;
  end

  // MAIN
  initial begin
    for (int p = 0; p < PINS; p++) begin
      select_force[p] = -1;
      select_list_length[p] = 1;
      select_list[p][0] = '0;
      select_now[p] = '0;
      latency_seen[p] = 0;
      sweep_count[p] = 0;
      for (int q = 0; q < PROFILES; q++)
        profile_known[p][q] = 0;
    end
    pll_hold_unlock = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("bench: test %s, ref_clk %0.3f ns", test_name, ref_period);
    case (test_name)
      "workload": test_workload();
      "profiles": test_profiles();
      "gaps": test_gaps();
      "registers": test_registers();
      "lms": test_lms();
      "capture": test_capture();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "lock_loss": test_lock_loss();
      "vectors": test_vectors();
      "long_average": test_long_average();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("bench: %0d codes checked, %0d register writes", codes_checked, writes_done);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  end

endmodule
