diff -ru a/tb/kieserite_tb.sv b/tb/kieserite_tb.sv
--- a/tb/kieserite_tb.sv
+++ b/tb/kieserite_tb.sv
@@ -345,16 +345,16 @@
     array_model model;
 
     function logic [31:0] expected_flags();
-      return {13'h0, 3'(model.clash_tile), 2'b00, model.clash, expected_not_loaded, expected_feeder_busy,
-              expected_slot_busy, expected_bad_command, expected_framing, 1'b0, 3'(model.conflict_requester),
-              3'(model.conflict_bank), model.conflict};
+      return {8'(model.drop_count), 5'h00, 3'(model.clash_tile), 2'b00, model.clash, expected_not_loaded,
+              expected_feeder_busy, expected_slot_busy, expected_bad_command, expected_framing, 1'b0,
+              3'(model.conflict_requester), 3'(model.conflict_bank), model.conflict};
     endfunction
 
     function string describe_flags(logic [31:0] w);
       return {$sformatf("conflict %0d bank %0d requester %0d framing %0d bad-command %0d ", w[0], w[3:1], w[6:4], w[8],
                         w[9]),
-              $sformatf("slot-busy %0d feeder-busy %0d not-loaded %0d clash %0d clash tile %0d other %0h", w[10],
-                        w[11], w[12], w[13], w[18:16], {w[31:19], w[15:14], w[7]})};
+              $sformatf("slot-busy %0d feeder-busy %0d not-loaded %0d clash %0d clash tile %0d drops %0d other %0h",
+                        w[10], w[11], w[12], w[13], w[18:16], w[31:24], {w[23:19], w[15:14], w[7]})};
     endfunction
 
     function void check_status(rx_packet p, bit reply, int slot, string what);
@@ -2831,6 +2831,218 @@
       end
     endtask
 
