`timescale 1ns / 1ps

module txffe_reset_check;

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

  // CLOCKS
  always #2.963 ref_clk = ~ref_clk;

  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  always #5.0 scan_clk = ~scan_clk;

  // CHECK RECORD
  int error_count = 0;
  int unknown_count [string];
  int sample_count [string];
  string rule [string];

  task automatic fail(string message);
    error_count++;
    $error("RESET CHECK %s", message);
  endtask

  function automatic void declare(string name, string when);
    rule[name] = when;
    unknown_count[name] = 0;
    sample_count[name] = 0;
  endfunction

  // The first unknown of each signal is reported at once, the count at the end.
  task automatic check(string name, logic [1023:0] value);
    int bits;
    sample_count[name]++;
    if ($isunknown(value)) begin
      bits = 0;
      foreach (value[i])
        bits += $isunknown(value[i]);
      if (unknown_count[name] == 0)
        fail($sformatf("%s is unknown at %0t ps, %0d bits X or Z", name, $time, bits));
      unknown_count[name]++;
    end
  endtask

  // CORE DOMAIN
  // Sampled half a cycle after each core edge, once the first core reset
  // stretch has ended. Checking goes on through later resets.
  bit core_checking = 0;
  bit reg_checking = 0;

  always @(negedge dut.core_clk) begin
    if (core_checking) begin
      check("dac_code", dac_code);
      check("scan_out", scan_out);
      check("u_pll.phase_code", dut.pll_phase_code);
      check("u_pair*.rst_n", dut.core_reset_n);
      for (int p = 0; p < PAIRS; p++) begin
        check($sformatf("u_pair%0d.rb_ack", p), dut.rb_ack[p]);
        check($sformatf("u_pair%0d.rb_rdata", p), dut.rb_rdata[32*p +: 32]);
        check($sformatf("u_pair%0d.lms_done", p), dut.lms_done[p]);
        check($sformatf("u_pair%0d.stg_busy", p), dut.stg_busy[p]);
        check($sformatf("u_pair%0d.phase_code", p), dut.pair_phase_code[16*p +: 16]);
        check($sformatf("u_pair%0d.rb_req", p), dut.rb_req[p]);
        check($sformatf("u_pair%0d.lms_valid", p), dut.lms_valid[p]);
        if (dut.rb_req[p] === 1'b1) begin
          check("u_pair*.rb_we", dut.rb_we);
          check("u_pair*.rb_addr", dut.rb_addr);
          check("u_pair*.rb_wdata", dut.rb_wdata);
        end
        if (dut.lms_valid[p] === 1'b1) begin
          check("u_pair*.lms_op", dut.lms_op);
          check("u_pair*.lms_pin", dut.lms_pin[0]);
          check("u_pair*.lms_prof", dut.lms_profile);
          check("u_pair*.lms_taps", dut.lms_taps);
        end
        if (dut.lms_done[p] === 1'b1)
          check($sformatf("u_pair%0d.lms_seed", p), dut.lms_seed[TAP_VECTOR*p +: TAP_VECTOR]);
      end
      check("u_pair*.stg_active", dut.stg_active);
      check("u_pair*.stg_req", dut.stg_req);
      if (dut.stg_req === 1'b1)
        check("u_pair*.stg_point", dut.stg_point);
    end
  end

  // REGISTER DOMAIN
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      check("reg_ack", reg_ack);
      if (reg_ack === 1'b1)
        check("reg_rdata", reg_rdata);
    end
  end

  // PATTERN AND CAPTURE INPUTS
  // Known at all times, random once the core runs, with a profile select that
  // changes now and then.
  bit traffic = 0;

  always @(negedge dut.core_clk) begin
    if (traffic) begin
      pat_valid <= $urandom_range(9) < 8;
      for (int w = 0; w < 8; w++)
        pat_sym[32*w +: 32] <= $urandom;
      if ($urandom_range(15) == 0)
        pat_prof <= {8{6'($urandom_range(1))}};
      cap_data <= {$urandom, $urandom, $urandom};
      cap_valid <= 8'($urandom);
    end else begin
      pat_valid <= 1'b0;
      pat_sym <= '0;
      cap_valid <= '0;
    end
  end

  // REGISTER ACCESSES
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int count;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    count = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      count++;
      if (count > 2000) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        break;
      end
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    count = 0;
    while (reg_ack !== 1'b0 && count < 2000) begin
      @(posedge reg_clk);
      count++;
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    reg_access(1'b1, address, data, read_data);
  endtask

  task automatic reg_read(logic [15:0] address);
    logic [31:0] read_data;
    reg_access(1'b0, address, 32'h0, read_data);
  endtask

  // WAITS
  task automatic core_cycles(int count);
    repeat (count) @(posedge dut.core_clk);
  endtask

  task automatic wait_core_reset(logic level, string what);
    int count;
    count = 0;
    while (dut.core_reset_n !== level) begin
      @(posedge ref_clk);
      count++;
      if (count > 2000) begin
        fail($sformatf("the core reset did not %s", what));
        break;
      end
    end
  endtask

  // TRAFFIC AFTER A RESET
  // One access through every pair, an averager, an LMS sweep over four points
  // on a pin of each pair and a staging run, so that each pair control moves
  // at least once.
  task automatic exercise(bit staging);
    reg_read(ADDR_ID);
    reg_read(ADDR_STATUS);

    // CAP_STATUS before any start, with passes left at its reset value
    reg_read(pin_address(1, CAP_STATUS));
    reg_write(ADDR_LMS_RANGE, 32'h0000_0300);
    reg_read(ADDR_LMS_RANGE);
    for (int p = 0; p < PINS; p += 2)
      reg_read(pin_address(p, PIN_STATUS));
    reg_read(profile_address(3, 5, 0));
    if (staging) begin
      reg_write(ADDR_STG_CTRL, 32'h1);
    end else begin
      reg_write(pin_address(1, CAP_CTRL), 32'h0002_0001);
      for (int p = 0; p < PINS; p += 2) begin
        reg_write(ADDR_LMS_CTRL, 32'h0101_0001 | (p << 4));
        core_cycles(150);
      end
    end
    core_cycles(400);
    reg_read(ADDR_LMS_STATUS);
    reg_read(ADDR_STG_STATUS);
    reg_read(pin_address(1, CAP_STATUS));
  endtask

  // MAIN
  initial begin
    pll_hold_unlock = 0;

    declare("dac_code", "every core cycle (128 while invalid or in reset)");
    declare("scan_out", "every core cycle (held at 0)");
    declare("reg_ack", "every reg_clk cycle");
    declare("reg_rdata", "while reg_ack is 1");
    declare("u_pll.phase_code", "every core cycle");
    declare("u_pair*.rst_n", "every core cycle");
    for (int p = 0; p < PAIRS; p++) begin
      declare($sformatf("u_pair%0d.rb_ack", p), "every core cycle");
      declare($sformatf("u_pair%0d.rb_rdata", p), "every core cycle (0 without rb_ack)");
      declare($sformatf("u_pair%0d.lms_done", p), "every core cycle");
      declare($sformatf("u_pair%0d.stg_busy", p), "every core cycle");
      declare($sformatf("u_pair%0d.phase_code", p), "every core cycle");
      declare($sformatf("u_pair%0d.rb_req", p), "every core cycle");
      declare($sformatf("u_pair%0d.lms_valid", p), "every core cycle");
      declare($sformatf("u_pair%0d.lms_seed", p), "while lms_done is 1");
    end
    declare("u_pair*.rb_we", "while an rb_req is 1");
    declare("u_pair*.rb_addr", "while an rb_req is 1");
    declare("u_pair*.rb_wdata", "while an rb_req is 1");
    declare("u_pair*.lms_op", "while an lms_valid is 1");
    declare("u_pair*.lms_pin", "while an lms_valid is 1");
    declare("u_pair*.lms_prof", "while an lms_valid is 1");
    declare("u_pair*.lms_taps", "while an lms_valid is 1");
    declare("u_pair*.stg_active", "every core cycle");
    declare("u_pair*.stg_req", "every core cycle");
    declare("u_pair*.stg_point", "while stg_req is 1");
    foreach (rule[name])
      $display("reset check: signal %s, checked %s", name, rule[name]);
    $display("reset check: not checked u_pair*.stg_data, which is defined only after a staging read");

    // BOTH PIN RESETS
    // Both are held low for 40 ns, beyond the 30 ns minimum, while every
    // register starts unknown.
    #40;
    reg_rst_n = 1'b1;
    #20;
    core_rst_n = 1'b1;
    wait_core_reset(1'b1, "end after the pin resets");
    $display("reset check: core reset stretch ended at %0t ps", $time);
    core_checking = 1;
    traffic = 1;
    wait (dut.reg_reset_n === 1'b1 && dut.core_running === 1'b1);
    @(posedge reg_clk);
    reg_checking = 1;
    exercise(0);

    // LOCK LOSS
    // The PLL model drops lock while the pin resets stay high, which must
    // put the core through a whole reset again.
    pll_hold_unlock = 1;
    wait_core_reset(1'b0, "start at the lock loss");
    $display("reset check: lock lost, core in reset at %0t ps", $time);
    #100;
    pll_hold_unlock = 0;
    wait_core_reset(1'b1, "end after the lock returned");
    $display("reset check: core reset stretch ended again at %0t ps", $time);
    exercise(1);

    // SUMMARY
    foreach (rule[name]) begin
      $display("reset check: %s %0d samples, %0d unknown", name, sample_count[name],
               unknown_count[name]);
      if (sample_count[name] == 0)
        fail($sformatf("%s was never sampled", name));
      else if (unknown_count[name] > 0)
        fail($sformatf("%s was unknown in %0d of %0d samples", name, unknown_count[name],
                       sample_count[name]));
    end
    if (error_count == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL, %0d errors", error_count);
    $finish;
  end

endmodule
