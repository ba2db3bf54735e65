diff -ruN a/rtl/txffe_averager.sv b/rtl/txffe_averager.sv
--- a/rtl/txffe_averager.sv	2026-12-26 17:30:49.547650804 +0000
+++ b/rtl/txffe_averager.sv	2026-12-26 17:30:49.746028067 +0000
@@ -17,6 +17,7 @@
   output logic [7:0]          point,
   output logic [7:0]          phase_code,     // copy of point for the pair port
   output logic [4:0]          shift,          // n + m of the last start
+  output logic [15:0]         passes_left,    // pass counter, for CAP_STATUS
   output logic                acc_read,
   output logic                acc_write,
   output logic [31:0]         acc_wdata,
@@ -68,6 +69,7 @@
   assign accept = state == AVERAGE_IDLE && 5'(start_n) + 5'(start_m) <= 5'd20 && !stg_active;
   assign refused = start && !accept;
   assign busy = state != AVERAGE_IDLE;
+  assign passes_left = pass;
 
   // SAMPLE SELECTION
   // hold counts down from settle + 1 at the phase change, so a sample is taken from the
diff -ruN a/rtl/txffe_pair.sv b/rtl/txffe_pair.sv
--- a/rtl/txffe_pair.sv	2026-12-26 17:30:49.548345676 +0000
+++ b/rtl/txffe_pair.sv	2026-12-26 17:30:49.747692698 +0000
@@ -64,6 +64,7 @@
   logic [2*TAP_VECTOR-1:0]   seed_taps;
   logic [1:0]                write_back_done;
   logic [15:0]               cap_point;
+  logic [31:0]               cap_passes;
 
   // SCAN
   // The chains are stitched after placement.
@@ -125,7 +126,8 @@
     .cap_busy     (cap_busy),
     .cap_finished (cap_finished),
     .cap_refused  (cap_refused),
-    .cap_point    (cap_point)
+    .cap_point    (cap_point),
+    .cap_passes   (cap_passes)
   );
 
   // LMS
@@ -185,6 +187,7 @@
       .cap_refused     (cap_refused[p]),
       .point           (cap_point[8*p +: 8]),
       .phase_code      (phase_code[8*p +: 8]),
+      .passes_left     (cap_passes[16*p +: 16]),
       .stg_req         (stg_req),
       .stg_point       (stg_point),
       .stg_value       (stg_data[16*p +: 16])
diff -ruN a/rtl/txffe_pair_regs.sv b/rtl/txffe_pair_regs.sv
--- a/rtl/txffe_pair_regs.sv	2026-12-26 17:30:49.548440093 +0000
+++ b/rtl/txffe_pair_regs.sv	2026-12-26 17:30:49.748962239 +0000
@@ -26,7 +26,8 @@
   input  logic [1:0]                cap_busy,
   input  logic [1:0]                cap_finished,
   input  logic [1:0]                cap_refused,
-  input  logic [15:0]               cap_point
+  input  logic [15:0]               cap_point,
+  input  logic [31:0]               cap_passes
 );
 
   logic        pending;
@@ -41,6 +42,7 @@
   logic [31:0] read_data;
   logic [PROFILE_BITS-1:0] pin_prof;
   logic [7:0]  pin_point;
+  logic [15:0] pin_passes;
   logic [31:0] pin_prof_rdata;
   logic [31:0] pin_acc_rdata;
   logic [1:0]  timeout_flag;
@@ -95,6 +97,7 @@
   // READ DATA
   assign pin_prof = pin ? active_prof[2*PROFILE_BITS-1:PROFILE_BITS] : active_prof[PROFILE_BITS-1:0];
   assign pin_point = pin ? cap_point[15:8] : cap_point[7:0];
+  assign pin_passes = pin ? cap_passes[31:16] : cap_passes[15:0];
   assign pin_prof_rdata = pin ? prof_rdata[63:32] : prof_rdata[31:0];
   assign pin_acc_rdata = pin ? acc_rdata[63:32] : acc_rdata[31:0];
 
