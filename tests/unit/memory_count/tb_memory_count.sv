// Dropped-request count testbench

`timescale 1ns/1ps
`default_nettype none

module tb_memory_count;

  // Generate the clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Connect the memory with the feeder requests driven here
  localparam int SLOT_WIDTH = 31;

  logic [6*SLOT_WIDTH-1:0] tile_req = '0;
  wire  [95:0]             tile_rsp;
  logic                    in_req_valid = 1'b0;
  logic [10:0]             in_req_addr = '0;
  logic [31:0]             in_req_data = '0;
  wire                     in_grant;
  logic                    out_req_valid = 1'b0;
  logic [10:0]             out_req_addr = '0;
  wire                     out_grant;
  wire  [31:0]             out_rdata;
  wire                     out_rdata_valid;
  logic                    clear = 1'b0;
  wire                     conflict;
  wire  [2:0]              conflict_bank;
  wire  [2:0]              conflict_requester;
  wire                     clash;
  wire  [2:0]              clash_tile;
  wire  [7:0]              drop_count;
  wire  [15:0]             feeder_wait_count;

  kieserite_memory u_memory (
    .clk                (clk),
    .rst_n              (rst_n),
    .sram_run           (1'b1),
    .tile_req           (tile_req),
    .load_page          (1'b0),
    .store_page         (1'b0),
    .tile_rsp           (tile_rsp),
    .in_req_valid       (in_req_valid),
    .in_req_addr        (in_req_addr),
    .in_req_data        (in_req_data),
    .in_req_page        (1'b0),
    .in_grant           (in_grant),
    .out_req_valid      (out_req_valid),
    .out_req_addr       (out_req_addr),
    .out_req_page       (1'b0),
    .out_grant          (out_grant),
    .out_rdata          (out_rdata),
    .out_rdata_valid    (out_rdata_valid),
    .clear              (clear),
    .conflict           (conflict),
    .conflict_bank      (conflict_bank),
    .conflict_requester (conflict_requester),
    .clash              (clash),
    .clash_tile         (clash_tile),
    .drop_count         (drop_count),
    .feeder_wait_count  (feeder_wait_count)
  );

  // Count checks and errors
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Only the first errors are printed, because a wrong count repeats in every later cycle.
  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Hold the reference state
  logic [SLOT_WIDTH-1:0] crossbar_slot [6];
  bit                    model_conflict;
  int                    model_bank;
  int                    model_requester;
  bit                    model_clash;
  int                    model_clash_tile;
  int                    model_wait;
  int                    model_count;
  int                    pending_drops;
  bit                    pending_clear;
  int                    last_drops;
  bit                    in_waiting;
  bit                    out_waiting;

  // Tally what the traffic covered
  int crossbar_drops = 0;
  int clash_drops = 0;
  int feeder_waits = 0;
  int full_cycles = 0;
  int saturating_updates = 0;
  int saturated_updates = 0;
  int exact_256_updates = 0;
  int clears_with_drops = 0;
  int clears_after_drops = 0;
  int resets_with_drops = 0;

  function automatic void reset_model();
    for (int k = 0; k < 6; k++) begin
      crossbar_slot[k] = '0;
    end
    model_conflict = 1'b0;
    model_bank = 0;
    model_requester = 0;
    model_clash = 1'b0;
    model_clash_tile = 0;
    model_wait = 0;
    model_count = 0;
    pending_drops = 0;
    pending_clear = 1'b0;
    last_drops = 0;
    in_waiting = 1'b0;
    out_waiting = 1'b0;
  endfunction

  initial reset_model();

  // Check every cycle against the reference at mid-cycle
  always @(negedge clk) begin
    if (!rst_n) begin
      check(drop_count === 8'd0 && conflict === 1'b0 && clash === 1'b0 && feeder_wait_count === 16'd0,
            $sformatf("in core reset the count is %0d, conflict %b, clash %b, wait count %0d", drop_count, conflict,
                      clash, feeder_wait_count));
      if (pending_drops != 0 || model_count != 0) begin
        resets_with_drops++;
      end
      reset_model();
    end else begin
      bit [7:0] valid;
      int bank [8];
      bit [7:0] winner;
      bit [7:0] bank_taken;
      bit first;
      int drops;
      int sum;
      int waits;

      // compare the status outputs
      check(drop_count === 8'(model_count), $sformatf("drop count %0d, expected %0d", drop_count, model_count));
      check(conflict === model_conflict, $sformatf("conflict flag %b, expected %b", conflict, model_conflict));
      check(conflict_bank === 3'(model_bank), $sformatf("conflict bank %0d, expected %0d", conflict_bank, model_bank));
      check(conflict_requester === 3'(model_requester),
            $sformatf("conflict requester %0d, expected %0d", conflict_requester, model_requester));
      check(clash === model_clash, $sformatf("clash flag %b, expected %b", clash, model_clash));
      check(clash_tile === 3'(model_clash_tile),
            $sformatf("clash tile %0d, expected %0d", clash_tile, model_clash_tile));
      check(feeder_wait_count === 16'(model_wait), $sformatf("wait count %0d, expected %0d", feeder_wait_count, model_wait));

      // arbitrate this crossbar cycle
      for (int k = 0; k < 6; k++) begin
        valid[k] = crossbar_slot[k][29];
        bank[k] = crossbar_slot[k][19:17];
      end
      valid[6] = in_req_valid;
      bank[6] = in_req_addr[2:0];
      valid[7] = out_req_valid;
      bank[7] = out_req_addr[2:0];
      bank_taken = '0;
      winner = '0;
      for (int r = 0; r < 8; r++) begin
        if (valid[r] && !bank_taken[bank[r]]) begin
          winner[r] = 1'b1;
          bank_taken[bank[r]] = 1'b1;
        end
      end
      check(in_grant === winner[6], $sformatf("ingress grant %b, expected %b", in_grant, winner[6]));
      check(out_grant === winner[7], $sformatf("egress grant %b, expected %b", out_grant, winner[7]));

      // update the flags, which CLEAR resets before this cycle's drops
      if (clear) begin
        model_conflict = 1'b0;
        model_bank = 0;
        model_requester = 0;
        model_clash = 1'b0;
        model_clash_tile = 0;
        model_wait = 0;
      end
      drops = 0;
      first = !model_conflict;
      for (int k = 0; k < 6; k++) begin
        if (valid[k] && !winner[k]) begin
          drops++;
          crossbar_drops++;
          if (first) begin
            model_conflict = 1'b1;
            model_bank = bank[k];
            model_requester = k;
            first = 1'b0;
          end
        end
      end
      first = !model_clash;
      for (int k = 0; k < 6; k++) begin
        if (crossbar_slot[k][30]) begin
          drops++;
          clash_drops++;
          if (first) begin
            model_clash = 1'b1;
            model_clash_tile = k;
            first = 1'b0;
          end
        end
      end
      if (drops == 11) begin
        full_cycles++;
      end
      waits = int'((valid[6] && !winner[6]) || (valid[7] && !winner[7]));
      feeder_waits += waits;
      model_wait = (model_wait + waits > 65535) ? 65535 : model_wait + waits;

      // add the drops of the last flag cycle to the count
      if (pending_clear) begin
        model_count = pending_drops;
        if (pending_drops > 0) begin
          clears_with_drops++;
        end
      end else begin
        sum = model_count + pending_drops;
        if (sum > 255 && model_count < 255) begin
          saturating_updates++;
        end
        if (model_count == 255 && pending_drops > 0) begin
          saturated_updates++;
        end
        if (sum == 256) begin
          exact_256_updates++;
        end
        model_count = (sum > 255) ? 255 : sum;
      end
      if (clear && drops == 0 && last_drops > 0) begin
        clears_after_drops++;
      end
      pending_drops = drops;
      pending_clear = clear;
      last_drops = drops;

      // hold a feeder request that lost
      in_waiting = valid[6] && !winner[6];
      out_waiting = valid[7] && !winner[7];

      // move the presented tile requests into the crossbar
      for (int k = 0; k < 6; k++) begin
        crossbar_slot[k] = tile_req[SLOT_WIDTH*k +: SLOT_WIDTH];
      end
    end
  end

  // Apply tile, feeder and control stimulus one cycle at a time
  logic [SLOT_WIDTH-1:0] slot_next [6];
  logic                  clear_next = 1'b0;
  bit                    hold_reset = 1'b1;
  int                    ingress_queue [$];
  int                    egress_queue [$];

  initial begin
    for (int k = 0; k < 6; k++) begin
      slot_next[k] = '0;
    end
  end

  // A feeder keeps a request that lost until it is granted, so only then is the next address offered.
  task automatic tick(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #1;
      rst_n = !hold_reset;
      for (int k = 0; k < 6; k++) begin
        tile_req[SLOT_WIDTH*k +: SLOT_WIDTH] = slot_next[k];
        slot_next[k] = '0;
      end
      clear = clear_next;
      clear_next = 1'b0;
      if (!rst_n) begin
        ingress_queue.delete();
        egress_queue.delete();
        in_req_valid = 1'b0;
        out_req_valid = 1'b0;
      end else begin
        if (!in_waiting) begin
          in_req_valid = ingress_queue.size() > 0;
          if (in_req_valid) begin
            in_req_addr = 11'(ingress_queue.pop_front());
            in_req_data = $urandom();
          end
        end
        if (!out_waiting) begin
          out_req_valid = egress_queue.size() > 0;
          if (out_req_valid) begin
            out_req_addr = 11'(egress_queue.pop_front());
          end
        end
      end
    end
  endtask

  task automatic issue(int k, bit write, int halfword, int data, bit clashed = 1'b0, bit valid = 1'b1);
    slot_next[k] = {clashed, valid, write, 12'(halfword), 16'(data)};
  endtask

  function automatic int address(int bank, int row, int half = 0);
    return ((row & 255) << 4) | ((bank & 7) << 1) | (half & 1);
  endfunction

  // Check the count and the conflict flag at the start of a cycle
  task automatic expect_now(int count, bit conflict_flag, string what);
    check(drop_count === 8'(count) && conflict === conflict_flag,
          $sformatf("%s: count %0d conflict %b, expected %0d and %b", what, drop_count, conflict, count, conflict_flag));
  endtask

  // Present loads of the first tiles on one bank, which drops all but the lowest
  task automatic crowd(int tiles, int bank, int row = 0);
    for (int k = 0; k < tiles; k++) begin
      issue(k, 1'b0, address(bank, row + 3 * k), 0);
    end
    tick();
  endtask

  task automatic flood(int cycles, int tiles, int bank);
    for (int i = 0; i < cycles; i++) begin
      crowd(tiles, bank, i);
    end
  endtask

  // Present six clashed stores on one bank, which adds 11
  task automatic clash_all(int bank);
    for (int k = 0; k < 6; k++) begin
      issue(k, 1'b1, address(bank, 100 + k, k), 16'hC500 + k, 1'b1);
    end
    tick();
  endtask

  // Clear, then wait until the clear has reached the count
  task automatic clear_all();
    clear_next = 1'b1;
    tick();
    tick(2);
    expect_now(0, 1'b0, "after CLEAR");
  endtask

  task automatic wait_feeders();
    int guard;
    guard = 0;
    while ((ingress_queue.size() > 0 || egress_queue.size() > 0 || in_req_valid || out_req_valid) && guard < 1000) begin
      tick();
      guard++;
    end
    check(guard < 1000, "feeder requests never served");
  endtask

  task automatic random_traffic(int cycles, int banks, int clear_permille, int reset_permille);
    for (int i = 0; i < cycles; i++) begin
      for (int k = 0; k < 6; k++) begin
        if ($urandom_range(99) < 60) begin
          bit write;
          bit clashed;
          bit valid;
          write = 1'($urandom_range(1));
          clashed = write && ($urandom_range(3) == 0);
          valid = !(write && ($urandom_range(5) == 0));
          issue(k, write, address($urandom_range(banks - 1), $urandom_range(255), $urandom_range(1)), $urandom(),
                clashed, valid);
        end
      end
      if ($urandom_range(99) < 15 && ingress_queue.size() < 4) begin
        ingress_queue.push_back($urandom_range(2047));
      end
      if ($urandom_range(99) < 15 && egress_queue.size() < 4) begin
        egress_queue.push_back($urandom_range(2047));
      end
      if ($urandom_range(999) < clear_permille) begin
        clear_next = 1'b1;
      end
      if ($urandom_range(999) < reset_permille) begin
        hold_reset = 1'b1;
        tick($urandom_range(1, 3));
        hold_reset = 1'b0;
      end
      tick();
    end
  endtask

  // Run the test sequence
  initial begin
    int base;

    repeat (3) @(posedge clk);
    tick(2);
    hold_reset = 1'b0;
    tick(2);

    $display("tb_memory_count: reset state");
    expect_now(0, 1'b0, "after reset");

    $display("tb_memory_count: six tiles on one bank");
    crowd(6, 4);
    tick();
    expect_now(0, 1'b0, "crossbar cycle of the six loads");
    tick();
    expect_now(0, 1'b1, "flag cycle of the six loads");
    check(conflict_bank == 3'd4 && conflict_requester == 3'd1, "six loads record bank 4, tile 1");
    tick();
    expect_now(5, 1'b1, "one cycle after the flag");
    tick(2);
    expect_now(5, 1'b1, "five drops held");

    $display("tb_memory_count: six clashed stores that lose their bank");
    clash_all(6);
    tick();
    expect_now(5, 1'b1, "crossbar cycle of the clashed stores");
    tick();
    check(clash && clash_tile == 3'd0 && drop_count == 8'd5, "clash flag set, count not yet");
    tick();
    expect_now(16, 1'b1, "eleven drops counted");

    $display("tb_memory_count: clash bits on stores with valid clear");
    issue(0, 1'b1, address(2, 7), 16'h0A0A, 1'b1, 1'b0);
    issue(3, 1'b0, address(2, 9), 0);
    tick();
    tick(3);
    expect_now(17, 1'b1, "a store with valid clear adds its clash and takes no bank");
    issue(2, 1'b1, address(1, 5), 16'h2B2B, 1'b1, 1'b0);
    issue(4, 1'b1, address(1, 6), 16'h4B4B, 1'b1, 1'b0);
    issue(5, 1'b1, address(1, 8), 16'h5B5B, 1'b0, 1'b0);
    tick();
    tick(3);
    expect_now(19, 1'b1, "two clash bits with valid clear, one store without");

    $display("tb_memory_count: feeder waits");
    base = model_wait;
    for (int i = 0; i < 10; i++) begin
      issue(0, 1'b0, address(3, i), 0);
      issue(2, 1'b1, address(5, i), 16'h5555);
      if (i == 1) begin
        ingress_queue.push_back(11'h0F3);
        egress_queue.push_back(11'h1B3);
      end
      tick();
    end
    tick(5);
    check(int'(feeder_wait_count) - base == 11,
          $sformatf("feeders waited %0d cycles, expected 11", int'(feeder_wait_count) - base));
    expect_now(19, 1'b1, "feeder waits leave the count");
    for (int i = 0; i < 8; i++) begin
      ingress_queue.push_back(11'h200 + 8 * i + 5);
      egress_queue.push_back(11'h300 + 8 * i + 5);
    end
    flood(12, 1, 5);
    wait_feeders();
    tick(4);
    expect_now(19, 1'b1, "feeders behind a single tile leave the count");

    $display("tb_memory_count: CLEAR in a cycle with drops");
    issue(0, 1'b0, address(1, 1), 0);
    issue(1, 1'b1, address(1, 2), 16'h1111);
    issue(2, 1'b0, address(2, 1), 0);
    issue(3, 1'b0, address(2, 2), 0);
    issue(4, 1'b1, address(2, 3), 16'h4444);
    issue(5, 1'b0, address(2, 4), 0);
    tick();
    clear_next = 1'b1;
    tick();
    tick();
    check(conflict && conflict_bank == 3'd1 && conflict_requester == 3'd1 && !clash,
          "CLEAR in the crossbar cycle records its own first drop");
    expect_now(19, 1'b1, "flag cycle after CLEAR with drops");
    tick();
    expect_now(4, 1'b1, "CLEAR keeps the drops of its own cycle");
    tick(3);
    expect_now(4, 1'b1, "count after CLEAR with drops");

    $display("tb_memory_count: CLEAR in the cycle after drops");
    crowd(4, 7);
    tick();
    clear_next = 1'b1;
    tick();
    expect_now(4, 1'b1, "flag cycle of three drops");
    tick();
    expect_now(7, 1'b0, "three drops counted as CLEAR resets the flag");
    tick();
    expect_now(0, 1'b0, "CLEAR after the drops");
    tick(3);
    expect_now(0, 1'b0, "count after CLEAR in the cycle after drops");

    $display("tb_memory_count: CLEAR with no drops while the count is nonzero");
    flood(3, 3, 0);
    tick(3);
    expect_now(6, 1'b1, "six drops before CLEAR");
    clear_next = 1'b1;
    tick();
    tick();
    expect_now(6, 1'b0, "flag cleared, count not yet");
    tick();
    expect_now(0, 1'b0, "count cleared one cycle after the flag");
    crowd(2, 3);
    crowd(3, 6);
    tick(3);
    expect_now(3, 1'b1, "counting starts again after CLEAR");
    clear_all();

    $display("tb_memory_count: saturation at 245 + 11");
    flood(49, 6, 2);
    tick(3);
    expect_now(245, 1'b1, "245 drops");
    clash_all(5);
    tick(3);
    expect_now(255, 1'b1, "a sum of 256 saturates");
    clear_all();

    $display("tb_memory_count: saturation at 244 + 11 and 254 + 1");
    flood(48, 6, 2);
    crowd(5, 2);
    tick(3);
    expect_now(244, 1'b1, "244 drops");
    clash_all(1);
    tick(3);
    expect_now(255, 1'b1, "a sum of 255");
    clear_all();
    flood(50, 6, 3);
    crowd(5, 3);
    tick(3);
    expect_now(254, 1'b1, "254 drops");
    crowd(2, 3);
    tick(3);
    expect_now(255, 1'b1, "254 + 1");
    clear_all();

    $display("tb_memory_count: saturation at 250 + 11");
    flood(50, 6, 4);
    tick(3);
    expect_now(250, 1'b1, "250 drops");
    clash_all(0);
    tick(3);
    expect_now(255, 1'b1, "a sum of 261 saturates");
    clear_all();

    $display("tb_memory_count: saturation at 255 + 1 and holding 255");
    flood(51, 6, 6);
    tick(3);
    expect_now(255, 1'b1, "255 drops");
    crowd(2, 6);
    tick(3);
    expect_now(255, 1'b1, "255 + 1 stays at 255");
    flood(20, 6, 6);
    clash_all(6);
    clash_all(7);
    tick(3);
    expect_now(255, 1'b1, "count held at 255");

    $display("tb_memory_count: CLEAR in a cycle with drops at saturation");
    clash_all(3);
    clear_next = 1'b1;
    tick();
    tick();
    expect_now(255, 1'b1, "flag cycle of CLEAR at saturation");
    tick();
    expect_now(11, 1'b1, "CLEAR at saturation keeps the 11 drops of its cycle");
    clear_all();

    $display("tb_memory_count: core reset with drops in the pipeline");
    flood(4, 6, 1);
    tick(3);
    expect_now(20, 1'b1, "twenty drops before core reset");
    crowd(6, 2);
    tick();
    tick();
    expect_now(20, 1'b1, "five drops between flag and count");

    // Assert the reset asynchronously, before the edge that would add the five drops.
    #2;
    rst_n = 1'b0;
    hold_reset = 1'b1;
    #1;
    check(drop_count === 8'd0 && !conflict && !clash, "core reset clears the count and the flags at once");
    tick(3);
    hold_reset = 1'b0;
    crowd(3, 5);
    tick();
    expect_now(0, 1'b0, "crossbar cycle of the first requests after reset");
    tick();
    expect_now(0, 1'b1, "flag cycle of the first requests after reset");
    check(conflict_bank == 3'd5 && conflict_requester == 3'd1, "first drops after reset record bank 5, tile 1");
    tick();
    expect_now(2, 1'b1, "the five drops before reset are lost, the two after it counted");
    tick(3);
    expect_now(2, 1'b1, "count after core reset");
    clear_all();

    $display("tb_memory_count: random traffic with frequent CLEAR");
    random_traffic(3000, 4, 40, 2);
    tick(4);

    $display("tb_memory_count: random traffic into saturation");
    random_traffic(2500, 8, 1, 0);
    tick(4);

    $display("tb_memory_count: %0d checks, %0d crossbar drops, %0d clash drops, %0d feeder waits", checks,
             crossbar_drops, clash_drops, feeder_waits);
    $display("tb_memory_count: %0d cycles of 11 drops, %0d sums of exactly 256, %0d sums above 255 from below",
             full_cycles, exact_256_updates, saturating_updates);
    $display("tb_memory_count: %0d cycles with drops added to 255", saturated_updates);
    $display("tb_memory_count: %0d CLEARs with drops, %0d CLEARs after drops, %0d resets with drops, %0d errors",
             clears_with_drops, clears_after_drops, resets_with_drops, errors);
    check(saturating_updates >= 2 && exact_256_updates >= 2 && saturated_updates >= 100, "saturation was reached");
    check(clears_with_drops >= 10 && clears_after_drops >= 5, "CLEARs met drops");
    check(resets_with_drops >= 2, "core reset met drops");
    if (errors != 0 || checks < 10000) begin
      $fatal(1, "tb_memory_count: FAIL");
    end
    $display("tb_memory_count: PASS");
    $finish;
  end

endmodule

`default_nettype wire
