// Capture averager of one pin.
module txffe_averager
  import txffe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CAP_BITS-1:0] cap_data,
  input  logic                cap_valid,
  input  logic                stg_active,     // registered in the pair
  input  logic                start,
  input  logic [3:0]          start_n,
  input  logic [3:0]          start_m,
  input  logic [7:0]          start_settle,
  output logic                busy,
  output logic                finished,
  output logic                refused,
  output logic [7:0]          point,
  output logic [7:0]          phase_code,     // copy of point for the pair port
  output logic [4:0]          shift,          // n + m of the last start
  output logic [15:0]         passes_left,    // pass counter, for CAP_STATUS
  output logic                acc_read,
  output logic                acc_write,
  output logic [31:0]         acc_wdata,
  input  logic                acc_grant,
  input  logic                acc_written,    // register write to the accumulator
  input  logic [31:0]         acc_word
);

  typedef enum logic [2:0] {
    AVERAGE_IDLE,
    AVERAGE_SUM,
    AVERAGE_READ,
    AVERAGE_LATCH,
    AVERAGE_WRITE
  } average_state_t;

  average_state_t      state;
  logic [CAP_BITS-1:0] sample;
  logic                sample_valid;
  logic [3:0]          n;
  logic [7:0]          settle;
  logic [8:0]          hold;
  logic [15:0]         count;          // samples left in the point, less one
  logic                count_low_zero; // count[7:0] is zero
  logic                count_done;     // count is zero
  logic [15:0]         pass;           // passes left, less one
  logic                pass_low_zero;
  logic                first_pass;
  logic                last_pass;
  logic [15:0]         sample_mask;    // 2^n - 1
  logic [31:0]         sum;
  logic [31:0]         stored;
  logic                accept;
  logic                take;
  logic                last_sample;

  // CAPTURE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample <= cap_data;
      sample_valid <= cap_valid;
    end
  end

  // START
  assign accept = state == AVERAGE_IDLE && 5'(start_n) + 5'(start_m) <= 5'd20 && !stg_active;
  assign refused = start && !accept;
  assign busy = state != AVERAGE_IDLE;
  assign passes_left = pass;

  // SAMPLE SELECTION
  // hold counts down from settle + 1 at the phase change, so a sample is taken from the
  // settle + 1-th input register edge after it. The sample and pass counters count down in two
  // bytes, and their end flags are set a cycle ahead, which keeps the borrow chains short.
  assign take = state == AVERAGE_SUM && hold == 9'd0 && sample_valid;
  assign last_sample = take && count_done;
  assign sample_mask = ~(16'hFFFF << n);

  // ACCUMULATOR ACCESS
  assign acc_read = state == AVERAGE_READ;
  assign acc_write = state == AVERAGE_WRITE;
  assign acc_wdata = fast_add(sum, stored);
  assign finished = acc_write && acc_grant && point == 8'd255 && last_pass;

  // SEQUENCE
  // A register write between the accumulator read and write makes the read stale, so it is redone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= AVERAGE_IDLE;
      n <= '0;
      settle <= '0;
      shift <= '0;
      point <= '0;
      phase_code <= '0;
      pass <= '0;
      pass_low_zero <= 1'b0;
      first_pass <= 1'b0;
      last_pass <= 1'b0;
      hold <= '0;
      count <= '0;
      count_low_zero <= 1'b0;
      count_done <= 1'b0;
      sum <= '0;
      stored <= '0;
    end else begin
      case (state)
        AVERAGE_IDLE: begin
          if (start && accept) begin
            state <= AVERAGE_SUM;
            n <= start_n;
            settle <= start_settle;
            shift <= 5'(start_n) + 5'(start_m);
            point <= '0;
            phase_code <= '0;
            pass <= ~(16'hFFFF << start_m);
            pass_low_zero <= start_m == 4'd0;
            first_pass <= 1'b1;
            last_pass <= start_m == 4'd0;
            hold <= 9'(start_settle) + 9'd1;
            count <= ~(16'hFFFF << start_n);
            count_low_zero <= start_n == 4'd0;
            count_done <= start_n == 4'd0;
            sum <= '0;
            stored <= '0;
          end
        end
        AVERAGE_SUM: begin
          if (hold != 9'd0) begin
            hold <= hold - 9'd1;
          end
          if (take) begin
            sum <= sum + 32'(signed'(sample));
            count[7:0] <= count[7:0] - 8'd1;
            if (count_low_zero) begin
              count[15:8] <= count[15:8] - 8'd1;
            end
            count_low_zero <= count[7:0] == 8'd1;
            count_done <= count == 16'd1;
          end
          if (last_sample) begin
            state <= first_pass ? AVERAGE_WRITE : AVERAGE_READ;
          end
        end
        AVERAGE_READ: begin
          if (acc_grant) begin
            state <= AVERAGE_LATCH;
          end
        end
        AVERAGE_LATCH: begin
          stored <= acc_word;
          state <= acc_written ? AVERAGE_READ : AVERAGE_WRITE;
        end
        default: begin
          if (acc_written && !first_pass) begin
            state <= AVERAGE_READ;
          end else if (acc_grant) begin
            if (point == 8'd255 && last_pass) begin
              state <= AVERAGE_IDLE;
            end else begin
              state <= AVERAGE_SUM;
              if (point == 8'd255) begin
                pass[7:0] <= pass[7:0] - 8'd1;
                if (pass_low_zero) begin
                  pass[15:8] <= pass[15:8] - 8'd1;
                end
                pass_low_zero <= pass[7:0] == 8'd1;
                first_pass <= 1'b0;
                last_pass <= pass == 16'd1;
              end
              point <= point + 8'd1;
              phase_code <= point + 8'd1;
              hold <= 9'(settle) + 9'd1;
              count <= sample_mask;
              count_low_zero <= n == 4'd0;
              count_done <= n == 4'd0;
              sum <= '0;
              stored <= '0;
            end
          end
        end
      endcase
    end
  end

  // WRITE-BACK ADDER
  // A parallel-prefix add, because the sum goes straight to the memory input in the write cycle.
  function automatic logic [31:0] fast_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 32; distance = 2 * distance) begin
      for (int i = 31; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return a ^ b ^ {generate_bits[30:0], 1'b0};
  endfunction

endmodule
