// Pattern input register of a pair.
module txffe_pair_input
  import txffe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [4*LANES-1:0]        pat_sym,
  input  logic [2*PROFILE_BITS-1:0] pat_prof,
  input  logic                      pat_valid,
  output logic [4*LANES-1:0]        sym,
  output logic [2*PROFILE_BITS-1:0] prof,
  output logic                      valid
);

  logic valid_sample;  // pat_valid as sampled, never reset
  logic running;       // 0 in reset, 1 from the first edge after it

  // SYMBOLS AND SELECTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym <= '0;
      prof <= '0;
    end else begin
      sym <= pat_sym;
      prof <= pat_prof;
    end
  end

  // VALID
  // pat_valid enters its flop with no reset gate ahead of D, which leaves the
  // port's budget to the long wire from the top. The reset is applied after
  // the flop instead. running samples the port reset at the same edge, so a
  // cycle sampled in reset still reads as invalid, with no added latency.
  always_ff @(posedge clk) begin
    valid_sample <= pat_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign valid = valid_sample && running;

endmodule
