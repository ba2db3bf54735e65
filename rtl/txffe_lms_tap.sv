// Multipliers and saturating accumulator of one LMS tap.
module txffe_lms_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] regressor,        // memory word, registered here at E1
  input  logic [16:0] error,            // e = x - g, registered here at E1
  input  logic [7:0]  mu,               // copied here with the seed
  input  logic        update_next,      // step valid at E5, registered here for E7
  input  logic        seed_load_next,   // registered here as the seed strobe
  input  logic [9:0]  seed,
  output logic [9:0]  tap               // rounded tap, E8
);

  logic signed [10:0] regressor_q;
  logic signed [16:0] error_q;
  logic signed [20:0] partial_low;
  logic signed [20:0] partial_middle;
  logic signed [19:0] partial_high;
  logic signed [24:0] product_low;
  logic signed [19:0] product_high;
  logic signed [27:0] product;
  logic        [7:0]  step_size;
  logic [7:0][35:0]   step_rows;
  logic        [71:0] step_words;
  logic        [35:5] step_sum;       // bits 4 to 0 reach neither the result nor a carry
  logic        [35:5] step_carry;     // bits 4 to 0 are always 0
  logic signed [35:5] step;
  logic signed [19:0] step_shifted;
  logic signed [23:0] accumulator;
  logic signed [24:0] difference;
  logic signed [10:0] quotient;
  logic               update;
  logic               seed_load;

  // E1 REGRESSOR AND ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regressor_q <= '0;
      error_q <= '0;
    end else begin
      regressor_q <= regressor;
      error_q <= error;
    end
  end

  // E2 PARTIAL PRODUCTS
  // e * r is split on r[3:0] and r[7:4] (unsigned) and r[10:8] (signed), and
  // summed over E3 and E4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_middle <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= error_q * $signed({1'b0, regressor_q[3:0]});
      partial_middle <= error_q * $signed({1'b0, regressor_q[7:4]});
      partial_high <= error_q * $signed(regressor_q[10:8]);
    end
  end

  // E3 PRODUCT HALVES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= (25'(partial_middle) <<< 4) + 25'(partial_low);
      product_high <= partial_high;
    end
  end

  // E4 PRODUCT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (28'(product_high) <<< 8) + 28'(product_low);
    end
  end

  // STEP SIZE
  // Each tap keeps its own copy of mu beside its multipliers. It is taken with
  // the seed, before the first point, and the top's register cannot change
  // while the engine is busy, so every point of the sweep uses the mu of its start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_size <= '0;
    end else if (seed_load) begin
      step_size <= mu;
    end
  end

  // E5 STEP ROWS
  // The eight rows of p * mu are reduced to a sum and a carry word by four
  // levels of 3:2 compressors, because the rows and a full add do not fit one
  // cycle. The one carry-propagate add is done at E6. The words wrap at 36
  // bits, which holds every |p * mu| below 2^34.
  for (genvar i = 0; i < 8; i++) begin : gen_step_row
    assign step_rows[i] = step_size[i] ? 36'(product) << i : 36'd0;
  end

  assign step_words = reduce_rows(step_rows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_sum <= '0;
      step_carry <= '0;
    end else begin
      {step_sum, step_carry} <= {step_words[71:41], step_words[35:5]};
    end
  end

  // E6 STEP
  assign step = step_sum + step_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_shifted <= '0;
    end else begin
      step_shifted <= 20'(step >>> 11);
    end
  end

  // ACCUMULATOR STROBES
  // Each tap keeps its own copies of the accumulate and seed strobes, so that
  // neither has to reach the accumulators of all taps within the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
      seed_load <= 1'b0;
    end else begin
      update <= update_next;
      seed_load <= seed_load_next;
    end
  end

  // E7 ACCUMULATE
  assign difference = 25'(accumulator) - 25'(step_shifted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (seed_load) begin
      accumulator <= {seed, 14'd0};
    end else if (update) begin
      if (difference[24] != difference[23]) begin
        accumulator <= difference[24] ? 24'sh800000 : 24'sh7FFFFF;
      end else begin
        accumulator <= difference[23:0];
      end
    end
  end

  // E8 ROUNDED TAP
  assign quotient = 11'((25'(accumulator) + 25'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap <= '0;
    end else if (quotient > 11'sd511) begin
      tap <= 10'd511;
    end else if (quotient < -11'sd511) begin
      tap <= 10'h201;
    end else begin
      tap <= quotient[9:0];
    end
  end

  // CARRY-SAVE REDUCTION
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b,
                                           input logic [35:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [71:0] reduce_rows(input logic [7:0][35:0] rows);
    logic [71:0] first;
    logic [71:0] second;
    logic [71:0] third;
    logic [71:0] fourth;
    logic [71:0] fifth;
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(first[71:36], first[35:0], second[71:36]);
    fourth = compress(second[35:0], rows[6], rows[7]);
    fifth = compress(third[71:36], third[35:0], fourth[71:36]);
    return compress(fifth[71:36], fifth[35:0], fourth[35:0]);
  endfunction

endmodule
