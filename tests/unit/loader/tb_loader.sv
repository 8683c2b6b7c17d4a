// Loader and resident slot testbench

`timescale 1ns/1ps
`default_nettype none

module tb_loader;

  // Generate the clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Command interface, driven as the packet parser drives it
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        cmd_header = 1'b0;
  logic        cmd_done = 1'b0;
  logic [8:0]  cmd_index = '0;
  logic        cmd_abort = 1'b0;
  logic        egress_pending = 1'b0;
  wire         cmd_ready;

  // Connect the units as the top does
  wire         ctx_wr_en;
  wire         ctx_wr_slot;
  wire  [8:0]  ctx_wr_addr;
  wire  [31:0] ctx_wr_data;
  wire         queue_valid;
  wire         queue_slot;
  wire  [3:0]  queue_ii_minus1;
  wire  [19:0] queue_run_length;
  wire         queue_load_page;
  wire         queue_store_page;
  wire         queue_pop;
  wire         running;
  wire         running_slot;
  wire  [1:0]  slot_loaded;
  wire  [1:0]  slot_written;
  wire  [45:0] kernel_beat;
  wire  [45:0] loader_beat;
  wire         loader_beat_ready;
  wire  [45:0] cfg_beat;
  wire         status_req_valid;
  wire         done_valid;
  wire         done_slot;
  wire         slot_busy_flag;
  wire         not_loaded_flag;
  wire         load_start;
  wire         load_slot;
  wire         load_done;
  wire         ctx_rd_en;
  wire         ctx_rd_slot;
  wire  [8:0]  ctx_rd_addr;
  wire  [31:0] ctx_rd_data;
  wire  [31:0] ctx_compare_data;
  wire         ctx_compare_lost;
  wire         load_other_match;

  kieserite_config #(.PAGES(2), .PARAM_FIRST(1'b1)) u_config (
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
    .framing_error     (1'b0),
    .bad_command       (1'b0),
    .ctx_wr_en         (ctx_wr_en),
    .ctx_wr_slot       (ctx_wr_slot),
    .ctx_wr_addr       (ctx_wr_addr),
    .ctx_wr_data       (ctx_wr_data),
    .queue_valid       (queue_valid),
    .queue_slot        (queue_slot),
    .queue_ii_minus1   (queue_ii_minus1),
    .queue_run_length  (queue_run_length),
    .queue_load_page   (queue_load_page),
    .queue_store_page  (queue_store_page),
    .queue_pop         (queue_pop),
    .running           (running),
    .running_slot      (running_slot),
    .slot_loaded       (slot_loaded),
    .slot_written      (slot_written),
    .pattern_base      (),
    .pattern_stride0   (),
    .pattern_stride1   (),
    .pattern_stride2   (),
    .pattern_count0    (),
    .pattern_count1    (),
    .pattern_count2    (),
    .pattern_page      (),
    .feed_in_arm       (),
    .feed_in_armed     (1'b0),
    .feed_in_discard   (1'b0),
    .feed_out_arm      (),
    .feed_out_busy     (1'b0),
    .kernel_beat       (kernel_beat),
    .loader_beat       (loader_beat),
    .loader_beat_ready (loader_beat_ready),
    .cfg_beat          (cfg_beat),
    .status_req_valid  (status_req_valid),
    .status_req_ready  (1'b1),
    .completion        (done_valid),
    .completion_number (),
    .irq_level         (),
    .mem_clear         (),
    .framing_flag      (),
    .bad_command_flag  (),
    .slot_busy_flag    (slot_busy_flag),
    .feeder_busy_flag  (),
    .not_loaded_flag   (not_loaded_flag),
    .discard_count     ()
  );

  kieserite_context_banks #(.COMPARE(1'b1)) u_context_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .sram_run     (1'b1),
    .write_en     (ctx_wr_en),
    .write_slot   (ctx_wr_slot),
    .write_addr   (ctx_wr_addr),
    .write_data   (ctx_wr_data),
    .read_en      (ctx_rd_en),
    .read_slot    (ctx_rd_slot),
    .read_addr    (ctx_rd_addr),
    .read_data    (ctx_rd_data),
    .compare_data (ctx_compare_data),
    .compare_lost (ctx_compare_lost)
  );

  kieserite_loader #(.PIPELINED(1'b1)) u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (load_start),
    .slot         (load_slot),
    .done         (load_done),
    .read_en      (ctx_rd_en),
    .read_slot    (ctx_rd_slot),
    .read_addr    (ctx_rd_addr),
    .read_data    (ctx_rd_data),
    .compare_data (ctx_compare_data),
    .compare_lost (ctx_compare_lost),
    .other_loaded (slot_loaded[!ctx_rd_slot]),
    .other_match  (load_other_match),
    .beat         (loader_beat),
    .beat_ready   (loader_beat_ready)
  );

  // The status unit is modelled as always ready, and the egress feeder's page as 0.
  kieserite_kernel_ctrl #(.PAGES(2), .REUSE(1'b1)) u_kernel_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .queue_valid       (queue_valid),
    .queue_slot        (queue_slot),
    .queue_ii_minus1   (queue_ii_minus1),
    .queue_run_length  (queue_run_length),
    .queue_load_page   (queue_load_page),
    .queue_store_page  (queue_store_page),
    .queue_pop         (queue_pop),
    .load_start        (load_start),
    .load_slot         (load_slot),
    .load_done         (load_done),
    .load_other_match  (load_other_match),
    .slot_loaded       (slot_loaded),
    .slot_written      (slot_written),
    .beat              (kernel_beat),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_ready        (1'b1),
    .running           (running),
    .running_slot      (running_slot),
    .egress_pending    (egress_pending),
    .egress_page       (1'b0),
    .kernel_load_page  (),
    .kernel_store_page ()
  );

  // Count checks and errors
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit pass(bit ok);
    checks++;
    if (!ok) begin
      errors++;
    end
    return ok;
  endfunction

  // Only the first errors are printed, because one wrong decision upsets every later cycle.
  int print_limit = 40;

  initial void'($value$plusargs("print=%d", print_limit));

  function automatic void report(string what);
    if (errors <= print_limit) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void check(bit ok, string what);
    if (!pass(ok)) begin
      report(what);
    end
  endfunction

  // Chain and load constants
  localparam int KIND_LO = 0;
  localparam int KIND_MID = 1;
  localparam int KIND_HI = 2;
  localparam int KIND_PARAM = 3;
  localparam int KIND_START = 4;
  localparam int KIND_STOP = 5;
  localparam int LOAD_BEATS = 576;
  localparam int LOAD_CYCLES = 579;
  localparam int CONTEXT_WORDS = 480;
  localparam int PARAMS = 20;

  typedef enum int {
    BEAT_NONE,
    BEAT_KERNEL,
    BEAT_PARAM,
    BEAT_LOADER
  } source_t;

  // Context images
  logic [31:0] image [3][512];

  function automatic void make_images();
    for (int address = 0; address < 512; address++) begin
      image[0][address] = $urandom();
      image[2][address] = $urandom();
    end

    // Repeat word 0 in word 255, the last word that a load reads from the lower bank, so that a
    // stale comparison read of word 0 returns a matching word.
    image[0][255] = image[0][0];
    for (int address = 0; address < 512; address++) begin
      image[1][address] = image[0][address];
    end
    image[1][17] ^= 32'h0000_0100;
    image[1][290] ^= 32'h8000_0000;
    image[1][479] ^= 32'h0000_0001;
    image[1][505] ^= 32'h0040_0000;
  endfunction

  // Reference state
  logic [31:0] bank_word [2][512];
  bit          write_pending;
  int          write_slot;
  int          write_address;
  logic [31:0] write_data;
  bit          model_loaded [2];
  bit          model_resident [2];
  bit          model_busy_flag;
  bit          model_not_loaded_flag;
  int          setup_ii [2];
  int          setup_run [2];

  // Packet in progress
  int          packet_code;
  int          packet_slot;
  bit          packet_reject;
  int          packet_first;
  int          packet_tile;
  int          packet_ii;
  bit          param_written [PARAMS];
  int          param_value [PARAMS];

  // Parameter beats
  bit          emit_active;
  int          emit_index;

  // Start queue and controller
  int          queue_entry [$];
  int          queue_since [$];
  int          queue_store [$];
  bit          ctrl_busy;
  int          ctrl_slot;
  int          kernel_ii;
  int          kernel_run;
  bit          kernel_loading;
  int          kernel_take;
  int          kernel_start;
  int          kernel_stop;
  int          kernel_report;
  bit          length_measured;

  // Load in progress
  bit          load_active;
  int          load_slot_model;
  int          load_beats;
  int          load_end;
  int          load_check_cycle;
  bit          other_loaded_ok;
  bit          other_equal;
  bit          other_yield;
  int          read_address [$];
  int          read_earliest [$];
  int          param_seen [$];

  // Beat expected on the chain in the next cycle
  source_t     next_source;
  logic [45:0] next_beat;

  // Tiles, rebuilt from the chain beats
  logic [63:0] staging [6];
  logic [76:0] store [12][16];
  int          store_writes [12][16];

  // Results the cases read back
  int          takes;
  int          last_take_cycle;
  int          last_take_slot;
  bit          last_take_load;
  int          loads_done;
  int          last_load_end;
  int          last_measured_length;
  bit          last_other_result;
  bit          last_other_yield;
  bit          last_other_loaded;
  bit          last_other_equal;
  int          last_done_cycle;
  int          last_header_cycle;
  bit          word_taken;

  // Tally what the stimulus covered
  int          count_loads;
  int          count_skips;
  int          count_other_set;
  int          count_other_failed;
  int          count_failed_equal;
  int          count_failed_loaded;
  int          count_failed_yield;
  int          count_yields;
  int          count_param_loads;
  int          count_param_delay;
  int          count_ctx_in_load;
  int          count_not_loaded;
  int          count_busy;
  int          max_extra;

  function automatic void reset_model();
    write_pending = 1'b0;
    for (int s = 0; s < 2; s++) begin
      model_loaded[s] = 1'b0;
      model_resident[s] = 1'b0;
      setup_ii[s] = 0;
      setup_run[s] = 0;
    end
    model_busy_flag = 1'b0;
    model_not_loaded_flag = 1'b0;
    packet_code = 0;
    packet_slot = 0;
    packet_reject = 1'b1;
    packet_first = 0;
    packet_tile = 0;
    packet_ii = 0;
    for (int k = 0; k < PARAMS; k++) begin
      param_written[k] = 1'b0;
      param_value[k] = 0;
    end
    emit_active = 1'b0;
    emit_index = 0;
    queue_entry.delete();
    queue_since.delete();
    queue_store.delete();
    ctrl_busy = 1'b0;
    kernel_loading = 1'b0;
    kernel_start = -1;
    kernel_stop = -1;
    kernel_report = -1;
    load_active = 1'b0;
    load_check_cycle = -1;
    read_address.delete();
    read_earliest.delete();
    next_source = BEAT_NONE;
    next_beat = '0;
  endfunction

  // Expected entry of a PE from the bench's copy of a slot
  function automatic logic [76:0] expected_entry(int slot, int pe, int entry);
    logic [159:0] pair;
    int base;
    base = 40 * pe + 5 * (entry / 2);
    for (int w = 0; w < 5; w++) begin
      pair[32*w +: 32] = bank_word[slot][base + w];
    end
    return (entry % 2 == 0) ? pair[76:0] : pair[156:80];
  endfunction

  // Compare the tiles with a slot, and after a load require one write of every entry
  function automatic void check_tiles(int slot, bit after_load, string what);
    int wrong;
    wrong = 0;
    for (int pe = 0; pe < 12; pe++) begin
      for (int entry = 0; entry < 16; entry++) begin
        bit ok;
        ok = store[pe][entry] === expected_entry(slot, pe, entry);
        if (after_load) begin
          ok = ok && store_writes[pe][entry] == 1;
        end
        if (!pass(ok)) begin
          wrong++;
          if (wrong <= 3) begin
            report($sformatf("%s: PE %0d entry %0d holds %h after %0d writes, slot %0d has %h", what, pe, entry,
                             store[pe][entry], store_writes[pe][entry], slot, expected_entry(slot, pe, entry)));
          end
        end
      end
    end
  endfunction

  // Check the beat that left the arbiter in the last cycle and follow it into the tiles
  function automatic void check_chain();
    int kind;
    int tile;
    kind = int'(cfg_beat[44:42]);
    tile = int'(cfg_beat[41:39]);
    case (next_source)
      BEAT_NONE: begin
        if (!pass(!cfg_beat[45])) begin
          report($sformatf("chain beat %h where none was due", cfg_beat));
        end
      end
      BEAT_KERNEL: begin
        if (!pass(cfg_beat[45:42] == next_beat[45:42] && cfg_beat[15:0] == next_beat[15:0])) begin
          report($sformatf("chain beat %h, expected the controller's %h", cfg_beat, next_beat));
        end
      end
      BEAT_PARAM: begin
        if (!pass(cfg_beat[45:32] == next_beat[45:32] && cfg_beat[15:0] == next_beat[15:0])) begin
          report($sformatf("chain beat %h, expected the parameter beat %h", cfg_beat, next_beat));
        end
      end
      default: begin
        if (!pass(cfg_beat[45] && kind <= KIND_HI && tile < 6)) begin
          report($sformatf("chain beat %h, expected a loader beat", cfg_beat));
        end
      end
    endcase

    if (cfg_beat[45] && kind == KIND_PARAM) begin
      param_seen.push_back(cycle);
    end
    if (cfg_beat[45] && kind <= KIND_HI && tile < 6) begin
      if (kind == KIND_LO) begin
        staging[tile][31:0] = cfg_beat[31:0];
      end else if (kind == KIND_MID) begin
        staging[tile][63:32] = cfg_beat[31:0];
      end else begin
        int pe;
        int entry;
        pe = 2 * tile + int'(cfg_beat[36]);
        entry = int'(cfg_beat[35:32]);
        store[pe][entry] = {cfg_beat[12:0], staging[tile]};
        store_writes[pe][entry]++;
      end
    end
  endfunction

  // Step the reference through one cycle at mid-cycle
  function automatic void model_cycle();
    bit          take;
    bit          take_load;
    int          take_slot;
    bit          kernel_now;
    logic [45:0] kernel_expect;
    bit          param_now;
    bit          read_now;
    int          read_at;
    bit          loader_now;
    bit          load_finishing;
    bit          header;
    bit          payload;
    int          code;
    int          slot;
    bit          busy;
    bit          written [2];
    bit          push;
    bit          complete;
    bit          next_pending;
    int          next_slot;
    int          next_address;
    logic [31:0] next_data;
    int          other;
    logic        peek;

    // follow the last beat into the tiles
    check_chain();
    if (cycle == load_check_cycle) begin
      check_tiles(load_slot_model, 1'b1, $sformatf("load of slot %0d taken in cycle %0d", load_slot_model,
                                                   kernel_take));
    end

    // Peek at the resident bit of the slot at the queue head, the one that the controller reads. The
    // simulator cannot reach the bits themselves inside the generate branch.
    peek = u_kernel_ctrl.take_resident;
    if (!pass(peek === model_resident[queue_slot])) begin
      report($sformatf("resident bit of slot %0d is %b, expected %b", queue_slot, peek, model_resident[queue_slot]));
    end

    // compare the state kept beside the outputs
    if (!pass(slot_loaded === {model_loaded[1], model_loaded[0]})) begin
      report($sformatf("loaded slots %b, expected %b%b", slot_loaded, model_loaded[1], model_loaded[0]));
    end
    if (!pass(slot_busy_flag === model_busy_flag && not_loaded_flag === model_not_loaded_flag)) begin
      report($sformatf("slot-busy %b not-loaded %b, expected %b %b", slot_busy_flag, not_loaded_flag,
                       model_busy_flag, model_not_loaded_flag));
    end
    if (!pass(cmd_ready === !emit_active)) begin
      report($sformatf("command ready %b, expected %b", cmd_ready, !emit_active));
    end
    if (!pass(ctx_wr_en === write_pending
              && (!write_pending || {ctx_wr_slot, ctx_wr_addr, ctx_wr_data} === {1'(write_slot), 9'(write_address),
                                                                                  write_data}))) begin
      report($sformatf("context write %b slot %0d word %0d %h, expected %b slot %0d word %0d %h", ctx_wr_en,
                       ctx_wr_slot, ctx_wr_addr, ctx_wr_data, write_pending, write_slot, write_address, write_data));
    end

    // take a queued slot
    take = !ctrl_busy && queue_entry.size() > 0 && queue_since[0] <= cycle
        && !(egress_pending && queue_store[0] == 0);
    take_slot = take ? queue_entry[0] : 0;
    take_load = take && !model_resident[take_slot];
    if (!pass(queue_pop === take && load_start === take_load)) begin
      report($sformatf("take %b load %b, expected %b %b", queue_pop, load_start, take, take_load));
    end

    // check the controller's beats and its status request
    kernel_now = ctrl_busy && (cycle == kernel_start || cycle == kernel_stop);
    kernel_expect = '0;
    if (kernel_now && cycle == kernel_start) begin
      kernel_expect = {1'b1, 3'(KIND_START), 26'd0, 8'd8, 3'd0, 1'(ctrl_slot), 4'(kernel_ii)};
    end else if (kernel_now) begin
      kernel_expect = {1'b1, 3'(KIND_STOP), 26'd0, 8'd8, 8'd0};
    end
    if (kernel_now) begin
      if (!pass(kernel_beat[45:42] == kernel_expect[45:42] && kernel_beat[15:0] == kernel_expect[15:0])) begin
        report($sformatf("controller beat %h, expected %h (slot %0d taken in cycle %0d)", kernel_beat, kernel_expect,
                         ctrl_slot, kernel_take));
      end
    end else if (!pass(!kernel_beat[45])) begin
      report($sformatf("controller beat %h where none was due (slot %0d taken in cycle %0d, load %b)", kernel_beat,
                       ctrl_slot, kernel_take, kernel_loading));
    end
    if (!pass(done_valid === (ctrl_busy && cycle == kernel_report))) begin
      report($sformatf("status request %b, expected %b (slot %0d taken in cycle %0d, report in cycle %0d)", done_valid,
                       ctrl_busy && cycle == kernel_report, ctrl_slot, kernel_take, kernel_report));
    end

    // measure the load from the outputs
    if (ctrl_busy && kernel_loading && !length_measured
        && ((kernel_beat[45] && kernel_beat[44:42] == 3'(KIND_START)) || (done_valid && kernel_run == 0))) begin
      int length;
      int beats;
      length = kernel_beat[45] ? cycle - 1 - kernel_take : cycle - 18 - kernel_take;
      beats = 0;
      foreach (param_seen[k]) begin
        if (param_seen[k] >= kernel_take + 2 && param_seen[k] <= kernel_take + length + 1) begin
          beats++;
        end
      end
      if (!pass(length >= LOAD_CYCLES && length <= LOAD_CYCLES + beats)) begin
        report($sformatf("load of %0d cycles with %0d parameter beats, allowed %0d to %0d", length, beats,
                         LOAD_CYCLES, LOAD_CYCLES + beats));
      end
      if (beats > 0) begin
        count_param_loads++;
      end
      if (length - LOAD_CYCLES > max_extra) begin
        max_extra = length - LOAD_CYCLES;
      end
      count_param_delay += length - LOAD_CYCLES;
      last_measured_length = length;
      length_measured = 1'b1;
    end

    // choose the parameter beat
    param_now = emit_active && param_written[emit_index] && !kernel_now;

    // read both slots of the context banks
    read_now = load_active && read_address.size() > 0 && read_earliest[0] <= cycle;
    read_at = read_now ? read_address[0] : 0;
    if (!pass(ctx_rd_en === read_now && (!read_now || (ctx_rd_slot === 1'(load_slot_model)
                                                        && ctx_rd_addr === 9'(read_at))))) begin
      report($sformatf("context read %b slot %0d word %0d, expected %b slot %0d word %0d", ctx_rd_en, ctx_rd_slot,
                       ctx_rd_addr, read_now, load_slot_model, read_at));
    end
    other = 1 - load_slot_model;
    if (read_now) begin
      void'(read_address.pop_front());
      void'(read_earliest.pop_front());
      if (write_pending && write_slot == other && (write_address / 256) == (read_at / 256)) begin
        other_yield = 1'b1;
        count_yields++;
      end else if (bank_word[load_slot_model][read_at] !== bank_word[other][read_at]) begin
        other_equal = 1'b0;
      end
    end
    if (load_active && !model_loaded[other]) begin
      other_loaded_ok = 1'b0;
    end

    // send a loader beat and release its place in the pair
    loader_now = load_active && cycle >= kernel_take + 4 && load_beats < LOAD_BEATS && !kernel_now && !param_now;
    load_finishing = 1'b0;
    if (loader_now) begin
      int pair;
      int place;
      pair = load_beats / 6;
      case (load_beats % 6)
        0: place = 0;
        1: place = 1;
        3: place = 2;
        4: place = 3;
        5: place = 4;
        default: place = -1;
      endcase
      if (place >= 0 && pair < 95) begin
        read_address.push_back(5 * (pair + 1) + place);
        read_earliest.push_back(cycle + 1);
      end
      load_beats++;
      load_finishing = load_beats == LOAD_BEATS;
    end

    // choose the beat of the next cycle
    if (kernel_now) begin
      next_source = BEAT_KERNEL;
      next_beat = kernel_expect;
    end else if (param_now) begin
      next_source = BEAT_PARAM;
      next_beat = {1'b1, 3'(KIND_PARAM), 3'(packet_tile), 1'(packet_slot), 6'(emit_index), 16'd0,
                   16'(param_value[emit_index])};
    end else if (loader_now) begin
      next_source = BEAT_LOADER;
      next_beat = '0;
    end else begin
      next_source = BEAT_NONE;
      next_beat = '0;
    end

    // take the command word
    word_taken = cmd_valid && cmd_ready;
    header = word_taken && cmd_header;
    payload = word_taken && !cmd_header;
    code = int'(cmd_data[31:28]);
    slot = int'(cmd_data[24]);
    busy = 1'b0;
    foreach (queue_entry[k]) begin
      if (queue_entry[k] == slot) begin
        busy = 1'b1;
      end
    end
    if (ctrl_busy && ctrl_slot == slot) begin
      busy = 1'b1;
    end
    written[0] = 1'b0;
    written[1] = 1'b0;
    push = 1'b0;
    complete = 1'b0;
    next_pending = 1'b0;
    next_slot = 0;
    next_address = 0;
    next_data = '0;
    if (header) begin
      last_header_cycle = cycle;
      for (int k = 0; k < PARAMS; k++) begin
        param_written[k] = 1'b0;
      end
      packet_code = code;
      packet_slot = slot;
      packet_reject = 1'b0;
      packet_first = int'(cmd_data[8:0]);
      packet_tile = int'(cmd_data[18:16]);
      packet_ii = int'(cmd_data[19:16]);
      case (code)
        1, 2, 3: begin
          packet_reject = busy;
          if (busy) begin
            model_busy_flag = 1'b1;
            count_busy++;
          end else if (code == 1) begin
            written[slot] = 1'b1;
            if (load_active) begin
              count_ctx_in_load++;
            end
          end
        end
        4: begin
          if (busy) begin
            model_busy_flag = 1'b1;
            count_busy++;
          end else if (!model_loaded[slot]) begin
            model_not_loaded_flag = 1'b1;
            count_not_loaded++;
          end else begin
            push = 1'b1;
          end
        end
        9: begin
          model_busy_flag = 1'b0;
          model_not_loaded_flag = 1'b0;
        end
        default: ;
      endcase
      if (cmd_done) begin
        last_done_cycle = cycle;
      end
    end else if (cmd_abort) begin
      packet_reject = 1'b1;
    end
    if (payload && !packet_reject) begin
      complete = cmd_done;
      if (complete) begin
        last_done_cycle = cycle;
      end
      case (packet_code)
        1: begin
          next_pending = 1'b1;
          next_slot = packet_slot;
          next_address = (packet_first + int'(cmd_index)) % 512;
          next_data = cmd_data;
          if (complete) begin
            model_loaded[packet_slot] = 1'b1;
          end
        end
        2: begin
          int index;
          index = packet_first % 64 + int'(cmd_index[4:0]);
          if (index < PARAMS && packet_tile < 6) begin
            param_written[index] = 1'b1;
            param_value[index] = int'(cmd_data[15:0]);
          end
        end
        3: begin
          if (complete) begin
            setup_ii[packet_slot] = packet_ii;
            setup_run[packet_slot] = int'(cmd_data[19:0]);
          end
        end
        default: ;
      endcase
    end
    for (int s = 0; s < 2; s++) begin
      if (written[s]) begin
        model_loaded[s] = 1'b0;
      end
    end

    // update the resident bits, an accepted CTX_WRITE header first
    for (int s = 0; s < 2; s++) begin
      if (written[s]) begin
        model_resident[s] = 1'b0;
      end else if (take_load) begin
        model_resident[s] = 1'b0;
      end else if (load_finishing) begin
        model_resident[s] = (s == load_slot_model) || (other_equal && !other_yield && other_loaded_ok);
      end
    end

    // record the end of the load
    if (load_finishing) begin
      load_active = 1'b0;
      load_end = cycle;
      last_load_end = cycle;
      loads_done++;
      load_check_cycle = cycle + 1;
      last_other_result = model_resident[other];
      last_other_yield = other_yield;
      last_other_loaded = other_loaded_ok;
      last_other_equal = other_equal;
      if (other_equal && !other_yield && other_loaded_ok) begin
        count_other_set++;
      end else begin
        count_other_failed++;
        count_failed_equal += int'(!other_equal);
        count_failed_loaded += int'(!other_loaded_ok);
        count_failed_yield += int'(other_yield);
      end
      kernel_start = (kernel_run > 0) ? cycle + 1 : -1;
      kernel_stop = (kernel_run > 0) ? cycle + 1 + kernel_run : -1;
      kernel_report = (kernel_run > 0) ? cycle + kernel_run + 18 : cycle + 18;
    end

    // move the controller
    if (ctrl_busy && cycle == kernel_report) begin
      ctrl_busy = 1'b0;
    end
    if (take) begin
      void'(queue_entry.pop_front());
      void'(queue_since.pop_front());
      void'(queue_store.pop_front());
      ctrl_busy = 1'b1;
      ctrl_slot = take_slot;
      kernel_ii = setup_ii[take_slot];
      kernel_run = setup_run[take_slot];
      kernel_take = cycle;
      kernel_loading = take_load;
      length_measured = 1'b0;
      last_measured_length = -1;
      param_seen.delete();
      takes++;
      last_take_cycle = cycle;
      last_take_slot = take_slot;
      last_take_load = take_load;
      if (take_load) begin
        count_loads++;
        load_active = 1'b1;
        load_slot_model = take_slot;
        load_beats = 0;
        other_loaded_ok = 1'b1;
        other_equal = 1'b1;
        other_yield = 1'b0;
        read_address.delete();
        read_earliest.delete();
        for (int w = 0; w < 5; w++) begin
          read_address.push_back(w);
          read_earliest.push_back(cycle + 1);
        end
        for (int pe = 0; pe < 12; pe++) begin
          for (int entry = 0; entry < 16; entry++) begin
            store_writes[pe][entry] = 0;
          end
        end
        kernel_start = -1;
        kernel_stop = -1;
        kernel_report = -1;
      end else begin
        count_skips++;
        check_tiles(take_slot, 1'b0, $sformatf("resident slot %0d taken in cycle %0d", take_slot, cycle));
        kernel_start = (kernel_run > 0) ? cycle + 1 : -1;
        kernel_stop = (kernel_run > 0) ? cycle + 1 + kernel_run : -1;
        kernel_report = (kernel_run > 0) ? cycle + kernel_run + 18 : cycle + 18;
      end
    end
    if (push) begin
      queue_entry.push_back(slot);
      queue_since.push_back(cycle + 1);
      queue_store.push_back(int'(cmd_data[17]));
    end

    // step the parameter beats
    if (emit_active && (!param_written[emit_index] || !kernel_now)) begin
      if (emit_index == PARAMS - 1) begin
        emit_active = 1'b0;
      end else begin
        emit_index++;
      end
    end
    if (complete && packet_code == 2) begin
      emit_active = 1'b1;
      emit_index = 0;
    end

    // write the context banks
    if (write_pending) begin
      bank_word[write_slot][write_address] = write_data;
    end
    write_pending = next_pending;
    write_slot = next_slot;
    write_address = next_address;
    write_data = next_data;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_model();
      word_taken = 1'b0;
    end else begin
      model_cycle();
    end
  end

  // Command words, applied one cycle at a time
  typedef struct {
    bit          valid;
    bit          header;
    bit          done;
    bit          abort;
    int          index;
    logic [31:0] data;
  } word_t;

  word_t words [$];
  bit    presenting = 1'b0;
  bit    hold_reset = 1'b1;
  int    egress_release = 0;

  task automatic tick(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #1;
      rst_n = !hold_reset;
      egress_pending = cycle < egress_release;
      if (presenting && (word_taken || !words[0].valid)) begin
        void'(words.pop_front());
      end
      presenting = 1'b0;
      if (!rst_n) begin
        words.delete();
      end
      cmd_valid = 1'b0;
      cmd_header = 1'b0;
      cmd_done = 1'b0;
      cmd_abort = 1'b0;
      if (words.size() > 0) begin
        presenting = 1'b1;
        cmd_valid = words[0].valid;
        cmd_header = words[0].header;
        cmd_done = words[0].done;
        cmd_abort = words[0].abort;
        cmd_index = 9'(words[0].index);
        cmd_data = words[0].data;
      end
    end
  endtask

  // Tick until the words queued next are presented in cycle t
  task automatic at(int t);
    check(cycle < t && words.size() == 0, $sformatf("stimulus planned for cycle %0d is late", t));
    while (cycle < t - 1) begin
      tick();
    end
  endtask

  function automatic void push_word(bit header, bit done, int index, logic [31:0] data);
    word_t word;
    word.valid = 1'b1;
    word.header = header;
    word.done = done;
    word.abort = 1'b0;
    word.index = index;
    word.data = data;
    words.push_back(word);
  endfunction

  function automatic void push_gap(bit abort);
    word_t word;
    word.valid = 1'b0;
    word.header = 1'b0;
    word.done = 1'b0;
    word.abort = abort;
    word.index = 0;
    word.data = '0;
    words.push_back(word);
  endfunction

  // Queue the packets
  function automatic void ctx_write(int slot, int first, logic [31:0] data [$], int gap_percent = 0,
                                    int abort_after = -1);
    push_word(1'b1, 1'b0, 0, {4'h1, 3'b0, 1'(slot), 3'b0, 9'(data.size() - 1), 3'b0, 9'(first)});
    foreach (data[k]) begin
      if ($urandom_range(99) < gap_percent) begin
        push_gap(1'b0);
      end
      if (k == abort_after) begin
        push_gap(1'b1);
        return;
      end
      push_word(1'b0, k == data.size() - 1, k, data[k]);
    end
  endfunction

  function automatic void param_write(int slot, int tile, int first, int values [$]);
    push_word(1'b1, 1'b0, 0, {4'h2, 3'b0, 1'(slot), 5'b0, 3'(tile), 3'b0, 5'(values.size() - 1), 2'b0, 6'(first)});
    foreach (values[k]) begin
      push_word(1'b0, k == values.size() - 1, k, {16'h0, 16'(values[k])});
    end
  endfunction

  function automatic void kernel_setup(int slot, int ii, int run_length);
    push_word(1'b1, 1'b0, 0, {4'h3, 3'b0, 1'(slot), 4'b0, 4'(ii - 1), 16'b0});
    push_word(1'b0, 1'b1, 0, {12'h0, 20'(run_length)});
  endfunction

  function automatic void start_slot(int slot, int pages = 0);
    push_word(1'b1, 1'b1, 0, {4'h4, 3'b0, 1'(slot), 6'b0, 2'(pages), 16'b0});
  endfunction

  function automatic void clear_errors();
    push_word(1'b1, 1'b1, 0, {4'h9, 28'b0});
  endfunction

  // Copy words of the bench's bank image, or of an image, for a write
  function automatic void copy_words(int slot, int first, int count, output logic [31:0] data [$]);
    data.delete();
    for (int k = 0; k < count; k++) begin
      data.push_back(bank_word[slot][(first + k) % 512]);
    end
  endfunction

  function automatic void image_words(int number, int first, int count, output logic [31:0] data [$]);
    data.delete();
    for (int k = 0; k < count; k++) begin
      data.push_back(image[number][(first + k) % 512]);
    end
  endfunction

  task automatic wait_commands();
    int guard;
    guard = 0;
    while (words.size() > 0 && guard < 5000) begin
      tick();
      guard++;
    end
    check(guard < 5000, "command words never taken");
  endtask

  task automatic wait_idle();
    int guard;
    wait_commands();
    guard = 0;
    while ((ctrl_busy || queue_entry.size() > 0 || emit_active || load_active) && guard < 20000) begin
      tick();
      guard++;
    end
    check(guard < 20000, "controller never idle");
    tick();
  endtask

  task automatic wait_take(int taken_before);
    int guard;
    guard = 0;
    while (takes == taken_before && guard < 5000) begin
      tick();
      guard++;
    end
    check(guard < 5000, "queued START never taken");
  endtask

  // Rewrite one word of a slot unchanged, which clears its resident bit
  task automatic touch(int slot, int address = 100);
    logic [31:0] data [$];
    copy_words(slot, address, 1, data);
    ctx_write(slot, address, data);
    wait_commands();
  endtask

  // Start a slot and check whether its START loads
  task automatic run_start(int slot, bit expect_load, string what);
    int taken_before;
    taken_before = takes;
    start_slot(slot);
    wait_commands();
    wait_take(taken_before);
    check(last_take_slot == slot && last_take_load == expect_load,
          $sformatf("%s: slot %0d START %s, expected %s", what, last_take_slot, last_take_load ? "loads" : "skips",
                    expect_load ? "a load" : "a skip"));
    wait_idle();
  endtask

  // Name a cycle relative to a reference cycle, as in "d - 2"
  function automatic string relative(string base, int offset);
    if (offset == 0) begin
      return base;
    end
    return $sformatf("%s %s %0d", base, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic expect_other(bit expected, string what);
    check(last_other_result == expected,
          $sformatf("%s: other slot resident %b after the load (equal %b, loaded %b, yield %b), expected %b", what,
                    last_other_result, last_other_equal, last_other_loaded, last_other_yield, expected));
  endtask

  // Equal slots
  task automatic case_equal_slots();
    $display("tb_loader: equal slots");
    run_start(0, 1'b1, "first START of slot 0");
    expect_other(1'b1, "equal slots");
    run_start(1, 1'b0, "slot 1 equal to the loaded slot 0");
    run_start(0, 1'b0, "slot 0 again");
    run_start(1, 1'b0, "slot 1 again");
    touch(1);
    run_start(1, 1'b1, "slot 1 rewritten");
    expect_other(1'b1, "equal slots, loaded from slot 1");
    run_start(0, 1'b0, "slot 0 equal to the loaded slot 1");
  endtask

  // One word differs
  task automatic case_one_word();
    int position [7] = '{0, 256, 300, 479, 480, 500, 511};
    int bit_index [7] = '{0, 31, 17, 31, 0, 5, 12};
    $display("tb_loader: one word differs");
    foreach (position[k]) begin
      int s;
      int o;
      logic [31:0] data [$];
      s = k % 2;
      o = 1 - s;
      copy_words(s, position[k], 1, data);
      data[0] ^= 32'(1) << bit_index[k];
      ctx_write(o, position[k], data);
      touch(s);
      run_start(s, 1'b1, $sformatf("slot %0d with word %0d of slot %0d changed", s, position[k], o));
      expect_other(position[k] >= CONTEXT_WORDS, $sformatf("word %0d bit %0d differs", position[k], bit_index[k]));
      run_start(o, position[k] < CONTEXT_WORDS, $sformatf("slot %0d differing in word %0d", o, position[k]));
      copy_words(s, position[k], 1, data);
      ctx_write(o, position[k], data);
      wait_commands();
    end
  endtask

  // A CTX_WRITE of equal words accepted during the load
  task automatic case_write_during_load();
    int offset [2] = '{50, 400};
    int first [2] = '{300, 10};
    $display("tb_loader: CTX_WRITE of equal words during the load");
    foreach (offset[k]) begin
      int s;
      int a;
      logic [31:0] data [$];
      s = k % 2;
      touch(s);
      start_slot(s);
      wait_take(takes);
      a = last_take_cycle;
      copy_words(s, first[k], 10, data);
      at(a + offset[k]);
      ctx_write(1 - s, first[k], data);
      wait_idle();
      check(last_header_cycle >= a + offset[k] && last_done_cycle == a + offset[k] + 10,
            "CTX_WRITE of the other slot not taken as planned");
      expect_other(1'b0, $sformatf("words %0d to %0d rewritten from cycle a + %0d", first[k], first[k] + 9,
                                   offset[k]));
      run_start(1 - s, 1'b1, $sformatf("slot %0d rewritten during the load", 1 - s));
    end
  endtask

  // A CTX_WRITE header close to the last chain beat
  task automatic case_header_near_end();
    $display("tb_loader: CTX_WRITE header from d - 4 to d + 1");
    for (int offset = -4; offset <= 1; offset++) begin
      int s;
      int a;
      int d;
      logic [31:0] data [$];
      s = (offset + 4) % 2;
      touch(s);
      start_slot(s);
      wait_take(takes);
      a = last_take_cycle;
      d = a + LOAD_CYCLES;
      copy_words(1 - s, 123, 1, data);
      at(d + offset);
      ctx_write(1 - s, 123, data);
      wait_idle();
      check(last_measured_length == LOAD_CYCLES, $sformatf("load of %0d cycles seen at the outputs, expected %0d",
                                                           last_measured_length, LOAD_CYCLES));
      check(last_header_cycle == d + offset, $sformatf("header taken in cycle %0d, planned %0d", last_header_cycle,
                                                       d + offset));
      expect_other(offset == 1, $sformatf("header in cycle %s", relative("d", offset)));
      $display("tb_loader:   header at %s: other slot resident %b at the end of the load", relative("d", offset),
               last_other_result);
      run_start(1 - s, 1'b1, $sformatf("slot %0d after a header at %s", 1 - s, relative("d", offset)));
    end
  endtask

  // A CTX_WRITE that ends as the load begins
  task automatic case_write_at_load_start();
    int yield_offset;
    int yield_hits;
    $display("tb_loader: CTX_WRITE ending around the take cycle");
    yield_offset = 99;
    yield_hits = 0;
    for (int half = 0; half < 2; half++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        int s;
        int t0;
        int c;
        int a;
        int first;
        bit expected;
        logic [31:0] data [$];
        s = (offset + 3) % 2;
        first = (half == 1) ? 472 : 248;
        touch(s);
        egress_release = 1 << 30;
        t0 = cycle + 3;
        at(t0);
        start_slot(s);
        copy_words(s, first, 8, data);
        ctx_write(1 - s, first, data);
        c = t0 + 9;
        a = c + offset;
        egress_release = a;
        wait_take(takes);
        check(last_take_cycle == a, $sformatf("take in cycle %0d, planned %0d", last_take_cycle, a));
        wait_idle();
        check(last_done_cycle == c, $sformatf("last word in cycle %0d, planned %0d", last_done_cycle, c));
        egress_release = 0;
        expected = offset > 0 || (offset == 0 && half == 1);
        expect_other(expected, $sformatf("last word %0d taken in cycle %s", first + 7, relative("a", -offset)));
        if (last_other_yield && last_other_loaded) begin
          yield_offset = offset;
          yield_hits++;
        end
        $display("tb_loader:   last word %0d in cycle %s: loaded %b, yield %b, other slot resident %b", first + 7,
                 relative("a", -offset), last_other_loaded, last_other_yield, last_other_result);
        run_start(1 - s, !expected, $sformatf("slot %0d after its write ended in cycle %s", 1 - s, relative("a", -offset)));
      end
    end
    check(yield_hits == 1 && yield_offset == 0, "the yield alone never decided a comparison");
    $display("tb_loader:   the comparison read yielded with the slot loaded at take offset %0d (last word in cycle a)",
             yield_offset);
  endtask

  // A CTX_WRITE cut short
  task automatic case_aborted_write();
    $display("tb_loader: CTX_WRITE cut short");
    for (int during = 0; during < 2; during++) begin
      int s;
      int taken_before;
      logic [31:0] data [$];
      s = during;
      copy_words(s, 40, 5, data);
      touch(s);
      if (during == 1) begin
        start_slot(s);
        wait_take(takes);
        at(last_take_cycle + 200);
        ctx_write(1 - s, 40, data, 0, 3);
      end else begin
        ctx_write(1 - s, 40, data, 0, 3);
        wait_commands();
        start_slot(s);
      end
      wait_idle();
      check(slot_loaded[1 - s] === 1'b0, "slot loaded after its CTX_WRITE was cut short");
      expect_other(1'b0, "other slot cut short");
      taken_before = takes;
      clear_errors();
      start_slot(1 - s);
      wait_commands();
      tick(30);
      check(takes == taken_before && not_loaded_flag === 1'b1 && !done_valid,
            "START of a slot cut short was not discarded with the not-loaded error");
      clear_errors();
      ctx_write(1 - s, 40, data);
      wait_commands();
      run_start(1 - s, 1'b1, "slot written again after the cut");
    end
  endtask

  // A CTX_WRITE of a resident slot
  task automatic case_write_resident();
    $display("tb_loader: CTX_WRITE of a resident slot");
    touch(0);
    run_start(0, 1'b1, "slot 0 before the rewrite");
    check(model_resident[0] && model_resident[1], "both slots resident before the rewrite");
    touch(0, 7);
    run_start(0, 1'b1, "resident slot 0 rewritten");
    run_start(1, 1'b0, "slot 1 after the load of slot 0");
    touch(1, 470);
    run_start(1, 1'b1, "resident slot 1 rewritten");
    run_start(0, 1'b0, "slot 0 after the load of slot 1");
  endtask

  // Parameter beats during a load
  task automatic case_parameters();
    int near_start [8] = '{-5, -1, 0, 1, 2, 3, 4, 5};
    int near_end [8] = '{-25, -20, -19, -10, -2, -1, 0, 1};
    int values [$];
    $display("tb_loader: parameter beats near the start of the load");
    foreach (near_start[k]) begin
      int s;
      int t0;
      int e;
      s = k % 2;
      touch(s);
      egress_release = 1 << 30;
      t0 = cycle + 3;
      at(t0);
      start_slot(s);
      values.delete();
      for (int v = 0; v < PARAMS; v++) begin
        values.push_back($urandom_range(16'hFFFF));
      end
      param_write(1 - s, k % 6, 0, values);
      e = t0 + 22;
      egress_release = e - near_start[k];
      wait_take(takes);
      check(last_take_cycle == e - near_start[k], "take off its plan");
      wait_idle();
      check(last_done_cycle == e - 1, "parameter write off its plan");
      egress_release = 0;
      run_start(1 - s, 1'b0, $sformatf("slot %0d after parameter beats from %s", 1 - s, relative("a", near_start[k])));
    end

    $display("tb_loader: parameter beats near the end of the load");
    foreach (near_end[k]) begin
      int s;
      int a;
      int e;
      s = k % 2;
      touch(s);
      start_slot(s);
      wait_take(takes);
      a = last_take_cycle;
      e = a + LOAD_CYCLES + near_end[k];
      values.delete();
      for (int v = 0; v < PARAMS; v++) begin
        values.push_back($urandom_range(16'hFFFF));
      end
      at(e - 21);
      param_write(1 - s, 5 - k % 6, 0, values);
      wait_idle();
      check(last_done_cycle == e - 1, "parameter write off its plan");
      $display("tb_loader:   beats from %s: load of %0d cycles", relative("d", near_end[k]), last_measured_length);
      run_start(1 - s, 1'b0, $sformatf("slot %0d after parameter beats from %s", 1 - s, relative("d", near_end[k])));
    end

    $display("tb_loader: parameter bursts through a load");
    for (int round = 0; round < 2; round++) begin
      int s;
      int delay;
      s = round;
      touch(s);
      kernel_setup(1 - s, 3, 9);
      start_slot(s);
      wait_take(takes);
      for (int packet = 0; packet < 12; packet++) begin
        int count;
        count = (packet % 3 == 0) ? 20 : $urandom_range(1, 20);
        values.delete();
        for (int v = 0; v < count; v++) begin
          values.push_back($urandom_range(16'hFFFF));
        end
        param_write(packet == 5 ? s : 1 - s, $urandom_range(7), (count == 20) ? 0 : $urandom_range(22), values);
        if (packet == 7) begin
          kernel_setup(1 - s, 2, 6);
        end
      end
      wait_idle();
      delay = last_measured_length - LOAD_CYCLES;
      $display("tb_loader:   round %0d: load of %0d cycles", round, last_measured_length);
      check(delay > 0, "parameter bursts never delayed the load");
      check(slot_busy_flag === 1'b1, "PARAM_WRITE of the loading slot not discarded");
      clear_errors();
      run_start(1 - s, 1'b0, $sformatf("slot %0d after parameter bursts", 1 - s));
    end
  endtask

  // Core reset and run length 0
  task automatic reset_core(int cycles);
    hold_reset = 1'b1;
    tick(cycles);
    hold_reset = 1'b0;
    tick();
  endtask

  task automatic case_reset();
    int taken_before;
    $display("tb_loader: core reset between runs");
    touch(0);
    run_start(0, 1'b1, "slot 0 before core reset");
    check(model_resident[0] && model_resident[1], "both slots resident before core reset");
    reset_core(3);
    check(!model_resident[0] && !model_resident[1] && u_kernel_ctrl.take_resident === 1'b0,
          "resident bits kept through core reset");
    taken_before = takes;
    start_slot(0);
    wait_commands();
    tick(30);
    check(takes == taken_before && not_loaded_flag === 1'b1 && !done_valid, "START after core reset not discarded");
    clear_errors();
    touch(0);
    touch(1);

    $display("tb_loader: run length 0");
    run_start(0, 1'b1, "slot 0 after core reset");
    expect_other(1'b1, "equal slots after core reset");
    run_start(1, 1'b0, "resident slot 1 with run length 0");
    run_start(0, 1'b0, "resident slot 0 with run length 0");

    $display("tb_loader: core reset during a load");
    touch(0);
    start_slot(0);
    wait_take(takes);
    at(last_take_cycle + 300);
    reset_core(2);
    check(!model_resident[0] && !model_resident[1] && u_kernel_ctrl.take_resident === 1'b0 && slot_loaded === 2'b00,
          "core reset during a load kept state");
    touch(0);
    touch(1);
    kernel_setup(0, 2, 5);
    kernel_setup(1, 3, 7);
    run_start(1, 1'b1, "slot 1 after core reset during a load");
    run_start(0, 1'b0, "slot 0 after core reset during a load");
  endtask

  // Random commands
  task automatic case_random(int cycles);
    int stop;
    $display("tb_loader: random commands for %0d cycles", cycles);
    stop = cycle + cycles;
    while (cycle < stop) begin
      int choice;
      choice = $urandom_range(999);
      if (choice < 300) begin
        tick($urandom_range(1, 40));
      end else if (choice < 420) begin
        int slot;
        int number;
        int first;
        int count;
        logic [31:0] data [$];
        slot = $urandom_range(1);
        if ($urandom_range(99) < 30) begin
          number = ($urandom_range(99) < 70) ? 0 : ($urandom_range(99) < 60 ? 1 : 2);
          first = 0;
          count = CONTEXT_WORDS;
          image_words(number, first, count, data);
        end else begin
          first = $urandom_range(511);
          count = $urandom_range(1, 8);
          image_words(0, first, count, data);
          if ($urandom_range(99) < 20) begin
            data[$urandom_range(count - 1)] = $urandom();
          end
        end
        ctx_write(slot, first, data, ($urandom_range(99) < 20) ? 15 : 0,
                  ($urandom_range(99) < 4) ? $urandom_range(count - 1) : -1);
        wait_commands();
      end else if (choice < 700) begin
        start_slot($urandom_range(1), $urandom_range(3));
        wait_commands();
      end else if (choice < 800) begin
        int values [$];
        int count;
        count = $urandom_range(1, 20);
        for (int v = 0; v < count; v++) begin
          values.push_back($urandom_range(16'hFFFF));
        end
        param_write($urandom_range(1), $urandom_range(7), $urandom_range(22), values);
        wait_commands();
      end else if (choice < 900) begin
        kernel_setup($urandom_range(1), $urandom_range(1, 16), $urandom_range(1, 40));
        wait_commands();
      end else if (choice < 940) begin
        clear_errors();
        wait_commands();
      end else if (choice < 990) begin
        egress_release = cycle + $urandom_range(1, 60);
      end else if (choice < 994) begin
        reset_core($urandom_range(1, 3));
      end
    end
    wait_idle();
  endtask

  // Run the test sequence
  initial begin
    int loads_before;
    int skips_before;
    int set_before;
    int failed_before;

    make_images();
    reset_model();
    for (int pe = 0; pe < 12; pe++) begin
      for (int entry = 0; entry < 16; entry++) begin
        store[pe][entry] = 'x;
        store_writes[pe][entry] = 0;
      end
    end
    repeat (2) @(posedge clk);
    tick(3);
    hold_reset = 1'b0;
    tick(2);

    $display("tb_loader: write both slots");
    for (int s = 0; s < 2; s++) begin
      logic [31:0] data [$];
      image_words(0, 0, 512, data);
      ctx_write(s, 0, data);
    end
    kernel_setup(0, 2, 5);
    kernel_setup(1, 3, 7);
    wait_idle();

    case_equal_slots();
    case_one_word();
    case_write_during_load();
    case_header_near_end();
    case_write_at_load_start();
    case_aborted_write();
    case_write_resident();
    case_parameters();
    case_reset();

    loads_before = count_loads;
    skips_before = count_skips;
    set_before = count_other_set;
    failed_before = count_other_failed;
    case_random(200000);
    $display("tb_loader: random commands gave %0d loads, %0d skips, %0d comparisons passed, %0d failed",
             count_loads - loads_before, count_skips - skips_before, count_other_set - set_before,
             count_other_failed - failed_before);
    check(count_loads - loads_before >= 20 && count_skips - skips_before >= 10, "random commands made few loads or skips");
    check(count_other_set - set_before >= 5 && count_other_failed - failed_before >= 5,
          "random commands rarely passed or failed the comparison");

    $display("tb_loader: %0d checks, %0d loads, %0d skips, %0d comparisons passed, %0d failed, %0d yields", checks,
             count_loads, count_skips, count_other_set, count_other_failed, count_yields);
    $display("tb_loader: failed comparisons had %0d unequal words, %0d unloaded slots and %0d yields",
             count_failed_equal, count_failed_loaded, count_failed_yield);
    $display("tb_loader: %0d loads met parameter beats, %0d cycles of delay in all, at most %0d in one load",
             count_param_loads, count_param_delay, max_extra);
    $display("tb_loader: %0d CTX_WRITE headers during loads, %0d not-loaded and %0d slot-busy discards, %0d errors",
             count_ctx_in_load, count_not_loaded, count_busy, errors);
    if (errors != 0 || checks < 100000) begin
      $fatal(1, "tb_loader: FAIL");
    end
    $display("tb_loader: PASS");
    $finish;
  end

endmodule

`default_nettype wire
