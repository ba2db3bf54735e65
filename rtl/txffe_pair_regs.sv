// Register bus slave of a pair.
module txffe_pair_regs
  import txffe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rb_req,
  input  logic                      rb_we,
  input  logic [12:0]               rb_addr,
  input  logic [31:0]               rb_wdata,
  output logic                      rb_ack,
  output logic [31:0]               rb_rdata,
  output logic                      write,
  output logic [11:0]               local_addr,
  output logic [31:0]               wdata,
  output logic [1:0]                prof_valid,
  input  logic [1:0]                prof_done,
  input  logic [1:0]                prof_timeout,
  input  logic [63:0]               prof_rdata,
  output logic [1:0]                acc_valid,
  input  logic [1:0]                acc_done,
  input  logic [63:0]               acc_rdata,
  output logic [1:0]                reload,
  input  logic [2*PROFILE_BITS-1:0] active_prof,
  output logic [1:0]                cap_start,
  input  logic [1:0]                cap_busy,
  input  logic [1:0]                cap_finished,
  input  logic [1:0]                cap_refused,
  input  logic [15:0]               cap_point,
  input  logic [31:0]               cap_passes
);

  logic        pending;
  logic        pin;
  logic        select_ctrl;
  logic        select_status;
  logic        select_cap_ctrl;
  logic        select_cap_status;
  logic        select_prof;
  logic        select_acc;
  logic        done;
  logic [31:0] read_data;
  logic [PROFILE_BITS-1:0] pin_prof;
  logic [7:0]  pin_point;
  logic [15:0] pin_passes;
  logic [31:0] pin_prof_rdata;
  logic [31:0] pin_acc_rdata;
  logic [1:0]  timeout_flag;
  logic [1:0]  finished_flag;
  logic [1:0]  refused_flag;
  logic [3:0]  cap_n [2];
  logic [3:0]  cap_m [2];
  logic [7:0]  cap_settle [2];

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      write <= 1'b0;
      pin <= 1'b0;
      local_addr <= '0;
      wdata <= '0;
    end else if (rb_req) begin
      pending <= 1'b1;
      write <= rb_we;
      pin <= rb_addr[12];
      local_addr <= rb_addr[11:0];
      wdata <= rb_wdata;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  // DECODE
  assign select_ctrl = local_addr == 12'h000;
  assign select_status = local_addr == 12'h001;
  assign select_cap_ctrl = local_addr == 12'h002;
  assign select_cap_status = local_addr == 12'h003;
  assign select_prof = local_addr[11:9] == 3'b010;
  assign select_acc = local_addr[11:8] == 4'b1000;

  for (genvar p = 0; p < 2; p++) begin : g_pin
    assign prof_valid[p] = pending && select_prof && pin == 1'(p);
    assign acc_valid[p] = pending && select_acc && pin == 1'(p);
  end

  always_comb begin
    if (select_prof) begin
      done = pending && prof_done[pin];
    end else if (select_acc) begin
      done = pending && acc_done[pin];
    end else begin
      done = pending;
    end
  end

  // READ DATA
  assign pin_prof = pin ? active_prof[2*PROFILE_BITS-1:PROFILE_BITS] : active_prof[PROFILE_BITS-1:0];
  assign pin_point = pin ? cap_point[15:8] : cap_point[7:0];
  assign pin_passes = pin ? cap_passes[31:16] : cap_passes[15:0];
  assign pin_prof_rdata = pin ? prof_rdata[63:32] : prof_rdata[31:0];
  assign pin_acc_rdata = pin ? acc_rdata[63:32] : acc_rdata[31:0];

  always_comb begin
    read_data = '0;
    if (select_status) begin
      read_data[0] = timeout_flag[pin];
      read_data[13:8] = pin_prof;
    end
    if (select_cap_ctrl) begin
      read_data[11:8] = cap_n[pin];
      read_data[15:12] = cap_m[pin];
      read_data[23:16] = cap_settle[pin];
    end
    if (select_cap_status) begin
      read_data[0] = cap_busy[pin];
      read_data[1] = finished_flag[pin];
      read_data[2] = refused_flag[pin];
      read_data[15:8] = pin_point;
      read_data[31:16] = pin_passes;
    end
    if (select_prof) begin
      read_data = pin_prof_rdata;
    end
    if (select_acc) begin
      read_data = pin_acc_rdata;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= done;
      rb_rdata <= done && !write ? read_data : '0;
    end
  end

  // PIN REGISTERS
  // Status bits that are set and cleared at one edge stay set.
  for (genvar p = 0; p < 2; p++) begin : g_registers
    logic access;

    assign access = pending && write && pin == 1'(p);
    assign reload[p] = access && select_ctrl && wdata[0];
    assign cap_start[p] = access && select_cap_ctrl && wdata[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cap_n[p] <= '0;
        cap_m[p] <= '0;
        cap_settle[p] <= '0;
      end else if (access && select_cap_ctrl) begin
        cap_n[p] <= wdata[11:8];
        cap_m[p] <= wdata[15:12];
        cap_settle[p] <= wdata[23:16];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timeout_flag[p] <= 1'b0;
        finished_flag[p] <= 1'b0;
        refused_flag[p] <= 1'b0;
      end else begin
        if (prof_timeout[p]) begin
          timeout_flag[p] <= 1'b1;
        end else if (access && select_status && wdata[0]) begin
          timeout_flag[p] <= 1'b0;
        end
        if (cap_finished[p]) begin
          finished_flag[p] <= 1'b1;
        end else if (access && select_cap_status && wdata[1]) begin
          finished_flag[p] <= 1'b0;
        end
        if (cap_refused[p]) begin
          refused_flag[p] <= 1'b1;
        end else if (access && select_cap_status && wdata[2]) begin
          refused_flag[p] <= 1'b0;
        end
      end
    end
  end

endmodule
