// Rounding, offset and saturation into the DAC register of one pin.
module txffe_dac_stage
  import txffe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid,
  input  logic [16*LANES-1:0]  sums,       // y + 2
  input  logic [8*LANES-1:0]   bias,       // 128 + offset
  output logic [8*LANES-1:0]   dac_code
);

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [15:0] sum;
    logic signed [15:0] level;
    logic [7:0]         code;

    assign sum = sums[16*j +: 16];
    assign level = (sum >>> 2) + signed'({8'b0, bias[8*j +: 8]});

    always_comb begin
      if (level < 0) begin
        code = 8'd0;
      end else if (level > 255) begin
        code = 8'd255;
      end else begin
        code = level[7:0];
      end
    end

    // Invalid cycles and reset give mid-scale.
    always_ff @(posedge clk) begin
      if (!rst_n || !valid) begin
        dac_code[8*j +: 8] <= 8'd128;
      end else begin
        dac_code[8*j +: 8] <= code;
      end
    end
  end

endmodule
