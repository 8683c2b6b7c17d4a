// Local memory and feeder testbench

`timescale 1ns/1ps
`default_nettype none

module tb_memory #(
  parameter int PAGES = 1
);

  // Generate the clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Connect the memory and both feeders
  localparam int SLOT_WIDTH = 31;

  logic [6*SLOT_WIDTH-1:0] tile_req = '0;
  logic                    load_page = 1'b0;
  logic                    store_page = 1'b0;
  logic                    in_page = 1'b0;
  logic                    out_page = 1'b0;
  wire                     in_req_page;
  wire                     out_req_page;
  wire  [95:0]             tile_rsp;
  logic                    clear = 1'b0;
  wire                     conflict;
  wire  [2:0]              conflict_bank;
  wire  [2:0]              conflict_requester;
  wire                     clash;
  wire  [2:0]              clash_tile;
  wire  [15:0]             feeder_wait_count;
  wire  [7:0]              drop_count;

  logic         in_arm = 1'b0;
  logic [10:0]  in_pattern [7];
  wire          in_armed;
  logic         word_valid = 1'b0;
  logic [31:0]  word_data = '0;
  logic         word_last = 1'b0;
  wire          word_ready;
  wire          discard;
  wire          in_idle;
  wire          in_req_valid;
  wire  [10:0]  in_req_addr;
  wire  [31:0]  in_req_data;
  wire          in_grant;

  logic         out_arm = 1'b0;
  logic [10:0]  out_pattern [7];
  wire          out_busy;
  wire          out_req_valid;
  wire  [10:0]  out_req_addr;
  wire          out_grant;
  wire  [31:0]  out_rdata;
  wire          out_rdata_valid;
  wire          pkt_valid;
  wire  [31:0]  pkt_data;
  wire          pkt_last;
  logic         pkt_ready = 1'b0;

  kieserite_memory #(.PAGES(PAGES)) u_memory (
    .clk                (clk),
    .rst_n              (rst_n),
    .sram_run           (1'b1),
    .tile_req           (tile_req),
    .load_page          (load_page),
    .store_page         (store_page),
    .tile_rsp           (tile_rsp),
    .in_req_valid       (in_req_valid),
    .in_req_addr        (in_req_addr),
    .in_req_data        (in_req_data),
    .in_req_page        (in_req_page),
    .in_grant           (in_grant),
    .out_req_valid      (out_req_valid),
    .out_req_addr       (out_req_addr),
    .out_req_page       (out_req_page),
    .out_grant          (out_grant),
    .out_rdata          (out_rdata),
    .out_rdata_valid    (out_rdata_valid),
    .clear              (clear),
    .conflict           (conflict),
    .conflict_bank      (conflict_bank),
    .conflict_requester (conflict_requester),
    .clash              (clash),
    .clash_tile         (clash_tile),
    .feeder_wait_count  (feeder_wait_count),
    .drop_count         (drop_count)
  );

  kieserite_feeder_in #(.PAGES(PAGES)) u_feeder_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .arm           (in_arm),
    .base          (in_pattern[0]),
    .stride0       (in_pattern[1]),
    .stride1       (in_pattern[2]),
    .stride2       (in_pattern[3]),
    .count0        (in_pattern[4]),
    .count1        (in_pattern[5]),
    .count2        (in_pattern[6]),
    .page          (in_page),
    .armed         (in_armed),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_ready    (word_ready),
    .discard       (discard),
    .idle          (in_idle),
    .mem_req_valid (in_req_valid),
    .mem_req_addr  (in_req_addr),
    .mem_req_data  (in_req_data),
    .mem_req_page  (in_req_page),
    .mem_grant     (in_grant)
  );

  kieserite_feeder_out #(.PAGES(PAGES)) u_feeder_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .arm             (out_arm),
    .base            (out_pattern[0]),
    .stride0         (out_pattern[1]),
    .stride1         (out_pattern[2]),
    .stride2         (out_pattern[3]),
    .count0          (out_pattern[4]),
    .count1          (out_pattern[5]),
    .count2          (out_pattern[6]),
    .page            (out_page),
    .busy            (out_busy),
    .reads_pending   (),
    .reads_page      (),
    .mem_req_valid   (out_req_valid),
    .mem_req_addr    (out_req_addr),
    .mem_req_page    (out_req_page),
    .mem_grant       (out_grant),
    .mem_rdata       (out_rdata),
    .mem_rdata_valid (out_rdata_valid),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_last        (pkt_last),
    .pkt_ready       (pkt_ready)
  );

  // Count checks and errors
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // Expand a pattern exactly as the specification's loop does
  function automatic void expand(input int pattern [7], ref int addresses [$]);
    int address;
    int i0;
    int i1;
    int i2;
    int total;
    address = pattern[0];
    i0 = 0;
    i1 = 0;
    i2 = 0;
    total = (pattern[4] + 1) * (pattern[5] + 1) * (pattern[6] + 1);
    for (int j = 0; j < total; j++) begin
      addresses.push_back(address & 'h7FF);
      if (i0 < pattern[4]) begin
        i0++;
        address = address + pattern[1];
      end else if (i1 < pattern[5]) begin
        i0 = 0;
        i1++;
        address = address + pattern[2];
      end else if (i2 < pattern[6]) begin
        i0 = 0;
        i1 = 0;
        i2++;
        address = address + pattern[3];
      end else begin
        address = pattern[0];
      end
    end
  endfunction

  function automatic logic [31:0] fill_value(int word);
    return 32'hA500_0000 ^ (word * 32'h9E37_79B1);
  endfunction

  // Hold the reference state
  logic [31:0]           ref_mem [2][2048];
  bit                    model_in_page = 1'b0;
  bit                    model_out_page = 1'b0;
  bit [7:0]              expect_enable [2];
  logic [SLOT_WIDTH-1:0] crossbar_slot [6];
  logic [15:0]           expect_rsp [8][6];
  logic                  expect_out_valid [8];
  logic [31:0]           expect_out_data [8];
  bit                    model_conflict = 1'b0;
  int                    model_bank = 0;
  int                    model_requester = 0;
  bit                    model_clash = 1'b0;
  int                    model_clash_tile = 0;
  int                    clashes = 0;
  int                    model_wait = 0;
  int                    ingress_writes = 0;
  int                    tile_drops = 0;
  int                    feeder_waits = 0;
  int                    discards = 0;
  logic [42:0]           expect_in [$];
  int                    expect_out_addr [$];
  logic [31:0]           expect_pkt [$];
  int                    pkt_length = 0;
  int                    pkt_count = 0;
  bit                    pkt_hold = 1'b0;
  logic [32:0]           pkt_held;

  initial begin
    for (int k = 0; k < 6; k++) begin
      crossbar_slot[k] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      expect_out_valid[i] = 1'b0;
      expect_out_data[i] = '0;
      for (int k = 0; k < 6; k++) begin
        expect_rsp[i][k] = '0;
      end
    end
  end

  // Read the enable pin of every SRAM
  logic [7:0] sram_enable [2];

  for (genvar b = 0; b < 8; b++) begin : g_enable
    assign sram_enable[0][b] = u_memory.g_bank[b].u_sram.u_macro.A_MEN;

    if (PAGES > 1) begin : g_page1
      assign sram_enable[1][b] = u_memory.g_bank[b].g_page1.u_sram.u_macro.A_MEN;
    end else begin : g_page1
      assign sram_enable[1][b] = 1'b0;
    end
  end

  // Check every cycle against the reference at mid-cycle
  always @(negedge clk) begin
    if (rst_n) begin
      int slot;
      bit [7:0] valid;
      int bank [8];
      bit page [8];
      bit [7:0] winner;
      bit [7:0] bank_taken;
      bit first;
      int waits;

      slot = cycle % 8;

      // compare the return registers
      for (int k = 0; k < 6; k++) begin
        check(tile_rsp[16*k +: 16] === expect_rsp[slot][k],
              $sformatf("tile %0d load data %h, expected %h", k, tile_rsp[16*k +: 16], expect_rsp[slot][k]));
        expect_rsp[slot][k] = '0;
      end
      check(out_rdata_valid === expect_out_valid[slot], $sformatf("egress read valid %b", out_rdata_valid));
      if (expect_out_valid[slot]) begin
        check(out_rdata === expect_out_data[slot],
              $sformatf("egress read data %h, expected %h", out_rdata, expect_out_data[slot]));
      end
      expect_out_valid[slot] = 1'b0;

      // compare the status outputs
      check(conflict === model_conflict, $sformatf("conflict flag %b", conflict));
      check(conflict_bank === 3'(model_bank), $sformatf("conflict bank %0d, expected %0d", conflict_bank, model_bank));
      check(conflict_requester === 3'(model_requester),
            $sformatf("conflict requester %0d, expected %0d", conflict_requester, model_requester));
      check(feeder_wait_count === 16'(model_wait), $sformatf("wait count %0d, expected %0d", feeder_wait_count, model_wait));
      check(clash === model_clash, $sformatf("clash flag %b", clash));
      check(clash_tile === 3'(model_clash_tile),
            $sformatf("clash tile %0d, expected %0d", clash_tile, model_clash_tile));

      // arbitrate this crossbar cycle
      for (int k = 0; k < 6; k++) begin
        valid[k] = crossbar_slot[k][29];
        bank[k] = crossbar_slot[k][19:17];
      end
      valid[6] = in_req_valid;
      bank[6] = in_req_addr[2:0];
      valid[7] = out_req_valid;
      bank[7] = out_req_addr[2:0];
      for (int k = 0; k < 6; k++) begin
        page[k] = crossbar_slot[k][28] ? store_page : load_page;
      end
      page[6] = model_in_page;
      page[7] = model_out_page;
      bank_taken = '0;
      winner = '0;
      expect_enable[0] = '0;
      expect_enable[1] = '0;
      for (int r = 0; r < 8; r++) begin
        if (valid[r] && !bank_taken[bank[r]]) begin
          winner[r] = 1'b1;
          bank_taken[bank[r]] = 1'b1;
          expect_enable[page[r]][bank[r]] = 1'b1;
        end
      end
      check(in_grant === winner[6], $sformatf("ingress grant %b, expected %b", in_grant, winner[6]));
      check(out_grant === winner[7], $sformatf("egress grant %b, expected %b", out_grant, winner[7]));
      check(in_req_page === model_in_page && out_req_page === model_out_page, "feeder request pages");
      check(sram_enable[0] === expect_enable[0], $sformatf("page 0 enables %b, expected %b", sram_enable[0], expect_enable[0]));
      check(sram_enable[1] === expect_enable[1], $sformatf("page 1 enables %b, expected %b", sram_enable[1], expect_enable[1]));

      // apply the served accesses
      for (int k = 0; k < 6; k++) begin
        if (winner[k]) begin
          int word;
          word = crossbar_slot[k][27:17];
          if (crossbar_slot[k][28]) begin
            if (crossbar_slot[k][16]) begin
              ref_mem[page[k]][word][31:16] = crossbar_slot[k][15:0];
            end else begin
              ref_mem[page[k]][word][15:0] = crossbar_slot[k][15:0];
            end
          end else begin
            expect_rsp[(cycle + 3) % 8][k] = crossbar_slot[k][16] ? ref_mem[page[k]][word][31:16]
                                                                  : ref_mem[page[k]][word][15:0];
          end
        end
      end
      if (winner[6]) begin
        check(expect_in.size() > 0, "ingress write with none expected");
        if (expect_in.size() > 0) begin
          logic [42:0] entry;
          entry = expect_in.pop_front();
          check({in_req_addr, in_req_data} === entry,
                $sformatf("ingress write %h:%h, expected %h:%h", in_req_addr, in_req_data, entry[42:32], entry[31:0]));
        end
        ref_mem[page[6]][in_req_addr] = in_req_data;
        ingress_writes++;
      end
      if (winner[7]) begin
        check(expect_out_addr.size() > 0, "egress read with none expected");
        if (expect_out_addr.size() > 0) begin
          int address;
          address = expect_out_addr.pop_front();
          check(int'(out_req_addr) == address, $sformatf("egress read of %h, expected %h", out_req_addr, address));
        end
        expect_out_valid[(cycle + 3) % 8] = 1'b1;
        expect_out_data[(cycle + 3) % 8] = ref_mem[page[7]][out_req_addr];
        expect_pkt.push_back(ref_mem[page[7]][out_req_addr]);
      end

      // update the conflict record and the wait counter
      if (clear) begin
        model_conflict = 1'b0;
        model_bank = 0;
        model_requester = 0;
        model_wait = 0;
        model_clash = 1'b0;
        model_clash_tile = 0;
      end
      first = !model_conflict;
      for (int k = 0; k < 6; k++) begin
        if (valid[k] && !winner[k]) begin
          tile_drops++;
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
          clashes++;
          if (first) begin
            model_clash = 1'b1;
            model_clash_tile = k;
            first = 1'b0;
          end
        end
      end
      waits = int'((valid[6] && !winner[6]) || (valid[7] && !winner[7]));
      feeder_waits += waits;
      model_wait = (model_wait + waits > 65535) ? 65535 : model_wait + waits;

      // take the feeder pages armed in this cycle
      if (in_arm) begin
        model_in_page = in_page;
      end
      if (out_arm) begin
        model_out_page = out_page;
      end

      // move the presented tile requests into the crossbar
      for (int k = 0; k < 6; k++) begin
        crossbar_slot[k] = tile_req[SLOT_WIDTH*k +: SLOT_WIDTH];
      end

      // count discarded words
      if (discard) begin
        discards++;
      end

      // take egress packet words
      if (pkt_hold) begin
        check(pkt_valid === 1'b1 && {pkt_last, pkt_data} === pkt_held, "packet word changed while held");
      end
      pkt_hold = pkt_valid && !pkt_ready;
      pkt_held = {pkt_last, pkt_data};
      if (pkt_valid && pkt_ready) begin
        check(expect_pkt.size() > 0, "packet word with none expected");
        if (expect_pkt.size() > 0) begin
          logic [31:0] value;
          value = expect_pkt.pop_front();
          check(pkt_data === value, $sformatf("packet word %0d is %h, expected %h", pkt_count, pkt_data, value));
        end
        check(pkt_last === (pkt_count == pkt_length - 1), $sformatf("packet word %0d last %b", pkt_count, pkt_last));
        pkt_count++;
      end
    end
  end

  // Drive the parser side of the ingress feeder
  logic [32:0] word_queue [$];
  int          word_gap_percent = 0;
  bit          word_taken;

  always @(negedge clk) word_taken <= word_valid && word_ready;

  // Words queued in a cycle are offered from the next cycle on, as the parser would.
  always @(posedge clk) begin
    bit queued;
    queued = word_queue.size() > 0;
    #1;
    if (word_taken || !word_valid) begin
      if (queued && ($urandom_range(99) >= word_gap_percent)) begin
        logic [32:0] entry;
        entry = word_queue.pop_front();
        word_valid <= 1'b1;
        word_last <= entry[32];
        word_data <= entry[31:0];
      end else begin
        word_valid <= 1'b0;
        word_last <= 1'b0;
      end
    end
  end

  // Drive the egress back-pressure
  int ready_percent = 100;

  always @(posedge clk) begin
    #1;
    pkt_ready <= ($urandom_range(99) < ready_percent);
  end

  // Apply tile and control stimulus one cycle at a time
  logic [SLOT_WIDTH-1:0] slot_next [6];
  logic                  clear_next = 1'b0;
  logic                  in_arm_next = 1'b0;
  logic                  out_arm_next = 1'b0;
  logic [10:0]           in_pattern_next [7];
  logic [10:0]           out_pattern_next [7];

  initial begin
    for (int k = 0; k < 6; k++) begin
      slot_next[k] = '0;
    end
  end

  task automatic tick(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #1;
      for (int k = 0; k < 6; k++) begin
        tile_req[SLOT_WIDTH*k +: SLOT_WIDTH] = slot_next[k];
        slot_next[k] = '0;
      end
      clear = clear_next;
      clear_next = 1'b0;
      in_arm = in_arm_next;
      in_arm_next = 1'b0;
      out_arm = out_arm_next;
      out_arm_next = 1'b0;
      for (int i = 0; i < 7; i++) begin
        in_pattern[i] = in_arm ? in_pattern_next[i] : 11'h5A5;
        out_pattern[i] = out_arm ? out_pattern_next[i] : 11'h2DB;
      end
    end
  endtask

  task automatic issue(int k, bit write, int halfword, int data, bit clashed = 1'b0, bit valid = 1'b1);
    slot_next[k] = {clashed, valid, write, 12'(halfword), 16'(data)};
  endtask

  // Arm a feeder in the next cycle
  int in_left [$];
  bit in_active = 1'b0;

  task automatic arm_ingress(int pattern [7]);
    in_left.delete();
    expand(pattern, in_left);
    in_active = 1'b1;
    for (int i = 0; i < 7; i++) begin
      in_pattern_next[i] = 11'(pattern[i]);
    end
    in_arm_next = 1'b1;
  endtask

  task automatic arm_egress(int pattern [7]);
    check(expect_out_addr.size() == 0 && expect_pkt.size() == 0, "egress expectations left from the last packet");
    expand(pattern, expect_out_addr);
    pkt_length = expect_out_addr.size();
    pkt_count = 0;
    for (int i = 0; i < 7; i++) begin
      out_pattern_next[i] = 11'(pattern[i]);
    end
    out_arm_next = 1'b1;
  endtask

  // Queue a data packet and predict which words are written
  int expect_discards = 0;

  task automatic send_packet(logic [31:0] words [$]);
    for (int i = 0; i < words.size(); i++) begin
      bit last;
      last = (i == words.size() - 1);
      word_queue.push_back({last, words[i]});
      if (in_active) begin
        expect_in.push_back({11'(in_left.pop_front()), words[i]});
        if (last || in_left.size() == 0) begin
          in_active = 1'b0;
        end
      end else begin
        expect_discards++;
      end
    end
  endtask

  function automatic void random_words(int n, ref logic [31:0] words [$]);
    words.delete();
    for (int i = 0; i < n; i++) begin
      words.push_back($urandom());
    end
  endfunction

  task automatic wait_ingress_idle();
    int guard;
    guard = 0;
    while ((word_queue.size() > 0 || word_valid || !in_idle) && guard < 100000) begin
      tick();
      guard++;
    end
    check(guard < 100000, "ingress feeder never became idle");
  endtask

  task automatic wait_egress_done();
    int guard;
    guard = 0;
    tick();
    while (out_busy && guard < 100000) begin
      tick();
      guard++;
    end
    check(guard < 100000, "egress feeder never finished");
    check(pkt_count == pkt_length, $sformatf("egress packet has %0d words, expected %0d", pkt_count, pkt_length));
    check(expect_out_addr.size() == 0 && expect_pkt.size() == 0, "egress reads left over");
  endtask

  // Check that one load returns in exactly the fourth cycle after its request is presented, and only then
  task automatic load_exact(int k, int halfword, logic [15:0] value);
    issue(k, 1'b0, halfword, 0);
    tick();
    tick(3);
    check(tile_rsp[16*k +: 16] === 16'h0, $sformatf("tile %0d data early", k));
    tick();
    check(tile_rsp[16*k +: 16] === value,
          $sformatf("tile %0d load of %h returned %h, expected %h", k, halfword, tile_rsp[16*k +: 16], value));
    tick();
    check(tile_rsp[16*k +: 16] === 16'h0, $sformatf("tile %0d data held too long", k));
  endtask

  function automatic void random_pattern(ref int pattern [7]);
    for (int i = 0; i < 4; i++) begin
      pattern[i] = $urandom_range(2047);
    end
    pattern[4] = $urandom_range(15);
    pattern[5] = $urandom_range(3);
    pattern[6] = $urandom_range(3);
  endfunction

  function automatic logic [15:0] fill_half(int halfword);
    logic [31:0] word;
    word = fill_value(halfword >> 1);
    return halfword[0] ? word[31:16] : word[15:0];
  endfunction

  // Run the test sequence
  initial begin
    logic [31:0] words [$];
    int pattern [7];
    int saved_wait;
    int saved_drops;

    for (int i = 0; i < 7; i++) begin
      in_pattern[i] = '0;
      out_pattern[i] = '0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    tick(2);

    $display("tb_memory: reset state");
    check(tile_rsp === '0 && !conflict && feeder_wait_count === 16'd0, "outputs after reset");
    check(in_idle && !in_armed && !out_busy && !pkt_valid, "feeders after reset");

    $display("tb_memory: fill all 2048 words through the ingress feeder");
    pattern = '{0, 1, 0, 0, 2047, 0, 0};
    arm_ingress(pattern);
    tick();
    words.delete();
    for (int w = 0; w < 2048; w++) begin
      words.push_back(fill_value(w));
    end
    send_packet(words);
    wait_ingress_idle();
    check(ingress_writes == 2048, $sformatf("%0d ingress writes", ingress_writes));
    check(!in_armed && discards == 0, "ingress feeder disarmed without discards");

    if (PAGES > 1) begin
      $display("tb_memory: fill page 1 with other values");
      in_page = 1'b1;
      pattern = '{0, 1, 0, 0, 2047, 0, 0};
      arm_ingress(pattern);
      tick();
      words.delete();
      for (int w = 0; w < 2048; w++) begin
        words.push_back(~fill_value(w));
      end
      send_packet(words);
      wait_ingress_idle();
      in_page = 1'b0;
      check(ingress_writes == 4096, $sformatf("%0d ingress writes", ingress_writes));

      $display("tb_memory: loads follow the load page and stores the store page");
      load_page = 1'b1;
      load_exact(2, 12'h0A5, ~fill_half(12'h0A5));
      store_page = 1'b1;
      issue(3, 1'b1, 12'h0A5, 16'h1EAF);
      tick();
      load_exact(2, 12'h0A5, 16'h1EAF);
      load_page = 1'b0;
      load_exact(2, 12'h0A5, fill_half(12'h0A5));
      issue(3, 1'b1, 12'h0A7, 16'h0C0A);
      tick();
      load_exact(4, 12'h0A7, fill_half(12'h0A7));
      load_page = 1'b1;
      load_exact(4, 12'h0A7, 16'h0C0A);
      load_page = 1'b0;
      store_page = 1'b0;

      $display("tb_memory: one bank on both pages in one cycle");
      store_page = 1'b1;
      issue(1, 1'b0, 12'h016, 0);
      issue(2, 1'b1, 12'h116, 16'h2B2B);
      tick();
      tick(4);
      check(tile_rsp[16 +: 16] === fill_half(12'h016), "tile 1 reads page 0 of bank 3");
      check(conflict && conflict_bank == 3'd3 && conflict_requester == 3'd2, "store to page 1 of bank 3 dropped");
      store_page = 1'b0;
      load_page = 1'b1;
      load_exact(0, 12'h116, ~fill_half(12'h116));
      load_page = 1'b0;
      clear_next = 1'b1;
      tick(2);

      $display("tb_memory: egress reads page 1 beside tile loads of page 0");
      out_page = 1'b1;
      pattern = '{11'h0A0, 1, 0, 0, 15, 0, 0};
      arm_egress(pattern);
      tick();
      for (int i = 0; i < 30; i++) begin
        issue(5, 1'b0, 12'h300 + 2 * i, 0);
        tick();
      end
      wait_egress_done();
      out_page = 1'b0;
    end

    $display("tb_memory: exact load timing on every tile");
    for (int k = 0; k < 6; k++) begin
      load_exact(k, 12'h123 + 37 * k, fill_half(12'h123 + 37 * k));
    end

    $display("tb_memory: loads from all tiles in one cycle on distinct banks");
    for (int round = 0; round < 40; round++) begin
      for (int k = 0; k < 6; k++) begin
        issue(k, 1'b0, (round * 16 + ((k + round) % 8) * 2 + (k & 1)) & 'hFFF, 0);
      end
      tick();
    end
    tick(6);
    check(!conflict, "no conflict from distinct banks");

    $display("tb_memory: halfword stores and store-to-load distance");
    issue(1, 1'b1, 12'h201, 16'hBEEF);
    tick();
    issue(2, 1'b0, 12'h201, 0);
    tick();
    issue(3, 1'b0, 12'h200, 0);
    tick();
    tick(3);
    check(tile_rsp[32 +: 16] === 16'hBEEF, "load one cycle after the store returns the stored half");
    tick();
    check(tile_rsp[48 +: 16] === fill_half(12'h200), "store leaves the other half");
    issue(4, 1'b1, 12'h400, 16'h1234);
    tick();
    load_exact(5, 12'h400, 16'h1234);
    load_exact(5, 12'h401, fill_half(12'h401));

    $display("tb_memory: tile-tile conflict");
    issue(2, 1'b0, 12'h04A, 0);
    issue(4, 1'b0, 12'h15A, 0);
    tick();
    tick(4);
    check(tile_rsp[32 +: 16] === fill_half(12'h04A), "tile 2 wins bank 5");
    check(tile_rsp[64 +: 16] === 16'h0, "dropped load returns zero");
    check(conflict && conflict_bank == 3'd5 && conflict_requester == 3'd4, "flag records bank 5, tile 4");
    issue(1, 1'b1, 12'h310, 16'h1111);
    issue(3, 1'b1, 12'h320, 16'h3333);
    tick();
    issue(0, 1'b1, 12'h332, 16'h0000);
    issue(5, 1'b0, 12'h0F2, 0);
    tick();
    tick(4);
    check(tile_rsp[80 +: 16] === 16'h0, "load dropped against tile 0 returns zero");
    check(conflict_bank == 3'd5 && conflict_requester == 3'd4, "first drop kept");
    load_exact(0, 12'h310, 16'h1111);
    load_exact(0, 12'h320, fill_half(12'h320));
    clear_next = 1'b1;
    tick(2);
    check(!conflict && conflict_bank == 3'd0 && conflict_requester == 3'd0, "clear resets the record");
    issue(1, 1'b0, 12'h006, 0);
    issue(2, 1'b1, 12'h107, 16'h2222);
    issue(3, 1'b0, 12'h206, 0);
    tick();
    tick(2);
    check(conflict && conflict_bank == 3'd3 && conflict_requester == 3'd2, "lowest dropped requester recorded");
    load_exact(4, 12'h107, fill_half(12'h107));
    clear_next = 1'b1;
    tick(2);

    $display("tb_memory: clash bits beside tile stores");
    check(!clash && clash_tile == 3'd0, "no clash before the first clash bit");
    issue(1, 1'b1, 12'h0E0, 16'h1C1C);
    issue(3, 1'b1, 12'h0E4, 16'h3C3C, 1'b1);
    issue(5, 1'b1, 12'h0F6, 16'h5C5C, 1'b1);
    tick();
    tick();
    check(!clash, "clash flag early");
    tick();
    check(clash && clash_tile == 3'd3, "clash records the lowest tile");
    check(!conflict, "clash bits set no conflict");
    issue(2, 1'b1, 12'h0E8, 16'hDEAD, 1'b1, 1'b0);
    tick();
    tick(2);
    check(clash && clash_tile == 3'd3, "first clash kept");
    load_exact(0, 12'h0E0, 16'h1C1C);
    load_exact(0, 12'h0E4, 16'h3C3C);
    load_exact(0, 12'h0F6, 16'h5C5C);
    load_exact(0, 12'h0E8, fill_half(12'h0E8));
    clear_next = 1'b1;
    tick(2);
    check(!clash && clash_tile == 3'd0, "clear resets the clash record");
    issue(4, 1'b1, 12'h0EA, 16'h4444, 1'b1, 1'b0);
    tick();
    tick(2);
    check(clash && clash_tile == 3'd4, "clash of a store with a false predicate");
    issue(2, 1'b1, 12'h0EC, 16'h2222, 1'b1);
    tick();
    clear_next = 1'b1;
    tick();
    tick();
    check(clash && clash_tile == 3'd2, "clash in the cycle of a clear replaces the record");
    load_exact(0, 12'h0EC, 16'h2222);
    clear_next = 1'b1;
    tick(2);

    $display("tb_memory: feeder-tile collision");
    saved_wait = model_wait;
    pattern = '{11'h40D, 8, 0, 0, 11, 0, 0};
    arm_ingress(pattern);
    tick();
    words.delete();
    for (int i = 0; i < 12; i++) begin
      words.push_back(32'hC0DE_0000 + i);
    end
    for (int i = 0; i < 30; i++) begin
      issue(0, 1'b0, 12'h00A + 16 * i, 0);
      issue(3, 1'b1, 12'h00C + 16 * i, 16'h7000 + i);
      if (i == 2) begin
        send_packet(words);
      end
      tick();
    end
    wait_ingress_idle();
    tick(4);
    check(int'(feeder_wait_count) - saved_wait >= 20, $sformatf("feeder waited %0d cycles", int'(feeder_wait_count) - saved_wait));
    check(!conflict, "feeder waits set no flag");
    for (int i = 0; i < 12; i++) begin
      load_exact(1, (11'h40D + 8 * i) * 2, 16'(i));
      load_exact(1, (11'h40D + 8 * i) * 2 + 1, 16'hC0DE);
    end
    load_exact(2, 12'h00C + 16 * 29, 16'h7000 + 29);

    $display("tb_memory: ingress pattern with early tlast and surplus words");
    discards = 0;
    expect_discards = 0;
    pattern = '{11'h600, 3, 11'h7FB, 64, 3, 1, 1};
    arm_ingress(pattern);
    tick();
    random_words(10, words);
    send_packet(words);
    random_words(3, words);
    send_packet(words);
    wait_ingress_idle();
    check(!in_armed, "tlast ended the pattern");
    pattern = '{11'h700, 1, 0, 0, 3, 0, 0};
    arm_ingress(pattern);
    tick();
    word_gap_percent = 40;
    random_words(7, words);
    send_packet(words);
    wait_ingress_idle();
    word_gap_percent = 0;
    tick(2);
    check(!in_armed && expect_in.size() == 0, "surplus words after the last address");
    check(discards == 6 && expect_discards == 6, $sformatf("%0d words discarded, expected 6", discards));

    $display("tb_memory: egress pattern with back-pressure");
    ready_percent = 30;
    pattern = '{11'h600, 3, 11'h7FB, 64, 3, 1, 1};
    arm_egress(pattern);
    tick();
    wait_egress_done();
    ready_percent = 0;
    pattern = '{11'h005, 8, 11'h101, 0, 9, 2, 0};
    arm_egress(pattern);
    tick();
    tick(60);
    check(pkt_valid && !out_req_valid && expect_pkt.size() == 4, "egress holds back reads while the buffer is full");
    ready_percent = 100;
    wait_egress_done();

    $display("tb_memory: two feeders and the tiles on shared banks");
    ready_percent = 70;
    word_gap_percent = 20;
    saved_wait = feeder_waits;
    pattern = '{11'h100, 1, 0, 0, 63, 0, 0};
    arm_ingress(pattern);
    tick();
    random_words(64, words);
    send_packet(words);
    pattern = '{11'h101, 1, 0, 0, 63, 0, 0};
    arm_egress(pattern);
    tick();
    for (int i = 0; i < 80; i++) begin
      issue(0, 1'b0, 12'h400 + 2 * ($urandom_range(7)), 0);
      tick();
    end
    wait_ingress_idle();
    wait_egress_done();
    check(feeder_waits > saved_wait, "feeders waited in the shared phase");
    check(!conflict, "no flag in the shared phase");

    $display("tb_memory: random traffic");
    saved_drops = tile_drops;
    for (int round = 0; round < 6; round++) begin
      random_pattern(pattern);
      in_page = (PAGES > 1) && 1'($urandom_range(1));
      arm_ingress(pattern);
      tick();
      random_words($urandom_range(1, 120), words);
      send_packet(words);
      random_pattern(pattern);
      out_page = (PAGES > 1) && 1'($urandom_range(1));
      arm_egress(pattern);
      tick();
      ready_percent = $urandom_range(10, 100);
      for (int i = 0; i < 400; i++) begin
        for (int k = 0; k < 6; k++) begin
          if ($urandom_range(99) < 30) begin
            bit write;
            write = 1'($urandom_range(1));
            issue(k, write, $urandom_range(4095), $urandom(), write && ($urandom_range(3) == 0));
          end
        end
        if ($urandom_range(99) < 2) begin
          clear_next = 1'b1;
        end
        if (PAGES > 1 && $urandom_range(99) < 5) begin
          load_page = 1'($urandom_range(1));
          store_page = 1'($urandom_range(1));
        end
        tick();
      end
      wait_ingress_idle();
      ready_percent = 100;
      wait_egress_done();
      tick(6);
    end
    load_page = 1'b0;
    store_page = 1'b0;
    check(tile_drops > saved_drops, "random traffic produced conflicts");
    check(clashes > 0, "random traffic carried clash bits");

    $display("tb_memory: wait counter saturation");
    clear_next = 1'b1;
    tick();
    pattern = '{11'h000, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 65560; i++) begin
      issue(0, 1'b0, 12'h000, 0);
      if (i == 2) begin
        arm_ingress(pattern);
        arm_egress(pattern);
      end
      if (i == 3) begin
        random_words(1, words);
        send_packet(words);
      end
      tick();
    end
    check(feeder_wait_count == 16'hFFFF, $sformatf("wait count %0d, expected saturation", feeder_wait_count));
    wait_ingress_idle();
    wait_egress_done();
    check(feeder_wait_count == 16'hFFFF, "saturated count holds");
    clear_next = 1'b1;
    tick(2);
    check(feeder_wait_count == 16'd0, "clear resets the wait count");

    tick(8);
    check(expect_in.size() == 0 && word_queue.size() == 0, "every expected ingress write was seen");
    check(discards == expect_discards, $sformatf("%0d words discarded in all, expected %0d", discards, expect_discards));
    $display("tb_memory: %0d checks, %0d tile drops, %0d clash bits, %0d feeder waits, %0d errors", checks, tile_drops,
             clashes, feeder_waits, errors);
    if (errors != 0 || checks < 1000) begin
      $fatal(1, "tb_memory: FAIL");
    end
    $display("tb_memory: PASS");
    $finish;
  end

endmodule

`default_nettype wire
