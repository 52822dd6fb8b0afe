Clamps a write of 65535 to the INTERVAL register to 65534 for the third revision (Gulbene-TM block plan, Change order).
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -174,9 +174,13 @@
     .gated_clk   (interval_clk)
   );
 
+  // A write of 65535 stores 65534, the largest interval that the CoDel times
+  // cover, and reads back as stored.
   always_ff @(posedge interval_clk or negedge rst_n) begin
     if (!rst_n) begin
       interval <= 16'd61035;
+    end else if (access_wdata[15:0] == 16'hFFFF) begin
+      interval <= 16'hFFFE;
     end else begin
       interval <= access_wdata[15:0];
     end
