// Distributed-arithmetic table of one tap group, with a copy for each lane block.
module txffe_table_builder
  import txffe_pkg::*;
#(
  parameter int GROUP_TAPS = 4,
  parameter int COPIES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [GROUP_TAPS*TAP_BITS-1:0] taps,
  input  logic                           changed,        // tap set loaded at the last edge
  input  logic                           changed_late,   // stage one loaded at the last edge
  output logic [COPIES*16*12-1:0]        tables          // entry e of copy c at [(16c+e)*12 +: 12]
);

  localparam int ENTRIES = 1 << GROUP_TAPS;
  localparam int LOW_TAPS = GROUP_TAPS < 2 ? GROUP_TAPS : 2;
  localparam int HIGH_TAPS = GROUP_TAPS - LOW_TAPS;
  localparam int LOW_ENTRIES = 1 << LOW_TAPS;
  localparam int HIGH_ENTRIES = 1 << HIGH_TAPS;

  logic signed [9:0]  tap_value [GROUP_TAPS];
  logic signed [10:0] low_next [LOW_ENTRIES];
  logic signed [10:0] low_half [LOW_ENTRIES];
  logic signed [10:0] high_half [HIGH_ENTRIES];
  logic signed [11:0] entry_next [ENTRIES];
  logic               stage_clk;

  for (genvar i = 0; i < GROUP_TAPS; i++) begin : g_tap
    assign tap_value[i] = taps[i*TAP_BITS +: TAP_BITS];
  end

  txffe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (changed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // STAGE ONE
  // Each half of the group gets its own signed sums, with a bit of the entry index set for +tap.
  always_comb begin
    for (int e = 0; e < LOW_ENTRIES; e++) begin
      low_next[e] = '0;
      for (int i = 0; i < LOW_TAPS; i++) begin
        if (e[i]) begin
          low_next[e] = low_next[e] + 11'(tap_value[i]);
        end else begin
          low_next[e] = low_next[e] - 11'(tap_value[i]);
        end
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int e = 0; e < LOW_ENTRIES; e++) begin
      if (!rst_n) begin
        low_half[e] <= '0;
      end else begin
        low_half[e] <= low_next[e];
      end
    end
  end

  if (HIGH_TAPS > 0) begin : g_high
    logic signed [10:0] high_next [HIGH_ENTRIES];

    always_comb begin
      for (int e = 0; e < HIGH_ENTRIES; e++) begin
        high_next[e] = '0;
        for (int i = 0; i < HIGH_TAPS; i++) begin
          if (e[i]) begin
            high_next[e] = high_next[e] + 11'(tap_value[LOW_TAPS+i]);
          end else begin
            high_next[e] = high_next[e] - 11'(tap_value[LOW_TAPS+i]);
          end
        end
      end
    end

    always_ff @(posedge stage_clk) begin
      for (int e = 0; e < HIGH_ENTRIES; e++) begin
        if (!rst_n) begin
          high_half[e] <= '0;
        end else begin
          high_half[e] <= high_next[e];
        end
      end
    end
  end else begin : g_no_high
    assign high_half[0] = '0;
  end

  // STAGE TWO
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_next[e] = 12'(low_half[e % LOW_ENTRIES]) + 12'(high_half[e / LOW_ENTRIES]);
    end
  end

  // TABLE COPIES
  // Each copy sits above its own block of lanes, so the lookup fanout stays local.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic              copy_clk;
    logic signed [11:0] entry [ENTRIES];

    txffe_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (changed_late || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (!rst_n) begin
          entry[e] <= '0;
        end else begin
          entry[e] <= entry_next[e];
        end
      end
    end

    for (genvar e = 0; e < 16; e++) begin : g_entry
      if (e < ENTRIES) begin : g_used
        assign tables[(16*c+e)*12 +: 12] = entry[e];
      end else begin : g_unused
        assign tables[(16*c+e)*12 +: 12] = '0;
      end
    end
  end

endmodule
