diff -ruN a/rtl/top/musca_regs.sv b/rtl/top/musca_regs.sv
--- a/rtl/top/musca_regs.sv
+++ b/rtl/top/musca_regs.sv
@@ -28,6 +28,7 @@
   output logic [47:0]  noise,
   output logic [63:0]  mask,
   output logic [119:0] thresholds,
+  output logic [7:0]   backoff,
   output logic         curve_write,
   output logic [7:0]   curve_addr,
   output logic [63:0]  curve_data
@@ -40,6 +41,7 @@
   localparam logic [3:0] ADDR_NOISE_64QAM = 4'h4;
   localparam logic [3:0] ADDR_MASK_LO = 4'h5;
   localparam logic [3:0] ADDR_MASK_HI = 4'h6;
+  localparam logic [3:0] ADDR_CQI_BACKOFF = 4'h7;
   localparam logic [3:0] ADDR_CQI_THR0 = 4'h8;
   localparam logic [3:0] ADDR_CQI_THR1 = 4'h9;
   localparam logic [3:0] ADDR_CQI_THR2 = 4'hA;
@@ -156,6 +158,7 @@
       noise <= {3{16'h0100}};
       mask <= '1;
       thresholds <= 120'h686058_50484038_30282018_100800F8;
+      backoff <= '0;
       curve_addr <= '0;
       curve_low <= '0;
     end else if (write) begin
@@ -174,6 +177,9 @@
       if (access_select[ADDR_MASK_HI]) begin
         mask[63:32] <= access_data;
       end
+      if (access_select[ADDR_CQI_BACKOFF]) begin
+        backoff <= access_data[7:0];
+      end
       if (access_select[ADDR_CQI_THR0]) begin
         thresholds[31:0] <= access_data;
       end
@@ -200,13 +206,14 @@
 
   always_comb begin
     case (access_addr)
-      ADDR_ID: read_value = 32'h4D435100 | 32'(LANES);
+      ADDR_ID: read_value = 32'h4D435110 | 32'(LANES);
       ADDR_STATUS: read_value = {13'd0, report_busy, bank_full, sent_count, drop_count};
       ADDR_NOISE_QPSK: read_value = {16'd0, noise[15:0]};
       ADDR_NOISE_16QAM: read_value = {16'd0, noise[31:16]};
       ADDR_NOISE_64QAM: read_value = {16'd0, noise[47:32]};
       ADDR_MASK_LO: read_value = mask[31:0];
       ADDR_MASK_HI: read_value = mask[63:32];
+      ADDR_CQI_BACKOFF: read_value = {24'd0, backoff};
       ADDR_CQI_THR0: read_value = thresholds[31:0];
       ADDR_CQI_THR1: read_value = thresholds[63:32];
       ADDR_CQI_THR2: read_value = thresholds[95:64];
diff -ruN a/rtl/top/musca_selector.sv b/rtl/top/musca_selector.sv
--- a/rtl/top/musca_selector.sv
+++ b/rtl/top/musca_selector.sv
@@ -24,6 +24,7 @@
 
   input  logic [63:0]  report_mask,
   input  logic [119:0] report_thresholds,
+  input  logic [7:0]   report_backoff,
 
   input  logic         formatter_empty,
   output logic         cqi_valid,
@@ -63,6 +64,7 @@
   logic        candidate_valid;
   logic        entry_valid;
   logic        sinr_valid;
+  logic        lowered_valid;
   logic        above_valid;
   logic        digest_busy;
   logic        busy;
@@ -72,7 +74,7 @@
   // The clock runs one cycle past the last busy cycle, so the gate's enable
   // is a register or pass_done, which wakes the selector from idle.
   assign busy = (state != IDLE) | pass_done | scan_data | reread_data | scan_word | reread_word
-              | pick_valid | candidate_valid | entry_valid | sinr_valid | above_valid
+              | pick_valid | candidate_valid | entry_valid | sinr_valid | lowered_valid | above_valid
               | digest_busy | report_load;
 
   always_ff @(posedge clk) begin
@@ -188,7 +190,7 @@
           end
         end
         default: begin
-          if (!entry_valid && !sinr_valid && !above_valid) begin
+          if (!entry_valid && !sinr_valid && !lowered_valid && !above_valid) begin
             state <= IDLE;
           end
         end
@@ -196,7 +198,7 @@
     end
   end
 
-  assign report_end = ((state == DRAIN) & ~entry_valid & ~sinr_valid & ~above_valid)
+  assign report_end = ((state == DRAIN) & ~entry_valid & ~sinr_valid & ~lowered_valid & ~above_valid)
                     | ((state == FINISH) & formatter_empty & ~reread_data & ~reread_word & ~best_valid);
 
   always_ff @(posedge select_clk) begin
@@ -211,6 +213,7 @@
   // begins. The first copy stays put until the next report's first pass word.
   logic [63:0]  mask;
   logic [119:0] thresholds;
+  logic [7:0]   backoff;
   logic         shadow_clk;
 
   always_ff @(posedge clk) begin
@@ -231,6 +234,7 @@
   always_ff @(posedge shadow_clk) begin
     mask <= report_mask;
     thresholds <= report_thresholds;
+    backoff <= report_backoff;
   end
 
   // read data, registered before use
@@ -462,6 +466,22 @@
     end
   end
 
+  // SINR less the back-off, held to the signed 8-bit range. The subtractor and the compares do
+  // not fit one cycle once placed, so the result is registered between them.
+  logic signed [8:0] lowered;
+  logic signed [7:0] backed_off;
+
+  assign lowered = 9'(sinr) - 9'(signed'(backoff));
+
+  always_ff @(posedge select_clk) begin
+    if (!rst_n) begin
+      lowered_valid <= 1'b0;
+    end else begin
+      lowered_valid <= sinr_valid;
+    end
+    backed_off <= (lowered > 9'sd127) ? 8'sd127 : (lowered < -9'sd128) ? -8'sd128 : lowered[7:0];
+  end
+
   // thresholds met, then counted a cycle later
   logic [14:0] above;
 
@@ -469,10 +489,10 @@
     if (!rst_n) begin
       above_valid <= 1'b0;
     end else begin
-      above_valid <= sinr_valid;
+      above_valid <= lowered_valid;
     end
     for (int step = 0; step < 15; step++) begin
-      above[step] <= sinr >= $signed(thresholds[8*step +: 8]);
+      above[step] <= backed_off >= $signed(thresholds[8*step +: 8]);
     end
   end
 
diff -ruN a/rtl/top/musca_sequencer.sv b/rtl/top/musca_sequencer.sv
--- a/rtl/top/musca_sequencer.sv
+++ b/rtl/top/musca_sequencer.sv
@@ -31,8 +31,10 @@
   input  logic [47:0]         noise,
   input  logic [63:0]         mask,
   input  logic [119:0]        thresholds,
+  input  logic [7:0]          backoff,
   output logic [63:0]         report_mask,
   output logic [119:0]        report_thresholds,
+  output logic [7:0]          report_backoff,
 
   output logic [LINK_W-1:0]   link_head
 );
@@ -151,6 +153,7 @@
     report_noise <= noise;
     report_mask <= mask;
     report_thresholds <= thresholds;
+    report_backoff <= backoff;
   end
 
   logic [287:0] pass_word;
diff -ruN a/rtl/top/musca_top.sv b/rtl/top/musca_top.sv
--- a/rtl/top/musca_top.sv
+++ b/rtl/top/musca_top.sv
@@ -131,6 +131,8 @@
   logic [119:0]      thresholds;
   logic [63:0]       report_mask;
   logic [119:0]      report_thresholds;
+  logic [7:0]        backoff;
+  logic [7:0]        report_backoff;
   logic [LINK_W-1:0] link_head;
 
   musca_sequencer u_sequencer (
@@ -154,8 +156,10 @@
     .noise(noise),
     .mask(mask),
     .thresholds(thresholds),
+    .backoff(backoff),
     .report_mask(report_mask),
     .report_thresholds(report_thresholds),
+    .report_backoff(report_backoff),
     .link_head(link_head)
   );
 
@@ -257,6 +261,7 @@
     .curve_data(curve_read_data),
     .report_mask(report_mask),
     .report_thresholds(report_thresholds),
+    .report_backoff(report_backoff),
     .formatter_empty(formatter_empty),
     .cqi_valid(cqi_valid),
     .cqi(cqi),
@@ -322,6 +327,7 @@
     .noise(noise),
     .mask(mask),
     .thresholds(thresholds),
+    .backoff(backoff),
     .curve_write(curve_write),
     .curve_addr(curve_write_addr),
     .curve_data(curve_write_data)
