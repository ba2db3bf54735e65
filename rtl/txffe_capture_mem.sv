// Capture accumulator of one pin, with its access arbitration and staging output.
module txffe_capture_mem
  import txffe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_point,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_written,
  output logic [31:0] reg_rdata,
  input  logic        stg_active,     // registered in the pair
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
  logic [31:0] high_mask;
  logic        overflow;
  logic        ram_clk;

  // ARBITRATION
  // A register access goes first. Staging never meets it or the averager, as the top keeps them apart.
  // The port goes to staging for the whole of stg_active, so stg_req reaches only the chip enable.
  assign reg_access = reg_valid && !reg_data;
  assign avg_grant = (avg_read || avg_write) && !reg_access && !stg_active;

  assign ce = reg_access || stg_req || avg_grant;
  assign we = reg_access ? reg_write : !stg_active && avg_write;

  always_comb begin
    if (reg_access) begin
      addr = reg_point;
    end else if (stg_active) begin
      addr = stg_point;
    end else begin
      addr = avg_point;
    end
  end

  assign wd = reg_access ? reg_wdata : avg_wdata;

  // MEMORY CLOCK
  // The memory's clock runs only in a cycle that enables it, and the memory
  // does nothing in any other. Reason: sign-off's power table of release 1.1
  // (power/instances.tsv, line u_ram) gave each memory 3.63 mW from its clock
  // pin's energy on every edge, enabled or not.
  txffe_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .rd_out  (word),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (ram_clk),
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

  // The scaled word fits 16 bits when every bit from 15 + shift up equals the sign. That test
  // runs beside the shifter, since the word arrives late from the memory.
  assign high_mask = 32'hFFFF_FFFF << (6'd15 + 6'(stg_shift));
  assign overflow = |((word ^ {32{word[31]}}) & high_mask);
  assign scaled = signed'(word) >>> stg_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_value <= '0;
    end else if (stg_data) begin
      if (overflow) begin
        stg_value <= {word[31], {15{!word[31]}}};
      end else begin
        stg_value <= scaled[15:0];
      end
    end
  end

endmodule
