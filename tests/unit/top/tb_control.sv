// Core control testbench

`timescale 1ns/1ps
`default_nettype none

module tb_control;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.333 clk = ~clk;

  int errors = 0;

  // Parser input, marked as the stream side marks it
  logic        in_valid = 1'b0;
  logic [34:0] in_word = '0;
  wire         in_ready;

  wire        feed_word_valid;
  wire [31:0] feed_word_data;
  wire        feed_word_last;
  wire        feed_word_ready;
  wire        feeder_in_idle;
  wire        cmd_valid;
  wire [31:0] cmd_data;
  wire        cmd_header;
  wire        cmd_done;
  wire [8:0]  cmd_index;
  wire        cmd_ready;
  wire        cmd_abort;
  wire        framing_error;
  wire        bad_command;

  kieserite_packet_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (1'b0),
    .in_valid      (in_valid),
    .in_word       (in_word),
    .in_ready      (in_ready),
    .feed_valid    (feed_word_valid),
    .feed_data     (feed_word_data),
    .feed_last     (feed_word_last),
    .feed_ready    (feed_word_ready),
    .feeder_idle   (feeder_in_idle),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_header    (cmd_header),
    .cmd_done      (cmd_done),
    .cmd_index     (cmd_index),
    .cmd_ready     (cmd_ready),
    .cmd_abort     (cmd_abort),
    .framing_error (framing_error),
    .bad_command   (bad_command)
  );

  wire        ctx_wr_en;
  wire        ctx_wr_slot;
  wire [8:0]  ctx_wr_addr;
  wire [31:0] ctx_wr_data;
  wire        queue_valid;
  wire        queue_slot;
  wire [3:0]  queue_ii_minus1;
  wire [19:0] queue_run_length;
  wire        queue_pop;
  wire        running;
  wire        running_slot;
  wire [10:0] pattern [7];
  wire        feed_in_arm;
  wire        feed_in_armed;
  wire        feed_in_discard;
  wire        feed_out_arm;
  wire [45:0] kernel_beat;
  wire [45:0] loader_beat;
  wire        loader_beat_ready;
  wire [45:0] cfg_beat;
  wire        status_req_valid;
  wire        status_req_ready;
  wire        completion;
  wire [7:0]  completion_number;
  wire        irq_level;
  wire        mem_clear;
  wire        framing_flag;
  wire        bad_command_flag;
  wire        slot_busy_flag;
  wire        feeder_busy_flag;
  wire        not_loaded_flag;
  wire [15:0] discard_count;

  kieserite_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_header        (cmd_header),
    .cmd_done          (cmd_done),
    .cmd_index         (cmd_index),
    .cmd_ready         (cmd_ready),
    .cmd_abort         (cmd_abort),
    .framing_error     (framing_error),
    .bad_command       (bad_command),
    .ctx_wr_en         (ctx_wr_en),
    .ctx_wr_slot       (ctx_wr_slot),
    .ctx_wr_addr       (ctx_wr_addr),
    .ctx_wr_data       (ctx_wr_data),
    .queue_valid       (queue_valid),
    .queue_slot        (queue_slot),
    .queue_ii_minus1   (queue_ii_minus1),
    .queue_run_length  (queue_run_length),
    .queue_load_page   (),
    .queue_store_page  (),
    .queue_pop         (queue_pop),
    .running           (running),
    .running_slot      (running_slot),
    .pattern_base      (pattern[0]),
    .pattern_stride0   (pattern[1]),
    .pattern_stride1   (pattern[2]),
    .pattern_stride2   (pattern[3]),
    .pattern_count0    (pattern[4]),
    .pattern_count1    (pattern[5]),
    .pattern_count2    (pattern[6]),
    .pattern_page      (),
    .feed_in_arm       (feed_in_arm),
    .feed_in_armed     (feed_in_armed),
    .feed_in_discard   (feed_in_discard),
    .feed_out_arm      (feed_out_arm),
    .feed_out_busy     (1'b0),
    .kernel_beat       (kernel_beat),
    .loader_beat       (loader_beat),
    .loader_beat_ready (loader_beat_ready),
    .cfg_beat          (cfg_beat),
    .status_req_valid  (status_req_valid),
    .status_req_ready  (status_req_ready),
    .completion        (completion),
    .completion_number (completion_number),
    .irq_level         (irq_level),
    .mem_clear         (mem_clear),
    .framing_flag      (framing_flag),
    .bad_command_flag  (bad_command_flag),
    .slot_busy_flag    (slot_busy_flag),
    .feeder_busy_flag  (feeder_busy_flag),
    .not_loaded_flag   (not_loaded_flag),
    .discard_count     (discard_count)
  );

  // Ingress feeder, every request granted at once
  wire        in_req_valid;
  wire [10:0] in_req_addr;
  wire [31:0] in_req_data;

  kieserite_feeder_in u_feeder_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .arm           (feed_in_arm),
    .base          (pattern[0]),
    .stride0       (pattern[1]),
    .stride1       (pattern[2]),
    .stride2       (pattern[3]),
    .count0        (pattern[4]),
    .count1        (pattern[5]),
    .count2        (pattern[6]),
    .page          (1'b0),
    .armed         (feed_in_armed),
    .word_valid    (feed_word_valid),
    .word_data     (feed_word_data),
    .word_last     (feed_word_last),
    .word_ready    (feed_word_ready),
    .discard       (feed_in_discard),
    .idle          (feeder_in_idle),
    .mem_req_valid (in_req_valid),
    .mem_req_addr  (in_req_addr),
    .mem_req_data  (in_req_data),
    .mem_req_page  (),
    .mem_grant     (1'b1)
  );

  // Kernel path
  wire        load_start;
  wire        load_slot;
  wire        load_done;
  wire        ctx_rd_en;
  wire        ctx_rd_slot;
  wire [8:0]  ctx_rd_addr;
  wire [31:0] ctx_rd_data;
  wire        done_valid;
  wire        done_slot;
  wire        done_ready;

  kieserite_context_banks u_context_banks (
    .clk        (clk),
    .rst_n      (rst_n),
    .sram_run   (1'b1),
    .write_en   (ctx_wr_en),
    .write_slot (ctx_wr_slot),
    .write_addr (ctx_wr_addr),
    .write_data (ctx_wr_data),
    .read_en    (ctx_rd_en),
    .read_slot  (ctx_rd_slot),
    .read_addr  (ctx_rd_addr),
    .read_data  (ctx_rd_data)
  );

  kieserite_loader u_loader (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (load_start),
    .slot       (load_slot),
    .done       (load_done),
    .read_en    (ctx_rd_en),
    .read_slot  (ctx_rd_slot),
    .read_addr  (ctx_rd_addr),
    .read_data  (ctx_rd_data),
    .beat       (loader_beat),
    .beat_ready (loader_beat_ready)
  );

  kieserite_kernel_ctrl u_kernel_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .queue_valid       (queue_valid),
    .queue_slot        (queue_slot),
    .queue_ii_minus1   (queue_ii_minus1),
    .queue_run_length  (queue_run_length),
    .queue_load_page   (1'b0),
    .queue_store_page  (1'b0),
    .queue_pop         (queue_pop),
    .load_start        (load_start),
    .load_slot         (load_slot),
    .load_done         (load_done),
    .beat              (kernel_beat),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_ready        (done_ready),
    .running           (running),
    .running_slot      (running_slot),
    .egress_pending    (1'b0),
    .egress_page       (1'b0),
    .kernel_load_page  (),
    .kernel_store_page ()
  );

  logic        clash = 1'b0;
  logic [2:0]  clash_tile = 3'd0;
  wire         status_valid;
  wire  [31:0] status_word;
  wire         status_last;
  wire         status_ready;
  wire         egress_valid;
  wire  [34:0] egress_word;
  wire         data_ready;

  kieserite_status u_status (
    .clk                (clk),
    .rst_n              (rst_n),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_load_page     (1'b0),
    .done_store_page    (1'b0),
    .done_ready         (done_ready),
    .request_valid      (status_req_valid),
    .request_ready      (status_req_ready),
    .completion_number  (completion_number),
    .completion         (completion),
    .conflict           (1'b0),
    .conflict_bank      (3'd0),
    .conflict_requester (3'd0),
    .framing_flag       (framing_flag),
    .bad_command_flag   (bad_command_flag),
    .slot_busy_flag     (slot_busy_flag),
    .feeder_busy_flag   (feeder_busy_flag),
    .not_loaded_flag    (not_loaded_flag),
    .clash              (clash),
    .clash_tile         (clash_tile),
    .feeder_wait_count  (16'd0),
    .discard_count      (discard_count),
    .pkt_valid          (status_valid),
    .pkt_data           (status_word),
    .pkt_last           (status_last),
    .pkt_ready          (status_ready)
  );

  kieserite_egress_mux u_egress_mux (
    .clk          (clk),
    .rst_n        (rst_n),
    .status_valid (status_valid),
    .status_data  (status_word),
    .status_last  (status_last),
    .status_ready (status_ready),
    .data_valid   (1'b0),
    .data_data    (32'd0),
    .data_last    (1'b0),
    .data_ready   (data_ready),
    .fifo_valid   (egress_valid),
    .fifo_data    (egress_word),
    .fifo_ready   (1'b1)
  );

  // Context word of an address
  function automatic logic [31:0] context_word(input int slot, input int address);
    return 32'(address * 32'h9E37_79B1) ^ 32'(slot << 31);
  endfunction

  // Record what leaves the core side
  int          ctx_writes = 0;
  int          memory_writes = 0;
  logic [10:0] memory_addr [$];
  logic [31:0] memory_data [$];
  logic [45:0] beats [$];
  longint      beat_cycle [$];
  logic [31:0] status_words [$];
  logic        status_first [$];
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (ctx_wr_en) begin
      ctx_writes++;
    end
    if (in_req_valid) begin
      memory_writes++;
      memory_addr.push_back(in_req_addr);
      memory_data.push_back(in_req_data);
    end
    if (cfg_beat[45]) begin
      beats.push_back(cfg_beat);
      beat_cycle.push_back(cycle);
    end
    if (egress_valid) begin
      status_words.push_back(egress_word[31:0]);
      status_first.push_back(egress_word[34]);
      if (!egress_word[33]) begin
        $display("%t ERROR: status word without tuser", $time);
        errors++;
      end
    end
  end

  // Drive one word into the parser
  task automatic send_word(input logic first, input logic configuration, input logic last, input logic [31:0] data);
    @(negedge clk);
    in_valid = 1'b1;
    in_word = {first, configuration, last, data};
    @(posedge clk);
    while (!in_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_header(input logic [31:0] header, input logic last);
    send_word(1'b1, 1'b1, last, header);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_flag(input string what, input logic value, input logic expected);
    if (value !== expected) begin
      $display("%t ERROR: %s is %0b, expected %0b", $time, what, value, expected);
      errors++;
    end
  endtask

  task automatic clear_flags();
    send_header(32'h9000_0000, 1'b1);
    idle(4);
    expect_flag("framing error after CLEAR", framing_flag, 1'b0);
    expect_flag("bad-command error after CLEAR", bad_command_flag, 1'b0);
  endtask

  task automatic write_context(input int slot);
    send_header(32'h1000_0000 | (slot << 24) | (479 << 12), 1'b0);
    for (int address = 0; address < 480; address++) begin
      send_word(1'b0, 1'b0, address == 479, context_word(slot, address));
    end
  endtask

  // Collect one status packet
  task automatic take_status(output logic [31:0] words [3]);
    int waited;
    waited = 0;
    while (status_words.size() < 3 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (status_words.size() < 3) begin
      $display("%t ERROR: no status packet", $time);
      errors++;
      words = '{default: 32'hDEAD_DEAD};
      return;
    end
    for (int index = 0; index < 3; index++) begin
      if (status_first[0] != (index == 0)) begin
        $display("%t ERROR: first mark wrong on status word %0d", $time, index);
        errors++;
      end
      words[index] = status_words.pop_front();
      void'(status_first.pop_front());
    end
  endtask

  // Check the beats of one kernel load and run
  task automatic check_kernel(input int slot, input int ii, input int run_length);
    int beat_index;
    int start_index;
    logic [159:0] pair;
    logic [31:0] expected_data [6];
    logic [2:0] expected_kind [6];

    beat_index = 0;
    for (int pe = 0; pe < 12; pe++) begin
      for (int pair_number = 0; pair_number < 8; pair_number++) begin
        for (int word = 0; word < 5; word++) begin
          pair[32 * word +: 32] = context_word(slot, 40 * pe + 5 * pair_number + word);
        end
        expected_data = '{pair[31:0], pair[63:32], {19'd0, pair[76:64]},
                          pair[111:80], pair[143:112], {19'd0, pair[156:144]}};
        expected_kind = '{3'd0, 3'd1, 3'd2, 3'd0, 3'd1, 3'd2};
        for (int step = 0; step < 6; step++) begin
          logic [45:0] beat;
          beat = beats[beat_index];
          if (beat[44:42] != expected_kind[step] || beat[41:39] != 3'(pe / 2) || beat[31:0] != expected_data[step]
              || (expected_kind[step] == 3'd2 && beat[38:32] != {2'b0, 1'(pe % 2), 3'(pair_number), 1'(step / 3)})) begin
            $display("%t ERROR: context beat %0d is %h (PE %0d pair %0d step %0d)", $time, beat_index, beat, pe, pair_number, step);
            errors++;
          end
          beat_index++;
        end
      end
    end
    start_index = beat_index;
    if (beats[start_index][44:42] != 3'd4 || beats[start_index][15:8] != 8'd8 || beats[start_index][4] != 1'(slot)
        || beats[start_index][3:0] != 4'(ii - 1)) begin
      $display("%t ERROR: START beat is %h", $time, beats[start_index]);
      errors++;
    end
    if (beats[start_index + 1][44:42] != 3'd5 || beats[start_index + 1][15:8] != 8'd8) begin
      $display("%t ERROR: STOP beat is %h", $time, beats[start_index + 1]);
      errors++;
    end
    if (beat_cycle[start_index + 1] - beat_cycle[start_index] != run_length) begin
      $display("%t ERROR: STOP follows START by %0d cycles, run length %0d", $time,
               beat_cycle[start_index + 1] - beat_cycle[start_index], run_length);
      errors++;
    end
    if (beats.size() != start_index + 2) begin
      $display("%t ERROR: %0d beats for one kernel", $time, beats.size());
      errors++;
    end
    beats.delete();
    beat_cycle.delete();
  endtask

  initial begin
    logic [31:0] words [3];

    $display("tb_control: start");
    #20;
    rst_n = 1'b1;
    idle(5);

    // Fill slot 0
    $display("tb_control: CTX_WRITE of slot 0");
    write_context(0);
    idle(5);
    if (ctx_writes != 480) begin
      $display("%t ERROR: %0d context writes, expected 480", $time, ctx_writes);
      errors++;
    end
    expect_flag("framing error after a good packet", framing_flag, 1'b0);

    // Truncated CTX_WRITE leaves slot 1 not loaded
    $display("tb_control: truncated CTX_WRITE, then START of that slot");
    send_header(32'h1100_7000, 1'b0);
    send_word(1'b0, 1'b0, 1'b0, 32'h1);
    send_word(1'b0, 1'b0, 1'b1, 32'h2);
    idle(3);
    expect_flag("framing error after early tlast", framing_flag, 1'b1);
    send_header(32'h4100_0000, 1'b1);
    idle(3);
    expect_flag("not-loaded error", not_loaded_flag, 1'b1);
    expect_flag("queue after START of an unloaded slot", queue_valid, 1'b0);
    clear_flags();
    expect_flag("not-loaded error after CLEAR", not_loaded_flag, 1'b0);

    // Early marked word: the partial PARAM_WRITE is dropped, the marked packet runs
    $display("tb_control: early marked word");
    send_header(32'h2102_0200, 1'b0);
    send_word(1'b0, 1'b0, 1'b0, 32'h1234);
    send_header(32'h3102_0000, 1'b0);
    send_word(1'b0, 1'b0, 1'b1, 32'd7);
    idle(30);
    expect_flag("framing error after early marked word", framing_flag, 1'b1);
    if (beats.size() != 0) begin
      $display("%t ERROR: parameter beats from a broken packet", $time);
      errors++;
    end
    if (u_config.slot_run_length[1] != 20'd7 || u_config.slot_ii_minus1[1] != 4'd2) begin
      $display("%t ERROR: KERNEL_SETUP after the marked word not applied", $time);
      errors++;
    end
    clear_flags();

    // Missing tlast: the packet and the words up to the next tlast are dropped
    $display("tb_control: missing tlast");
    send_header(32'h3105_0000, 1'b0);
    send_word(1'b0, 1'b0, 1'b0, 32'd99);
    send_word(1'b0, 1'b0, 1'b0, 32'h8000_0000);
    send_word(1'b0, 1'b0, 1'b1, 32'h4100_0000);
    idle(5);
    expect_flag("framing error after missing tlast", framing_flag, 1'b1);
    if (u_config.slot_run_length[1] != 20'd7) begin
      $display("%t ERROR: KERNEL_SETUP without tlast applied", $time);
      errors++;
    end
    expect_flag("not-loaded error from a skipped word", not_loaded_flag, 1'b0);
    clear_flags();

    // Bad command and an unmarked word at the header
    $display("tb_control: bad command and an unmarked word");
    send_header(32'hC000_0000, 1'b0);
    send_word(1'b0, 1'b0, 1'b0, 32'h4000_0000);
    send_word(1'b0, 1'b0, 1'b1, 32'h4000_0000);
    idle(3);
    expect_flag("bad-command error", bad_command_flag, 1'b1);
    expect_flag("framing error from a bad command", framing_flag, 1'b0);
    expect_flag("queue after a bad command", queue_valid, 1'b0);
    send_word(1'b0, 1'b1, 1'b1, 32'h8000_0000);
    idle(3);
    expect_flag("framing error from an unmarked word", framing_flag, 1'b1);
    if (status_words.size() != 0) begin
      $display("%t ERROR: status packet from an unmarked word", $time);
      errors++;
    end
    clear_flags();

    // Surplus data words are discarded and counted, the next packet still runs
    $display("tb_control: surplus data words");
    send_header(32'h6000_0064, 1'b0);
    send_word(1'b0, 1'b0, 1'b0, 32'h0000_0801);
    send_word(1'b0, 1'b0, 1'b0, 32'h0000_1801);
    send_word(1'b0, 1'b0, 1'b1, 32'h0000_0000);
    for (int index = 0; index < 7; index++) begin
      send_word(index == 0, 1'b0, index == 6, 32'hD000_0000 + index);
    end
    send_header(32'h8000_0000, 1'b1);
    take_status(words);
    if (memory_writes != 4 || memory_addr[0] != 11'd100 || memory_addr[3] != 11'd103 || memory_data[3] != 32'hD000_0003) begin
      $display("%t ERROR: %0d feeder writes, first at %0d", $time, memory_writes, memory_addr[0]);
      errors++;
    end
    if (discard_count != 16'd3 || words[2][31:16] != 16'd3) begin
      $display("%t ERROR: discard counter %0d, status word 2 %h", $time, discard_count, words[2]);
      errors++;
    end
    if (words[0] != 32'hA000_0100) begin
      $display("%t ERROR: STATUS_REQ word 0 is %h", $time, words[0]);
      errors++;
    end
    clear_flags();
    expect_flag("discard counter after CLEAR", discard_count == 16'd0, 1'b1);

    // PARAM_WRITE sends only indices up to 19
    $display("tb_control: PARAM_WRITE across index 19");
    send_header(32'h2104_0312, 1'b0);
    for (int index = 0; index < 4; index++) begin
      send_word(1'b0, 1'b0, index == 3, 32'hABC0 + index);
    end
    idle(40);
    if (beats.size() != 2 || beats[0] != {1'b1, 3'd3, 3'd4, 7'h52, 32'h0000_ABC0}
        || beats[1] != {1'b1, 3'd3, 3'd4, 7'h53, 32'h0000_ABC1}) begin
      $display("%t ERROR: parameter beats wrong (%0d beats)", $time, beats.size());
      errors++;
    end
    beats.delete();
    beat_cycle.delete();

    // Run slot 0 twice, acknowledge the older completion first
    $display("tb_control: two kernels and the interrupt numbering");
    send_header(32'h3001_0000, 1'b0);
    send_word(1'b0, 1'b0, 1'b1, 32'd5);
    send_header(32'h4000_0000, 1'b1);
    take_status(words);
    if (words[0] != 32'hA001_0000) begin
      $display("%t ERROR: first completion word 0 is %h", $time, words[0]);
      errors++;
    end
    check_kernel(0, 2, 5);
    idle(3);
    expect_flag("irq after the first completion", irq_level, 1'b1);

    send_header(32'h4000_0000, 1'b1);
    send_header(32'h4000_0000, 1'b1);
    take_status(words);
    if (words[0] != 32'hA002_0000) begin
      $display("%t ERROR: second completion word 0 is %h", $time, words[0]);
      errors++;
    end
    expect_flag("slot-busy error on a second START", slot_busy_flag, 1'b1);
    check_kernel(0, 2, 5);
    send_header(32'h5000_0001, 1'b1);
    idle(5);
    expect_flag("irq after acknowledging the older completion", irq_level, 1'b1);
    send_header(32'h5000_0002, 1'b1);
    idle(5);
    expect_flag("irq after acknowledging the latest completion, slot-busy error set", irq_level, 1'b1);
    send_header(32'h8000_0000, 1'b1);
    take_status(words);
    if (words[0] != 32'hA002_0100 || words[1] != 32'h0000_0400) begin
      $display("%t ERROR: STATUS_REQ words %h %h", $time, words[0], words[1]);
      errors++;
    end
    clear_flags();
    idle(5);
    expect_flag("irq after CLEAR of the slot-busy error", irq_level, 1'b0);

    // Place the clash flag and tile in word 1
    $display("tb_control: clash flag and tile in status word 1");
    clash = 1'b1;
    clash_tile = 3'd5;
    send_header(32'h8000_0000, 1'b1);
    take_status(words);
    if (words[1] != 32'h0005_2000) begin
      $display("%t ERROR: STATUS_REQ word 1 with a clash at tile 5 is %h", $time, words[1]);
      errors++;
    end
    clash = 1'b0;
    clash_tile = 3'd0;

    idle(20);
    if (status_words.size() != 0) begin
      $display("%t ERROR: %0d extra status words", $time, status_words.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tb_control: FAIL (%0d errors)", errors);
    end
    $display("tb_control: PASS");
    $finish;
  end

endmodule

`default_nettype wire
