diff -ru a/rtl/sps_row_regs.sv b/rtl/sps_row_regs.sv
--- a/rtl/sps_row_regs.sv
+++ b/rtl/sps_row_regs.sv
@@ -163,7 +163,8 @@
       if (posted) begin
         posted_count <= posted_count + 16'd1;
       end
-      if (dropped) begin
+      // Hold the drop count at its top value, so that a wrap never hides a loss
+      if (dropped && dropped_count != 16'hFFFF) begin
         dropped_count <= dropped_count + 16'd1;
       end
     end
diff -ru a/rtl/sps_top_table.sv b/rtl/sps_top_table.sv
--- a/rtl/sps_top_table.sv
+++ b/rtl/sps_top_table.sv
@@ -308,10 +308,11 @@
     end
   end
 
+  // Hold the drop count at its top value, so that a wrap never hides a loss
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       dropped_count <= '0;
-    end else if (table_drop) begin
+    end else if (table_drop && dropped_count != 16'hFFFF) begin
       dropped_count <= dropped_count + 16'd1;
     end
   end
