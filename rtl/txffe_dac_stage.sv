// Final add, scaling and saturation into the DAC register of one pin.
module txffe_dac_stage
  import txffe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid,
  input  logic [16*LANES-1:0]  sums,       // sum + carry = y + 2 + 4 (128 + offset)
  input  logic [16*LANES-1:0]  carries,
  output logic [8*LANES-1:0]   dac_code
);

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [15:0] total;
    logic [7:0]  code;

    assign total = sums[16*j +: 16] + carries[16*j +: 16];

    // The code is total / 4, held to 0 to 255.
    always_comb begin
      if (total[15]) begin
        code = 8'd0;
      end else if (|total[14:10]) begin
        code = 8'd255;
      end else begin
        code = total[9:2];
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
