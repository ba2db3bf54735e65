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
  logic low_wraps;                  // cycle[15:0] is all ones

  // CYCLE
  // The upper half counts on a carry registered a cycle ahead, so no add
  // spans all 32 bits. The count is the same on every edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      low_wraps <= 1'b0;
    end else begin
      cycle[15:0] <= cycle[15:0] + 16'd1;
      low_wraps <= (cycle[15:0] == 16'hFFFE);
      if (low_wraps) begin
        cycle[31:16] <= cycle[31:16] + 16'd1;
      end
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
