// Core side of the register port crossing.
module txffe_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_running,
  input  logic        req_toggle,
  input  logic        xfer_we,
  input  logic [15:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        ack_toggle,
  output logic [31:0] rdata_hold,
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  logic req_sync;
  logic busy;
  logic orphan;                     // register side was reset during this access
  logic pending;

  // REQUEST TOGGLE FROM THE REGISTER SIDE
  txffe_sync2 #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign pending = req_sync ^ ack_toggle;

  // ACCESS START AND COMPLETION
  // The request fields come straight from reg_clk registers. They are stable
  // from the toggle until the next request, so they are sampled only here.
  // rdata_hold changes only together with ack_toggle and is read on the
  // register side once the toggle has crossed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      orphan <= 1'b0;
      ack_toggle <= 1'b0;
      rdata_hold <= '0;
      bus_req <= 1'b0;
      bus_we <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_req <= 1'b0;
      if (!busy && pending && reg_running) begin
        busy <= 1'b1;
        orphan <= 1'b0;
        bus_req <= 1'b1;
        bus_we <= xfer_we;
        bus_addr <= xfer_addr;
        bus_wdata <= xfer_wdata;
      end
      if (busy && !reg_running) begin
        orphan <= 1'b1;
      end
      if (busy && bus_ack) begin
        busy <= 1'b0;
        orphan <= 1'b0;
        if (!orphan && reg_running) begin
          ack_toggle <= ~ack_toggle;
          rdata_hold <= bus_rdata;
        end
      end
      if (!reg_running) begin
        ack_toggle <= 1'b0;
      end
    end
  end

endmodule
