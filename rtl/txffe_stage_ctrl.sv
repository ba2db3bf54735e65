// Staging of the eight capture accumulators into the staged-capture memory.
module txffe_stage_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic         pause,
  output logic         running,
  output logic         done,          // one cycle at the end of a run
  output logic         quiet,         // no staging read in flight
  output logic         stg_active,
  output logic         stg_req,
  output logic [7:0]   stg_point,
  input  logic [127:0] stg_data,      // pair 3 down to pair 0
  output logic         write_enable,
  output logic [7:0]   write_point,
  output logic [127:0] write_data
);

  logic       issued_all;
  logic [7:0] next_point;
  logic       link_wait;             // request crosses the pair links
  logic       read_wait;             // pair reads its accumulator
  logic       data_wait;             // pair output register loads
  logic       capture_clk;

  // REQUESTS
  // One point per cycle. The pair links register stg_req on its way out, the
  // pair answers from an output register loaded two edges after its link, and
  // the word is taken at the edge after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      issued_all <= 1'b0;
      next_point <= '0;
      stg_active <= 1'b0;
      stg_req <= 1'b0;
      stg_point <= '0;
    end else begin
      done <= 1'b0;
      stg_req <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        stg_active <= 1'b1;
        issued_all <= 1'b0;
        next_point <= '0;
      end else if (running && !issued_all && !pause) begin
        stg_req <= 1'b1;
        stg_point <= next_point;
        next_point <= next_point + 8'd1;
        if (next_point == 8'hFF) begin
          issued_all <= 1'b1;
        end
      end else if (running && issued_all && quiet) begin
        running <= 1'b0;
        stg_active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // RETURN PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_wait <= 1'b0;
      read_wait <= 1'b0;
      data_wait <= 1'b0;
      write_enable <= 1'b0;
      write_point <= '0;
    end else begin
      link_wait <= stg_req;
      read_wait <= link_wait;
      data_wait <= read_wait;
      write_enable <= data_wait;
      if (write_enable) begin
        write_point <= write_point + 8'd1;
      end
      if (start && !running) begin
        write_point <= '0;
      end
    end
  end

  assign quiet = ~(stg_req | link_wait | read_wait | data_wait | write_enable);

  // STAGED WORD
  txffe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (data_wait | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= stg_data;
    end
  end

endmodule
