diff -ruN a/tb/musca_est_source.sv b/tb/musca_est_source.sv
--- a/tb/musca_est_source.sv
+++ b/tb/musca_est_source.sv
@@ -22,7 +22,7 @@
     est_last = 1'b0;
     sent = 0;
     if (!$value$plusargs("test=%s", test)) test = "workload";
-    $readmemh({"tests/cases/", test, "/beats.hex"}, beats);
+    $readmemh({"build/eco/src/tests/cases/", test, "/beats.hex"}, beats);
   end
 
   // offer the next beat once the current one is taken; valid never drops early
diff -ruN a/tb/musca_report_checker.sv b/tb/musca_report_checker.sv
--- a/tb/musca_report_checker.sv
+++ b/tb/musca_report_checker.sv
@@ -23,7 +23,7 @@
     since_reset = 0;
     drops_expected = 0;
     if (!$value$plusargs("test=%s", test)) test = "workload";
-    $readmemh({"tests/cases/", test, "/expect.hex"}, expected);
+    $readmemh({"build/eco/src/tests/cases/", test, "/expect.hex"}, expected);
   end
 
   // A word may still be taken at the first edge with rst_n low, before the
diff -ruN a/tb/musca_tb.sv b/tb/musca_tb.sv
--- a/tb/musca_tb.sv
+++ b/tb/musca_tb.sv
@@ -1,5 +1,5 @@
 `timescale 1ns/1ps
-// Top-level testbench of musca_top; +test=NAME picks the run and its data in tests/cases/NAME.
+// Top-level testbench of the patched musca_top; +test=NAME picks the run and its data in build/eco/src/tests/cases/NAME.
 module musca_tb;
 
   // clocks: clk_cfg runs slightly off 4.5 clk periods so that its phase sweeps
@@ -281,6 +281,7 @@
         $display("rst_cfg_n cut a write to %h after %0d cycles; it reads back %08h", addr, latency_min - 1, data);
       end else begin
         cfg_write(addr, config_lines[i][31:0]);
+        if (addr == 4'h7) cfg_check(addr, 32'hFFFF_FFFF, {24'h0, config_lines[i][7:0]});
       end
     end
   endtask
@@ -310,7 +311,7 @@
     logic [31:0] id;
     cfg_access(1'b0, 4'h0, 32'h0, id);
     lanes = id[3:0];
-    if (id[31:4] !== 28'h4D43510) $error("ID reads %08h", id);
+    if (id[31:4] !== 28'h4D43511) $error("ID reads %08h", id);
     if (lanes != plan[0]) $error("ID gives %0d lanes, the test data were made for %0d", lanes, plan[0]);
     report_period = 1024 * ((112 + lanes - 1) / lanes);
   endtask
@@ -380,19 +381,21 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     if (!$value$plusargs("test=%s", test)) test = "workload";
-    $readmemh({"tests/cases/", test, "/plan.hex"}, plan);
-    $readmemh({"tests/cases/", test, "/config.hex"}, config_lines);
+    $readmemh({"build/eco/src/tests/cases/", test, "/plan.hex"}, plan);
+    $readmemh({"build/eco/src/tests/cases/", test, "/config.hex"}, config_lines);
     $display("run %s, seed %0d, clk %0.4f ns, clk_cfg %0.4f ns", test, seed, period_ns, cfg_period_ns);
 
     case (test)
       "workload": run_workload();
       "held": run_held();
-      "config": run_config();
+      "config", "backoff": run_config();
       "rst_clk": run_rst_clk();
       "rst_cfg": run_rst_cfg();
       "first_cycle": run_first_cycle();
       "framing": run_framing();
       "overlap": run_overlap();
+      "backoff_phase": run_backoff_phase();
+      "backoff_read": run_backoff_read();
       default: begin
         $error("unknown run %s", test);
         $display("BENCH FAIL");
@@ -539,14 +542,14 @@
     rpt_ready = 1'b0;
   endtask
 
-  // A curve write raised on a clk_cfg falling edge. With take_last set, the
-  // held last word of a report is taken at the next clk edge, so the next
+  // A write raised on a clk_cfg falling edge. With take_last set, the held
+  // last word of a report is taken at the next clk edge, so the next
   // report's curve reads start behind the write, which the clk side samples
   // two clk_cfg edges later at the earliest. With cut set, rst_cfg_n is
   // sampled low at the third clk_cfg edge, 10 to 11 clk cycles after the
   // word was taken. Returns the latency in clk_cfg cycles, 0 if cut, and
   // the clk cycles from the word's edge to the cut.
-  task automatic phase_write(input logic [31:0] data, input bit take_last, input bit cut,
+  task automatic phase_write(input logic [3:0] addr, input logic [31:0] data, input bit take_last, input bit cut,
                              output int latency, output int cut_after);
     longint taken;
     while (cfg_busy) @(posedge clk_cfg);
@@ -554,7 +557,7 @@
     while (cfg_ack === 1'b1) @(posedge clk_cfg);
     @(negedge clk_cfg);
     cfg_we <= 1'b1;
-    cfg_addr <= 4'hE;
+    cfg_addr <= addr;
     cfg_wdata <= data;
     cfg_req <= 1'b1;
     taken = cycle;
@@ -598,13 +601,18 @@
     cfg_finish(latency);
   endtask
 
-  // lines of a point that are not timed into a read phase, and the data of the one that is
-  task automatic point_lines(input int point, output logic [31:0] phase_data);
+  // lines of a point that are not timed into a read phase, and the address and data of the one that is
+  task automatic point_lines(input int point, output logic [3:0] phase_addr, output logic [31:0] phase_data);
+    phase_addr = 'x;
     phase_data = 'x;
     for (int i = 0; i < plan[3]; i++) begin
       if (config_lines[i][43:36] != point[7:0]) continue;
-      if (config_lines[i][45]) phase_data = config_lines[i][31:0];
-      else cfg_write(config_lines[i][35:32], config_lines[i][31:0]);
+      if (config_lines[i][45]) begin
+        phase_addr = config_lines[i][35:32];
+        phase_data = config_lines[i][31:0];
+      end else begin
+        cfg_write(config_lines[i][35:32], config_lines[i][31:0]);
+      end
     end
   endtask
 
@@ -615,6 +623,7 @@
   // the register is read in the first clk_cfg cycle after the reset.
   task automatic run_rst_cfg();
     logic [31:0] data;
+    logic [3:0] phase_addr;
     logic [31:0] phase_data;
     logic [7:0] address;
     longint offered;
@@ -641,12 +650,12 @@
     // the same curve write with no read phase pending, to an unused word
     while (cycle < offered + report_period + 3000) @(posedge clk);
     cfg_write(4'hC, 32'd200);
-    phase_write(32'h0, 1'b0, 1'b0, reference, cut_after);
+    phase_write(4'hE, 32'h0, 1'b0, 1'b0, reference, cut_after);
     $display("curve write outside a read phase: %0d clk_cfg cycles", reference);
 
     // report 1's read phase: the write waits, at most 17 clk cycles
-    point_lines(2, phase_data);
-    phase_write(phase_data, 1'b1, 1'b0, latency, cut_after);
+    point_lines(2, phase_addr, phase_data);
+    phase_write(phase_addr, phase_data, 1'b1, 1'b0, latency, cut_after);
     $display("curve write in report 1's read phase: %0d clk_cfg cycles", latency);
     if (latency <= reference) $error("curve write in a read phase did not wait (%0d clk_cfg cycles, %0d without)", latency, reference);
     if (latency > reference + 5) $error("curve write waited %0d clk_cfg cycles more than without a read phase", latency - reference);
@@ -658,10 +667,10 @@
     offered = cycle;
     take_words(4);
     while (cycle < offered + report_period + 3000) @(posedge clk);
-    point_lines(3, phase_data);
+    point_lines(3, phase_addr, phase_data);
     cfg_check(4'hC, 32'hFF, config_lines[plan[3] - 3][31:0]);
     address = config_lines[plan[3] - 3][7:0] + 8'd1;
-    phase_write(phase_data, 1'b1, 1'b1, latency, cut_after);
+    phase_write(phase_addr, phase_data, 1'b1, 1'b1, latency, cut_after);
     if (cut_after < 1 || cut_after > 17) $error("the cut came %0d clk cycles after the read phase began", cut_after);
     cfg_access(1'b0, 4'hC, 32'h0, data);
     $display("rst_cfg_n cut a waiting curve write %0d clk cycles into the read phase; CURVE_ADDR reads %0d after %0d clk_cfg cycles",
@@ -679,9 +688,9 @@
   task automatic run_first_cycle();
     logic [31:0] data;
     logic [31:0] reset_values [0:15];
-    logic [3:0] read_only [0:3];
+    logic [3:0] read_only [0:2];
     point_from = 1 << 20;
-    read_only = '{4'h0, 4'h1, 4'h7, 4'hF};
+    read_only = '{4'h0, 4'h1, 4'hF};
     reset_values = '{32'h0, 32'h0, 32'h100, 32'h100, 32'h100, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0,
                      32'h1008_00F8, 32'h3028_2018, 32'h5048_4038, 32'h0068_6058, 32'h0, 32'h0, 32'h0, 32'h0};
     pause_at = plan[4];
@@ -706,7 +715,7 @@
 
     // writes to read-only and unused addresses are ignored
     foreach (read_only[i]) cfg_write(read_only[i], 32'hFFFF_FFFF);
-    cfg_check(4'h0, 32'hFFFF_FFFF, {28'h4D43510, lanes[3:0]});
+    cfg_check(4'h0, 32'hFFFF_FFFF, {28'h4D43511, lanes[3:0]});
     foreach (read_only[i]) if (read_only[i] != 4'h0) cfg_check(read_only[i], 32'hFFFF_FFFF, reset_values[read_only[i]]);
     apply_point(0, 1'b1, 1'b0);
 
@@ -724,6 +733,10 @@
     cfg_write(4'h2, plan[5]);
     cfg_check(4'h2, 32'hFFFF_FFFF, plan[5]);
 
+    // a back-off that rst_n must clear before the next report
+    cfg_write(4'h7, plan[6]);
+    cfg_check(4'h7, 32'hFFFF_FFFF, {24'h0, plan[6][7:0]});
+
     // rst_n alone in mid-report, then a beat, a ready and a request in its first cycle
     wait_cycles(2000);
     @(negedge clk);
@@ -736,6 +749,7 @@
       begin
         @(posedge clk_cfg);
         cfg_check(4'h2, 32'hFFFF_FFFF, 32'h100);
+        cfg_check(4'h7, 32'hFFFF_FFFF, 32'h0);
       end
       begin
         int beats;
@@ -930,4 +944,96 @@
     finish_run();
   endtask
 
+  // CQI_BACKOFF under a held report stream. Report 1 starts behind report
+  // 0's passes, and the back-off is written once report 0 is offered, after
+  // report 1's first pass word. The stream then holds report 0's last word,
+  // so the edge that takes it starts report 1's curve reads, and a second
+  // back-off is timed there. Report 2's estimates stop at plan[4] until that
+  // write is acknowledged, so report 2 starts after it.
+  task automatic run_backoff_phase();
+    logic [3:0] phase_addr;
+    logic [31:0] phase_data;
+    longint offered;
+    int latency;
+    int cut_after;
+    point_from = 1 << 20;
+    status_each = 1'b0;
+    power_up();
+    read_id();
+    apply_point(0, 1'b0, 1'b1);
+    ready_mode = 4;
+    @(negedge clk);
+    rpt_ready = 1'b0;
+    pause_at = plan[4];
+    source_run = 1'b1;
+    apply_point(0, 1'b1, 1'b0);
+
+    // written during report 1
+    while (!rpt_valid) @(posedge clk);
+    offered = cycle;
+    apply_point(1, 1'b1, 1'b1);
+    cfg_check(4'h1, 32'h0004_0000, 32'h0004_0000);
+    take_words(4);
+
+    // written during report 1's curve reads
+    while (cycle < offered + report_period + 2000) @(posedge clk);
+    if (sent != plan[4]) $error("%0d beats sent before report 1's curve reads, expected %0d", sent, plan[4]);
+    point_lines(2, phase_addr, phase_data);
+    phase_write(phase_addr, phase_data, 1'b1, 1'b0, latency, cut_after);
+    $display("CQI_BACKOFF written in report 1's curve reads: %0d clk_cfg cycles", latency);
+    cfg_check(phase_addr, 32'hFFFF_FFFF, {24'h0, phase_data[7:0]});
+
+    // report 2 starts now, and the stream runs
+    pause_at = 1 << 30;
+    ready_mode = 0;
+    finish_run();
+  endtask
+
+  // CQI_BACKOFF written and read back with no traffic, then read while rst_n
+  // clears it: a read raised 0 to 23 clk cycles before rst_n falls returns
+  // the written value or 0, and both must be seen.
+  task automatic run_backoff_read();
+    logic [31:0] data;
+    logic [31:0] written;
+    int old_reads;
+    int reset_reads;
+    point_from = 1 << 20;
+    status_each = 1'b0;
+    power_up();
+    read_id();
+    cfg_check(4'h7, 32'hFFFF_FFFF, 32'h0);
+    for (int i = 0; i < plan[3]; i++) begin
+      cfg_write(4'h7, config_lines[i][31:0]);
+      cfg_check(4'h7, 32'hFFFF_FFFF, plan[4 + i]);
+    end
+
+    old_reads = 0;
+    reset_reads = 0;
+    for (int lead = 0; lead < 24; lead++) begin
+      written = plan[4 + lead % plan[3]];
+      cfg_write(4'h7, config_lines[lead % plan[3]][31:0]);
+      fork
+        cfg_access(1'b0, 4'h7, 32'h0, data);
+        begin
+          wait (cfg_req === 1'b1);
+          wait_cycles(lead);
+          @(negedge clk);
+          rst_n <= 1'b0;
+          wait_cycles(8);
+          @(negedge clk);
+          rst_n <= 1'b1;
+        end
+      join
+      if (data === written) old_reads++;
+      else if (data === 32'h0) reset_reads++;
+      else $error("CQI_BACKOFF read across rst_n gave %08h, expected %08h or 0", data, written);
+      cfg_check(4'h7, 32'hFFFF_FFFF, 32'h0);
+    end
+    $display("reads across rst_n: %0d returned the written back-off, %0d the reset value", old_reads, reset_reads);
+    if (old_reads == 0) $error("no read across rst_n returned the written back-off");
+    if (reset_reads == 0) $error("no read across rst_n returned the reset value");
+    read_id();
+    finish_run();
+  endtask
+
 endmodule
