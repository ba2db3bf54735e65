// One 256x128 memory with its 128-bit holding register for register access.
module txffe_wide_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         host_read,      // slice 0 read, loads the holding register
  input  logic         host_write,     // slice write, slice 3 commits
  input  logic [7:0]   host_point,
  input  logic [1:0]   host_slice,
  input  logic [31:0]  host_wdata,
  output logic [31:0]  host_rdata,
  input  logic         read_enable,
  input  logic [7:0]   read_point,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [7:0]   write_point,
  input  logic [127:0] write_data
);

  logic         commit;
  logic         host_port;
  logic         capture;
  logic         holding_enable;
  logic         holding_clk;
  logic         ram_clk;
  logic [127:0] holding;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_point;
  logic [127:0] ram_wdata;

  // PORT SELECTION
  // Register access first, then engine reads, then staging writes.
  assign commit = host_write & (host_slice == 2'd3);
  assign host_port = host_read | commit;
  assign ram_enable = host_port | read_enable | write_enable;
  assign ram_write = commit | (~host_read & ~read_enable & write_enable);
  assign ram_point = host_port ? host_point : (read_enable ? read_point : write_point);
  assign ram_wdata = commit ? {host_wdata, holding[95:0]} : write_data;

  // MEMORY CLOCK
  // The memory's clock runs only in a cycle that enables it, as in the pair.
  txffe_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (ram_point),
    .we_in   (ram_write),
    .wd_in   (ram_wdata),
    .clk     (ram_clk),
    .ce_in   (ram_enable)
  );

  // HOLDING REGISTER
  assign holding_enable = host_write | capture | ~rst_n;

  txffe_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_enable),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= host_read;
    end
  end

  always_ff @(posedge holding_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        holding[32*s +: 32] <= '0;
      end else if (capture) begin
        holding[32*s +: 32] <= read_data[32*s +: 32];
      end else if (host_slice == 2'(s)) begin
        holding[32*s +: 32] <= host_wdata;
      end
    end
  end

  always_comb begin
    case (host_slice)
      2'd0: host_rdata = holding[31:0];
      2'd1: host_rdata = holding[63:32];
      2'd2: host_rdata = holding[95:64];
      default: host_rdata = holding[127:96];
    endcase
  end

endmodule
