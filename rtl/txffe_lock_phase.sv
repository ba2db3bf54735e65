// Lock and capture phase-code registers placed beside the PLL.
module txffe_lock_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_reset_n,
  input  logic        pll_lock,
  input  logic [63:0] pair_phase_code,
  output logic        lock,
  output logic [63:0] pll_phase_code
);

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_phase_code <= '0;
    end else begin
      pll_phase_code <= pair_phase_code;
    end
  end

endmodule
