// Core clock selection and the reset generators of both clock domains.
module txffe_clocking (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,          // pin, asynchronous
  input  logic lock,                // registered PLL lock
  input  logic reg_clk,
  input  logic reg_rst_n,           // pin, asynchronous
  output logic core_clk,
  output logic pin_reset_n,         // core_rst_n synchronized to core_clk
  output logic core_reset_n,        // core reset, to the synchronizer below
  output logic reset_release,       // next state of core_reset_n, to the pairs' copies
  output logic phase_reset_n,       // copies of core_reset_n, one per region of the top
  output logic bus_reset_n,
  output logic lms_reset_n,
  output logic stage_reset_n,
  output logic reg_reset_n,         // reg_rst_n synchronized to reg_clk
  output logic core_running,        // core out of reset, seen in reg_clk
  output logic reg_running          // register side out of reset, seen in core_clk
);

  logic       source_good;
  logic [6:0] hold_count;

  // CLOCK ROOT
  txffe_clock_mux u_clock_mux (
    .clk0   (pll_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (core_clk)
  );

  // CORE RESET
  txffe_sync2 #(.WIDTH(1)) u_core_pin_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (pin_reset_n)
  );

  assign source_good = pin_reset_n & lock;
  assign reset_release = source_good & hold_count[6];

  // Release 64 cycles after the pin and the lock are both good.
  always_ff @(posedge core_clk) begin
    if (!source_good) begin
      hold_count <= '0;
    end else if (!hold_count[6]) begin
      hold_count <= hold_count + 7'd1;
    end
  end

  // RESET COPIES
  // The core reset register is duplicated: one copy per region of the top
  // here, and one beside each pair in its link, all loaded from reset_release
  // on the same edge. No register then drives the whole die, and the reset
  // reaches every flop on the same edge as with a single register.
  always_ff @(posedge core_clk) begin
    core_reset_n <= reset_release;
    phase_reset_n <= reset_release;
    bus_reset_n <= reset_release;
    lms_reset_n <= reset_release;
    stage_reset_n <= reset_release;
  end

  // REGISTER PORT RESET
  txffe_sync2 #(.WIDTH(1)) u_reg_pin_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n)
  );

  // RESET STATES ACROSS THE DOMAINS
  txffe_sync2 #(.WIDTH(1)) u_core_state_sync (
    .clk (reg_clk),
    .d   (core_reset_n),
    .q   (core_running)
  );

  txffe_sync2 #(.WIDTH(1)) u_reg_state_sync (
    .clk (core_clk),
    .d   (reg_reset_n),
    .q   (reg_running)
  );

endmodule
