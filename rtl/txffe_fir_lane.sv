// Table lookups and carry-save lane sum of one FIR lane.
module txffe_fir_lane
  import txffe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2*TAPS-1:0]         symbols,   // symbol u is s(n+3-TAPS+u), used by tap TAPS-1-u
  input  logic [GROUPS*16*12-1:0]   tables,
  input  logic [7:0]                bias,      // 128 + offset, lookup stage
  output logic [15:0]               sum,       // sum + carry = y + 2 + 4 bias, modulo 2^16
  output logic [15:0]               carry
);

  localparam int TERMS = 2*GROUPS + 1;

  logic [11:0] entry [GROUPS][16];
  logic [3:0]  index [GROUPS][2];
  logic [11:0] partial [GROUPS][2];
  logic [15:0] term [TERMS];
  logic [15:0] sum_next;
  logic [15:0] carry_next;
  logic [15:2] carry_high;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar e = 0; e < 16; e++) begin : g_entry
      assign entry[g][e] = tables[(16*g + e)*12 +: 12];
    end
  end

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
          partial[g][p] <= entry[g][index[g][p]];
        end
      end
    end
  end

  // CARRY-SAVE SUM
  // The lane leaves its sum as two words and the DAC stage does the one carry-propagate add.
  // The rounding constant 2 sits below the bias, whose low two bits are free. Bias is the last
  // term and has bit 0 clear, so the two low carry bits are always 0 and are not registered.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      term[2*g] = {{3{partial[g][1][11]}}, partial[g][1], 1'b0};
      term[2*g+1] = {{4{partial[g][0][11]}}, partial[g][0]};
    end
    term[TERMS-1] = {6'b0, bias, 2'b10};

    sum_next = term[0];
    carry_next = term[1];
    for (int t = 2; t < TERMS; t++) begin
      {sum_next, carry_next} = {sum_next ^ carry_next ^ term[t],
                                ((sum_next & carry_next) | (sum_next & term[t]) | (carry_next & term[t])) << 1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
      carry_high <= '0;
    end else begin
      sum <= sum_next;
      carry_high <= carry_next[15:2];
    end
  end

  assign carry = {carry_high, 2'b00};

endmodule
