Sets the testbench to the third revision, so that the reference model and the register cases expect the INTERVAL clamp (Gulbene-TM block plan, Change order).
--- a/tb/gulbene_tm_tb.sv
+++ b/tb/gulbene_tm_tb.sv
@@ -3,7 +3,7 @@
 module gulbene_tm_tb;
   import gulbene_tm_model_pkg::*;
 
-  localparam int REVISION = 2;         // 2 checks the re-entry count of the change order
+  localparam int REVISION = 3;         // 2 checks the re-entry count of the change order, 3 also the INTERVAL clamp
 
   // CLOCKS
   real  core_period_ns;
