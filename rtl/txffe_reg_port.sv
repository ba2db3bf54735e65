// Register port handshake on reg_clk and its half of the toggle crossing.
module txffe_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_toggle,
  output logic        xfer_we,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   ack_sync;

  // ACK TOGGLE FROM THE CORE
  txffe_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // HANDSHAKE
  // While the core is in reset the toggle is held at 0, as is the core's own
  // toggle, so that both ends agree when the core comes out and no old
  // request is seen again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req_toggle <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      xfer_we <= 1'b0;
      xfer_addr <= '0;
      xfer_wdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && core_running) begin
            req_toggle <= ~req_toggle;
            xfer_we <= reg_we;
            xfer_addr <= reg_addr;
            xfer_wdata <= reg_wdata;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_running) begin
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            state <= DONE;
          end else if (ack_sync == req_toggle) begin
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= DONE;
          end
        end
        DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (!core_running) begin
        req_toggle <= 1'b0;
      end
    end
  end

endmodule
