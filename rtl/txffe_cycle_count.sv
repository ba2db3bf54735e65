// Core cycle counter and the pattern and LMS time stamps.
module txffe_cycle_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pat_valid,
  input  logic        lms_stamp_strobe,
  output logic [31:0] cycle,
  output logic [31:0] pat_stamp,
  output logic [31:0] lms_stamp
);

  logic pat_valid_q;                // same edge as the pairs' input register
  logic pat_seen;

  // CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // FIRST VALID PATTERN CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pat_valid_q <= 1'b0;
      pat_seen <= 1'b0;
      pat_stamp <= '0;
    end else begin
      pat_valid_q <= pat_valid;
      if (pat_valid_q && !pat_seen) begin
        pat_seen <= 1'b1;
        pat_stamp <= cycle;
      end
    end
  end

  // FIRST LMS POINT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_stamp <= '0;
    end else if (lms_stamp_strobe) begin
      lms_stamp <= cycle;
    end
  end

endmodule
