// LMS engine: seed, one point per cycle, tap updates and write-back.
module txffe_lms
  import txffe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    start,
  input  logic                    stop,
  input  logic [2:0]              pin,
  input  logic [7:0]              mu,
  input  logic [7:0]              passes,
  input  logic [7:0]              first,
  input  logic [7:0]              last,
  input  logic                    mem_claim,
  output logic                    read_enable,
  output logic [7:0]              read_point,
  input  logic [127:0]            staged_word,
  input  logic [127:0]            target_word,
  output logic                    busy,
  output logic                    done,           // one cycle at the end of a sweep
  output logic [7:0]              passes_done,
  output logic                    stamp,          // first point of the sweep, E0 to E1
  output logic [TAP_VECTOR-1:0]   taps,
  output logic [PAIRS-1:0]        lms_valid,
  output logic [1:0]              lms_op,
  input  logic [PAIRS-1:0]        lms_done,       // from the pair links, a cycle after the pairs
  input  logic [PAIRS*TAP_VECTOR-1:0] lms_seed
);

  localparam int REGRESSOR_BITS = 11;
  localparam int TARGET_BITS = 16;

  typedef enum logic [2:0] {
    IDLE,
    SEED,
    SEED_WAIT,
    RUN,
    DRAIN,
    WRITE_BACK_WAIT
  } state_t;

  state_t                state;
  logic [1:0]            pair;
  logic [7:0]            first_q;
  logic [7:0]            last_q;
  logic [7:0]            point;
  logic                  stop_q;
  logic                  pass_complete;
  logic                  sweep_first;
  logic                  first_read;
  logic                  first_mem;
  logic                  valid_mem;
  logic [7:1]            valid;
  logic                  issue;
  logic                  empty;
  logic                  send_write_back;
  logic                  seed_load_next;
  logic                  more_passes;
  logic                  done_q;
  logic [TAP_VECTOR-1:0] seed_q;
  logic                  datapath_clk;
  logic [15:0]           capture;
  logic [15:0]           target;
  logic [16:0]           error;

  assign busy = (state != IDLE);

  // PAIR SELECT
  // The pair index follows lms_pin one cycle late, so the 400-bit seed select
  // starts from a local register. lms_pin only changes with the start pulse,
  // and what is taken from the pair before the SEED state is never used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
    end else begin
      pair <= pin[2:1];
    end
  end

  // SWEEP CONTROL
  assign issue = (state == RUN) & ~stop_q & ~mem_claim;
  assign empty = ~(read_enable | valid_mem | (|valid));
  assign send_write_back = (state == DRAIN) & empty;
  // The taps register the seed strobe themselves, so it is formed one cycle
  // early: the state entering SEED_WAIT with lms_done arriving for done_q.
  assign seed_load_next = ((state == SEED) | ((state == SEED_WAIT) & ~done_q)) & lms_done[pair];
  assign more_passes = ({1'b0, passes_done} + 9'd1) < ((passes == 8'd0) ? 9'd1 : {1'b0, passes});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      first_q <= '0;
      last_q <= '0;
      point <= '0;
      stop_q <= 1'b0;
      pass_complete <= 1'b0;
      passes_done <= '0;
      sweep_first <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (stop && busy) begin
        stop_q <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            first_q <= first;
            last_q <= last;
            stop_q <= 1'b0;
            pass_complete <= 1'b0;
            passes_done <= '0;
            sweep_first <= 1'b1;
            state <= SEED;
          end
        end
        SEED: begin
          state <= SEED_WAIT;
        end
        SEED_WAIT: begin
          if (done_q) begin
            point <= first_q;
            state <= stop_q ? DRAIN : RUN;
          end
        end
        RUN: begin
          if (stop_q) begin
            state <= DRAIN;
          end else if (issue) begin
            sweep_first <= 1'b0;
            point <= point + 8'd1;
            if (point >= last_q) begin
              pass_complete <= 1'b1;
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (empty) begin
            state <= WRITE_BACK_WAIT;
          end
        end
        WRITE_BACK_WAIT: begin
          if (done_q) begin
            pass_complete <= 1'b0;
            if (pass_complete) begin
              passes_done <= passes_done + 8'd1;
            end
            if (pass_complete && !stop_q && more_passes) begin
              point <= first_q;
              state <= RUN;
            end else begin
              done <= 1'b1;
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // POINT PIPELINE
  assign stamp = valid_mem & first_mem;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_point <= '0;
      first_read <= 1'b0;
      valid_mem <= 1'b0;
      first_mem <= 1'b0;
      valid <= '0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        read_point <= point;
      end
      first_read <= issue & sweep_first;
      valid_mem <= read_enable;
      first_mem <= first_read;
      valid <= {valid[6:1], valid_mem};
    end
  end

  // PAIR COMMANDS
  // Updates leave from the E8 registers. Seed and write-back use the same
  // registers and never meet an update, since write-back waits for the
  // pipeline to empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_valid <= '0;
      lms_op <= LMS_UPDATE;
      done_q <= 1'b0;
      seed_q <= '0;
    end else begin
      lms_valid <= '0;
      if (valid[7]) begin
        lms_valid[pair] <= 1'b1;
        lms_op <= LMS_UPDATE;
      end else if (state == SEED) begin
        lms_valid[pair] <= 1'b1;
        lms_op <= LMS_SEED;
      end else if (send_write_back) begin
        lms_valid[pair] <= 1'b1;
        lms_op <= LMS_WRITE_BACK;
      end
      done_q <= lms_done[pair];
      seed_q <= lms_seed[TAP_VECTOR * pair +: TAP_VECTOR];
    end
  end

  // DATAPATH
  txffe_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // The error e = x - g is formed straight from the memory outputs. Each tap
  // registers its own copy at E1, so the multipliers at E2 share no fan-out.
  assign capture = staged_word[16 * pin +: 16];
  assign target = target_word[TARGET_BITS-1:0];
  assign error = {capture[15], capture} - {target[15], target};

  for (genvar k = 0; k < TAPS; k++) begin : gen_tap
    txffe_lms_tap u_tap (
      .clk            (datapath_clk),
      .rst_n          (rst_n),
      .regressor      (target_word[TARGET_BITS + REGRESSOR_BITS * k +: REGRESSOR_BITS]),
      .error          (error),
      .mu             (mu),
      .update_next    (valid[5]),
      .seed_load_next (seed_load_next),
      .seed           (seed_q[TAP_BITS * k +: TAP_BITS]),
      .tap            (taps[TAP_BITS * k +: TAP_BITS])
    );
  end

endmodule
