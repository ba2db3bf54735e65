// Profile memory of one pin, with its holding register, LMS merge and access arbitration.
module txffe_profile_mem
  import txffe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    seq_read,
  input  logic [PROFILE_BITS-1:0] seq_prof,
  output logic [255:0]            word,
  input  logic                    lms_command,     // seed or write-back for this pin
  input  logic                    lms_write_back,
  input  logic [PROFILE_BITS-1:0] lms_prof,
  input  logic [TAP_VECTOR-1:0]   lms_taps,
  output logic [PROFILE_BITS-1:0] seed_prof,
  output logic                    seed_ready,      // seed word on the memory output
  output logic                    write_back_done,
  output logic                    written,         // a word is written this cycle
  output logic [PROFILE_BITS-1:0] written_prof,
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic [PROFILE_BITS-1:0] reg_prof,
  input  logic [2:0]              reg_slice,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_done,
  output logic                    reg_timeout,
  output logic [31:0]             reg_rdata
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_READ,
    COMMAND_DATA,
    COMMAND_WRITE
  } command_state_t;

  command_state_t          command_state;
  logic                    command_write_back;
  logic [PROFILE_BITS-1:0] command_prof;
  logic                    command_grant;
  logic [TAP_VECTOR-1:0]   merge_taps;
  logic [255:TAP_VECTOR]   merge_rest;
  logic [255:0]            holding;
  logic [31:0]             holding_slice;
  logic                    reg_memory;
  logic                    reg_grant;
  logic                    reg_wait;
  logic                    reg_data;
  logic [5:0]              wait_count;
  logic                    ce;
  logic                    we;
  logic [PROFILE_BITS-1:0] addr;
  logic [255:0]            wd;
  logic                    merge_taps_clk;
  logic                    merge_rest_clk;
  logic                    ram_clk;

  // ARBITRATION
  // The sequencer always wins. A seed or write-back keeps the memory from its read to its write.
  assign command_grant = !seq_read && (command_state == COMMAND_READ || command_state == COMMAND_WRITE);
  assign reg_memory = reg_valid && !reg_data && (reg_write ? reg_slice == 3'd7 : reg_slice == 3'd0);
  assign reg_grant = reg_memory && !seq_read && command_state == COMMAND_IDLE;
  assign reg_wait = reg_memory && !reg_grant;
  assign reg_timeout = reg_wait && wait_count == 6'd63;

  // MEMORY PORT
  assign ce = seq_read || command_grant || reg_grant;
  assign we = !seq_read && ((command_grant && command_state == COMMAND_WRITE) || (reg_grant && reg_write));

  always_comb begin
    if (seq_read) begin
      addr = seq_prof;
    end else if (command_state != COMMAND_IDLE) begin
      addr = command_prof;
    end else begin
      addr = reg_prof;
    end
  end

  assign wd = command_state == COMMAND_WRITE ? {merge_rest, merge_taps} : {reg_wdata, holding[223:0]};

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

  fakeram7_64x256 u_ram (
    .rd_out  (word),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (ram_clk),
    .ce_in   (ce)
  );

  assign written = ce && we;
  assign written_prof = addr;

  // SEED AND WRITE-BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      command_write_back <= 1'b0;
      command_prof <= '0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (lms_command) begin
            command_state <= COMMAND_READ;
            command_write_back <= lms_write_back;
            command_prof <= lms_prof;
          end
        end
        COMMAND_READ: begin
          if (command_grant) begin
            command_state <= COMMAND_DATA;
          end
        end
        COMMAND_DATA: begin
          command_state <= command_write_back ? COMMAND_WRITE : COMMAND_IDLE;
        end
        default: begin
          if (command_grant) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  assign seed_prof = command_prof;
  assign seed_ready = command_state == COMMAND_DATA && !command_write_back;
  assign write_back_done = command_state == COMMAND_WRITE && command_grant;

  // MERGE REGISTER
  // The new taps are taken with the command and the rest of the word from the memory.
  txffe_clock_gate u_merge_taps_gate (
    .clk         (clk),
    .enable      ((command_state == COMMAND_IDLE && lms_command && lms_write_back) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_taps_clk)
  );

  txffe_clock_gate u_merge_rest_gate (
    .clk         (clk),
    .enable      ((command_state == COMMAND_DATA && command_write_back) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_rest_clk)
  );

  always_ff @(posedge merge_taps_clk) begin
    if (!rst_n) begin
      merge_taps <= '0;
    end else begin
      merge_taps <= lms_taps;
    end
  end

  always_ff @(posedge merge_rest_clk) begin
    if (!rst_n) begin
      merge_rest <= '0;
    end else begin
      merge_rest <= word[255:TAP_VECTOR];
    end
  end

  // REGISTER ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_data <= 1'b0;
      wait_count <= '0;
    end else begin
      reg_data <= reg_grant && !reg_write;
      if (reg_wait) begin
        wait_count <= wait_count + 6'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  assign reg_done = reg_valid && (reg_data || reg_timeout || !reg_memory || (reg_grant && reg_write));

  always_comb begin
    if (reg_data) begin
      reg_rdata = word[31:0];
    end else if (reg_valid && !reg_write && !reg_memory) begin
      reg_rdata = holding_slice;
    end else begin
      reg_rdata = '0;
    end
  end

  always_comb begin
    holding_slice = holding[31:0];
    for (int s = 1; s < 8; s++) begin
      if (reg_slice == 3'(s)) begin
        holding_slice = holding[32*s +: 32];
      end
    end
  end

  // HOLDING REGISTER
  // A slice write fills its slice, slice 7 only with its commit, and a slice 0 read takes the word.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic        slice_write;
    logic        slice_clk;
    logic [31:0] slice;

    assign slice_write = reg_valid && reg_write && reg_slice == 3'(s) && (s != 7 || reg_grant);

    txffe_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_write || reg_data || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        slice <= '0;
      end else if (reg_data) begin
        slice <= word[32*s +: 32];
      end else begin
        slice <= reg_wdata;
      end
    end

    assign holding[32*s +: 32] = slice;
  end

endmodule
