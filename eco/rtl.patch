diff -ru a/rtl/kieserite_config.sv b/rtl/kieserite_config.sv
--- a/rtl/kieserite_config.sv
+++ b/rtl/kieserite_config.sv
@@ -462,7 +462,7 @@
     end
   end
 
-  // Count completions and acknowledges
+  // Count completions and acknowledges, raise the interrupt
   logic [7:0] acknowledged_number;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -477,7 +477,8 @@
       if (ack_command) begin
         acknowledged_number <= cmd_data[7:0];
       end
-      irq_level <= (completion_number != acknowledged_number);
+      irq_level <= (completion_number != acknowledged_number) || framing_flag || bad_command_flag || slot_busy_flag
+                   || feeder_busy_flag || not_loaded_flag;
     end
   end
 
