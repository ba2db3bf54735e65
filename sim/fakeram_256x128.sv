// Simulation model of the 256 x 128 single-port SRAM macro.
module fakeram_256x128 (
  output logic [127:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [127:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [127:0] memory [256];

  // Contents start at zero so that two-state and four-state runs agree.
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = '0;
    end
    rd_out = '0;
  end

  // A write leaves the read port as it was.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
