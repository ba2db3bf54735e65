// Segment detection and profile loads of one pin.
module txffe_sequencer
  import txffe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PROFILE_BITS-1:0] prof,
  input  logic                    valid,
  input  logic                    reload,
  output logic                    read,       // profile read this cycle
  output logic                    load,       // profile word on the memory output
  output logic [PROFILE_BITS-1:0] load_prof
);

  logic                    started;
  logic                    reload_pending;
  logic [PROFILE_BITS-1:0] last_prof;

  // SEGMENT BOUNDARY
  assign read = valid && (!started || prof != last_prof || reload_pending);

  // SELECT HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      last_prof <= '0;
    end else if (valid) begin
      started <= 1'b1;
      last_prof <= prof;
    end
  end

  // A reload written in the cycle of a valid input applies to the next valid cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_pending <= 1'b0;
    end else if (reload) begin
      reload_pending <= 1'b1;
    end else if (valid) begin
      reload_pending <= 1'b0;
    end
  end

  // LOAD STROBE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
      load_prof <= '0;
    end else begin
      load <= read;
      load_prof <= prof;
    end
  end

endmodule
