// LMS command decode and completion outputs of a pair.
module txffe_lms_port
  import txffe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    lms_valid,
  input  logic [1:0]              lms_op,
  input  logic                    lms_pin,
  output logic [1:0]              update,
  output logic [1:0]              command,
  output logic                    write_back,
  input  logic [1:0]              seed_ready,
  input  logic [2*TAP_VECTOR-1:0] seed_taps,
  input  logic [1:0]              write_back_done,
  output logic                    lms_done,
  output logic [TAP_VECTOR-1:0]   lms_seed
);

  logic seed_clk;

  // COMMAND DECODE
  assign write_back = lms_op == LMS_WRITE_BACK;

  for (genvar p = 0; p < 2; p++) begin : g_pin
    assign update[p] = lms_valid && lms_pin == 1'(p) && lms_op == LMS_UPDATE;
    assign command[p] = lms_valid && lms_pin == 1'(p) && (lms_op == LMS_SEED || lms_op == LMS_WRITE_BACK);
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_done <= 1'b0;
    end else begin
      lms_done <= |seed_ready || |write_back_done;
    end
  end

  txffe_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (|seed_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      lms_seed <= '0;
    end else if (seed_ready[1]) begin
      lms_seed <= seed_taps[TAP_VECTOR +: TAP_VECTOR];
    end else begin
      lms_seed <= seed_taps[0 +: TAP_VECTOR];
    end
  end

endmodule
