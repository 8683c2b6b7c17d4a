diff -ru a/rtl/kieserite.sv b/rtl/kieserite.sv
--- a/rtl/kieserite.sv
+++ b/rtl/kieserite.sv
@@ -21,7 +21,8 @@
   input  wire        scan_en,
   input  wire        test_mode,
   input  wire [6:0]  scan_in,
-  output wire [6:0]  scan_out
+  output wire [6:0]  scan_out,
+  input  wire        irq_level_next
 );
 
   localparam int TILES = 6;
@@ -263,6 +264,7 @@
     .completion        (completion),
     .completion_number (completion_number),
     .irq_level         (irq_level),
+    .irq_level_next    (irq_level_next),
     .mem_clear         (mem_clear),
     .framing_flag      (framing_flag),
     .bad_command_flag  (bad_command_flag),
diff -ru a/rtl/kieserite_config.sv b/rtl/kieserite_config.sv
--- a/rtl/kieserite_config.sv
+++ b/rtl/kieserite_config.sv
@@ -47,6 +47,7 @@
   input  wire         completion,
   output logic [7:0]  completion_number,
   output logic        irq_level,
+  input  wire         irq_level_next,
   output logic        mem_clear,
   output logic        framing_flag,
   output logic        bad_command_flag,
@@ -477,7 +478,7 @@
       if (ack_command) begin
         acknowledged_number <= cmd_data[7:0];
       end
-      irq_level <= (completion_number != acknowledged_number);
+      irq_level <= irq_level_next;
     end
   end
 
