// Core register bus master: decode, pair requests, top registers and memories.
module txffe_bus_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic         top_write,
  input  logic [31:0]  top_rdata,
  output logic         target_read,
  output logic         target_write,
  input  logic [31:0]  target_rdata,
  output logic         staged_read,
  output logic         staged_write,
  input  logic [31:0]  staged_rdata,
  output logic         mem_claim,      // a memory port is taken at the next edge
  output logic         stage_pause,
  input  logic         stage_quiet,
  output logic [3:0]   rb_req,
  output logic         rb_we,
  output logic [12:0]  rb_addr,
  output logic [31:0]  rb_wdata,
  input  logic [3:0]   rb_ack,
  input  logic [127:0] rb_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ISSUE,
    MEM_WAIT,
    MEM_READ,
    PAIR_WAIT
  } state_t;

  state_t      state;
  logic        region_top;
  logic        region_target;
  logic        region_staged;
  logic        region_pin;
  logic [1:0]  pair;
  logic [1:0]  slice;
  logic        mem_access;
  logic        mem_port_access;
  logic [31:0] mem_rdata;
  logic [31:0] pair_rdata;
  logic [31:0] issue_rdata;

  // DECODE
  assign slice = bus_addr[1:0];
  assign pair = bus_addr[14:13];
  assign mem_access = region_target | region_staged;
  assign mem_port_access = mem_access & (bus_we ? (slice == 2'd3) : (slice == 2'd0));

  // MEMORY AND REGISTER STROBES
  assign top_write = (state == ISSUE) & region_top & bus_we;
  assign target_read = (state == ISSUE) & region_target & ~bus_we & (slice == 2'd0);
  assign target_write = (state == ISSUE) & region_target & bus_we;
  assign staged_read = (state == ISSUE) & region_staged & ~bus_we & (slice == 2'd0);
  assign staged_write = (state == ISSUE) & region_staged & bus_we;
  assign mem_claim = (state == DRAIN) & stage_quiet & mem_port_access;
  // Staging pauses from the request pulse on, a cycle before DRAIN, so that
  // the wait for reads in flight through the pair links stays at 4 cycles.
  assign stage_pause = (state != IDLE) | bus_req;

  // READ DATA
  assign mem_rdata = region_target ? target_rdata : staged_rdata;
  assign pair_rdata = rb_rdata[32 * pair +: 32];

  always_comb begin
    if (region_top) begin
      issue_rdata = top_rdata;
    end else if (mem_access) begin
      issue_rdata = mem_rdata;
    end else begin
      issue_rdata = '0;
    end
  end

  // SEQUENCE
  // Every access waits in DRAIN until no staging read is in flight, so that
  // neither the pairs nor the staged memory see staging beside a register access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      region_top <= 1'b0;
      region_target <= 1'b0;
      region_staged <= 1'b0;
      region_pin <= 1'b0;
      bus_ack <= 1'b0;
      bus_rdata <= '0;
      rb_req <= '0;
      rb_we <= 1'b0;
      rb_addr <= '0;
      rb_wdata <= '0;
    end else begin
      bus_ack <= 1'b0;
      rb_req <= '0;
      case (state)
        IDLE: begin
          if (bus_req) begin
            region_top <= (bus_addr[15:8] == 8'h00);
            region_target <= (bus_addr[15:10] == 6'b000100);
            region_staged <= (bus_addr[15:10] == 6'b001000);
            region_pin <= bus_addr[15];
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (stage_quiet) begin
            if (region_pin) begin
              rb_req[pair] <= 1'b1;
              rb_we <= bus_we;
              rb_addr <= bus_addr[12:0];
              rb_wdata <= bus_wdata;
              state <= PAIR_WAIT;
            end else begin
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          if (mem_access && !bus_we && slice == 2'd0) begin
            state <= MEM_WAIT;
          end else begin
            bus_ack <= 1'b1;
            bus_rdata <= bus_we ? '0 : issue_rdata;
            state <= IDLE;
          end
        end
        MEM_WAIT: begin
          state <= MEM_READ;
        end
        MEM_READ: begin
          bus_ack <= 1'b1;
          bus_rdata <= mem_rdata;
          state <= IDLE;
        end
        PAIR_WAIT: begin
          if (rb_ack[pair]) begin
            bus_ack <= 1'b1;
            bus_rdata <= bus_we ? '0 : pair_rdata;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
