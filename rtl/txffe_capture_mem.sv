// Capture accumulator of one pin, with its access arbitration and staging output.
module txffe_capture_mem
  import txffe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_point,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_written,
  output logic [31:0] reg_rdata,
  input  logic        stg_req,        // from the top register, unregistered here
  input  logic [7:0]  stg_point,
  input  logic [4:0]  stg_shift,
  output logic [15:0] stg_value,
  input  logic        avg_read,
  input  logic        avg_write,
  input  logic [7:0]  avg_point,
  input  logic [31:0] avg_wdata,
  output logic        avg_grant,
  output logic [31:0] word
);

  logic        reg_access;
  logic        reg_data;
  logic        stg_data;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [31:0] wd;
  logic signed [31:0] scaled;

  // ARBITRATION
  // A register access goes first. Staging never meets it or the averager, as the top keeps them apart.
  assign reg_access = reg_valid && !reg_data;
  assign avg_grant = (avg_read || avg_write) && !reg_access && !stg_req;

  assign ce = reg_access || stg_req || avg_grant;
  assign we = reg_access ? reg_write : !stg_req && avg_write;

  always_comb begin
    if (reg_access) begin
      addr = reg_point;
    end else if (stg_req) begin
      addr = stg_point;
    end else begin
      addr = avg_point;
    end
  end

  assign wd = reg_access ? reg_wdata : avg_wdata;

  fakeram7_256x32 u_ram (
    .rd_out  (word),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce)
  );

  // REGISTER ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_data <= 1'b0;
    end else begin
      reg_data <= reg_access && !reg_write;
    end
  end

  assign reg_done = reg_valid && (reg_write || reg_data);
  assign reg_written = reg_access && reg_write;
  assign reg_rdata = reg_data ? word : '0;

  // STAGING OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_data <= 1'b0;
    end else begin
      stg_data <= stg_req && !reg_access;
    end
  end

  assign scaled = signed'(word) >>> stg_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_value <= '0;
    end else if (stg_data) begin
      if (scaled > 32'sd32767) begin
        stg_value <= 16'h7FFF;
      end else if (scaled < -32'sd32768) begin
        stg_value <= 16'h8000;
      end else begin
        stg_value <= scaled[15:0];
      end
    end
  end

endmodule
