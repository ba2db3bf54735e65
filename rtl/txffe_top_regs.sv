// Top-level registers: identity, status, LMS and staging control.
module txffe_top_regs
  import txffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write,
  input  logic [7:0]            address,
  input  logic [31:0]           wdata,
  output logic [31:0]           rdata,
  input  logic                  lock,
  input  logic [31:0]           cycle,
  input  logic [31:0]           pat_stamp,
  input  logic [31:0]           lms_stamp,
  output logic                  lms_start,
  output logic                  lms_stop,
  output logic [2:0]            lms_pin,
  output logic [5:0]            lms_profile,
  output logic [7:0]            lms_mu,
  output logic [7:0]            lms_passes,
  output logic [7:0]            lms_first,
  output logic [7:0]            lms_last,
  input  logic                  lms_busy,
  input  logic                  lms_finished,
  input  logic [7:0]            lms_passes_done,
  input  logic [TAP_VECTOR-1:0] lms_taps,
  output logic                  stg_start,
  input  logic                  stg_running,
  input  logic                  stg_finished,
  input  logic [PAIRS-1:0]      pair_stg_busy
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_CYCLE = 8'h02;
  localparam logic [7:0] ADDR_PAT_STAMP = 8'h03;
  localparam logic [7:0] ADDR_LMS_STAMP = 8'h04;
  localparam logic [7:0] ADDR_LMS_CTRL = 8'h10;
  localparam logic [7:0] ADDR_LMS_RANGE = 8'h11;
  localparam logic [7:0] ADDR_LMS_STATUS = 8'h12;
  localparam logic [7:0] ADDR_STG_CTRL = 8'h18;
  localparam logic [7:0] ADDR_STG_STATUS = 8'h19;
  localparam logic [7:0] ADDR_LMS_TAP = 8'h20;

  logic lms_done;
  logic lms_refused;
  logic stg_done;
  logic stg_refused;
  logic lms_active;
  logic stg_active;
  logic lms_ctrl_write;
  logic stg_ctrl_write;
  logic lms_status_write;
  logic stg_status_write;

  // The start pulses count as running so that two starts can never both pass.
  assign lms_active = lms_busy | lms_start;
  assign stg_active = stg_running | stg_start;

  assign lms_ctrl_write = write & (address == ADDR_LMS_CTRL);
  assign stg_ctrl_write = write & (address == ADDR_STG_CTRL);
  assign lms_status_write = write & (address == ADDR_LMS_STATUS);
  assign stg_status_write = write & (address == ADDR_STG_STATUS);

  // LMS CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_start <= 1'b0;
      lms_stop <= 1'b0;
      lms_pin <= '0;
      lms_profile <= '0;
      lms_mu <= '0;
      lms_passes <= '0;
      lms_first <= '0;
      lms_last <= '0;
    end else begin
      lms_start <= 1'b0;
      lms_stop <= 1'b0;
      if (lms_ctrl_write && wdata[0] && !lms_active && !stg_active) begin
        lms_start <= 1'b1;
        lms_pin <= wdata[6:4];
        lms_profile <= wdata[13:8];
        lms_mu <= wdata[23:16];
        lms_passes <= wdata[31:24];
      end
      if (lms_ctrl_write && wdata[1] && lms_busy) begin
        lms_stop <= 1'b1;
      end
      if (write && address == ADDR_LMS_RANGE) begin
        lms_first <= wdata[7:0];
        lms_last <= wdata[15:8];
      end
    end
  end

  // STAGING CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_start <= 1'b0;
    end else begin
      stg_start <= stg_ctrl_write & wdata[0] & ~stg_active & ~lms_active & ~(|pair_stg_busy);
    end
  end

  // STATUS FLAGS
  // A completion in the same cycle as a clearing write wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_done <= 1'b0;
      lms_refused <= 1'b0;
      stg_done <= 1'b0;
      stg_refused <= 1'b0;
    end else begin
      if (lms_finished) begin
        lms_done <= 1'b1;
      end else if (lms_status_write && wdata[1]) begin
        lms_done <= 1'b0;
      end
      if (lms_ctrl_write && wdata[0] && (lms_active || stg_active)) begin
        lms_refused <= 1'b1;
      end else if (lms_status_write && wdata[2]) begin
        lms_refused <= 1'b0;
      end
      if (stg_finished) begin
        stg_done <= 1'b1;
      end else if (stg_status_write && wdata[1]) begin
        stg_done <= 1'b0;
      end
      if (stg_ctrl_write && wdata[0] && (stg_active || lms_active || (|pair_stg_busy))) begin
        stg_refused <= 1'b1;
      end else if (stg_status_write && wdata[2]) begin
        stg_refused <= 1'b0;
      end
    end
  end

  // READ
  // The units drop busy on the edge that raises their done pulse, and the
  // flags load it an edge later, so the pulse reads as done in that cycle.
  always_comb begin
    rdata = '0;
    case (address)
      ADDR_ID: rdata = {24'h7FFE00, 8'(TAPS)};
      ADDR_STATUS: rdata = {31'd0, lock};
      ADDR_CYCLE: rdata = cycle;
      ADDR_PAT_STAMP: rdata = pat_stamp;
      ADDR_LMS_STAMP: rdata = lms_stamp;
      ADDR_LMS_RANGE: rdata = {16'd0, lms_last, lms_first};
      ADDR_LMS_STATUS: rdata = {16'd0, lms_passes_done, 5'd0, lms_refused, lms_done | lms_finished, lms_busy};
      ADDR_STG_STATUS: rdata = {29'd0, stg_refused, stg_done | stg_finished, stg_running};
      default: begin
        for (int k = 0; k < TAPS; k++) begin
          if (address == ADDR_LMS_TAP + 8'(k)) begin
            rdata = {22'd0, lms_taps[TAP_BITS * k +: TAP_BITS]};
          end
        end
      end
    endcase
  end

endmodule