@@ -114,6 +117,7 @@
       read_data[1] = finished_flag[pin];
       read_data[2] = refused_flag[pin];
       read_data[15:8] = pin_point;
+      read_data[31:16] = pin_passes;
     end
     if (select_prof) begin
       read_data = pin_prof_rdata;
diff -ruN a/rtl/txffe_pin.sv b/rtl/txffe_pin.sv
--- a/rtl/txffe_pin.sv	2026-12-26 17:30:49.548491129 +0000
+++ b/rtl/txffe_pin.sv	2026-12-26 17:30:49.746706259 +0000
@@ -38,6 +38,7 @@
   output logic                    cap_refused,
   output logic [7:0]              point,          // averager point
   output logic [7:0]              phase_code,     // copy of point for the port
+  output logic [15:0]             passes_left,    // averager pass counter
   input  logic                    stg_req,
   input  logic [7:0]              stg_point,
   output logic [15:0]             stg_value
@@ -260,6 +261,7 @@
     .point        (point),
     .phase_code   (phase_code),
     .shift        (stg_shift),
+    .passes_left  (passes_left),
     .acc_read     (acc_read),
     .acc_write    (acc_write),
     .acc_wdata    (acc_wdata),
diff -ruN a/tb/txffe_reset_check.sv b/tb/txffe_reset_check.sv
--- a/tb/txffe_reset_check.sv	2026-12-26 17:33:18.142781372 +0000
+++ b/tb/txffe_reset_check.sv	2026-12-26 17:34:30.595160273 +0000
@@ -232,6 +232,9 @@
   task automatic exercise(bit staging);
     reg_read(ADDR_ID);
     reg_read(ADDR_STATUS);
