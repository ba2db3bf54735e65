`timescale 1ns / 1ps

module txffe_lms_tap_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [10:0] regressor = '0;
  logic [16:0] error = '0;
  logic [7:0] mu = '0;
  logic update_next = 1'b0;
  logic seed_load_next = 1'b0;
  logic [9:0] seed = '0;
  wire [9:0] tap;

  txffe_lms_tap dut (
    .clk(clk),
    .rst_n(rst_n),
    .regressor(regressor),
    .error(error),
    .mu(mu),
    .update_next(update_next),
    .seed_load_next(seed_load_next),
    .seed(seed),
    .tap(tap)
  );

  always #1 clk = ~clk;

  // STEP CHECK
  // A pair applied before edge 1 reaches step_shifted at edge 6, so each expected step waits in
  // a six-deep line.
  localparam int STEP_EDGES = 6;
  localparam longint UNCHECKED = 64'sh7FFFFFFFFFFFFFFF;
  longint expected [$];
  int loaded_mu = 0;                       // mu as the last seed strobe took it
  int checked = 0;
  int errors = 0;

  task automatic apply(longint e, longint r, bit check);
    error = 17'(e);
    regressor = 11'(r);
    expected.push_back(check ? (e * r * longint'(loaded_mu)) >>> 16 : UNCHECKED);
    @(posedge clk);
    #0.1;
    if (expected.size() == STEP_EDGES) begin
      longint want;
      want = expected.pop_front();
      if (want != UNCHECKED) begin
        checked++;
        if (longint'($signed(dut.step_shifted)) != want) begin
          errors++;
          if (errors <= 20)
            $display("TAP FAIL mu %0d: step %0d, expected %0d", dut.step_size,
                     $signed(dut.step_shifted), want);
        end
      end
    end
  endtask

  // The copy of mu is taken at the edge after the one that registers the seed strobe. The input
  // is then inverted for the steps that follow, which must use the copy.
  task automatic load_mu(int value);
    repeat (STEP_EDGES)
      apply(0, 0, 0);
    mu = 8'(value);
    seed_load_next = 1'b1;
    @(posedge clk);
    #0.1;
    seed_load_next = 1'b0;
    @(posedge clk);
    #0.1;
    mu = ~mu;
    repeat (2) @(posedge clk);
    #0.1;
    loaded_mu = value;
    if (dut.step_size !== 8'(value)) begin
      errors++;
      $display("TAP FAIL step size %0d after loading %0d", dut.step_size, value);
    end
    expected.delete();
  endtask

  // CORNERS
  longint corner_errors [14] = '{65535, -65535, 65534, -65534, 32768, -32768, 32767, -32767, 1,
                                 -1, 0, 4097, -4097, 21845};
  longint corner_regressors [12] = '{1023, -1024, 1022, -1023, 1, -1, 0, 512, -512, 255, -256,
                                     341};

  initial begin
    #0.1;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int m = 0; m < 256; m++) begin
      load_mu(m);
      foreach (corner_errors[i])
        foreach (corner_regressors[j])
          apply(corner_errors[i], corner_regressors[j], 1);

      // every product residue modulo 32 against this mu, and random pairs
      for (longint low = 0; low < 1024; low++)
        apply(low % 32 - 65504 * (low / 512), low / 32 - 1024 * (low % 2), 1);
      for (int i = 0; i < 1000; i++) begin
        longint e;
        longint r;
        e = longint'($urandom_range(131070)) - 65535;
        r = longint'($urandom_range(2047)) - 1024;
        apply(e, r, 1);
      end
    end
    repeat (STEP_EDGES)
      apply(0, 0, 0);
    $display("tap: %0d steps checked", checked);
    if (errors == 0 && checked > 0)
      $display("TAP PASS");
    else
      $display("TAP FAIL %0d errors", errors);
    $finish;
  end

endmodule
