// Edge offset lookup of one pin, aligned with the table pipeline.
module txffe_edge_shaper
  import txffe_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [127:0]           offsets,        // tap set stage
  input  logic                   changed,
  input  logic                   changed_late,
  input  logic [2*(LANES+1)-1:0] symbols,        // last symbol of the previous cycle, then lanes 0 to 15
  output logic [8*LANES-1:0]     bias            // 128 + offset, unsigned, lookup stage
);

  localparam int LANES_PER_COPY = LANES / COPIES;

  logic [127:0]   biased;
  logic [7:0]     lookup [LANES];
  logic           stage_clk;

  // BIASED OFFSETS
  // Adding 128 to a signed byte only inverts its top bit.
  txffe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (changed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        biased[8*i +: 8] <= 8'h80;
      end else begin
        biased[8*i +: 8] <= offsets[8*i +: 8] ^ 8'h80;
      end
    end
  end

  // COPIES AND LOOKUP
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic       copy_clk;
    logic [7:0] copy [16];

    txffe_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (changed_late || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      for (int i = 0; i < 16; i++) begin
        if (!rst_n) begin
          copy[i] <= 8'h80;
        end else begin
          copy[i] <= biased[8*i +: 8];
        end
      end
    end

    for (genvar l = 0; l < LANES_PER_COPY; l++) begin : g_lane
      localparam int J = c*LANES_PER_COPY + l;

      logic [3:0] index;

      assign index = {symbols[2*J +: 2], symbols[2*J+2 +: 2]};

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lookup[J] <= 8'h80;
        end else begin
          lookup[J] <= copy[index];
        end
      end
    end
  end

  // The lanes add the offset into their own sums, so it leaves at the lookup stage.
  for (genvar j = 0; j < LANES; j++) begin : g_bias
    assign bias[8*j +: 8] = lookup[j];
  end

endmodule
