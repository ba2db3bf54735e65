// Lock register and the two-stage phase-code path from the pairs to the PLL.
module txffe_lock_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_reset_n,
  input  logic        pll_lock,
  input  logic [63:0] pair_phase_code,
  output logic        lock,
  output logic [63:0] pll_phase_code
);

  logic [63:0] phase_stage;     // on the balanced tree, between the pairs and the PLL

  // LOCK
  // Cleared by the synchronized pin reset rather than the core reset, because
  // the core reset is itself held while this register is low.
  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      lock <= 1'b0;
    end else begin
      lock <= pll_lock;
    end
  end

  // PHASE CODES
  // pll_phase_code sits beside the PLL's pins and has only the part of the
  // cycle left after the top's clock insertion to reach them. phase_stage
  // takes the wire from the pairs, at the cost of one cycle to the PLL.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_stage <= '0;
      pll_phase_code <= '0;
    end else begin
      phase_stage <= pair_phase_code;
      pll_phase_code <= phase_stage;
    end
  end

endmodule