+
+    // CAP_STATUS before any start, with passes left at its reset value
+    reg_read(pin_address(1, CAP_STATUS));
     reg_write(ADDR_LMS_RANGE, 32'h0000_0300);
     reg_read(ADDR_LMS_RANGE);
     for (int p = 0; p < PINS; p += 2)
diff -ruN a/tb/txffe_tb.sv b/tb/txffe_tb.sv
--- a/tb/txffe_tb.sv	2026-12-26 17:33:18.142919902 +0000
+++ b/tb/txffe_tb.sv	2026-12-26 17:41:35.557130580 +0000
@@ -734,6 +734,103 @@
     fail($sformatf("status %h stays at %h", address, data));
   endtask
 
+  // PASS PROGRESS
+  // A pin's position is its pass since the last accepted start times 256 plus its phase code,
+  // as the PLL model shows them. A CAP_STATUS read is sampled somewhere between the request
+  // and reg_ack, so the position that its passes left and current point give must lie between
+  // the positions seen at those two moments.
+  int left_m [PINS];                       // m of the pin's last accepted start
+  int left_sweep [PINS];                   // sweep count of that start's first pass
+  int reads_at_last_point = 0;             // busy reads at point 255 of a pass but the last
+  int reads_at_first_point = 0;            // busy reads at point 0 of a pass but the first
+
+  task automatic note_start(int pin, int m);
+    left_m[pin] = m;
+    left_sweep[pin] = sweep_count[pin] + (phase_delayed[8*pin +: 8] != 8'd0 ? 1 : 0);
+  endtask
+
+  // The sweep count moves at the falling edge after the code returns to 0, so a return that
+  // the count has not yet seen is added here.
+  function automatic longint pass_position(int pin);
+    int sweep;
+    sweep = sweep_count[pin];
+    if (pll_phase_code[8*pin +: 8] == 8'd0 && phase_delayed[8*pin +: 8] != 8'd0)
+      sweep++;
+    return longint'(sweep - left_sweep[pin]) * POINTS + longint'(pll_phase_code[8*pin +: 8]);
+  endfunction
+
+  task automatic check_passes(int pin, logic [31:0] data, longint earliest, longint latest,
+                              string name);
+    longint passes;
+    longint seen;
+    if ($isunknown(data)) begin
+      fail($sformatf("%s: pin %0d CAP_STATUS %h has unknown bits", name, pin, data));
+      return;
+    end
+    if (data[0] !== 1'b1) begin
+      if (data[31:16] !== 16'h0)
+        fail($sformatf("%s: pin %0d CAP_STATUS %h, passes left %0d while not busy", name, pin,
+                       data, data[31:16]));
+      return;
+    end
+    passes = longint'(1) << left_m[pin];
+    seen = (passes - 1 - longint'(data[31:16])) * POINTS + longint'(data[15:8]);
+    if (longint'(data[31:16]) >= passes || seen < earliest || seen > latest) begin
+      fail($sformatf("%s: pin %0d CAP_STATUS %h, passes left %0d at point %0d, expected pass.point %0d.%0d to %0d.%0d of %0d passes",
+                     name, pin, data, data[31:16], data[15:8], earliest / POINTS,
+                     earliest % POINTS, latest / POINTS, latest % POINTS, passes));
+      return;
+    end
+    if (data[15:8] == 8'd255 && data[31:16] != 16'h0)
+      reads_at_last_point++;
+    if (data[15:8] == 8'd0 && seen >= POINTS)
+      reads_at_first_point++;
+  endtask
+
+  task automatic status_read(input int pin, output logic [31:0] data, output longint earliest,
+                             output longint latest);
+    int status;
+    fork
+      reg_access(1'b0, pin_address(pin, CAP_STATUS), 32'h0, data, status);
+      begin
+        @(request_taken);
+        earliest = pass_position(pin);
+      end
+    join
+    latest = pass_position(pin);
+    if (status != STATUS_OK)
+      fail($sformatf("read of pin %0d CAP_STATUS did not complete", pin));
+  endtask
+
+  // The masked fields as reg_check has them, then passes left: the given value, or the range.
+  task automatic status_check(int pin, logic [31:0] expected, logic [31:0] mask, string name,
+                              int left = -1);
+    logic [31:0] data;
+    longint earliest;
+    longint latest;
+    status_read(pin, data, earliest, latest);
+    if ((data & mask) !== (expected & mask))
+      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", name,
+                     pin_address(pin, CAP_STATUS), data, expected, mask));
+    if (left >= 0 && data[31:16] !== 16'(left))
+      fail($sformatf("%s: pin %0d CAP_STATUS %h, passes left %0d, expected %0d", name, pin, data,
+                     data[31:16], left));
+    check_passes(pin, data, earliest, latest, name);
+  endtask
+
+  task automatic wait_done(int pin, int limit, string name);
+    logic [31:0] data;
+    longint earliest;
+    longint latest;
+    for (int i = 0; i < limit; i++) begin
+      status_read(pin, data, earliest, latest);
+      check_passes(pin, data, earliest, latest, name);
+      if (data[1:0] === 2'b10)
+        return;
+    end
+    fail($sformatf("%s: pin %0d CAP_STATUS stays at %h", name, pin, data));
+  endtask
+
   // LMS SWEEPS
   task automatic build_candidates(int pin, int profile, int first, int last, int passes,
                                   int mu);
@@ -1187,7 +1284,7 @@
       reg_check(pin_address(p, PIN_STATUS), 32'h0, 32'h3F01, "PIN_STATUS");
       reg_write(pin_address(p, CAP_CTRL), control);
       reg_check(pin_address(p, CAP_CTRL), control, 32'h00FFFF01, "CAP_CTRL");
-      reg_check(pin_address(p, CAP_STATUS), 32'h0, 32'h7, "CAP_STATUS");
+      status_check(p, 32'h0, 32'h7, "CAP_STATUS");
       if (p == 0 || p >= 6) begin
         write_profile(p, 33 + p, random_profile(-50));
         check_profile(p, 33 + p);
@@ -1642,13 +1739,13 @@
 
   // A pin left at point 255 counts a sweep when its first pass moves the phase code to 0.
   task automatic averager_run(int settle);
-    logic [31:0] data;
     for (int p = 0; p < PINS; p++) begin
       run_sweep[p] = sweep_count[p] + (phase_delayed[8*p +: 8] != 8'd0 ? 1 : 0);
+      note_start(p, run_m[p]);
       reg_write(pin_address(p, CAP_CTRL), {8'h0, 8'(settle), 4'(run_m[p]), 4'(run_n[p]), 8'h01});
     end
     for (int p = 0; p < PINS; p++)
-      wait_status(pin_address(p, CAP_STATUS), 32'h3, 32'h2, 400, data);
+      wait_done(p, 400, "averager run");
     core_cycles(4);
     for (int p = 0; p < PINS; p++)
       reg_write(pin_address(p, CAP_STATUS), 32'h2);
@@ -1696,7 +1793,6 @@
   // at W + settle + 1, carries the new point with settle 3 and the previous one with settle 2.
   // Point 0 follows the code that the pin held before the start.
   task automatic settle_boundary();
-    logic [31:0] data;
     logic [7:0] held [PINS];
     int points [3] = '{0, 97, 255};
     capture_prompt = 1;
@@ -1704,10 +1800,11 @@
     for (int settle = 3; settle >= 2; settle--) begin
       for (int p = 0; p < PINS; p++) begin
         held[p] = pll_phase_code[8*p +: 8];
+        note_start(p, 0);
         reg_write(pin_address(p, CAP_CTRL), {8'h0, 8'(settle), 4'd0, 4'(1 + p % 3), 8'h01});
       end
       for (int p = 0; p < PINS; p++)
-        wait_status(pin_address(p, CAP_STATUS), 32'h3, 32'h2, 400, data);
+        wait_done(p, 400, "settle run");
       for (int p = 0; p < PINS; p++) begin
         reg_write(pin_address(p, CAP_STATUS), 32'h2);
         foreach (points[i]) begin
@@ -1733,15 +1830,20 @@
     logic [31:0] data;
     logic [7:0] code_before;
     logic [7:0] code_after;
+    longint position_before;
+    longint position_after;
     int status;
     fork
       reg_access(1'b0, pin_address(pin, CAP_STATUS), 32'h0, data, status);
       begin
         @(request_taken);
         code_before = pll_phase_code[8*pin +: 8];
+        position_before = pass_position(pin);
       end
     join
     code_after = pll_phase_code[8*pin +: 8];
+    position_after = pass_position(pin);
+    check_passes(pin, data, position_before, position_after, "current point");
     exact = code_before == code_after;
     if (exact && data[15:8] !== code_before)
       fail($sformatf("pin %0d CAP_STATUS point %0d, phase code %0d", pin, data[15:8],
@@ -1777,13 +1879,16 @@
     averager_passes();
 
     // averagers on every pin, n = 1 on odd pins but pin 5, m = 1
+    note_start(3, 1);
     reg_write(pin_address(3, CAP_CTRL), 32'h00051101);
     reg_check(pin_address(3, CAP_CTRL), 32'h00051100, 32'h00FFFF01, "CAP_CTRL while running");
-    reg_check(pin_address(3, CAP_STATUS), 32'h1, 32'h7, "CAP_STATUS while running");
+    status_check(3, 32'h1, 32'h7, "CAP_STATUS while running", 1);
     for (int p = 0; p < PINS; p++) begin
       shift[p] = p % 2 == 1 && p != 5 ? 2 : 1;
-      if (p != 3)
+      if (p != 3) begin
+        note_start(p, 1);
         reg_write(pin_address(p, CAP_CTRL), {8'h0, 8'd5, 4'd1, 4'(shift[p] - 1), 8'h01});
+      end
     end
     reg_write(ADDR_STG_CTRL, 32'h1);
     reg_check(ADDR_STG_STATUS, 32'h4, 32'h7, "STG_STATUS, start during an averager run");
@@ -1791,16 +1896,18 @@
 
     // a start while running is refused and leaves n and m as they were
     reg_write(pin_address(3, CAP_CTRL), 32'h00072201);
-    reg_check(pin_address(3, CAP_STATUS), 32'h5, 32'h7, "CAP_STATUS, start while running");
+    status_check(3, 32'h5, 32'h7, "CAP_STATUS, start while running");
     reg_check(pin_address(3, CAP_CTRL), 32'h00072200, 32'h00FFFF01, "CAP_CTRL after a refusal");
-    reg_write(pin_address(3, CAP_STATUS), 32'h4);
+
+    // The clearing write also sets every bit of passes left, which must be ignored.
+    reg_write(pin_address(3, CAP_STATUS), 32'hFFFF0004);
     reg_read(accum_address(3, 10), data);
     reg_read(accum_address(3, 11), data);
     exact_count = 0;
     for (int i = 0; i < 6; i++)
       check_point(3, exact);
     for (int p = 0; p < PINS; p++)
-      wait_status(pin_address(p, CAP_STATUS), 32'h3, 32'h2, 200, data);
+      wait_done(p, 200, "averager with m = 1");
     core_cycles(4);
     if (pll_phase_code !== {PINS{8'd255}})
       fail($sformatf("phase codes %h after the runs", pll_phase_code));
@@ -1813,13 +1920,11 @@
     // done stays through other accesses and clears only by a 1
     for (int p = 0; p < PINS; p++) begin
       write_accum(p ^ 1, 254, 32'h00000006);
-      reg_check(pin_address(p, CAP_STATUS), 32'h0000FF02, 32'h0000FF07, "CAP_STATUS after the run");
+      status_check(p, 32'h0000FF02, 32'h0000FF07, "CAP_STATUS after the run");
       reg_write(pin_address(p, CAP_STATUS), 32'h4);
-      reg_check(pin_address(p, CAP_STATUS), 32'h0000FF02, 32'h0000FF07,
-                "CAP_STATUS after writing 0 to done");
+      status_check(p, 32'h0000FF02, 32'h0000FF07, "CAP_STATUS after writing 0 to done");
       reg_write(pin_address(p, CAP_STATUS), 32'h2);
-      reg_check(pin_address(p, CAP_STATUS), 32'h0000FF00, 32'h0000FF07,
-                "CAP_STATUS after clearing done");
+      status_check(p, 32'h0000FF00, 32'h0000FF07, "CAP_STATUS after clearing done");
     end
 
     // staging of averaged and written sums
@@ -1870,10 +1975,10 @@
     // a start refused for n + m over 20 keeps n and m too
     reg_write(pin_address(3, CAP_STATUS), 32'h7);
     reg_write(pin_address(3, CAP_CTRL), 32'h00026F01);
-    reg_check(pin_address(3, CAP_STATUS), 32'h4, 32'h7, "CAP_STATUS, n + m over 20");
+    status_check(3, 32'h4, 32'h7, "CAP_STATUS, n + m over 20");
     reg_check(pin_address(3, CAP_CTRL), 32'h00026F00, 32'h00FFFF01, "CAP_CTRL after n + m over 20");
     reg_write(pin_address(3, CAP_STATUS), 32'h4);
-    reg_check(pin_address(3, CAP_STATUS), 32'h0, 32'h7, "CAP_STATUS after clearing");
+    status_check(3, 32'h0, 32'h7, "CAP_STATUS after clearing");
     write_accum(3, 9, 32'h0001234F);
     write_accum(5, 9, 32'hFFFEDCB3);
 
@@ -1903,8 +2008,10 @@
     check_quad(STAGED_BASE, 9, staged_shadow[9], {32'h0, 16'hFFFF, 16'h0, 16'hFFFF, 48'h0},
                "staged after refused starts");
 
-    // current point of a slow run on pin 2, which alone holds staging off
-    reg_write(pin_address(2, CAP_CTRL), 32'h00FF0301);
+    // current point and passes left of a slow run of 8 passes on pin 2, which alone holds
+    // staging off
+    note_start(2, 3);
+    reg_write(pin_address(2, CAP_CTRL), 32'h00FF3301);
     reg_write(ADDR_STG_CTRL, 32'h1);
     reg_check(ADDR_STG_STATUS, 32'h4, 32'h5, "STG_STATUS, start during a run on pin 2");
     reg_write(ADDR_STG_STATUS, 32'h4);
@@ -1922,7 +2029,7 @@
     if (pll_phase_code !== '0)
       fail($sformatf("phase codes %h after a core reset", pll_phase_code));
     for (int p = 0; p < PINS; p++)
-      reg_check(pin_address(p, CAP_STATUS), 32'h0, 32'hFF07, "CAP_STATUS after a core reset");
+      status_check(p, 32'h0, 32'hFF07, "CAP_STATUS after a core reset");
     settle_boundary();
   endtask
 
@@ -1933,6 +2040,40 @@
   localparam int LONG_M = 9;
   localparam int LONG_POLL_CYCLES = 8192;
   localparam int LONG_CYCLE_LIMIT = 760_000;   // 15% over the RTL's finish near 655,000
+  localparam int LONG_BOUNDARY_READS = 8;
+
+  // Between the polls the run reads CAP_STATUS without pause, pins 0 and 1 in two reads of
+  // every three and the other pins in turn in the third. A read takes 140 to 190 core cycles,
+  // so pins 0 and 1 are read in every pass of about 1,280 cycles, the others in about three
+  // passes of four. Once every pin has read done the next poll comes at once.
+  bit long_pass_read [PINS][1 << LONG_M];
+  int long_read_index = 0;
+  bit long_done_seen [PINS];
+  int long_done_count = 0;
+
+  task automatic long_status(int pin, output logic [31:0] data);
+    longint earliest;
+    longint latest;
+    status_read(pin, data, earliest, latest);
+    check_passes(pin, data, earliest, latest, "long_average");
+    if (data[0] === 1'b1 && data[31:16] < 16'(1 << LONG_M))
+      long_pass_read[pin][(1 << LONG_M) - 1 - int'(data[31:16])] = 1;
+    if (data[1] === 1'b1 && !long_done_seen[pin]) begin
+      long_done_seen[pin] = 1;
+      long_done_count++;
+    end
+  endtask
+
+  task automatic watch_passes(int cycles);
+    logic [31:0] data;
+    longint stop_edge;
+    stop_edge = edge_count + cycles;
+    while (edge_count < stop_edge && long_done_count < PINS) begin
+      long_status(long_read_index % 3 < 2 ? long_read_index % 3 : 2 + long_read_index / 3 % 6,
+                  data);
+      long_read_index++;
+    end
+  endtask
 
   task automatic test_long_average();
     logic [31:0] data;
@@ -1956,19 +2097,25 @@
         write_accum(p, points[i], 32'h7A5A0000 + 32'(16 * p + i));
     end
 
-    // start every pin, n = 0, settle = 0
-    for (int p = 0; p < PINS; p++)
+    // start every pin, n = 0, settle = 0, pin 0 last so that pins 0 and 1 are read from
+    // their first pass on
+    for (int p = PINS - 1; p >= 0; p--) begin
+      note_start(p, LONG_M);
       reg_write(pin_address(p, CAP_CTRL), {8'h0, 8'd0, 4'(LONG_M), 4'd0, 8'h01});
-    start_edge = access_end_edge;
-    for (int p = 0; p < PINS; p++)
+      start_edge = access_end_edge;
       reg_check(pin_address(p, CAP_CTRL), {8'h0, 8'd0, 4'(LONG_M), 4'd0, 8'h00}, 32'h00FFFF01,
                 "long_average CAP_CTRL");
+      long_status(p, data);
+      if (data[2:0] !== 3'b001 || data[31:16] !== 16'((1 << LONG_M) - 1))
+        fail($sformatf("long_average: pin %0d CAP_STATUS %h after the start, expected busy and %0d passes left",
+                       p, data, (1 << LONG_M) - 1));
+    end
 
     // wait for done, bounded by the run's own limit
     passes_last = 0;
     passes_past_half = 0;
     do begin
-      core_cycles(LONG_POLL_CYCLES);
+      watch_passes(LONG_POLL_CYCLES);
       cycles = edge_count - start_edge;
 
       // partial sum of pin 0, point 128, in whole passes
@@ -1991,11 +2138,15 @@
 
       all_done = 1;
       for (int p = 0; p < PINS; p++) begin
-        reg_read(pin_address(p, CAP_STATUS), data);
+        long_status(p, data);
         if (data[2] !== 1'b0 || data[1:0] === 2'b00)
           fail($sformatf("long_average: pin %0d CAP_STATUS %h during the run", p, data));
         if (data[1] !== 1'b1)
           all_done = 0;
+
+        // pins 0 and 1 between the others, so that the poll takes no pass from them
+        if (p >= 2)
+          long_status(p % 2, data);
       end
       if (!all_done && cycles > LONG_CYCLE_LIMIT) begin
         fail($sformatf("long_average: the averagers are not done %0d core cycles after the start, limit %0d",
@@ -2007,18 +2158,35 @@
     if (passes_past_half == 0)
       fail("long_average: no poll found pin 0 between 256 and 512 passes");
 
+    // passes left in every pass of pins 0 and 1, and reads on both sides of a pass boundary
+    for (int p = 0; p < PINS; p++) begin
+      int missed;
+      missed = 0;
+      for (int k = 0; k < (1 << LONG_M); k++)
+        missed += long_pass_read[p][k] ? 0 : 1;
+      $display("bench: long_average read pin %0d CAP_STATUS in %0d of %0d passes", p,
+               (1 << LONG_M) - missed, 1 << LONG_M);
+      if (p < 2 && missed > 0)
+        fail($sformatf("long_average: pin %0d CAP_STATUS was not read in %0d of %0d passes", p,
+                       missed, 1 << LONG_M));
+    end
+    $display("bench: long_average read point 255 before a pass boundary %0d times, point 0 after one %0d times",
+             reads_at_last_point, reads_at_first_point);
+    if (reads_at_last_point < LONG_BOUNDARY_READS || reads_at_first_point < LONG_BOUNDARY_READS)
+      fail($sformatf("long_average: %0d reads at point 255 and %0d at point 0 around pass boundaries, expected %0d of each",
+                     reads_at_last_point, reads_at_first_point, LONG_BOUNDARY_READS));
+
     // status, phase codes and sums
     core_cycles(4);
     if (pll_phase_code !== {PINS{8'd255}})
       fail($sformatf("long_average: phase codes %h after the runs", pll_phase_code));
     for (int p = 0; p < PINS; p++) begin
-      reg_check(pin_address(p, CAP_STATUS), 32'h0000FF02, 32'h0000FF07, "long_average CAP_STATUS");
+      status_check(p, 32'h0000FF02, 32'h0000FF07, "long_average CAP_STATUS");
       foreach (points[i])
         reg_check(accum_address(p, points[i]), expected[p], 32'hFFFFFFFF, "long_average sum");
       reg_check(accum_address(p, 64 + 8 * p), expected[p], 32'hFFFFFFFF, "long_average sum");
       reg_write(pin_address(p, CAP_STATUS), 32'h2);
-      reg_check(pin_address(p, CAP_STATUS), 32'h0000FF00, 32'h0000FF07,
-                "long_average CAP_STATUS after clearing done");
+      status_check(p, 32'h0000FF00, 32'h0000FF07, "long_average CAP_STATUS after clearing done");
     end
 
     // staged averages, sum / 2^(n + m)
