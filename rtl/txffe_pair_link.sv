// Registers between the centre column and one pair, placed beside the pair.
module txffe_pair_link
  import txffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_release,      // next state of the core reset, from u_clocking
  output logic                  pair_rst_n
);

  // RESET
  // A copy of the core reset register, loaded on the same edge as the top's
  // copies in u_clocking.
  always_ff @(posedge clk) begin
    pair_rst_n <= reset_release;
  end

endmodule
