// Active tap set, edge offsets and last LMS update of one pin.
module txffe_tap_set
  import txffe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic [PROFILE_BITS-1:0] load_prof,
  input  logic [255:0]            word,          // profile memory output
  input  logic                    update,
  input  logic [PROFILE_BITS-1:0] update_prof,
  input  logic [TAP_VECTOR-1:0]   update_taps,
  input  logic                    clear,         // profile word written
  input  logic [PROFILE_BITS-1:0] clear_prof,
  input  logic [PROFILE_BITS-1:0] seed_prof,
  output logic [TAP_VECTOR-1:0]   seed_taps,
  output logic [TAP_VECTOR-1:0]   taps,
  output logic [127:0]            offsets,
  output logic [PROFILE_BITS-1:0] active_prof,
  output logic                    changed
);

  logic                    last_valid;
  logic [PROFILE_BITS-1:0] last_prof;
  logic [TAP_VECTOR-1:0]   last_taps;
  logic [TAP_VECTOR-1:0]   stored_taps;
  logic [PROFILE_BITS-1:0] next_prof;
  logic [TAP_VECTOR-1:0]   next_taps;
  logic                    update_hit;
  logic                    load_hit;
  logic                    seed_hit;
  logic                    taps_clk;
  logic                    offsets_clk;
  logic                    last_clk;

  // STORED TAPS
  // A stored -512 is read as -511 so that every table entry fits 12 bits.
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      stored_taps[k*TAP_BITS +: TAP_BITS] = word[k*TAP_BITS +: TAP_BITS];
      if (word[k*TAP_BITS +: TAP_BITS] == 10'h200) begin
        stored_taps[k*TAP_BITS +: TAP_BITS] = 10'h201;
      end
    end
  end

  // SOURCE SELECT
  // An update at the edge of a load lands after it, so it wins when it names the loaded profile.
  assign next_prof = load ? load_prof : active_prof;
  assign update_hit = update && update_prof == next_prof;
  assign load_hit = last_valid && last_prof == load_prof;
  assign seed_hit = last_valid && last_prof == seed_prof;
  assign seed_taps = seed_hit ? last_taps : stored_taps;

  always_comb begin
    if (update_hit) begin
      next_taps = update_taps;
    end else if (load_hit) begin
      next_taps = last_taps;
    end else begin
      next_taps = stored_taps;
    end
  end

  // ACTIVE TAPS
  txffe_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (load || update_hit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (!rst_n) begin
      taps <= '0;
      active_prof <= '0;
    end else begin
      taps <= next_taps;
      active_prof <= next_prof;
    end
  end

  // EDGE OFFSETS
  txffe_clock_gate u_offsets_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (offsets_clk)
  );

  always_ff @(posedge offsets_clk) begin
    if (!rst_n) begin
      offsets <= '0;
    end else begin
      offsets <= word[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed <= 1'b0;
    end else begin
      changed <= load || update_hit;
    end
  end

  // LAST UPDATE
  // An update and a clear at one edge keep the update, which is the newer taps.
  txffe_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (update || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_prof <= '0;
      last_taps <= '0;
    end else if (update) begin
      last_valid <= 1'b1;
      last_prof <= update_prof;
      last_taps <= update_taps;
    end else if (clear && clear_prof == last_prof) begin
      last_valid <= 1'b0;
    end
  end

endmodule
