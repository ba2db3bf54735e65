// Partition serving two pins.
module txffe_pair
  import txffe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [PAIR_CHAINS-1:0]    scan_in,
  output logic [PAIR_CHAINS-1:0]    scan_out,
  input  logic [4*LANES-1:0]        pat_sym,
  input  logic [2*PROFILE_BITS-1:0] pat_prof,
  input  logic                      pat_valid,
  output logic [16*LANES-1:0]       dac_code,
  input  logic [2*CAP_BITS-1:0]     cap_data,
  input  logic [1:0]                cap_valid,
  input  logic                      rb_req,
  input  logic                      rb_we,
  input  logic [12:0]               rb_addr,
  input  logic [31:0]               rb_wdata,
  output logic                      rb_ack,
  output logic [31:0]               rb_rdata,
  input  logic                      lms_valid,
  input  logic [1:0]                lms_op,
  input  logic                      lms_pin,
  input  logic [PROFILE_BITS-1:0]   lms_prof,
  input  logic [TAP_VECTOR-1:0]     lms_taps,
  output logic                      lms_done,
  output logic [TAP_VECTOR-1:0]     lms_seed,
  input  logic                      stg_active,
  input  logic                      stg_req,
  input  logic [7:0]                stg_point,
  output logic [31:0]               stg_data,
  output logic                      stg_busy,
  output logic [15:0]               phase_code
);

  logic                      bus_rst_n;          // register bus and staging flags
  logic                      lms_rst_n;
  logic [4*LANES-1:0]        sym;
  logic [2*PROFILE_BITS-1:0] prof;
  logic                      valid;
  logic                      stg_active_q;
  logic                      reg_write;
  logic [11:0]               reg_addr;
  logic [31:0]               reg_wdata;
  logic [1:0]                prof_valid;
  logic [1:0]                prof_done;
  logic [1:0]                prof_timeout;
  logic [63:0]               prof_rdata;
  logic [1:0]                acc_valid;
  logic [1:0]                acc_done;
  logic [63:0]               acc_rdata;
  logic [1:0]                reload;
  logic [2*PROFILE_BITS-1:0] active_prof;
  logic [1:0]                cap_start;
  logic [1:0]                cap_busy;
  logic [1:0]                cap_finished;
  logic [1:0]                cap_refused;
  logic [1:0]                update;
  logic [1:0]                command;
  logic                      write_back;
  logic [1:0]                seed_ready;
  logic [2*TAP_VECTOR-1:0]   seed_taps;
  logic [1:0]                write_back_done;
  logic [15:0]               cap_point;
  logic [31:0]               cap_passes;

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // RESET COPIES
  // The reset port is registered here and in each pin, and every other flop resets from
  // one of these copies, so that each copy can drive a tree of its own.
  always_ff @(posedge clk) begin
    bus_rst_n <= rst_n;
    lms_rst_n <= rst_n;
  end

  // INPUT REGISTERS
  // The pattern input register takes its reset state straight from the port, so the first
  // valid cycle after the reset is registered at the same edge as the top's PAT_STAMP.
  txffe_pair_input u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .pat_sym   (pat_sym),
    .pat_prof  (pat_prof),
    .pat_valid (pat_valid),
    .sym       (sym),
    .prof      (prof),
    .valid     (valid)
  );

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      stg_active_q <= 1'b0;
    end else begin
      stg_active_q <= stg_active;
    end
  end

  // REGISTER BUS
  txffe_pair_regs u_regs (
    .clk          (clk),
    .rst_n        (bus_rst_n),
    .rb_req       (rb_req),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack),
    .rb_rdata     (rb_rdata),
    .write        (reg_write),
    .local_addr   (reg_addr),
    .wdata        (reg_wdata),
    .prof_valid   (prof_valid),
    .prof_done    (prof_done),
    .prof_timeout (prof_timeout),
    .prof_rdata   (prof_rdata),
    .acc_valid    (acc_valid),
    .acc_done     (acc_done),
    .acc_rdata    (acc_rdata),
    .reload       (reload),
    .active_prof  (active_prof),
    .cap_start    (cap_start),
    .cap_busy     (cap_busy),
    .cap_finished (cap_finished),
    .cap_refused  (cap_refused),
    .cap_point    (cap_point),
    .cap_passes   (cap_passes)
  );

  // LMS
  txffe_lms_port u_lms_port (
    .clk             (clk),
    .rst_n           (lms_rst_n),
    .scan_en         (scan_en),
    .lms_valid       (lms_valid),
    .lms_op          (lms_op),
    .lms_pin         (lms_pin),
    .update          (update),
    .command         (command),
    .write_back      (write_back),
    .seed_ready      (seed_ready),
    .seed_taps       (seed_taps),
    .write_back_done (write_back_done),
    .lms_done        (lms_done),
    .lms_seed        (lms_seed)
  );

  // PINS
  for (genvar p = 0; p < 2; p++) begin : g_pin
    txffe_pin u_pin (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .sym             (sym[2*LANES*p +: 2*LANES]),
      .prof            (prof[PROFILE_BITS*p +: PROFILE_BITS]),
      .valid           (valid),
      .dac_code        (dac_code[8*LANES*p +: 8*LANES]),
      .cap_data        (cap_data[CAP_BITS*p +: CAP_BITS]),
      .cap_valid       (cap_valid[p]),
      .lms_update      (update[p]),
      .lms_command     (command[p]),
      .lms_write_back  (write_back),
      .lms_prof        (lms_prof),
      .lms_taps        (lms_taps),
      .seed_ready      (seed_ready[p]),
      .seed_taps       (seed_taps[TAP_VECTOR*p +: TAP_VECTOR]),
      .write_back_done (write_back_done[p]),
      .reg_write       (reg_write),
      .reg_addr        (reg_addr[8:0]),
      .reg_wdata       (reg_wdata),
      .prof_valid      (prof_valid[p]),
      .prof_done       (prof_done[p]),
      .prof_timeout    (prof_timeout[p]),
      .prof_rdata      (prof_rdata[32*p +: 32]),
      .acc_valid       (acc_valid[p]),
      .acc_done        (acc_done[p]),
      .acc_rdata       (acc_rdata[32*p +: 32]),
      .reload          (reload[p]),
      .active_prof     (active_prof[PROFILE_BITS*p +: PROFILE_BITS]),
      .cap_start       (cap_start[p]),
      .stg_active      (stg_active_q),
      .cap_busy        (cap_busy[p]),
      .cap_finished    (cap_finished[p]),
      .cap_refused     (cap_refused[p]),
      .point           (cap_point[8*p +: 8]),
      .phase_code      (phase_code[8*p +: 8]),
      .passes_left     (cap_passes[16*p +: 16]),
      .stg_req         (stg_req),
      .stg_point       (stg_point),
      .stg_value       (stg_data[16*p +: 16])
    );
  end

  // AVERAGER STATUS
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      stg_busy <= 1'b0;
    end else begin
      stg_busy <= |cap_busy;
    end
  end

endmodule
