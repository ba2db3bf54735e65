// Shared sizes of the transmit DSP.
package txffe_pkg;

  // SIZING
  localparam int TAPS = 10;                        // 2 pre, 1 main, TAPS-3 post
  localparam int GROUPS = (TAPS + 3) / 4;          // DA tables of up to four taps
  localparam int TAP_BITS = 10;
  localparam int TAP_VECTOR = TAPS * TAP_BITS;

  // PINS AND LANES
  localparam int PINS = 8;
  localparam int PAIRS = 4;
  localparam int LANES = 16;
  localparam int PROFILE_BITS = 6;
  localparam int CAP_BITS = 12;

  // SCAN
  localparam int PAIR_CHAINS = 12;
  localparam int TOP_CHAINS = 5;
  localparam int CHAINS = PAIRS * PAIR_CHAINS + TOP_CHAINS;

  // LMS COMMANDS
  localparam logic [1:0] LMS_UPDATE = 2'd0;
  localparam logic [1:0] LMS_SEED = 2'd1;
  localparam logic [1:0] LMS_WRITE_BACK = 2'd2;

endpackage
