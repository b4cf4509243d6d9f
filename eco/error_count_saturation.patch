diff --git a/rtl/psr_core_regs.sv b/rtl/psr_core_regs.sv
index 42f8990..52b3c66 100644
--- a/rtl/psr_core_regs.sv
+++ b/rtl/psr_core_regs.sv
@@ -170,6 +170,8 @@ module psr_core_regs (
   end
 
   // COUNTERS
+  // MESSAGE_COUNT and EDIT_COUNT wrap, since software takes rates from their differences. ERROR_COUNT
+  // is read as a level, so it stops at all ones rather than wrap to a small count.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       message_count <= 32'd0;
@@ -177,7 +179,7 @@ module psr_core_regs (
       edit_count <= 32'd0;
     end else if (message_sent) begin
       message_count <= message_count + 32'd1;
-      error_count <= error_count + {31'd0, message_error};
+      error_count <= error_count + {31'd0, message_error && error_count != 32'hFFFF_FFFF};
       edit_count <= edit_count + {27'd0, message_edits};
     end
   end
