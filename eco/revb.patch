--- a/rtl/combiner_merge.v
+++ b/rtl/combiner_merge.v
@@ -18,7 +18,9 @@
     output reg          merge_final,
     output reg  [119:0] merge_sum,
     output reg  [12:0]  merge_scale,
-    output reg          merge_special
+    output reg          merge_special,
+    output reg          merge_guard,
+    output reg          status_overflow
 );
 
     reg  [12:0]  scale;
@@ -36,6 +38,9 @@
     reg  [12:0]  stored_scale;
     reg          stored_special;
     reg          stored_zero;
+    reg          stored_guard_real;
+    reg          stored_guard_imag;
+    reg          real_guard;
     reg          shift_stored;
     reg          add_stored;
     reg          add_incoming;
@@ -43,16 +48,16 @@
     reg  [119:0] shifted;
     reg  [119:0] addend;
     reg  [119:0] real_sum;
+    wire [119:0] sum_next;
+    wire         sum_overflow;
+    wire         stored_guard;
     wire         read_now;
     wire         write_now;
     wire         access;
     wire [255:0] write_word;
     wire [255:0] bank0_word;
     wire [255:0] bank1_word;
-    // Revision A writes the guard bits as zero and never reads them
-    /* verilator lint_off UNUSEDSIGNAL */
     wire [255:0] read_word;
-    /* verilator lint_on UNUSEDSIGNAL */
     wire [13:0]  scale_rise;
     wire [13:0]  scale_fall;
     wire         stored_smaller;
@@ -111,8 +116,7 @@
     assign write_now = write_back & ~last_pass;
     assign access = read_now | write_now;
 
-    // Leave the guard bits at zero
-    assign write_word = {merge_special, 2'b00, merge_scale, merge_sum, real_sum};
+    assign write_word = {merge_special, merge_guard, real_guard, merge_scale, merge_sum, real_sum};
 
     sram_64x256 u_bank0 (
         .clk        (clk),
@@ -148,6 +152,8 @@
         stored_scale <= read_word[252:240];
         stored_special <= read_word[255];
         stored_zero <= ~|read_word[239:0];
+        stored_guard_real <= read_word[253];
+        stored_guard_imag <= read_word[254];
     end
 
     // Compare the scales
@@ -197,6 +203,12 @@
     end
 
     // Add modulo 2^120
+    assign sum_next = shifted + addend;
+
+    // Flag a part that leaves the range now or did in an earlier pass
+    assign sum_overflow = (shifted[119] ~^ addend[119]) & (sum_next[119] ^ shifted[119]);
+    assign stored_guard = ~first_pass & (add_imag ? stored_guard_imag : stored_guard_real);
+
     clock_gate u_sum_gate (
         .clk         (clk),
         .enable      (shift_imag | add_imag),
@@ -204,8 +216,10 @@
         .gated_clk   (sum_clock)
     );
 
-    always @(posedge sum_clock)
-        merge_sum <= shifted + addend;
+    always @(posedge sum_clock) begin
+        merge_sum <= sum_next;
+        merge_guard <= sum_overflow | stored_guard;
+    end
 
     // Hold the real sum for the write-back
     clock_gate u_hold_gate (
@@ -215,7 +229,22 @@
         .gated_clk   (hold_clock)
     );
 
-    always @(posedge hold_clock)
+    always @(posedge hold_clock) begin
         real_sum <= merge_sum;
+        real_guard <= merge_guard;
+    end
+
+    // Hold the overflow status until the next job's first pass. No pass of a
+    // job merges before every element of its first pass has been issued, so
+    // the clear never meets an overflow of the same job. An element with a
+    // special vector has no defined sum and reports nothing.
+    always @(posedge clk) begin
+        if (!rst_n)
+            status_overflow <= 1'b0;
+        else if ((add_imag | write_back) & merge_guard & ~merge_special)
+            status_overflow <= 1'b1;
+        else if (descriptor_valid & descriptor_first_pass)
+            status_overflow <= 1'b0;
+    end
 
 endmodule
--- a/rtl/zgemm_combiner.v
+++ b/rtl/zgemm_combiner.v
@@ -35,7 +35,8 @@
     input  wire         elem_last_pass,
     output wire         out_valid,
     output wire [127:0] out_data,
-    input  wire         out_credit
+    input  wire         out_credit,
+    output wire         status_overflow
 );
 
     reg          core_reset_n;
@@ -72,6 +73,7 @@
     wire [119:0] merge_sum;
     wire [12:0]  merge_scale;
     wire         merge_special;
+    wire         merge_guard;
     wire [63:0]  part_result;
 
     // Tie off until scan stitching
@@ -168,10 +170,13 @@
         .merge_final           (merge_final),
         .merge_sum             (merge_sum),
         .merge_scale           (merge_scale),
-        .merge_special         (merge_special)
+        .merge_special         (merge_special),
+        .merge_guard           (merge_guard),
+        .status_overflow       (status_overflow)
     );
 
