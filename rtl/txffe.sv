// Transmit DSP top level: four pairs, PLL, clocking, register port and LMS engine.
module txffe
  import txffe_pkg::*;
(
  input  logic                ref_clk,
  input  logic                core_rst_n,
  input  logic [255:0]        pat_sym,
  input  logic [47:0]         pat_prof,
  input  logic                pat_valid,
  output logic [1023:0]       dac_code,
  input  logic [95:0]         cap_data,
  input  logic [7:0]          cap_valid,
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  input  logic                scan_clk,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out
);

  // CLOCKS AND RESETS
  logic                       pll_clk;
  logic                       pll_lock;
  logic [63:0]                pll_phase_code;
  logic                       core_clk;
  logic                       lock;
  logic                       pin_reset_n;
  logic                       core_reset_n;
  logic                       reset_release;
  logic                       phase_reset_n;
  logic                       bus_reset_n;
  logic                       lms_reset_n;
  logic                       stage_reset_n;
  logic [PAIRS-1:0]           pair_reset_n;
  logic                       reg_reset_n;
  logic                       core_running;
  logic                       reg_running;

  // REGISTER PORT CROSSING
  logic                       req_toggle;
  logic                       xfer_we;
  logic [15:0]                xfer_addr;
  logic [31:0]                xfer_wdata;
  logic                       ack_toggle;
  logic [31:0]                rdata_hold;

  // CORE REGISTER BUS
  logic                       bus_req;
  logic                       bus_we;
  logic [15:0]                bus_addr;
  logic [31:0]                bus_wdata;
  logic                       bus_ack;
  logic [31:0]                bus_rdata;
  logic                       top_write;
  logic [31:0]                top_rdata;
  logic                       target_read;
  logic                       target_write;
  logic [31:0]                target_rdata;
  logic                       staged_read;
  logic                       staged_write;
  logic [31:0]                staged_rdata;
  logic                       mem_claim;
  logic [PAIRS-1:0]           rb_req;
  logic                       rb_we;
  logic [12:0]                rb_addr;
  logic [31:0]                rb_wdata;
  logic [PAIRS-1:0]           rb_ack;
  logic [32*PAIRS-1:0]        rb_rdata;
  logic [PAIRS-1:0]           pair_rb_req;
  logic [PAIRS-1:0]           pair_rb_we;
  logic [13*PAIRS-1:0]        pair_rb_addr;
  logic [32*PAIRS-1:0]        pair_rb_wdata;
  logic [PAIRS-1:0]           pair_rb_ack;
  logic [32*PAIRS-1:0]        pair_rb_rdata;

  // TIME STAMPS
  logic [31:0]                cycle;
  logic [31:0]                pat_stamp;
  logic [31:0]                lms_stamp;

  // LMS
  logic                       lms_start;
  logic                       lms_stop;
  logic [2:0]                 lms_pin;
  logic [5:0]                 lms_profile;
  logic [7:0]                 lms_mu;
  logic [7:0]                 lms_passes;
  logic [7:0]                 lms_first;
  logic [7:0]                 lms_last;
  logic                       lms_busy;
  logic                       lms_finished;
  logic [7:0]                 lms_passes_done;
  logic                       lms_stamp_strobe;
  logic                       lms_read;
  logic [7:0]                 lms_point;
  logic [127:0]               target_word;
  logic [127:0]               staged_word;
  logic [TAP_VECTOR-1:0]      lms_taps;
  logic [PAIRS-1:0]           lms_valid;
  logic [1:0]                 lms_op;
  logic [PAIRS-1:0]           lms_done;
  logic [PAIRS*TAP_VECTOR-1:0] lms_seed;
  logic [PAIRS-1:0]           pair_lms_done;
  logic [PAIRS*TAP_VECTOR-1:0] pair_lms_seed;

  // STAGING
  logic                       stg_start;
  logic                       stg_running;
  logic                       stg_finished;
  logic                       stage_pause;
  logic                       stage_quiet;
  logic                       stg_active;
  logic                       stg_req;
  logic [7:0]                 stg_point;
  logic [32*PAIRS-1:0]        stg_data;
  logic [PAIRS-1:0]           stg_busy;
  logic [PAIRS-1:0]           pair_stg_active;
  logic [PAIRS-1:0]           pair_stg_req;
  logic [8*PAIRS-1:0]         pair_stg_point;
  logic [PAIRS-1:0]           pair_stg_busy;
  logic                       stage_write;
  logic [7:0]                 stage_point;
  logic [127:0]               stage_word;
  logic [16*PAIRS-1:0]        pair_phase_code;

  // PLL
  txffe_pll u_pll (
    .ref_clk    (ref_clk),
    .phase_code (pll_phase_code),
    .clk_out    (pll_clk),
    .lock       (pll_lock)
  );

  txffe_clocking u_clocking (
    .pll_clk       (pll_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .lock          (lock),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .core_clk      (core_clk),
    .pin_reset_n   (pin_reset_n),
    .core_reset_n  (core_reset_n),
    .reset_release (reset_release),
    .phase_reset_n (phase_reset_n),
    .bus_reset_n   (bus_reset_n),
    .lms_reset_n   (lms_reset_n),
    .stage_reset_n (stage_reset_n),
    .reg_reset_n   (reg_reset_n),
    .core_running  (core_running),
    .reg_running   (reg_running)
  );

  txffe_lock_phase u_lock_phase (
    .clk             (core_clk),
    .rst_n           (phase_reset_n),
    .pin_reset_n     (pin_reset_n),
    .pll_lock        (pll_lock),
    .pair_phase_code (pair_phase_code),
    .lock            (lock),
    .pll_phase_code  (pll_phase_code)
  );

  // REGISTER PORT
  txffe_reg_port u_reg_port (
    .clk          (reg_clk),
    .rst_n        (reg_reset_n),
    .core_running (core_running),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .req_toggle   (req_toggle),
    .xfer_we      (xfer_we),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .ack_toggle   (ack_toggle),
    .core_rdata   (rdata_hold)
  );

  txffe_reg_bridge u_reg_bridge (
    .clk         (core_clk),
    .rst_n       (bus_reset_n),
    .reg_running (reg_running),
    .req_toggle  (req_toggle),
    .xfer_we     (xfer_we),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .ack_toggle  (ack_toggle),
    .rdata_hold  (rdata_hold),
    .bus_req     (bus_req),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata)
  );

  // CORE REGISTER BUS
  txffe_bus_master u_bus_master (
    .clk          (core_clk),
    .rst_n        (bus_reset_n),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .top_write    (top_write),
    .top_rdata    (top_rdata),
    .target_read  (target_read),
    .target_write (target_write),
    .target_rdata (target_rdata),
    .staged_read  (staged_read),
    .staged_write (staged_write),
    .staged_rdata (staged_rdata),
    .mem_claim    (mem_claim),
    .stage_pause  (stage_pause),
    .stage_quiet  (stage_quiet),
    .rb_req       (rb_req),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack),
    .rb_rdata     (rb_rdata)
  );

  txffe_top_regs u_top_regs (
    .clk             (core_clk),
    .rst_n           (bus_reset_n),
    .write           (top_write),
    .address         (bus_addr[7:0]),
    .wdata           (bus_wdata),
    .rdata           (top_rdata),
    .lock            (lock),
    .cycle           (cycle),
    .pat_stamp       (pat_stamp),
    .lms_stamp       (lms_stamp),
    .lms_start       (lms_start),
    .lms_stop        (lms_stop),
    .lms_pin         (lms_pin),
    .lms_profile     (lms_profile),
    .lms_mu          (lms_mu),
    .lms_passes      (lms_passes),
    .lms_first       (lms_first),
    .lms_last        (lms_last),
    .lms_busy        (lms_busy),
    .lms_finished    (lms_finished),
    .lms_passes_done (lms_passes_done),
    .lms_taps        (lms_taps),
    .stg_start       (stg_start),
    .stg_running     (stg_running),
    .stg_finished    (stg_finished),
    .pair_stg_busy   (stg_busy)
  );

  txffe_cycle_count u_cycle_count (
    .clk              (core_clk),
    .rst_n            (bus_reset_n),
    .pat_valid        (pat_valid),
    .lms_stamp_strobe (lms_stamp_strobe),
    .cycle            (cycle),
    .pat_stamp        (pat_stamp),
    .lms_stamp        (lms_stamp)
  );

  // TOP MEMORIES
  // Only staging writes through the engine port, so the target's is tied off.
  txffe_wide_mem u_target_mem (
    .clk          (core_clk),
    .rst_n        (stage_reset_n),
    .test_enable  (scan_en),
    .host_read    (target_read),
    .host_write   (target_write),
    .host_point   (bus_addr[9:2]),
    .host_slice   (bus_addr[1:0]),
    .host_wdata   (bus_wdata),
    .host_rdata   (target_rdata),
    .read_enable  (lms_read),
    .read_point   (lms_point),
    .read_data    (target_word),
    .write_enable (1'b0),
    .write_point  (8'd0),
    .write_data   (128'd0)
  );

  txffe_wide_mem u_staged_mem (
    .clk          (core_clk),
    .rst_n        (stage_reset_n),
    .test_enable  (scan_en),
    .host_read    (staged_read),
    .host_write   (staged_write),
    .host_point   (bus_addr[9:2]),
    .host_slice   (bus_addr[1:0]),
    .host_wdata   (bus_wdata),
    .host_rdata   (staged_rdata),
    .read_enable  (lms_read),
    .read_point   (lms_point),
    .read_data    (staged_word),
    .write_enable (stage_write),
    .write_point  (stage_point),
    .write_data   (stage_word)
  );

  // STAGING
  txffe_stage_ctrl u_stage_ctrl (
    .clk          (core_clk),
    .rst_n        (stage_reset_n),
    .test_enable  (scan_en),
    .start        (stg_start),
    .pause        (stage_pause),
    .running      (stg_running),
    .done         (stg_finished),
    .quiet        (stage_quiet),
    .stg_active   (stg_active),
    .stg_req      (stg_req),
    .stg_point    (stg_point),
    .stg_data     (stg_data),
    .write_enable (stage_write),
    .write_point  (stage_point),
    .write_data   (stage_word)
  );

  // LMS ENGINE
  txffe_lms u_lms (
    .clk         (core_clk),
    .rst_n       (lms_reset_n),
    .test_enable (scan_en),
    .start       (lms_start),
    .stop        (lms_stop),
    .pin         (lms_pin),
    .mu          (lms_mu),
    .passes      (lms_passes),
    .first       (lms_first),
    .last        (lms_last),
    .mem_claim   (mem_claim),
    .read_enable (lms_read),
    .read_point  (lms_point),
    .staged_word (staged_word),
    .target_word (target_word),
    .busy        (lms_busy),
    .done        (lms_finished),
    .passes_done (lms_passes_done),
    .stamp       (lms_stamp_strobe),
    .taps        (lms_taps),
    .lms_valid   (lms_valid),
    .lms_op      (lms_op),
    .lms_done    (lms_done),
    .lms_seed    (lms_seed)
  );

  // PAIR LINKS
  txffe_pair_link u_link0 (
    .clk               (core_clk),
    .reset_release     (reset_release),
    .pair_rst_n        (pair_reset_n[0]),
    .centre_stg_active (stg_active),
    .centre_stg_req    (stg_req),
    .centre_stg_point  (stg_point),
    .pair_stg_active   (pair_stg_active[0]),
    .pair_stg_req      (pair_stg_req[0]),
    .pair_stg_point    (pair_stg_point[7:0]),
    .pair_stg_busy     (pair_stg_busy[0]),
    .centre_stg_busy   (stg_busy[0]),
    .centre_rb_req     (rb_req[0]),
    .centre_rb_we      (rb_we),
    .centre_rb_addr    (rb_addr),
    .centre_rb_wdata   (rb_wdata),
    .pair_rb_req       (pair_rb_req[0]),
    .pair_rb_we        (pair_rb_we[0]),
    .pair_rb_addr      (pair_rb_addr[12:0]),
    .pair_rb_wdata     (pair_rb_wdata[31:0]),
    .pair_rb_ack       (pair_rb_ack[0]),
    .pair_rb_rdata     (pair_rb_rdata[31:0]),
    .centre_rb_ack     (rb_ack[0]),
    .centre_rb_rdata   (rb_rdata[31:0]),
    .pair_lms_done     (pair_lms_done[0]),
    .pair_lms_seed     (pair_lms_seed[TAP_VECTOR * 0 +: TAP_VECTOR]),
    .centre_lms_done   (lms_done[0]),
    .centre_lms_seed   (lms_seed[TAP_VECTOR * 0 +: TAP_VECTOR])
  );

  txffe_pair_link u_link1 (
    .clk               (core_clk),
    .reset_release     (reset_release),
    .pair_rst_n        (pair_reset_n[1]),
    .centre_stg_active (stg_active),
    .centre_stg_req    (stg_req),
    .centre_stg_point  (stg_point),
    .pair_stg_active   (pair_stg_active[1]),
    .pair_stg_req      (pair_stg_req[1]),
    .pair_stg_point    (pair_stg_point[15:8]),
    .pair_stg_busy     (pair_stg_busy[1]),
    .centre_stg_busy   (stg_busy[1]),
    .centre_rb_req     (rb_req[1]),
    .centre_rb_we      (rb_we),
    .centre_rb_addr    (rb_addr),
    .centre_rb_wdata   (rb_wdata),
    .pair_rb_req       (pair_rb_req[1]),
    .pair_rb_we        (pair_rb_we[1]),
    .pair_rb_addr      (pair_rb_addr[25:13]),
    .pair_rb_wdata     (pair_rb_wdata[63:32]),
    .pair_rb_ack       (pair_rb_ack[1]),
    .pair_rb_rdata     (pair_rb_rdata[63:32]),
    .centre_rb_ack     (rb_ack[1]),
    .centre_rb_rdata   (rb_rdata[63:32]),
    .pair_lms_done     (pair_lms_done[1]),
    .pair_lms_seed     (pair_lms_seed[TAP_VECTOR * 1 +: TAP_VECTOR]),
    .centre_lms_done   (lms_done[1]),
    .centre_lms_seed   (lms_seed[TAP_VECTOR * 1 +: TAP_VECTOR])
  );

  txffe_pair_link u_link2 (
    .clk               (core_clk),
    .reset_release     (reset_release),
    .pair_rst_n        (pair_reset_n[2]),
    .centre_stg_active (stg_active),
    .centre_stg_req    (stg_req),
    .centre_stg_point  (stg_point),
    .pair_stg_active   (pair_stg_active[2]),
    .pair_stg_req      (pair_stg_req[2]),
    .pair_stg_point    (pair_stg_point[23:16]),
    .pair_stg_busy     (pair_stg_busy[2]),
    .centre_stg_busy   (stg_busy[2]),
    .centre_rb_req     (rb_req[2]),
    .centre_rb_we      (rb_we),
    .centre_rb_addr    (rb_addr),
    .centre_rb_wdata   (rb_wdata),
    .pair_rb_req       (pair_rb_req[2]),
    .pair_rb_we        (pair_rb_we[2]),
    .pair_rb_addr      (pair_rb_addr[38:26]),
    .pair_rb_wdata     (pair_rb_wdata[95:64]),
    .pair_rb_ack       (pair_rb_ack[2]),
    .pair_rb_rdata     (pair_rb_rdata[95:64]),
    .centre_rb_ack     (rb_ack[2]),
    .centre_rb_rdata   (rb_rdata[95:64]),
    .pair_lms_done     (pair_lms_done[2]),
    .pair_lms_seed     (pair_lms_seed[TAP_VECTOR * 2 +: TAP_VECTOR]),
    .centre_lms_done   (lms_done[2]),
    .centre_lms_seed   (lms_seed[TAP_VECTOR * 2 +: TAP_VECTOR])
  );

  txffe_pair_link u_link3 (
    .clk               (core_clk),
    .reset_release     (reset_release),
    .pair_rst_n        (pair_reset_n[3]),
    .centre_stg_active (stg_active),
    .centre_stg_req    (stg_req),
    .centre_stg_point  (stg_point),
    .pair_stg_active   (pair_stg_active[3]),
    .pair_stg_req      (pair_stg_req[3]),
    .pair_stg_point    (pair_stg_point[31:24]),
    .pair_stg_busy     (pair_stg_busy[3]),
    .centre_stg_busy   (stg_busy[3]),
    .centre_rb_req     (rb_req[3]),
    .centre_rb_we      (rb_we),
    .centre_rb_addr    (rb_addr),
    .centre_rb_wdata   (rb_wdata),
    .pair_rb_req       (pair_rb_req[3]),
    .pair_rb_we        (pair_rb_we[3]),
    .pair_rb_addr      (pair_rb_addr[51:39]),
    .pair_rb_wdata     (pair_rb_wdata[127:96]),
    .pair_rb_ack       (pair_rb_ack[3]),
    .pair_rb_rdata     (pair_rb_rdata[127:96]),
    .centre_rb_ack     (rb_ack[3]),
    .centre_rb_rdata   (rb_rdata[127:96]),
    .pair_lms_done     (pair_lms_done[3]),
    .pair_lms_seed     (pair_lms_seed[TAP_VECTOR * 3 +: TAP_VECTOR]),
    .centre_lms_done   (lms_done[3]),
    .centre_lms_seed   (lms_seed[TAP_VECTOR * 3 +: TAP_VECTOR])
  );

  // PAIRS
  txffe_pair u_pair0 (
    .clk        (core_clk),
    .rst_n      (pair_reset_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:0]),
    .scan_out   (scan_out[11:0]),
    .pat_sym    (pat_sym[63:0]),
    .pat_prof   (pat_prof[11:0]),
    .pat_valid  (pat_valid),
    .dac_code   (dac_code[255:0]),
    .cap_data   (cap_data[23:0]),
    .cap_valid  (cap_valid[1:0]),
    .rb_req     (pair_rb_req[0]),
    .rb_we      (pair_rb_we[0]),
    .rb_addr    (pair_rb_addr[12:0]),
    .rb_wdata   (pair_rb_wdata[31:0]),
    .rb_ack     (pair_rb_ack[0]),
    .rb_rdata   (pair_rb_rdata[31:0]),
    .lms_valid  (lms_valid[0]),
    .lms_op     (lms_op),
    .lms_pin    (lms_pin[0]),
    .lms_prof   (lms_profile),
    .lms_taps   (lms_taps),
    .lms_done   (pair_lms_done[0]),
    .lms_seed   (pair_lms_seed[TAP_VECTOR * 0 +: TAP_VECTOR]),
    .stg_active (pair_stg_active[0]),
    .stg_req    (pair_stg_req[0]),
    .stg_point  (pair_stg_point[7:0]),
    .stg_data   (stg_data[31:0]),
    .stg_busy   (pair_stg_busy[0]),
    .phase_code (pair_phase_code[15:0])
  );

  txffe_pair u_pair1 (
    .clk        (core_clk),
    .rst_n      (pair_reset_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:12]),
    .scan_out   (scan_out[23:12]),
    .pat_sym    (pat_sym[127:64]),
    .pat_prof   (pat_prof[23:12]),
    .pat_valid  (pat_valid),
    .dac_code   (dac_code[511:256]),
    .cap_data   (cap_data[47:24]),
    .cap_valid  (cap_valid[3:2]),
    .rb_req     (pair_rb_req[1]),
    .rb_we      (pair_rb_we[1]),
    .rb_addr    (pair_rb_addr[25:13]),
    .rb_wdata   (pair_rb_wdata[63:32]),
    .rb_ack     (pair_rb_ack[1]),
    .rb_rdata   (pair_rb_rdata[63:32]),
    .lms_valid  (lms_valid[1]),
    .lms_op     (lms_op),
    .lms_pin    (lms_pin[0]),
    .lms_prof   (lms_profile),
    .lms_taps   (lms_taps),
    .lms_done   (pair_lms_done[1]),
    .lms_seed   (pair_lms_seed[TAP_VECTOR * 1 +: TAP_VECTOR]),
    .stg_active (pair_stg_active[1]),
    .stg_req    (pair_stg_req[1]),
    .stg_point  (pair_stg_point[15:8]),
    .stg_data   (stg_data[63:32]),
    .stg_busy   (pair_stg_busy[1]),
    .phase_code (pair_phase_code[31:16])
  );

  txffe_pair u_pair2 (
    .clk        (core_clk),
    .rst_n      (pair_reset_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[35:24]),
    .scan_out   (scan_out[35:24]),
    .pat_sym    (pat_sym[191:128]),
    .pat_prof   (pat_prof[35:24]),
    .pat_valid  (pat_valid),
    .dac_code   (dac_code[767:512]),
    .cap_data   (cap_data[71:48]),
    .cap_valid  (cap_valid[5:4]),
    .rb_req     (pair_rb_req[2]),
    .rb_we      (pair_rb_we[2]),
    .rb_addr    (pair_rb_addr[38:26]),
    .rb_wdata   (pair_rb_wdata[95:64]),
    .rb_ack     (pair_rb_ack[2]),
    .rb_rdata   (pair_rb_rdata[95:64]),
    .lms_valid  (lms_valid[2]),
    .lms_op     (lms_op),
    .lms_pin    (lms_pin[0]),
    .lms_prof   (lms_profile),
    .lms_taps   (lms_taps),
    .lms_done   (pair_lms_done[2]),
    .lms_seed   (pair_lms_seed[TAP_VECTOR * 2 +: TAP_VECTOR]),
    .stg_active (pair_stg_active[2]),
    .stg_req    (pair_stg_req[2]),
    .stg_point  (pair_stg_point[23:16]),
    .stg_data   (stg_data[95:64]),
    .stg_busy   (pair_stg_busy[2]),
    .phase_code (pair_phase_code[47:32])
  );

  txffe_pair u_pair3 (
    .clk        (core_clk),
    .rst_n      (pair_reset_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:36]),
    .scan_out   (scan_out[47:36]),
    .pat_sym    (pat_sym[255:192]),
    .pat_prof   (pat_prof[47:36]),
    .pat_valid  (pat_valid),
    .dac_code   (dac_code[1023:768]),
    .cap_data   (cap_data[95:72]),
    .cap_valid  (cap_valid[7:6]),
    .rb_req     (pair_rb_req[3]),
    .rb_we      (pair_rb_we[3]),
    .rb_addr    (pair_rb_addr[51:39]),
    .rb_wdata   (pair_rb_wdata[127:96]),
    .rb_ack     (pair_rb_ack[3]),
    .rb_rdata   (pair_rb_rdata[127:96]),
    .lms_valid  (lms_valid[3]),
    .lms_op     (lms_op),
    .lms_pin    (lms_pin[0]),
    .lms_prof   (lms_profile),
    .lms_taps   (lms_taps),
    .lms_done   (pair_lms_done[3]),
    .lms_seed   (pair_lms_seed[TAP_VECTOR * 3 +: TAP_VECTOR]),
    .stg_active (pair_stg_active[3]),
    .stg_req    (pair_stg_req[3]),
    .stg_point  (pair_stg_point[31:24]),
    .stg_data   (stg_data[127:96]),
    .stg_busy   (pair_stg_busy[3]),
    .phase_code (pair_phase_code[63:48])
  );

  // TOP SCAN CHAINS
  assign scan_out[CHAINS-1:PAIRS*PAIR_CHAINS] = '0;

endmodule
