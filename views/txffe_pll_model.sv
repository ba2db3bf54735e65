// Behavioural model of the txffe_pll black box for simulation.
`timescale 1ps/1ps

module txffe_pll (
  input  logic        ref_clk,
  input  logic [63:0] phase_code,
  output logic        clk_out,
  output logic        lock
);

  localparam int MULTIPLY = 8;
  localparam int LOCK_CYCLES = 8;
  localparam time LOCK_DELAY = 150;

  time ref_period;
  time last_ref_edge;
  int  ref_cycles;

  // REFERENCE PERIOD AND LOCK COUNT
  initial begin
    ref_period = 0;
    ref_cycles = 0;
    @(posedge ref_clk);
    last_ref_edge = $time;
    forever begin
      @(posedge ref_clk);
      ref_period = $time - last_ref_edge;
      last_ref_edge = $time;
      if (txffe_bench_pkg::pll_hold_unlock)
        ref_cycles = 0;
      else if (ref_cycles < LOCK_CYCLES)
        ref_cycles = ref_cycles + 1;
    end
  end

  // OUTPUT CLOCK
  // Edges are placed at start + n * period / 16 rather than by a fixed half period, so the
  // whole picoseconds lost to rounding do not add up and clk_out stays at exactly 8 x ref_clk.
  time start;
  time next_edge;
  longint edges;

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
    wait (ref_period != 0);
    @(posedge ref_clk);
    start = $time;
    edges = 0;
    clk_out = 1'b1;
    forever begin
      edges = edges + 1;
      next_edge = start + (edges * ref_period) / (2 * MULTIPLY);
      if (next_edge <= $time)
        next_edge = $time + 1;
      // The delay is at least 1 ps by the line above, which Verilator cannot see.
      // verilator lint_off ZERODLY
      #(next_edge - $time);
      // verilator lint_on ZERODLY
      clk_out = ~clk_out;
    end
  end

  // PHASE CODE AND LOCK
  initial begin
    forever begin
      @(posedge clk_out);
      txffe_bench_pkg::pll_phase_code = phase_code;
    end
  end

  always @(posedge clk_out)
    lock <= #(LOCK_DELAY) (ref_cycles >= LOCK_CYCLES) && !txffe_bench_pkg::pll_hold_unlock;

endmodule
