--- a/rtl/dfe_combine.v
+++ b/rtl/dfe_combine.v
@@ -31,7 +31,8 @@
     output [77:0]                 error_feedback,
     output reg                    out_valid,
     output reg [19:0]             out_sym,
-    output reg [2:0]              out_dec
+    output reg [2:0]              out_dec,
+    output                        clip_event           // slicer step whose output saturates in I or Q
 );
 
     // Symbol point {Q, I} at unity 256.
@@ -311,6 +312,8 @@
     wire [2:0] reference     = sum_is_preamble ? sum_symbol : decision;
     wire       step          = sum_valid & ~halted;
 
+    assign clip_event = step & ~(x_fits & q_fits);
+
     reg [9:0] error_y_i;
     reg [9:0] error_y_q;
     reg [2:0] error_reference;
--- a/rtl/dfe_regs.v
+++ b/rtl/dfe_regs.v
@@ -25,6 +25,7 @@
     input             busy,
     input             overflow_event,
     input             smp_reset_event,
+    input             clip_event,
     input             burst_done,
     input             empty_slot
 );
@@ -129,12 +130,14 @@
 reg overflow_sticky;
 reg core_reset_sticky;
 reg smp_reset_sticky;
+reg clipped_sticky;
 
 always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
         overflow_sticky <= 1'b0;
         core_reset_sticky <= 1'b1;
         smp_reset_sticky <= 1'b0;
+        clipped_sticky <= 1'b0;
     end else begin
         if (overflow_event) begin
             overflow_sticky <= 1'b1;
@@ -149,10 +152,20 @@
         end else if (write_status & reg_wdata[3]) begin
             smp_reset_sticky <= 1'b0;
         end
+        // A sample-domain reset clears CLIPPED, although every other register
+        // keeps its value through it. The block is already halted when the
+        // event arrives, so no clip event can meet the clear.
+        if (smp_reset_event) begin
+            clipped_sticky <= 1'b0;
+        end else if (clip_event) begin
+            clipped_sticky <= 1'b1;
+        end else if (write_status & reg_wdata[6]) begin
+            clipped_sticky <= 1'b0;
+        end
     end
 end
 
-wire [15:0] status = {10'd0, busy, init_busy, smp_reset_sticky, core_reset_sticky, overflow_sticky, halted};
+wire [15:0] status = {9'd0, clipped_sticky, busy, init_busy, smp_reset_sticky, core_reset_sticky, overflow_sticky, halted};
 
 // COUNTERS
 reg [15:0] burst_count;
--- a/rtl/kowari_dfe.v
+++ b/rtl/kowari_dfe.v
@@ -193,6 +193,7 @@
     wire        busy;
     wire        overflow_event;
     wire        smp_reset_event;
+    wire        clip_event;
     wire        burst_done;
     wire        empty_slot;
 
@@ -222,6 +223,7 @@
         .busy            (busy),
         .overflow_event  (overflow_event),
         .smp_reset_event (smp_reset_event),
+        .clip_event      (clip_event),
         .burst_done      (burst_done),
         .empty_slot      (empty_slot)
     );
@@ -454,7 +456,8 @@
         .error_feedback      (error_feedback),
         .out_valid           (out_valid),
         .out_sym             (out_sym),
-        .out_dec             (out_dec)
+        .out_dec             (out_dec),
+        .clip_event          (clip_event)
     );
 
     // HANDSHAKE OUTPUTS
