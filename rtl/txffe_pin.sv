// Data path, memories and averager of one pin.
module txffe_pin
  import txffe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,          // port reset of the pair
  input  logic                    scan_en,
  input  logic [2*LANES-1:0]      sym,            // input register
  input  logic [PROFILE_BITS-1:0] prof,
  input  logic                    valid,
  output logic [8*LANES-1:0]      dac_code,
  input  logic [CAP_BITS-1:0]     cap_data,
  input  logic                    cap_valid,
  input  logic                    lms_update,
  input  logic                    lms_command,
  input  logic                    lms_write_back,
  input  logic [PROFILE_BITS-1:0] lms_prof,
  input  logic [TAP_VECTOR-1:0]   lms_taps,
  output logic                    seed_ready,
  output logic [TAP_VECTOR-1:0]   seed_taps,
  output logic                    write_back_done,
  input  logic                    reg_write,
  input  logic [8:0]              reg_addr,       // profile word and slice, or point
  input  logic [31:0]             reg_wdata,
  input  logic                    prof_valid,
  output logic                    prof_done,
  output logic                    prof_timeout,
  output logic [31:0]             prof_rdata,
  input  logic                    acc_valid,
  output logic                    acc_done,
  output logic [31:0]             acc_rdata,
  input  logic                    reload,
  output logic [PROFILE_BITS-1:0] active_prof,
  input  logic                    cap_start,
  input  logic                    stg_active,
  output logic                    cap_busy,
  output logic                    cap_finished,
  output logic                    cap_refused,
  output logic [7:0]              point,          // averager point
  output logic [7:0]              phase_code,     // copy of point for the port
  output logic [15:0]             passes_left,    // averager pass counter
  input  logic                    stg_req,
  input  logic [7:0]              stg_point,
  output logic [15:0]             stg_value
);

  localparam int COPIES = 4;
  localparam int LANES_PER_COPY = LANES / COPIES;
  localparam int PAST = TAPS - 3;                 // symbols taken from the previous cycle
  localparam int WINDOW = PAST + LANES + 2;

  logic                    memory_rst_n;   // sequencer and profile memory
  logic                    tap_rst_n;      // tap set and table strobes
  logic                    delay_rst_n;    // symbol delay
  logic [GROUPS-1:0]       table_rst_n;
  logic [COPIES-1:0]       lane_rst_n;
  logic                    shaper_rst_n;
  logic                    dac_rst_n;
  logic                    capture_rst_n;  // averager and capture memory
  logic                    seq_read;
  logic                    load;
  logic [PROFILE_BITS-1:0] load_prof;
  logic [255:0]            word;
  logic                    written;
  logic [PROFILE_BITS-1:0] written_prof;
  logic [PROFILE_BITS-1:0] seed_prof;
  logic [TAP_VECTOR-1:0]   taps;
  logic [127:0]            offsets;
  logic                    changed;
  logic                    changed_late;
  logic [2*LANES-1:0]      delay [2:5];
  logic [2*PAST-1:0]       previous;
  logic [2*WINDOW-1:0]     window;
  logic [7:2]              valid_delay;
  logic [COPIES*192-1:0]   group_tables [GROUPS];
  logic [GROUPS*192-1:0]   copy_tables [COPIES];
  logic [16*LANES-1:0]     sums;
  logic [16*LANES-1:0]     carries;
  logic [8*LANES-1:0]      bias;
  logic                    acc_read;
  logic                    acc_write;
  logic [31:0]             acc_wdata;
  logic                    acc_grant;
  logic                    acc_written;
  logic [31:0]             acc_word;
  logic [4:0]              stg_shift;

  // RESET COPIES
  always_ff @(posedge clk) begin
    memory_rst_n <= rst_n;
    tap_rst_n <= rst_n;
    delay_rst_n <= rst_n;
    table_rst_n <= {GROUPS{rst_n}};
    lane_rst_n <= {COPIES{rst_n}};
    shaper_rst_n <= rst_n;
    dac_rst_n <= rst_n;
    capture_rst_n <= rst_n;
  end

  // SEQUENCER AND PROFILE MEMORY
  txffe_sequencer u_sequencer (
    .clk       (clk),
    .rst_n     (memory_rst_n),
    .prof      (prof),
    .valid     (valid),
    .reload    (reload),
    .read      (seq_read),
    .load      (load),
    .load_prof (load_prof)
  );

  txffe_profile_mem u_profile_mem (
    .clk             (clk),
    .rst_n           (memory_rst_n),
    .scan_en         (scan_en),
    .seq_read        (seq_read),
    .seq_prof        (prof),
    .word            (word),
    .lms_command     (lms_command),
    .lms_write_back  (lms_write_back),
    .lms_prof        (lms_prof),
    .lms_taps        (lms_taps),
    .seed_prof       (seed_prof),
    .seed_ready      (seed_ready),
    .write_back_done (write_back_done),
    .written         (written),
    .written_prof    (written_prof),
    .reg_valid       (prof_valid),
    .reg_write       (reg_write),
    .reg_prof        (reg_addr[8:3]),
    .reg_slice       (reg_addr[2:0]),
    .reg_wdata       (reg_wdata),
    .reg_done        (prof_done),
    .reg_timeout     (prof_timeout),
    .reg_rdata       (prof_rdata)
  );

  // TAP SET
  txffe_tap_set u_tap_set (
    .clk         (clk),
    .rst_n       (tap_rst_n),
    .scan_en     (scan_en),
    .load        (load),
    .load_prof   (load_prof),
    .word        (word),
    .update      (lms_update),
    .update_prof (lms_prof),
    .update_taps (lms_taps),
    .clear       (written),
    .clear_prof  (written_prof),
    .seed_prof   (seed_prof),
    .seed_taps   (seed_taps),
    .taps        (taps),
    .offsets     (offsets),
    .active_prof (active_prof),
    .changed     (changed)
  );

  always_ff @(posedge clk) begin
    if (!tap_rst_n) begin
      changed_late <= 1'b0;
    end else begin
      changed_late <= changed;
    end
  end

  // TABLES
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int GROUP_TAPS = TAPS - 4*g < 4 ? TAPS - 4*g : 4;

    txffe_table_builder #(
      .GROUP_TAPS (GROUP_TAPS),
      .COPIES     (COPIES)
    ) u_table (
      .clk          (clk),
      .rst_n        (table_rst_n[g]),
      .scan_en      (scan_en),
      .taps         (taps[4*g*TAP_BITS +: GROUP_TAPS*TAP_BITS]),
      .changed      (changed),
      .changed_late (changed_late),
      .tables       (group_tables[g])
    );

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      assign copy_tables[c][192*g +: 192] = group_tables[g][192*c +: 192];
    end
  end

  // SYMBOL DELAY
  // Symbols wait four edges to meet their tables. The window of a cycle takes its first two
  // symbols from the next cycle and its last PAST symbols from the previous one.
  always_ff @(posedge clk) begin
    if (!delay_rst_n) begin
      delay[2] <= '0;
      delay[3] <= '0;
      delay[4] <= '0;
      delay[5] <= '0;
      previous <= '0;
      valid_delay <= '0;
    end else begin
      delay[2] <= valid ? sym : '0;
      delay[3] <= delay[2];
      delay[4] <= delay[3];
      delay[5] <= delay[4];
      previous <= delay[5][2*LANES-1 -: 2*PAST];
      valid_delay <= {valid_delay[6:2], valid};
    end
  end

  assign window = {delay[4][3:0], delay[5], previous};

  // LANES
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    txffe_fir_lane u_lane (
      .clk     (clk),
      .rst_n   (lane_rst_n[j / LANES_PER_COPY]),
      .symbols (window[2*j +: 2*TAPS]),
      .tables  (copy_tables[j / LANES_PER_COPY]),
      .bias    (bias[8*j +: 8]),
      .sum     (sums[16*j +: 16]),
      .carry   (carries[16*j +: 16])
    );
  end

  txffe_edge_shaper #(
    .COPIES (COPIES)
  ) u_edge_shaper (
    .clk          (clk),
    .rst_n        (shaper_rst_n),
    .scan_en      (scan_en),
    .offsets      (offsets),
    .changed      (changed),
    .changed_late (changed_late),
    .symbols      (window[2*(PAST-1) +: 2*(LANES+1)]),
    .bias         (bias)
  );

  txffe_dac_stage u_dac_stage (
    .clk      (clk),
    .rst_n    (dac_rst_n),
    .valid    (valid_delay[7]),
    .sums     (sums),
    .carries  (carries),
    .dac_code (dac_code)
  );

  // CAPTURE
  txffe_averager u_averager (
    .clk          (clk),
    .rst_n        (capture_rst_n),
    .cap_data     (cap_data),
    .cap_valid    (cap_valid),
    .stg_active   (stg_active),
    .start        (cap_start),
    .start_n      (reg_wdata[11:8]),
    .start_m      (reg_wdata[15:12]),
    .start_settle (reg_wdata[23:16]),
    .busy         (cap_busy),
    .finished     (cap_finished),
    .refused      (cap_refused),
    .point        (point),
    .phase_code   (phase_code),
    .shift        (stg_shift),
    .passes_left  (passes_left),
    .acc_read     (acc_read),
    .acc_write    (acc_write),
    .acc_wdata    (acc_wdata),
    .acc_grant    (acc_grant),
    .acc_written  (acc_written),
    .acc_word     (acc_word)
  );

  txffe_capture_mem u_capture_mem (
    .clk         (clk),
    .rst_n       (capture_rst_n),
    .scan_en     (scan_en),
    .reg_valid   (acc_valid),
    .reg_write   (reg_write),
    .reg_point   (reg_addr[7:0]),
    .reg_wdata   (reg_wdata),
    .reg_done    (acc_done),
    .reg_written (acc_written),
    .reg_rdata   (acc_rdata),
    .stg_active  (stg_active),
    .stg_req     (stg_req),
    .stg_point   (stg_point),
    .stg_shift   (stg_shift),
    .stg_value   (stg_value),
    .avg_read    (acc_read),
    .avg_write   (acc_write),
    .avg_point   (point),
    .avg_wdata   (acc_wdata),
    .avg_grant   (acc_grant),
    .word        (acc_word)
  );

endmodule