+    // Run drops
+
+    // Pattern through three given halfwords
+    function pattern_t path_pattern(int first, int second, int third);
+      return make_pattern(first, second - first, 1, third - second, 1);
+    endfunction
+
+    function logic [15:0] drop_marker(int c, int cycle);
+      return 16'hd000 + 16'h0100 * 16'(cycle) + 16'(c);
+    endfunction
+
+    // Store a marker from tile c, with a false predicate when enable is clear
+    function void marked_store(kernel k, int c, int cycle, bit enable = 1'b1);
+      k.entry[pe(0, c)][cycle].imm = drop_marker(c, cycle);
+      k.entry[pe(0, c)][cycle] = stored(k.entry[pe(0, c)][cycle], SRC_IMM, PRED_ONE, !enable);
+    endfunction
+
+    // Crossbar cycle 1 drops the loads of tiles 1 to 5 on bank 3. Tiles 2, 3 and 5 then clash in one cycle. In
+    // crossbar cycle 10 all six tiles clash and the stores of tiles 1 to 5 lose bank 5, which adds 11. In crossbar
+    // cycle 13 the load of tile 1 beats the stores of tiles 2 and 4 on bank 2, and tile 3 clashes behind a store
+    // with a false predicate. That makes 12 crossbar drops and 10 clashes.
+    function kernel drop_mix_kernel();
+      kernel k;
+      int first_clash [3];
+      first_clash = '{2, 3, 5};
+      k = fresh_kernel(16, 16);
+      for (int c = 0; c < 6; c++) begin
+        k.entry[pe(0, c)][0].ld_en = 1'b1;
+        marked_store(k, c, 8);
+        k.entry[pe(0, c)][9].ld_en = 1'b1;
+        k.set_load_pattern(c, make_pattern(half_address(3, 40 + c, 0), 16, 3));
+        k.set_store_pattern(c, make_pattern(half_address(5, 50 + c, 0), 0, 0));
+      end
+      foreach (first_clash[i]) begin
+        marked_store(k, first_clash[i], 2);
+        k.entry[pe(0, first_clash[i])][3].ld_en = 1'b1;
+      end
+      marked_store(k, 2, 11);
+      marked_store(k, 3, 11, 1'b0);
+      marked_store(k, 4, 11);
+      k.entry[pe(0, 1)][12].ld_en = 1'b1;
+      k.entry[pe(0, 3)][12].ld_en = 1'b1;
+      k.set_load_pattern(1, path_pattern(half_address(3, 41, 0), half_address(3, 42, 0), half_address(2, 58, 0)));
+      k.set_store_pattern(2, path_pattern(half_address(2, 48, 0), half_address(5, 52, 0), half_address(2, 57, 0)));
+      k.set_store_pattern(3, path_pattern(half_address(3, 48, 0), half_address(5, 53, 0), half_address(3, 49, 0)));
+      k.set_store_pattern(4, make_pattern(half_address(5, 54, 0), half_address(2, 56, 0) - half_address(5, 54, 0), 1));
+      k.set_store_pattern(5, make_pattern(half_address(5, 48, 0), half_address(5, 55, 0) - half_address(5, 48, 0), 1));
+      return k;
+    endfunction
+
+    // All six tiles load bank 0 in every cycle, so five loads are dropped per cycle
+    function kernel drop_flood_kernel(int run_length);
+      kernel k;
+      k = fresh_kernel(1, run_length);
+      for (int c = 0; c < 6; c++) begin
+        k.entry[pe(0, c)][0].ld_en = 1'b1;
+        k.set_load_pattern(c, make_pattern(half_address(0, 40 + c, 0), 16, 15));
+      end
+      return k;
+    endfunction
+
+    // In crossbar cycle 1 tile 4 loses bank 1 to tile 1 and tile 2 loses bank 6 to tile 0, so tile 2 and bank 6
+    // are recorded although bank 1 is lower. Tile 5 then loses bank 0 to tile 3 and tile 4 clashes alone.
+    function kernel drop_pair_kernel();
+      kernel k;
+      k = fresh_kernel(16, 16);
+      for (int c = 0; c < 5; c++)
+        if (c != 3) k.entry[pe(0, c)][0].ld_en = 1'b1;
+      k.entry[pe(0, 3)][5].ld_en = 1'b1;
+      k.entry[pe(0, 5)][5].ld_en = 1'b1;
+      marked_store(k, 4, 7);
+      k.entry[pe(0, 4)][8].ld_en = 1'b1;
+      k.set_load_pattern(0, make_pattern(half_address(6, 44, 0), 0, 0));
+      k.set_load_pattern(1, make_pattern(half_address(1, 44, 0), 0, 0));
+      k.set_load_pattern(2, make_pattern(half_address(6, 45, 0), 0, 0));
+      k.set_load_pattern(3, make_pattern(half_address(0, 46, 0), 0, 0));
+      k.set_load_pattern(4, make_pattern(half_address(1, 45, 0), 16, 1));
+      k.set_load_pattern(5, make_pattern(half_address(0, 47, 0), 0, 0));
+      k.set_store_pattern(4, make_pattern(half_address(4, 50, 0), 0, 0));
+      return k;
+    endfunction
+
+    // Tile 1 loses bank 0 to tile 0 in kernel cycle 0, the only drop
+    function kernel drop_single_kernel();
+      kernel k;
+      k = fresh_kernel(1, 1);
+      for (int c = 0; c < 2; c++) begin
+        k.entry[pe(0, c)][0].ld_en = 1'b1;
+        k.set_load_pattern(c, make_pattern(half_address(0, 44 + c, 0), 0, 0));
+      end
+      return k;
+    endfunction
+
+    // Six stores on bank 5 in cycle 0 and six loads behind them add 11 in one crossbar cycle and nothing more
+    function kernel drop_eleven_kernel();
+      kernel k;
+      k = fresh_kernel(2, 2);
+      for (int c = 0; c < 6; c++) begin
+        marked_store(k, c, 0);
+        k.entry[pe(0, c)][1].ld_en = 1'b1;
+        k.set_load_pattern(c, make_pattern(half_address(3, 44 + c, 0), 0, 0));
+        k.set_store_pattern(c, make_pattern(half_address(5, 50 + c, 0), 0, 0));
+      end
+      return k;
+    endfunction
+
+    // Run one kernel at a time, so that the planned crossbar drops add to those the model already holds
+    task run_drop_kernel(input int slot, input string what, input int crossbar, input int clashes, input int count);
+      upload(slot);
+      start_kernel(slot, model.dropped + crossbar);
+      finish_kernel(what);
+      check(model.kernel_dropped == crossbar && model.kernel_clashes == clashes && model.drop_count == count,
+            {$sformatf("bench: %s, the model gives %0d crossbar drops, %0d clashes and a count of %0d, ", what,
+                       model.kernel_dropped, model.kernel_clashes, model.drop_count),
+             $sformatf("worked by hand %0d, %0d and %0d", crossbar, clashes, count)});
+    endtask
+
+    function void expect_drop_fields(int bank, int requester, int tile, string what);
+      check(model.conflict && model.conflict_bank == bank && model.conflict_requester == requester && model.clash &&
+                model.clash_tile == tile,
+            $sformatf("bench: %s, the model records bank %0d requester %0d clash tile %0d, worked by hand %0d %0d %0d",
+                      what, model.conflict_bank, model.conflict_requester, model.clash_tile, bank, requester, tile));
+    endfunction
+
+    task run_drops();
+      rx_packet p;
+
+      // Count the drops of one kernel, then again in a second run without CLEAR
+      fill(320, 176, 1);
+      slot_kernel[0] = drop_mix_kernel();
+      run_drop_kernel(0, "crossbar drops and clashes", 12, 10, 22);
+      expect_drop_fields(3, 1, 2, "crossbar drops and clashes");
+      read_back(320, 176, "crossbar drops and clashes");
+      status_request("after the crossbar drops and clashes");
+      run_drop_kernel(0, "crossbar drops and clashes again", 12, 10, 44);
+      status_request("after the second run of the drops");
+
+      // Bring the count to 244, then past 255 in the cycle that adds 11
+      slot_kernel[1] = drop_flood_kernel(40);
+      run_drop_kernel(1, "bank 0 flooded for 40 cycles", 200, 0, 244);
+      status_request("with 244 drops counted");
+      run_drop_kernel(0, "crossbar drops and clashes into saturation", 12, 10, 255);
+      status_request("with the count saturated");
+
+      // Keep 255 through 300 more drops
+      slot_kernel[1] = drop_flood_kernel(60);
+      run_drop_kernel(1, "bank 0 flooded for 60 cycles", 300, 0, 255);
+      status_request("after 300 drops at saturation");
+      expect_drop_fields(3, 1, 2, "after saturation");
+
+      // Add a single drop at 255, a sum of exactly 256
+      slot_kernel[0] = drop_single_kernel();
+      run_drop_kernel(0, "one drop at 255", 1, 0, 255);
+      status_request("after one drop at 255");
+
+      // Clear, count 245, then add 11 in one cycle for a sum of exactly 256
+      clear_errors();
+      slot_kernel[1] = drop_flood_kernel(49);
+      run_drop_kernel(1, "bank 0 flooded for 49 cycles", 245, 0, 245);
+      slot_kernel[0] = drop_eleven_kernel();
+      run_drop_kernel(0, "eleven drops at 245", 5, 6, 255);
+      expect_drop_fields(0, 1, 0, "eleven drops at 245");
+      status_request("after eleven drops at 245");
+
+      // Clear the count, then count two drops in the first cycle with a drop
+      clear_errors();
+      status_request("after CLEAR of the saturated count");
+      fill(320, 176, 2);
+      slot_kernel[0] = drop_pair_kernel();
+      run_drop_kernel(0, "two drops in the first cycle after CLEAR", 3, 1, 4);
+      expect_drop_fields(6, 2, 4, "two drops in the first cycle after CLEAR");
+      read_back(320, 176, "two drops in the first cycle after CLEAR");
+      status_request("after the drops that followed CLEAR");
+
+      // Check that a fabric reset keeps the count and the fields
+      progress("fabric reset with drops counted");
+      fabric_reset_pulse(40.0);
+      ready_after_release(release_edge, "fabric reset with drops counted");
+      status_request("after a fabric reset with drops counted");
+
+      // Reset the core while bank 0 is flooded, with a STATUS_REQ waiting for the release
+      slot_kernel[1] = drop_flood_kernel(3000);
+      upload(1);
+      start_kernel(1);
+      #10us;
+
+      // Expect 255, because the kernel has run for more than 51 of its 3000 cycles by now
+      model.drop_count = 255;
+      status_request("while bank 0 is flooded");
+      progress("core reset while bank 0 is flooded");
+      rst_n = 1'b0;
+      assert_edge = fabric_cycle;
+      fabric_cycles(4);
+      check(s_axis_tready === 1'b0, "s_axis_tready is not low in core reset");
+      expect_irq(1'b0, 6, "core reset while bank 0 is flooded");
+      queue_command(simple_header(CMD_STATUS_REQ));
+      fabric_cycles(4);
+      #3.7;
+      release_core_reset("core reset while bank 0 is flooded");
+      first_transfer_after_release(release_edge, "core reset while bank 0 is flooded");
+      forget_core_state();
+      next_status(p, 3000, "STATUS_REQ in the first cycle after the core reset");
+      check_status(p, 1'b1, 0, "STATUS_REQ in the first cycle after the core reset");
+
+      // Count two drops in the first cycle with a drop after the core reset
+      fill(320, 176, 3);
+      run_drop_kernel(0, "two drops in the first cycle after core reset", 3, 1, 4);
+      expect_drop_fields(6, 2, 4, "two drops in the first cycle after core reset");
+      read_back(320, 176, "two drops in the first cycle after core reset");
+      status_request("after the drops that followed the core reset");
+    endtask
+
     // Run workload
 
     task read_hex(input string name, output logic [35:0] values [$], output bit ok);
@@ -3101,7 +3313,7 @@
     case (test)
       "workload": limit_us = 400.0;
       "alu": limit_us = 600.0;
-      "conflict", "kernels", "fabric_reset", "pred", "loops": limit_us = 300.0;
+      "conflict", "kernels", "fabric_reset", "pred", "loops", "drops": limit_us = 300.0;
       default: limit_us = 200.0;
     endcase
 
@@ -3138,6 +3350,7 @@
       "framing": bench.run_framing();
       "core_reset": bench.run_core_reset();
       "fabric_reset": bench.run_fabric_reset();
+      "drops": bench.run_drops();
       default: fail($sformatf("unknown test '%s'", test));
     endcase
     bench.finish_run();
diff -ru a/tb/kieserite_tb_pkg.sv b/tb/kieserite_tb_pkg.sv
--- a/tb/kieserite_tb_pkg.sv
+++ b/tb/kieserite_tb_pkg.sv
@@ -370,6 +370,9 @@
     int conflict_bank;
     int conflict_requester;
     int dropped;
+    int drop_count;
+    int kernel_dropped;
+    int kernel_clashes;
     bit clash;
     int clash_tile;
     bit ambiguous;
@@ -413,6 +416,7 @@
       conflict_bank = 0;
       conflict_requester = 0;
       dropped = 0;
+      drop_count = 0;
       clash = 0;
       clash_tile = 0;
       ambiguous = 0;
@@ -432,6 +436,11 @@
         memory[(h >> 1) & 2047][15:0] = value;
     endfunction
 
+    // Add one drop to the count, which stops at 255
+    function void count_drop();
+      if (drop_count < 255) drop_count++;
+    endfunction
+
     function void note_ambiguity(string text);
       if (!ambiguous) ambiguity = text;
       ambiguous = 1;
@@ -503,6 +512,8 @@
         store_issued_last[c] = 0;
       end
       first_drop_cycle = -1;
+      kernel_dropped = 0;
+      kernel_clashes = 0;
 
       for (int t = 0; t < k.run_length + 8; t++) begin
         bit running;
@@ -650,6 +661,8 @@
             if (e.ld_en) begin
               if (store_issued_last[c]) begin
                 returns.push_back('{cycle: t + 4, tile: c, data: 16'h0000});
+                kernel_clashes++;
+                count_drop();
                 if (!clash) begin
                   clash = 1;
                   clash_tile = c;
@@ -679,7 +692,6 @@
         // Serve the crossbar cycle t, lowest requester first on each bank
         begin
           int winner [8];
-          int count_this;
           for (int bank = 0; bank < 8; bank++)
             winner[bank] = -1;
           for (int i = 0; i < requests.size(); i++)
@@ -688,7 +700,6 @@
               bank = (requests[i].address >> 1) & 7;
               if (winner[bank] < 0 || requests[i].tile < requests[winner[bank]].tile) winner[bank] = i;
             end
-          count_this = 0;
           for (int i = 0; i < requests.size(); i++)
             if (requests[i].cycle == t) begin
               int bank;
@@ -704,9 +715,12 @@
                   returns.push_back('{cycle: t + 3, tile: requests[i].tile, data: read_half(requests[i].address)});
               end else begin
                 dropped++;
-                count_this++;
+                kernel_dropped++;
+                count_drop();
                 if (!requests[i].store) returns.push_back('{cycle: t + 3, tile: requests[i].tile, data: 16'h0000});
-                if (!conflict) begin
+
+                // Record the lowest tile of the first cycle with a drop
+                if (!conflict || (t == first_drop_cycle && requests[i].tile < conflict_requester)) begin
                   conflict = 1;
                   conflict_bank = bank;
                   conflict_requester = requests[i].tile;
@@ -714,8 +728,6 @@
                 end
               end
             end
-          if (t == first_drop_cycle && count_this > 1)
-            note_ambiguity($sformatf("%0d requests dropped in the first conflict cycle %0d", count_this, t));
           for (int i = requests.size() - 1; i >= 0; i--)
             if (requests[i].cycle == t) requests.delete(i);
         end