-    // Round the parts in turn, real first
+    // Round the parts in turn, real first. A part whose sum left the range
+    // rounds as a special value.
     always @(posedge clk_core) begin
         if (!core_reset_n) begin
             magnitude_real <= 1'b0;
@@ -191,7 +196,7 @@
         .magnitude_valid (magnitude_real | fraction_real),
         .sum             (merge_sum),
         .scale           (merge_scale),
-        .special         (merge_special),
+        .special         (merge_special | merge_guard),
         .result          (part_result)
     );
 
--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -18,11 +18,12 @@
     output reg         core_reset_seen,
     input  wire        start_ack,
     input  wire        busy,
-    input  wire        refused
+    input  wire        refused,
+    input  wire        overflow
 );
 
-    // Every flop here belongs to clk_cfg. start_ack, busy and refused come
-    // from clk_core flops.
+    // Every flop here belongs to clk_cfg. start_ack, busy, refused and
+    // overflow come from clk_core flops.
 
     wire        core_out_of_reset;
     wire        core_in_reset;
@@ -30,6 +31,7 @@
     wire        start_ack_seen;
     wire        busy_seen;
     wire        refused_seen;
+    wire        overflow_seen;
     wire        access;
     wire        job_selected;
     wire        start_selected;
@@ -92,6 +94,12 @@
         .data_out (refused_seen)
     );
 
+    synchronizer u_overflow_sync (
+        .clk      (clk_cfg),
+        .data_in  (overflow),
+        .data_out (overflow_seen)
+    );
+
     // Register the reset flag that the core waits for
     always @(posedge clk_cfg) begin
         core_reset_seen <= core_in_reset;
@@ -185,11 +193,11 @@
     // core_in_reset at 0 shows that start as the core took it
     assign in_reset_read = core_reset_cfg | retake;
 
-    // Read back; bit 3 of STATUS is reserved for the overflow flag
+    // Read back
     always @(*) begin
         case (cfg_addr)
             8'h00: read_value = {7'd0, job};
-            8'h02: read_value = {28'd0, 1'b0, refused_seen, in_reset_read, busy_seen};
+            8'h02: read_value = {28'd0, overflow_seen, refused_seen, in_reset_read, busy_seen};
             default: read_value = 32'd0;
         endcase
     end
--- a/rtl/zgemm_tile.v
+++ b/rtl/zgemm_tile.v
@@ -106,6 +106,7 @@
     wire         out_valid;
     wire [127:0] out_data;
     wire         out_credit;
+    wire         status_overflow;
 
     // Synchronize the resets
     reset_sync u_reset_core (
@@ -141,7 +142,8 @@
         .core_reset_seen (core_reset_seen),
         .start_ack       (start_ack),
         .busy            (busy),
-        .refused         (refused)
+        .refused         (refused),
+        .overflow        (status_overflow)
     );
 
     issue u_issue (
@@ -407,7 +409,8 @@
         .elem_last_pass  (elem_last_pass),
         .out_valid       (out_valid),
         .out_data        (out_data),
-        .out_credit      (out_credit)
+        .out_credit      (out_credit),
+        .status_overflow (status_overflow)
     );
 
     result_port u_result_port (
