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

  logic signed [9:0]  tap_value [4];              // zero beyond the group
  logic signed [10:0] low_next [LOW_ENTRIES];
  logic signed [10:0] low_half [LOW_ENTRIES];
  logic signed [10:0] high_half [HIGH_ENTRIES];
  logic signed [11:0] entry_next [ENTRIES];
  logic               stage_clk;

  for (genvar i = 0; i < 4; i++) begin : g_tap
    if (i < GROUP_TAPS) begin : g_used
      assign tap_value[i] = taps[i*TAP_BITS +: TAP_BITS];
    end else begin : g_unused
      assign tap_value[i] = '0;
    end
  end

  // ADDERS
  // The upper half of each carry chain is formed for both carries in and then selected, which
  // halves the chain. A negative tap is its inverse plus one, and a single one rides in as the
  // carry. Two negative taps need a carry-save step first to bring in the constant 2.
  function automatic logic [11:0] split_add(input logic [11:0] a, input logic [11:0] b,
                                            input logic carry_in);
    logic [6:0] low;
    logic [5:0] high_zero;
    logic [5:0] high_one;
    low = 7'(a[5:0]) + 7'(b[5:0]) + 7'(carry_in);
    high_zero = a[11:6] + b[11:6];
    high_one = a[11:6] + b[11:6] + 6'd1;
    return {low[6] ? high_one : high_zero, low[5:0]};
  endfunction

  function automatic logic [10:0] half_sum(input int e, input int count, input logic [9:0] first,
                                           input logic [9:0] second);
    logic [11:0] a;
    logic [11:0] b;
    logic [11:0] sum_bits;
    logic [11:0] carry_bits;
    a = {{2{first[9]}}, first};
    b = count > 1 ? {{2{second[9]}}, second} : 12'd0;
    if (count > 1 && e[1:0] == 2'b00) begin
      sum_bits = ~a ^ ~b ^ 12'd2;
      carry_bits = {(~a[10:0] & ~b[10:0]) | ((~a[10:0] | ~b[10:0]) & 11'd2), 1'b0};
      return 11'(split_add(sum_bits, carry_bits, 1'b0));
    end
    return 11'(split_add(e[0] ? a : ~a, e[1] || count < 2 ? b : ~b, !e[0] || (count > 1 && !e[1])));
  endfunction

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
      low_next[e] = half_sum(e, LOW_TAPS, tap_value[0], tap_value[1]);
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
        high_next[e] = half_sum(e, HIGH_TAPS, tap_value[LOW_TAPS], tap_value[LOW_TAPS+1]);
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
      entry_next[e] = split_add({low_half[e % LOW_ENTRIES][10], low_half[e % LOW_ENTRIES]},
                                {high_half[e / LOW_ENTRIES][10], high_half[e / LOW_ENTRIES]}, 1'b0);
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
