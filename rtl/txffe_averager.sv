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
  output logic [7:0]          point,          // phase code
  output logic [4:0]          shift,          // n + m of the last start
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
  logic [3:0]          m;
  logic [7:0]          settle;
  logic [8:0]          hold;
  logic [15:0]         count;
  logic [15:0]         pass;
  logic [31:0]         sum;
  logic [31:0]         stored;
  logic                accept;
  logic                take;
  logic                last_sample;
  logic                last_pass;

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

  // SAMPLE SELECTION
  // hold counts down from settle + 1 at the phase change, so a sample is taken from the
  // settle + 1-th input register edge after it.
  assign take = state == AVERAGE_SUM && hold == 9'd0 && sample_valid;
  assign last_sample = take && count == (16'd1 << n) - 16'd1;
  assign last_pass = pass == (16'd1 << m) - 16'd1;

  // ACCUMULATOR ACCESS
  assign acc_read = state == AVERAGE_READ;
  assign acc_write = state == AVERAGE_WRITE;
  assign acc_wdata = sum + stored;
  assign finished = acc_write && acc_grant && point == 8'd255 && last_pass;

  // SEQUENCE
  // A register write between the accumulator read and write makes the read stale, so it is redone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= AVERAGE_IDLE;
      n <= '0;
      m <= '0;
      settle <= '0;
      shift <= '0;
      point <= '0;
      pass <= '0;
      hold <= '0;
      count <= '0;
      sum <= '0;
      stored <= '0;
    end else begin
      case (state)
        AVERAGE_IDLE: begin
          if (start && accept) begin
            state <= AVERAGE_SUM;
            n <= start_n;
            m <= start_m;
            settle <= start_settle;
            shift <= 5'(start_n) + 5'(start_m);
            point <= '0;
            pass <= '0;
            hold <= 9'(start_settle) + 9'd1;
            count <= '0;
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
            count <= count + 16'd1;
          end
          if (last_sample) begin
            state <= pass == 16'd0 ? AVERAGE_WRITE : AVERAGE_READ;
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
          if (acc_written && pass != 16'd0) begin
            state <= AVERAGE_READ;
          end else if (acc_grant) begin
            if (point == 8'd255 && last_pass) begin
              state <= AVERAGE_IDLE;
            end else begin
              state <= AVERAGE_SUM;
              if (point == 8'd255) begin
                pass <= pass + 16'd1;
              end
              point <= point + 8'd1;
              hold <= 9'(settle) + 9'd1;
              count <= '0;
              sum <= '0;
              stored <= '0;
            end
          end
        end
      endcase
    end
  end

endmodule
