// Two-flop synchronizer.
module txffe_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  // The stages have no reset so that nothing but the crossing drives the first one.
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
