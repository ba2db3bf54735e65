// Registers between the centre column and one pair, placed beside the pair.
module txffe_pair_link
  import txffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_release,      // next state of the core reset, from u_clocking
  output logic                  pair_rst_n,

  // STAGING
  input  logic                  centre_stg_active,
  input  logic                  centre_stg_req,
  input  logic [7:0]            centre_stg_point,
  output logic                  pair_stg_active,
  output logic                  pair_stg_req,
  output logic [7:0]            pair_stg_point,
  input  logic                  pair_stg_busy,
  output logic                  centre_stg_busy,

  // REGISTER BUS
  input  logic                  centre_rb_req,
  input  logic                  centre_rb_we,
  input  logic [12:0]           centre_rb_addr,
  input  logic [31:0]           centre_rb_wdata,
  output logic                  pair_rb_req,
  output logic                  pair_rb_we,
  output logic [12:0]           pair_rb_addr,
  output logic [31:0]           pair_rb_wdata,
  input  logic                  pair_rb_ack,
  input  logic [31:0]           pair_rb_rdata,
  output logic                  centre_rb_ack,
  output logic [31:0]           centre_rb_rdata,

  // LMS SEED
  input  logic                  pair_lms_done,
  input  logic [TAP_VECTOR-1:0] pair_lms_seed,
  output logic                  centre_lms_done,
  output logic [TAP_VECTOR-1:0] centre_lms_seed
);

  // RESET
  // A copy of the core reset register, loaded on the same edge as the top's
  // copies in u_clocking.
  always_ff @(posedge clk) begin
    pair_rst_n <= reset_release;
  end

  // TO THE PAIR
  always_ff @(posedge clk) begin
    if (!pair_rst_n) begin
      pair_stg_active <= 1'b0;
      pair_stg_req <= 1'b0;
      pair_stg_point <= '0;
      pair_rb_req <= 1'b0;
      pair_rb_we <= 1'b0;
      pair_rb_addr <= '0;
      pair_rb_wdata <= '0;
    end else begin
      pair_stg_active <= centre_stg_active;
      pair_stg_req <= centre_stg_req;
      pair_stg_point <= centre_stg_point;
      pair_rb_req <= centre_rb_req;
      pair_rb_we <= centre_rb_we;
      pair_rb_addr <= centre_rb_addr;
      pair_rb_wdata <= centre_rb_wdata;
    end
  end

  // TO THE CENTRE
  always_ff @(posedge clk) begin
    if (!pair_rst_n) begin
      centre_stg_busy <= 1'b0;
      centre_rb_ack <= 1'b0;
      centre_rb_rdata <= '0;
      centre_lms_done <= 1'b0;
      centre_lms_seed <= '0;
    end else begin
      centre_stg_busy <= pair_stg_busy;
      centre_rb_ack <= pair_rb_ack;
      centre_rb_rdata <= pair_rb_rdata;
      centre_lms_done <= pair_lms_done;
      centre_lms_seed <= pair_lms_seed;
    end
  end

endmodule
