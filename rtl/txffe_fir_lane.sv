// Table lookups and partial-sum adder of one FIR lane.
module txffe_fir_lane
  import txffe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2*TAPS-1:0]         symbols,   // symbol u is s(n+3-TAPS+u), used by tap TAPS-1-u
  input  logic [GROUPS*16*12-1:0]   tables,
  output logic signed [15:0]        sum        // y + 2
);

  logic [3:0]         index [GROUPS][2];
  logic signed [11:0] partial [GROUPS][2];

  // LOOKUP
  // Plane 1 is the a bit and plane 0 the b bit of each symbol.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < 2; p++) begin
        index[g][p] = '0;
        for (int i = 0; i < 4; i++) begin
          if (4*g + i < TAPS) begin
            index[g][p][i] = symbols[2*(TAPS-1-4*g-i) + p];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < 2; p++) begin
        if (!rst_n) begin
          partial[g][p] <= '0;
        end else begin
          partial[g][p] <= tables[(16*g + 32'(index[g][p]))*12 +: 12];
        end
      end
    end
  end

  // LANE SUM
  // The constant 2 of the rounding rides along in the adder tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= lane_total(partial);
    end
  end

  function automatic logic signed [15:0] lane_total(input logic signed [11:0] terms [GROUPS][2]);
    lane_total = 16'sd2;
    for (int g = 0; g < GROUPS; g++) begin
      lane_total = lane_total + (16'(terms[g][1]) <<< 1) + 16'(terms[g][0]);
    end
  endfunction

endmodule
