diff -ru a/rtl/kieserite.sv b/rtl/kieserite.sv
--- a/rtl/kieserite.sv
+++ b/rtl/kieserite.sv
@@ -345,6 +345,7 @@
   logic [2:0]                  conflict_requester;
   logic                        clash;
   logic [2:0]                  clash_tile;
+  logic [7:0]                  drop_count;
   logic [15:0]                 feeder_wait_count;
   logic                        egress_data_valid;
   logic [31:0]                 egress_data_word;
@@ -371,6 +372,7 @@
     .conflict_requester (conflict_requester),
     .clash              (clash),
     .clash_tile         (clash_tile),
+    .drop_count         (drop_count),
     .feeder_wait_count  (feeder_wait_count)
   );
 
@@ -457,6 +459,7 @@
     .not_loaded_flag    (not_loaded_flag),
     .clash              (clash),
     .clash_tile         (clash_tile),
+    .drop_count         (drop_count),
     .feeder_wait_count  (feeder_wait_count),
     .discard_count      (discard_count),
     .pkt_valid          (status_valid),
diff -ru a/rtl/kieserite_memory.sv b/rtl/kieserite_memory.sv
--- a/rtl/kieserite_memory.sv
+++ b/rtl/kieserite_memory.sv
@@ -24,6 +24,7 @@
   output wire [2:0]              conflict_requester,
   output wire                    clash,
   output wire [2:0]              clash_tile,
+  output wire [7:0]              drop_count,
   output wire [15:0]             feeder_wait_count
 );
 
@@ -318,6 +319,51 @@
   assign clash = clash_q;
   assign clash_tile = clash_tile_q;
 
+  // Count the dropped tile requests, saturating
+  // The drops of a cycle are registered and added in the next cycle, which keeps the count off the
+  // grant path. The clear is delayed with them. A clash bit stands for a load that its load-store
+  // unit dropped, so a store that carries one and also loses its bank counts twice.
+  logic [TILES-1:0] dropped_q;
+  logic [TILES-1:0] clashed_q;
+  logic             clear_q;
+  logic [7:0]       drop_count_q;
+  logic [7:0]       drop_base;
+  logic [3:0]       drop_number;
+  logic [8:0]       drop_sum;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped_q <= '0;
+      clashed_q <= '0;
+      clear_q <= 1'b0;
+    end else begin
+      dropped_q <= dropped;
+      clashed_q <= clashed;
+      clear_q <= clear;
+    end
+  end
+
+  always_comb begin
+    drop_number = '0;
+    for (int k = 0; k < TILES; k++) begin
+      drop_number = drop_number + 4'(dropped_q[k]) + 4'(clashed_q[k]);
+    end
+    drop_base = clear_q ? 8'd0 : drop_count_q;
+    drop_sum = {1'b0, drop_base} + 9'(drop_number);
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_count_q <= '0;
+    end else if (drop_sum[8]) begin
+      drop_count_q <= 8'hFF;
+    end else begin
+      drop_count_q <= drop_sum[7:0];
+    end
+  end
+
+  assign drop_count = drop_count_q;
+
   // Count feeder wait cycles, saturating
   logic [15:0] wait_count_q;
   logic [15:0] wait_base;
diff -ru a/rtl/kieserite_status.sv b/rtl/kieserite_status.sv
--- a/rtl/kieserite_status.sv
+++ b/rtl/kieserite_status.sv
@@ -22,6 +22,7 @@
   input  wire         not_loaded_flag,
   input  wire         clash,
   input  wire  [2:0]  clash_tile,
+  input  wire  [7:0]  drop_count,
   input  wire  [15:0] feeder_wait_count,
   input  wire  [15:0] discard_count,
   output wire         pkt_valid,
@@ -77,7 +78,7 @@
   always_comb begin
     case (word_index)
       2'd0: pkt_data = {4'hA, 3'b0, slot, number, 7'b0, answer, 8'b0};
-      2'd1: pkt_data = {13'b0, clash_tile, 2'b0, clash, not_loaded_flag, feeder_busy_flag, slot_busy_flag,
+      2'd1: pkt_data = {drop_count, 5'b0, clash_tile, 2'b0, clash, not_loaded_flag, feeder_busy_flag, slot_busy_flag,
                         bad_command_flag, framing_flag, 1'b0, conflict_requester, conflict_bank, conflict};
       default: pkt_data = {discard_count, feeder_wait_count};
     endcase
