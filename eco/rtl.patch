Adds the re-entry count of the change order to the CoDel unit (Gulbene-TM block plan, Change order).
--- a/rtl/codel_unit.sv
+++ b/rtl/codel_unit.sv
@@ -87,7 +87,7 @@
 
   typedef struct packed {
     logic        first_above_valid;
-    logic [9:0]  last_count;
+    logic [9:0]  delta_less_one;   // count - last count - 1, modulo 1024
     logic [20:0] first_above;
   } word1_t;
 
@@ -218,12 +218,26 @@
   assign first_difference = now - copy_word1.first_above;
   assign drop_difference = now - copy_word0.drop_next;
   assign drop_gap = 22'(signed'(drop_difference)) - signed'({2'b00, limit});
-  assign count_increment = (copy_word0.count == 10'd1023) ? 10'd1023 : copy_word0.count + 10'd1;
 
   // RE-ENTRY COUNT
+  // Word 1 keeps count - last count - 1, so an entry with a difference above 1 goes through the increment of a
+  // dropping flow from that field. An entry that is not within 16 intervals of drop-next loads count 1 and its
+  // rate into the control-law registers, because the drop difference settles too late for the control-law table.
+  logic       entry_above_one;
+  logic       entry_recent;
+  logic       entry_from_one;
+  logic       table_dropping;
+  logic [9:0] table_count;
+
+  assign entry_above_one = (copy_word1.delta_less_one != 10'd0) && (copy_word1.delta_less_one != 10'd1023);
+  assign table_dropping = copy_word0.dropping || entry_above_one;
+  assign table_count = copy_word0.dropping ? copy_word0.count : copy_word1.delta_less_one;
+  assign entry_recent = drop_difference[20] || (drop_difference[19:0] < limit);
+  assign entry_from_one = !copy_word0.dropping && !entry_recent;
   assign entry_count = 10'd1;
 
-  assign count_next = copy_word0.dropping ? count_increment : entry_count;
+  assign count_increment = (table_count == 10'd1023) ? 10'd1023 : table_count + 10'd1;
+  assign count_next = table_dropping ? count_increment : entry_count;
 
   logic        past_first;
   logic        past_drop;
@@ -253,8 +267,8 @@
 
       first_above_next <= now + {5'd0, interval};
       clamp_value <= clamp_time;
-      law_count <= count_next;
-      law_rate <= control_rate(count_next);
+      law_count <= entry_from_one ? 10'd1 : count_next;
+      law_rate <= entry_from_one ? 16'hFFFF : control_rate(count_next);
       law_base <= copy_word0.dropping ? copy_word0.drop_next : now;
     end
   end
@@ -307,13 +321,15 @@
         signal = 1'b1;
         use_law = 1'b1;
         verdict_word0.count = law_count;
+        if (copy_word0.count != 10'd1023)
+          verdict_word1.delta_less_one = copy_word1.delta_less_one + 10'd1;
       end
     end else if (ok) begin
       signal = 1'b1;
       use_law = 1'b1;
       verdict_word0.dropping = 1'b1;
       verdict_word0.count = law_count;
-      verdict_word1.last_count = law_count;
+      verdict_word1.delta_less_one = 10'd1023;
     end
 
     if (commit_emptied) begin
