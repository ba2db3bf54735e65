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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym <= '0;
      prof <= '0;
      valid <= 1'b0;
    end else begin
      sym <= pat_sym;
      prof <= pat_prof;
      valid <= pat_valid;
    end
  end

endmodule
