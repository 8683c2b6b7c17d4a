--- a/tb/kieserite_tb.sv
+++ b/tb/kieserite_tb.sv
@@ -197,6 +197,23 @@
     m_axis_tready <= !ready_hold && (random_below(100) < ready_percent);
   end
 
+  // Clock edges and irq_done changes, for the timing of the interrupt
+  // Fabric edge n is the edge at which fabric_cycle reads n. Only the recent core edges are kept.
+  realtime fabric_edge_times [$];
+  realtime core_edge_times [$];
+  realtime irq_rise_time = 0.0;
+  realtime irq_fall_time = 0.0;
+
+  always @(posedge fabric_clk) fabric_edge_times.push_back($realtime);
+
+  always @(posedge clk) begin
+    core_edge_times.push_back($realtime);
+    if (core_edge_times.size() > 400) void'(core_edge_times.pop_front());
+  end
+
+  always @(posedge irq_done) irq_rise_time = $realtime;
+  always @(negedge irq_done) irq_fall_time = $realtime;
+
   // Drive the input stream. The master drops its queue in fabric reset, because it shares that reset.
   typedef struct {
     logic [31:0] data;
@@ -340,10 +357,22 @@
     bit expected_feeder_busy = 1'b0;
     bit expected_not_loaded = 1'b0;
     int expected_discard = 0;
+    int expected_acknowledged = 0;
+    // Fabric edge by which word 1 of the last STATUS_REQ answer had left m_axis
+    longint answer_edge = -1;
+    logic [31:0] answer_flags = 32'hxxxxxxxx;
     int wait_rule = 0;
     int wait_limit = 0;
     array_model model;
 
+    function logic [4:0] expected_errors();
+      return {expected_not_loaded, expected_feeder_busy, expected_slot_busy, expected_bad_command, expected_framing};
+    endfunction
+
+    function bit expected_irq();
+      return 8'(expected_completion) != 8'(expected_acknowledged) || expected_errors() != 5'h00;
+    endfunction
+
     function logic [31:0] expected_flags();
       return {8'(model.drop_count), 5'h00, 3'(model.clash_tile), 2'b00, model.clash, expected_not_loaded,
               expected_feeder_busy, expected_slot_busy, expected_bad_command, expected_framing, 1'b0,
@@ -420,11 +449,20 @@
       p = data_queue.pop_front();
     endtask
 
+    // The packet leaves long after the level has passed the synchronizer, so irq_done must match the state it reports
+    // unless a kernel may complete meanwhile.
     task status_request(input string what);
       rx_packet p;
       send_command(simple_header(CMD_STATUS_REQ));
       next_status(p, 3000, what);
       check_status(p, 1'b1, 0, what);
+      if (p != null) answer_edge = p.end_cycle - 1;
+      answer_flags = (p != null && p.words.size() == 3) ? p.words[1] : 32'hxxxxxxxx;
+      if (p != null && pending_kernel.size() == 0)
+        check(irq_done === expected_irq(),
+              $sformatf("%s: irq_done is %b, expected %0d (completion %0d, acknowledged %0d, error flags %05b)", what,
+                        irq_done, expected_irq(), expected_completion & 255, expected_acknowledged & 255,
+                        expected_errors()));
     endtask
 
     task clear_errors();
@@ -510,6 +548,7 @@
       pending_slot.delete();
       pending_drops.delete();
       expected_completion = 0;
+      expected_acknowledged = 0;
       expected_framing = 1'b0;
       expected_bad_command = 1'b0;
       expected_slot_busy = 1'b0;
@@ -634,6 +673,7 @@
 
     task acknowledge(input int number);
       send_command(irq_ack_header(number));
+      expected_acknowledged = number & 255;
     endtask
 
     // Feeder traffic, kept in the memory image of the model
@@ -2268,7 +2308,7 @@
       send_command(start_header(1));
       expected_not_loaded = 1'b1;
       status_request("START of an empty slot");
-      check(irq_done === 1'b0, "irq_done is high without a completion");
+      check(irq_done === 1'b1, "irq_done is low with the not-loaded error set and no completion");
 
       fill(256, 176, 1);
       fill(768, 176, 2);
@@ -2303,8 +2343,13 @@
       status_request("after IRQ_ACK 1");
       fabric_cycles(8);
       check(!irq_low_seen && irq_done === 1'b1, "irq_done fell after the acknowledge of completion 1 of 2");
+
+      // The not-loaded and slot-busy errors hold it up after the latest completion is acknowledged
+      irq_low_seen = 1'b0;
       acknowledge(2);
-      expect_irq(1'b0, 40, "IRQ_ACK 2");
+      status_request("after IRQ_ACK 2");
+      check(!irq_low_seen && irq_done === 1'b1,
+            "irq_done fell at IRQ_ACK 2 with the not-loaded and slot-busy errors set");
       read_back(256, 176, "slot 0 results");
       read_back(768, 176, "slot 1 results");
 
@@ -2812,9 +2857,14 @@
       check(irq_done === 1'b0, "irq_done is high during the fabric reset");
       ready_after_release(release_edge, "second fabric reset");
       expect_irq(1'b1, 12, "pending completion after the fabric reset");
+
+      // The not-loaded error holds it up after the acknowledge, until CLEAR
+      irq_low_seen = 1'b0;
       acknowledge(1);
-      expect_irq(1'b0, 40, "IRQ_ACK 1");
+      status_request("after IRQ_ACK 1");
+      check(!irq_low_seen && irq_done === 1'b1, "irq_done fell at IRQ_ACK 1 with the not-loaded error set");
       clear_errors();
+      expect_irq(1'b0, 40, "CLEAR after IRQ_ACK 1");
       status_request("after CLEAR");
 
       // Two short fabric resets close together, the second while the FIFOs still settle after the first
@@ -3043,6 +3093,314 @@
       status_request("after the drops that followed the core reset");
     endtask
 
+    // Run irq
+
+    // Edge n after time t, or -1 where it is not recorded yet
+    function realtime fabric_edge_after(realtime t, int n);
+      int i;
+      i = fabric_edge_times.size();
+      while (i > 0 && fabric_edge_times[i - 1] > t + 0.0005) i--;
+      return (i + n - 1 < fabric_edge_times.size()) ? fabric_edge_times[i + n - 1] : -1.0;
+    endfunction
+
+    function realtime core_edge_after(realtime t, int n);
+      int i;
+      i = core_edge_times.size();
+      while (i > 0 && core_edge_times[i - 1] > t + 0.0005) i--;
+      return (i > 0 && i + n - 1 < core_edge_times.size()) ? core_edge_times[i + n - 1] : -1.0;
+    endfunction
+
+    // Window of an irq_done change at the ports. The command's header crossed s_axis at fabric edge accepted, and
+    // word 1 of the STATUS_REQ answer behind it, which shows the changed flags, left m_axis at fabric edge answered.
+    // The header passes three pointer stages, so the core can act on it at the fourth clk edge after it crossed at
+    // the earliest. The level follows the flag one clk edge later and irq_done two fabric_clk edges after the level.
+    // Word 1 took the flags in the cycle in which it entered the output FIFO, and left m_axis no earlier than the
+    // fourth fabric_clk edge after that (three pointer stages, then the output register). One fabric_clk edge more is
+    // allowed only where a fabric_clk edge meets a clk edge, since only there can a first stage resolve late.
+    function void check_irq_window(bit rise, longint accepted, longint answered, string what);
+      realtime accepted_time;
+      realtime irq_time;
+      realtime earliest;
+      realtime latest;
+      bit on_edge;
+      bit meeting;
+      string change;
+      change = rise ? "rise" : "fall";
+      irq_time = rise ? irq_rise_time : irq_fall_time;
+      if (accepted < 0 || answered < 3 || answered >= longint'(fabric_edge_times.size())) begin
+        fail($sformatf("bench: %s: fabric edges %0d and %0d are not recorded", what, accepted, answered));
+        return;
+      end
+      accepted_time = fabric_edge_times[accepted];
+      earliest = fabric_edge_after(core_edge_after(accepted_time, 5) - 0.001, 2);
+      latest = fabric_edge_after(fabric_edge_times[answered - 3] + core_period_ns - 0.0015, 2);
+      on_edge = 1'b0;
+      meeting = 1'b0;
+      for (longint i = accepted; i <= answered; i++)
+        if (core_edge_after(fabric_edge_times[i] - 0.001, 1) < fabric_edge_times[i] + 0.001 &&
+            core_edge_after(fabric_edge_times[i] - 0.001, 1) >= 0.0)
+          meeting = 1'b1;
+      foreach (fabric_edge_times[i])
+        if (fabric_edge_times[i] > irq_time - 0.001 && fabric_edge_times[i] < irq_time + 0.001) on_edge = 1'b1;
+      if (meeting) latest = fabric_edge_after(latest, 1);
+      if (earliest < 0.0 || latest < 0.0 || irq_time < accepted_time) begin
+        fail($sformatf("%s: irq_done did not %s after the command at %0.3f ns (last %s at %0.3f ns)", what, change,
+                       accepted_time, change, irq_time));
+        return;
+      end
+      check(on_edge && irq_time > earliest - 0.001 && irq_time < latest + 0.001,
+            {$sformatf("%s: irq_done changed %0.3f ns after the command was accepted, ", what,
+                       irq_time - accepted_time),
+             $sformatf("expected on a fabric_clk edge %0.3f to %0.3f ns after it", earliest - accepted_time,
+                       latest - accepted_time)});
+      progress($sformatf("%s: irq_done %s %0.3f ns after the command, window %0.3f to %0.3f ns", what,
+                         rise ? "rose" : "fell", irq_time - accepted_time, earliest - accepted_time,
+                         latest - accepted_time));
+    endfunction
+
+    // Fabric edge at which the first of the last count words crossed s_axis
+    function longint accepted_edge(int count);
+      return (input_log.size() >= count) ? input_log[input_log.size() - count].cycle : -1;
+    endfunction
+
+    // Set one error while the interrupt is low and time its rise against the STATUS_REQ behind it
+    task raise_error(input logic [31:0] words [$], input logic [4:0] flag, input string what);
+      longint accepted;
+      check(irq_done === 1'b0, $sformatf("%s: irq_done is high before the error", what));
+      send_packet(words, 1'b1);
+      accepted = accepted_edge(words.size());
+      {expected_not_loaded, expected_feeder_busy, expected_slot_busy, expected_bad_command, expected_framing} =
+          expected_errors() | flag;
+      status_request(what);
+      expect_irq(1'b1, 10, what);
+      check_irq_window(1'b1, accepted, answer_edge, what);
+    endtask
+
+    // CLEAR with every completion acknowledged, and time the fall
+    task clear_timed(input string what);
+      longint accepted;
+      check(irq_done === 1'b1 && expected_errors() != 5'h00 && 8'(expected_completion) == 8'(expected_acknowledged),
+            $sformatf("bench: %s: CLEAR must find an error alone (irq_done %b)", what, irq_done));
+      clear_errors();
+      accepted = accepted_edge(1);
+      status_request(what);
+      expect_irq(1'b0, 10, what);
+      check_irq_window(1'b0, accepted, answer_edge, what);
+    endtask
+
+    // Call with irq_low_seen cleared before the command that must leave the interrupt up
+    function void check_irq_held(string what);
+      check(!irq_low_seen && irq_done === 1'b1, $sformatf("%s: irq_done fell", what));
+    endfunction
+
+    task hold_irq_low(input int cycles, input string what);
+      int high;
+      high = 0;
+      repeat (cycles) begin
+        @(posedge fabric_clk);
+        if (irq_done !== 1'b0) high++;
+      end
+      check(high == 0, $sformatf("%s: irq_done was high in %0d of %0d fabric cycles", what, high, cycles));
+    endtask
+
+    // Error between the driver's STATUS_REQ and its CLEAR, which the CLEAR erases unreported
+    task lose_error(input bit wait_for_irq, input string what);
+      check(irq_done === 1'b0 && !expected_irq(), $sformatf("bench: %s: the interrupt must be idle first", what));
+      status_request({what, ", first STATUS_REQ"});
+      send_command(start_header(1));
+      expected_not_loaded = 1'b1;
+      if (wait_for_irq) expect_irq(1'b1, 10, {what, ", START of the unloaded slot 1"});
+      clear_errors();
+      status_request({what, ", STATUS_REQ after CLEAR"});
+      check(answer_flags[12:8] === 5'h00,
+            $sformatf("%s: the answer after CLEAR shows error bits 12:8 = %05b, expected the error lost", what,
+                      answer_flags[12:8]));
+      hold_irq_low(10, {what, ", after the answer"});
+    endtask
+
+    // Fabric reset alone with an error flag set and every completion acknowledged
+    task fabric_reset_with_error(input string what);
+      int high_in_reset;
+      int first_high;
+      int ready_low;
+      check(irq_done === 1'b1 && expected_errors() != 5'h00 && 8'(expected_completion) == 8'(expected_acknowledged),
+            $sformatf("bench: %s: the fabric reset must find an error alone (irq_done %b)", what, irq_done));
+      progress({what, ": fabric reset"});
+
+      // Assert 3 ns after a fabric_clk edge, so that the fall shows before the next edge
+      @(posedge fabric_clk);
+      #3;
+      fabric_rst_n = 1'b0;
+      assert_edge = fabric_cycle;
+      #1;
+      check(irq_done === 1'b0, $sformatf("%s: irq_done still high 1 ns into the fabric reset", what));
+      high_in_reset = 0;
+      repeat (4) begin
+        @(posedge fabric_clk);
+        #1;
+        if (irq_done !== 1'b0) high_in_reset++;
+      end
+      check(high_in_reset == 0,
+            $sformatf("%s: irq_done high after %0d of 4 fabric_clk edges in the reset", what, high_in_reset));
+
+      // Release 3 ns after an edge too. The reset synchronizer then lets go at the second edge after the release,
+      // with no late resolution possible, and irq_done must follow at the fourth.
+      #2;
+      fabric_rst_n = 1'b1;
+      release_edge = fabric_cycle;
+      check(ready_high_edges(assert_edge + 2, release_edge) == 0,
+            $sformatf("%s: s_axis_tready was high in the fabric reset", what));
+      first_high = 0;
+      for (int n = 1; n <= 8; n++) begin
+        @(posedge fabric_clk);
+        #1;
+        if (first_high == 0 && irq_done === 1'b1) first_high = n;
+        else if (first_high != 0 && irq_done !== 1'b1)
+          fail($sformatf("%s: irq_done fell again at fabric_clk edge %0d after the release", what, n));
+      end
+      check(first_high == 4,
+            $sformatf("%s: irq_done rose at fabric_clk edge %0d after the release, expected edge 4", what,
+                      first_high));
+      ready_after_release(release_edge, what);
+      ready_low = ready_low_edges(release_edge);
+      progress($sformatf("%s: irq_done rose at fabric_clk edge %0d after the release, s_axis_tready at edge %0d",
+                         what, first_high, ready_low));
+
+      // The flag outlives the fabric reset, and CLEAR still lowers the interrupt
+      status_request({what, ", STATUS_REQ after the release"});
+      check(answer_flags[12:8] === expected_errors(),
+            $sformatf("%s: error bits 12:8 after the fabric reset are %05b, expected %05b", what, answer_flags[12:8],
+                      expected_errors()));
+      clear_timed({what, ", CLEAR after the release"});
+    endtask
+
+    task run_irq();
+      logic [31:0] packet [$];
+      logic [31:0] pattern [3];
+      logic [31:0] data [$];
+      pattern_t incoming;
+
+      // START of a slot that was never loaded raises the interrupt without a completion
+      packet = {start_header(1)};
+      raise_error(packet, 5'b10000, "START of an unloaded slot");
+      check(transfer_log.size() == 3,
+            $sformatf("START of an unloaded slot: %0d words on m_axis, expected the three of the STATUS_REQ answer",
+                      transfer_log.size()));
+
+      // IRQ_ACK of the latest number leaves it up, CLEAR lowers it
+      irq_low_seen = 1'b0;
+      acknowledge(0);
+      status_request("IRQ_ACK 0 with the not-loaded error set");
+      check_irq_held("IRQ_ACK 0 with the not-loaded error set");
+      clear_timed("CLEAR of the not-loaded error");
+
+      // Framing error from a KERNEL_SETUP cut after its header
+      packet = {kernel_setup_header(0, 1)};
+      raise_error(packet, 5'b00001, "KERNEL_SETUP cut after its header");
+      clear_timed("CLEAR of the framing error");
+
+      // Bad command
+      packet = {32'hb000_0000};
+      raise_error(packet, 5'b00010, "command code 0xB");
+      clear_timed("CLEAR of the bad-command error");
+
+      // An error between the driver's STATUS_REQ and CLEAR is lost, whether or not irq_done rose in between
+      lose_error(1'b1, "error after irq_done rose");
+      lose_error(1'b0, "error with CLEAR right behind it");
+
+      // A fabric reset alone keeps the error, and irq_done returns after the release
+      packet = {start_header(1)};
+      raise_error(packet, 5'b10000, "START of slot 1 before a fabric reset");
+      fabric_reset_with_error("not-loaded error across a fabric reset");
+
+      // Slot busy, by a second START of the queued slot
+      slot_kernel[0] = loop_kernel(0, 256, 400);
+      upload(0);
+      start_kernel(0);
+      packet = {start_header(0)};
+      raise_error(packet, 5'b00100, "START of the queued slot 0");
+      finish_kernel("kernel behind the slot-busy error");
+      irq_low_seen = 1'b0;
+      acknowledge(1);
+      status_request("IRQ_ACK 1 with the slot-busy error set");
+      check_irq_held("IRQ_ACK 1 with the slot-busy error set");
+      clear_timed("CLEAR of the slot-busy error");
+
+      // Feeder busy, by a second FEED_IN while the first waits for its data
+      incoming = make_pattern(1600, 1, 7);
+      arm_feed(1'b0, incoming);
+      feed_words(make_pattern(1620, 1, 7), pattern);
+      packet = {feed_header(1'b0, 1620), pattern[0], pattern[1], pattern[2]};
+      raise_error(packet, 5'b01000, "FEED_IN while the ingress pattern is armed");
+      for (int i = 0; i < 8; i++)
+        data.push_back(32'h1a1a_0000 + 32'(i));
+      feed_data(incoming, data);
+      clear_timed("CLEAR of the feeder-busy error");
+      read_back(1600, 8, "words of the FEED_IN kept through the feeder-busy error");
+
+      // Error beside an unacknowledged completion, CLEAR first
+      run_kernel(0, "kernel for completion 2");
+      send_command(32'hb000_0000);
+      expected_bad_command = 1'b1;
+      status_request("bad-command error beside completion 2");
+      irq_low_seen = 1'b0;
+      clear_errors();
+      status_request("CLEAR with completion 2 unacknowledged");
+      check_irq_held("CLEAR with completion 2 unacknowledged");
+      acknowledge(2);
+      expect_irq(1'b0, 40, "IRQ_ACK 2 after CLEAR");
+      status_request("after CLEAR and IRQ_ACK 2");
+
+      // Error beside an unacknowledged completion, IRQ_ACK first
+      run_kernel(0, "kernel for completion 3");
+      send_command(start_header(1));
+      expected_not_loaded = 1'b1;
+      status_request("not-loaded error beside completion 3");
+      irq_low_seen = 1'b0;
+      acknowledge(3);
+      status_request("IRQ_ACK 3 with the not-loaded error set");
+      check_irq_held("IRQ_ACK 3 with the not-loaded error set");
+      clear_timed("CLEAR after IRQ_ACK 3");
+
+      // Core reset clears an error and a completion together
+      run_kernel(0, "kernel for completion 4");
+      send_command(32'hf000_0000);
+      expected_bad_command = 1'b1;
+      status_request("bad-command error beside completion 4");
+      progress("core reset with an error and a completion pending");
+      rst_n = 1'b0;
+      assert_edge = fabric_cycle;
+      expect_irq(1'b0, 10, "core reset with an error and completion 4 pending");
+      fabric_cycles(4);
+      release_core_reset("core reset in the irq run");
+      forget_core_state();
+      status_request("after the core reset");
+      hold_irq_low(20, "after the core reset");
+
+      // A conflict alone leaves it low once the completion is acknowledged
+      fill(320, 176, 1);
+      slot_kernel[1] = drop_single_kernel();
+      run_kernel(1, "conflict alone", 1);
+      check(model.conflict && !model.clash, "bench: the conflict kernel does not set the conflict flag alone");
+      acknowledge(1);
+      expect_irq(1'b0, 40, "IRQ_ACK 1 with the conflict flag set");
+      status_request("conflict flag alone");
+      hold_irq_low(20, "conflict flag alone");
+      clear_errors();
+
+      // So does a clash alone
+      fill(256, 176, 3);
+      slot_kernel[0] = wrap_clash_kernel(tile_base(256, 0));
+      run_kernel(0, "clash alone");
+      check(model.clash && !model.conflict, "bench: the clash kernel does not set the clash flag alone");
+      acknowledge(2);
+      expect_irq(1'b0, 40, "IRQ_ACK 2 with the clash flag set");
+      status_request("clash flag alone");
+      hold_irq_low(20, "clash flag alone");
+      clear_errors();
+      status_request("after CLEAR of the clash");
+    endtask
+
     // Run workload
 
     task read_hex(input string name, output logic [35:0] values [$], output bit ok);
@@ -3272,19 +3630,16 @@
 
     // End of a run
 
-    task finish_run();
+    task finish_run(output bit passed);
       fabric_cycles(20);
       check(pending_kernel.size() == 0, $sformatf("%0d started kernels never completed", pending_kernel.size()));
       if (status_queue.size() != 0) fail($sformatf("%0d status packets nobody asked for", status_queue.size()));
       if (data_queue.size() != 0) fail($sformatf("%0d data packets nobody asked for", data_queue.size()));
-      if (failures == 0 && checks > 0) begin
+      passed = failures == 0 && checks > 0;
+      if (passed)
         $display("%s: %0d checks passed in %0d core cycles", run_name, checks, core_cycle - start_cycle);
-        $display("BENCH PASS");
-      end else begin
+      else
         $display("BENCH FAIL %s: %0d of %0d checks failed", run_name, failures, checks);
-        $error("%s failed", run_name);
-      end
-      $finish;
     endtask
 
     function new();
@@ -3299,25 +3654,54 @@
 
   runner bench;
 
+  function automatic real time_limit_us(string name);
+    case (name)
+      "workload": return 400.0;
+      "alu": return 600.0;
+      "conflict", "kernels", "fabric_reset", "pred", "loops", "drops": return 300.0;
+      default: return 200.0;
+    endcase
+  endfunction
+
+  // Bench state outside the runner, as at time zero, for the second and later runs of a list
+  function automatic void forget_stream_state();
+    status_queue.delete();
+    data_queue.delete();
+    open_packet = null;
+    transfer_log.delete();
+    input_log.delete();
+    ready_percent = 100;
+    ready_hold = 1'b0;
+    irq_low_seen = 1'b0;
+    checks = 0;
+    failures = 0;
+  endfunction
+
+  // +test takes one run name or a comma-separated list, run in turn, each from its own power-on reset
   initial begin
     string test;
+    string names [$];
     int seed;
+    int first;
+    int failed_runs;
     real limit_us;
+    bit passed;
     if (!$value$plusargs("test=%s", test)) test = "none";
-    run_name = test;
+    first = 0;
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test.getc(i) == ",") begin
+        names.push_back(test.substr(first, i - 1));
+        first = i + 1;
+      end
+    run_name = names[0];
     trace = $test$plusargs("trace");
     if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
     if (random_state == 0) random_state = 1;
-    bench = new();
-    bench.model.verbose = $test$plusargs("model_trace");
-    case (test)
-      "workload": limit_us = 400.0;
-      "alu": limit_us = 600.0;
-      "conflict", "kernels", "fabric_reset", "pred", "loops", "drops": limit_us = 300.0;
-      default: limit_us = 200.0;
-    endcase
+    limit_us = 0.0;
+    foreach (names[i])
+      limit_us += time_limit_us(names[i]);
 
-    // Watchdog
+    // Watchdog over the whole list
     fork
       begin
         #(limit_us * 1us);
@@ -3327,33 +3711,56 @@
       end
     join_none
 
-    // Random gaps on s_axis and back-pressure on m_axis where no step depends on exact timing
-    case (test)
-      "alu", "pred", "loops", "lsu", "kernels", "workload": begin
-        bench.gap_percent = 20;
-        ready_percent = 75;
-      end
-      default: ;
-    endcase
-
     progress($sformatf("start, core clock %0.3f ns", core_period_ns));
-    bench.power_on_reset();
-    case (test)
-      "workload": bench.run_workload();
-      "alu": bench.run_alu();
-      "pred": bench.run_pred();
-      "loops": bench.run_loops();
-      "lsu": bench.run_lsu();
-      "conflict": bench.run_conflict();
-      "clash": bench.run_clash();
-      "kernels": bench.run_kernels();
-      "framing": bench.run_framing();
-      "core_reset": bench.run_core_reset();
-      "fabric_reset": bench.run_fabric_reset();
-      "drops": bench.run_drops();
-      default: fail($sformatf("unknown test '%s'", test));
-    endcase
-    bench.finish_run();
+    failed_runs = 0;
+    foreach (names[i]) begin
+      run_name = names[i];
+      if (i > 0) begin
+        forget_stream_state();
+        progress("start of the next run in the list");
+      end
+      bench = new();
+      bench.model.verbose = $test$plusargs("model_trace");
+
+      // Random gaps on s_axis and back-pressure on m_axis where no step depends on exact timing
+      case (names[i])
+        "alu", "pred", "loops", "lsu", "kernels", "workload": begin
+          bench.gap_percent = 20;
+          ready_percent = 75;
+        end
+        default: ;
+      endcase
+
+      bench.power_on_reset();
+      case (names[i])
+        "workload": bench.run_workload();
+        "alu": bench.run_alu();
+        "pred": bench.run_pred();
+        "loops": bench.run_loops();
+        "lsu": bench.run_lsu();
+        "conflict": bench.run_conflict();
+        "clash": bench.run_clash();
+        "kernels": bench.run_kernels();
+        "framing": bench.run_framing();
+        "core_reset": bench.run_core_reset();
+        "fabric_reset": bench.run_fabric_reset();
+        "drops": bench.run_drops();
+        "irq": bench.run_irq();
+        default: fail($sformatf("unknown test '%s'", names[i]));
+      endcase
+      bench.finish_run(passed);
+      if (!passed) failed_runs++;
+    end
+
+    // One verdict for the whole list
+    if (names.size() > 1) begin
+      run_name = test;
+      if (failed_runs == 0) $display("%s: all %0d runs passed", test, names.size());
+      else $display("BENCH FAIL %s: %0d of %0d runs failed", test, failed_runs, names.size());
+    end
+    if (failed_runs == 0) $display("BENCH PASS");
+    else $error("%s failed", run_name);
+    $finish;
   end
 
 endmodule
