// Kieserite-CGRA top-level testbench

`timescale 1ns / 1ps

module kieserite_tb;
  import kieserite_tb_pkg::*;

  // Clocks and resets
  real core_period_ns = 6.666;
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // Ports of the design
  logic [31:0] s_axis_tdata = 32'h0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire irq_done;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [6:0] scan_in = 7'h00;
  wire [6:0] scan_out;

  kieserite dut (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .irq_done(irq_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts off the core clock grid
  initial begin
    #1.7;
    forever #5.0 fabric_clk = ~fabric_clk;
  end

  longint core_cycle = 0;
  longint fabric_cycle = 0;
  always @(posedge clk) core_cycle <= core_cycle + 1;

  // Run bookkeeping
  string run_name = "none";
  int checks = 0;
  int failures = 0;
  longint start_cycle = 0;

  function automatic void fail(string what);
    failures++;
    $display("BENCH FAIL %s: core cycle %0d, fabric cycle %0d: %s", run_name, core_cycle, fabric_cycle, what);
    if (failures >= 60) begin
      $display("BENCH FAIL %s: stopping after %0d failures", run_name, failures);
      $error("%s failed", run_name);
      $finish;
    end
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) fail(what);
  endfunction

  function automatic void progress(string what);
    $display("[%s] %0.1f ns, core cycle %0d: %s", run_name, $realtime, core_cycle, what);
  endfunction

  // Random numbers that do not depend on the simulator
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  localparam int WAIT_ZERO = 0;
  localparam int WAIT_SOME = 1;
  localparam int WAIT_ANY = 2;

  class stream_packet;
    logic [31:0] words [$];
    bit configuration;
  endclass

  // Output stream slave and packet assembly
  class rx_packet;
    bit status;
    bit aborted;
    logic [31:0] words [$];
    longint end_cycle;
  endclass

  typedef struct {
    logic [31:0] data;
    logic user;
    logic last;
    longint cycle;
  } transfer_t;

  rx_packet status_queue [$];
  rx_packet data_queue [$];
  rx_packet open_packet = null;
  transfer_t transfer_log [$];
  int cut_packets = 0;
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  bit monitor_on = 1'b0;
  bit offer_pending = 1'b0;
  logic [33:0] offer_word = 34'h0;
  bit irq_low_seen = 1'b0;

  bit trace = 1'b0;

  function automatic void take_word(logic [31:0] data, logic user, logic last);
    if (trace)
      $display("[%s] fabric cycle %0d: m_axis %08h tuser %0d tlast %0d", run_name, fabric_cycle, data, user, last);
    transfer_log.push_back('{data: data, user: user, last: last, cycle: fabric_cycle});
    if (open_packet == null) begin
      open_packet = new();
      open_packet.status = user;
      open_packet.aborted = 1'b0;
    end
    if (user && last && data == 32'hffffffff && open_packet.words.size() > 0) begin
      open_packet.aborted = 1'b1;
    end else if (user != open_packet.status) begin
      fail($sformatf("m_axis word %08h has tuser %0d inside a packet that began with tuser %0d", data, user,
                     open_packet.status));
      open_packet.words.push_back(data);
    end else begin
      open_packet.words.push_back(data);
    end
    if (last) begin
      open_packet.end_cycle = fabric_cycle;
      if (open_packet.status && !open_packet.aborted && open_packet.words.size() != 3)
        fail($sformatf("status packet of %0d words", open_packet.words.size()));
      if (open_packet.status)
        status_queue.push_back(open_packet);
      else
        data_queue.push_back(open_packet);
      open_packet = null;
    end
  endfunction

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (monitor_on) begin
      if (!fabric_rst_n) begin
        if (open_packet != null) begin
          cut_packets++;
          open_packet = null;
        end
        offer_pending = 1'b0;
      end else begin
        if ($isunknown({m_axis_tvalid, s_axis_tready, irq_done}))
          fail("m_axis_tvalid, s_axis_tready or irq_done is unknown");
        if (offer_pending && !(m_axis_tvalid === 1'b1 && {m_axis_tuser, m_axis_tlast, m_axis_tdata} === offer_word))
          fail($sformatf("m_axis withdrew or changed word %09h before it was taken (now valid %b, %09h)",
                         offer_word, m_axis_tvalid, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) take_word(m_axis_tdata, m_axis_tuser, m_axis_tlast);
        offer_pending = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
        offer_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        if (irq_done === 1'b0) irq_low_seen = 1'b1;
      end
    end
    m_axis_tready <= !ready_hold && (random_below(100) < ready_percent);
  end

  // Drive the input stream. The master drops its queue in fabric reset, because it shares that reset.
  typedef struct {
    logic [31:0] data;
    logic user;
    logic last;
    int gap;
  } tx_word_t;

  tx_word_t tx_queue [$];
  longint tx_pushed = 0;
  longint tx_sent = 0;
  int tx_gap = 0;
  bit ready_log [$];
  transfer_t input_log [$];

  always @(posedge fabric_clk) begin
    ready_log.push_back(s_axis_tready === 1'b1);
    if (!fabric_rst_n) begin
      tx_queue.delete();
      tx_sent = tx_pushed;
      tx_gap = 0;
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (s_axis_tvalid) begin
        tx_sent++;
        input_log.push_back('{data: s_axis_tdata, user: s_axis_tuser, last: s_axis_tlast, cycle: fabric_cycle});
        if (trace)
          $display("[%s] fabric cycle %0d: s_axis %08h tuser %0d tlast %0d", run_name, fabric_cycle, s_axis_tdata,
                   s_axis_tuser, s_axis_tlast);
      end
      if (tx_queue.size() > 0 && tx_gap < tx_queue[0].gap) begin
        tx_gap++;
        s_axis_tvalid <= 1'b0;
      end else if (tx_queue.size() > 0) begin
        tx_word_t w;
        w = tx_queue.pop_front();
        tx_gap = 0;
        s_axis_tdata <= w.data;
        s_axis_tuser <= w.user;
        s_axis_tlast <= w.last;
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Fabric edges with s_axis_tready low from the edge numbered first on
  function automatic int ready_low_edges(longint first);
    int count;
    count = 0;
    for (longint i = first; i < longint'(ready_log.size()); i++) begin
      if (ready_log[i]) break;
      count++;
    end
    return count;
  endfunction

  // Fabric edges with s_axis_tready high from edge first up to edge last
  function automatic int ready_high_edges(longint first, longint last);
    int count;
    count = 0;
    for (longint i = first; i < last && i < longint'(ready_log.size()); i++)
      if (ready_log[i]) count++;
    return count;
  endfunction

  // Sequence the runs in a class, so that the simulator does not inline every call
  class runner;

    int gap_percent = 0;

    // Queue one packet and wait until it is sent. A last_at of -1 puts tlast on the final word, -2 on none.
    task send_packet(input logic [31:0] words [$], input bit configuration, input int last_at = -1,
                     input int user_at = -1);
      longint target;
      foreach (words[i]) begin
        tx_word_t w;
        w.data = words[i];
        w.user = (i == 0) ? configuration : (i == user_at);
        w.last = (last_at == -1) ? (i == words.size() - 1) : (i == last_at);
        w.gap = 0;
        while (gap_percent > 0 && random_below(100) < gap_percent) w.gap++;
        tx_queue.push_back(w);
        tx_pushed++;
      end
      target = tx_pushed;
      while (tx_sent < target) @(posedge fabric_clk);
    endtask

    // Present a single-word command at once and leave it waiting for tready
    function void queue_command(logic [31:0] header);
      tx_queue.push_back('{data: header, user: 1'b1, last: 1'b1, gap: 0});
      tx_pushed++;
    endfunction

    task wait_sent();
      while (tx_sent < tx_pushed) @(posedge fabric_clk);
    endtask

    // Check the fabric edges with s_axis_tready low after a release before edge number first
    task ready_after_release(input longint first, input string what);
      int waited;
      int low;
      waited = 0;
      while (waited < 60 && longint'(ready_low_edges(first)) >= longint'(ready_log.size()) - first) begin
        @(posedge fabric_clk);
        waited++;
      end
      low = ready_low_edges(first);
      check(low >= 8 && low <= 16,
            $sformatf("%s: s_axis_tready stayed low for %0d fabric cycles after the release, expected 8 to 16", what,
                      low));
    endtask

    // The command queued before the release must go at the first edge with tready high
    task first_transfer_after_release(input longint first, input string what);
      int low;
      wait_sent();
      low = ready_low_edges(first);
      check(input_log.size() > 0 && input_log[input_log.size() - 1].cycle == first + longint'(low),
            $sformatf("%s: the waiting word went at fabric cycle %0d, tready first allowed it at %0d", what,
                      (input_log.size() > 0) ? input_log[input_log.size() - 1].cycle : -1, first + longint'(low)));
    endtask

    task send_config(input logic [31:0] words [$]);
      send_packet(words, 1'b1);
    endtask

    task send_command(input logic [31:0] header);
      logic [31:0] words [$];
      words = {header};
      send_packet(words, 1'b1);
    endtask

    // Expected state of the status packet
    int expected_completion = 0;
    bit expected_framing = 1'b0;
    bit expected_bad_command = 1'b0;
    bit expected_slot_busy = 1'b0;
    bit expected_feeder_busy = 1'b0;
    bit expected_not_loaded = 1'b0;
    int expected_discard = 0;
    int wait_rule = 0;
    int wait_limit = 0;
    array_model model;

    function logic [31:0] expected_flags();
      return {19'h0, expected_not_loaded, expected_feeder_busy, expected_slot_busy, expected_bad_command,
              expected_framing, 1'b0, 3'(model.conflict_requester), 3'(model.conflict_bank), model.conflict};
    endfunction

    function string describe_flags(logic [31:0] w);
      return {$sformatf("conflict %0d bank %0d requester %0d framing %0d bad-command %0d ", w[0], w[3:1], w[6:4], w[8],
                        w[9]),
              $sformatf("slot-busy %0d feeder-busy %0d not-loaded %0d other %0h", w[10], w[11], w[12],
                        {w[31:13], w[7]})};
    endfunction

    function void check_status(rx_packet p, bit reply, int slot, string what);
      logic [31:0] word0;
      logic [31:0] word1;
      int discard;
      if (p == null) return;
      if (p.aborted || p.words.size() != 3) begin
        fail($sformatf("%s: status packet cut short (%0d words)", what, p.words.size()));
        return;
      end
      word0 = {4'ha, 3'b000, 1'(slot), 8'(expected_completion), 7'h00, reply, 8'h00};
      check(p.words[0] === word0,
            {$sformatf("%s: status word 0 expected %08h (slot %0d, completion %0d, reply %0d), ", what, word0, slot,
                       expected_completion & 255, reply),
             $sformatf("seen %08h (slot %0d, completion %0d, reply %0d)", p.words[0], p.words[0][24],
                       p.words[0][23:16], p.words[0][8])});
      word1 = expected_flags();
      check(p.words[1] === word1, $sformatf("%s: status word 1 expected %08h (%s), seen %08h (%s)", what, word1,
                                            describe_flags(word1), p.words[1], describe_flags(p.words[1])));
      discard = (expected_discard > 65535) ? 65535 : expected_discard;
      check(p.words[2][31:16] === 16'(discard), $sformatf("%s: discard counter expected %0d, seen %0d", what, discard,
                                                          p.words[2][31:16]));
      case (wait_rule)
        WAIT_ZERO:
          check(p.words[2][15:0] === 16'h0, $sformatf("%s: feeder wait counter expected 0, seen %0d", what,
                                                      p.words[2][15:0]));
        WAIT_SOME:
          check(p.words[2][15:0] > 0 && int'(p.words[2][15:0]) <= wait_limit,
                $sformatf("%s: feeder wait counter expected 1 to %0d, seen %0d", what, wait_limit, p.words[2][15:0]));
        default: ;
      endcase
    endfunction

    // Wait for the next packet of one kind
    task next_status(output rx_packet p, input int timeout, input string what);
      int waited;
      waited = 0;
      p = null;
      while (status_queue.size() == 0) begin
        @(posedge fabric_clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("%s: no status packet within %0d fabric cycles", what, timeout));
          return;
        end
      end
      p = status_queue.pop_front();
    endtask

    task next_data(output rx_packet p, input int timeout, input string what);
      int waited;
      waited = 0;
      p = null;
      while (data_queue.size() == 0) begin
        @(posedge fabric_clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("%s: no data packet within %0d fabric cycles", what, timeout));
          return;
        end
      end
      p = data_queue.pop_front();
    endtask

    task status_request(input string what);
      rx_packet p;
      send_command(simple_header(CMD_STATUS_REQ));
      next_status(p, 3000, what);
      check_status(p, 1'b1, 0, what);
    endtask

    task clear_errors();
      send_command(simple_header(CMD_CLEAR));
      expected_framing = 1'b0;
      expected_bad_command = 1'b0;
      expected_slot_busy = 1'b0;
      expected_feeder_busy = 1'b0;
      expected_not_loaded = 1'b0;
      expected_discard = 0;
      wait_rule = WAIT_ZERO;
      model.clear_flags();
    endtask

    // Interrupt level, allowing for the synchronizer
    task expect_irq(input bit level, input int limit, input string what);
      for (int i = 0; i < limit; i++) begin
        if (irq_done === level) begin
          checks++;
          return;
        end
        @(posedge fabric_clk);
      end
      fail($sformatf("%s: irq_done did not reach %0d within %0d fabric cycles", what, level, limit));
    endtask

    task fabric_cycles(input int count);
      repeat (count) @(posedge fabric_clk);
    endtask

    // Kernel slots as the bench last wrote them
    kernel slot_kernel [2];
    logic [31:0] bank_image [2][480];
    bit bank_valid [2];
    logic [15:0] param_image [2][6][20];
    bit setup_valid [2];
    int setup_ii [2];
    int setup_length [2];
    bit slot_loaded [2];
    bit slot_busy [2];
    kernel pending_kernel [$];
    int pending_slot [$];
    int pending_drops [$];

    // Last kernel store to each halfword, printed with a read-back mismatch
    string store_label [int];

    function void label_stores(kernel k, string what);
      for (int c = 0; c < 6; c++) begin
        pattern_t p;
        walker_t w;
        p = model.agu_pattern(k, c, 1);
        w = walker_start(p, 12);
        for (int t = 0; t < k.run_length; t++)
          if (k.entry[2 * c][t % k.ii].st_en) begin
            if (t < 64 && k.note[c][t] != "")
              store_label[w.address] = $sformatf("%s, tile %0d cycle %0d: %s", what, c, t, k.note[c][t]);
            else
              store_label[w.address] = $sformatf("%s, tile %0d cycle %0d", what, c, t);
            w = walker_next(w, p, 12);
          end
      end
    endfunction

    function string word_story(int address);
      string text;
      text = "";
      if (store_label.exists(2 * address)) text = {text, " [bits 15:0 from ", store_label[2 * address], "]"};
      if (store_label.exists(2 * address + 1)) text = {text, " [bits 31:16 from ", store_label[2 * address + 1], "]"};
      return text;
    endfunction

    function void forget_core_state();
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 6; c++)
          for (int i = 0; i < 20; i++)
            param_image[s][c][i] = 16'h0;
        setup_valid[s] = 1'b0;
        slot_loaded[s] = 1'b0;
        slot_busy[s] = 1'b0;
      end
      pending_kernel.delete();
      pending_slot.delete();
      pending_drops.delete();
      expected_completion = 0;
      expected_framing = 1'b0;
      expected_bad_command = 1'b0;
      expected_slot_busy = 1'b0;
      expected_feeder_busy = 1'b0;
      expected_not_loaded = 1'b0;
      expected_discard = 0;
      wait_rule = WAIT_ZERO;
      model.clear_flags();
    endfunction

    // Write the words, parameters and setup of a slot that differ from what it holds
    task upload(input int slot);
      logic [31:0] words [480];
      logic [31:0] packet [$];
      kernel k;
      bit sent;
      int i;
      k = slot_kernel[slot];
      if (slot_busy[slot]) fail($sformatf("bench: upload to busy slot %0d", slot));
      k.context_words(words);
      sent = 1'b0;
      i = 0;
      while (i < 480) begin
        int last_diff;
        int j;
        if (bank_valid[slot] && words[i] === bank_image[slot][i]) begin
          i++;
          continue;
        end
        last_diff = i;
        j = i + 1;
        while (j < 480 && j - last_diff <= 6) begin
          if (!bank_valid[slot] || words[j] !== bank_image[slot][j]) last_diff = j;
          j++;
        end
        packet = {ctx_write_header(slot, last_diff - i + 1, i)};
        for (int w = i; w <= last_diff; w++)
          packet.push_back(words[w]);
        send_config(packet);
        sent = 1'b1;
        i = last_diff + 1;
      end
      if (!sent && !slot_loaded[slot]) begin
        packet = {ctx_write_header(slot, 1, 0), words[0]};
        send_config(packet);
      end
      bank_image[slot] = words;
      bank_valid[slot] = 1'b1;
      slot_loaded[slot] = 1'b1;
      for (int c = 0; c < 6; c++) begin
        int low;
        int high;
        low = -1;
        high = -1;
        for (int p = 0; p < 20; p++)
          if (k.param[c][p] !== param_image[slot][c][p]) begin
            if (low < 0) low = p;
            high = p;
          end
        if (low >= 0) begin
          packet = {param_write_header(slot, c, high - low + 1, low)};
          for (int p = low; p <= high; p++) begin
            packet.push_back({16'h0, k.param[c][p]});
            param_image[slot][c][p] = k.param[c][p];
          end
          send_config(packet);
        end
      end
      if (!setup_valid[slot] || setup_ii[slot] != k.ii || setup_length[slot] != k.run_length) begin
        packet = {kernel_setup_header(slot, k.ii), 32'(k.run_length)};
        send_config(packet);
        setup_valid[slot] = 1'b1;
        setup_ii[slot] = k.ii;
        setup_length[slot] = k.run_length;
      end
    endtask

    task start_kernel(input int slot, input int drops = 0);
      if (!slot_loaded[slot] || slot_busy[slot]) fail($sformatf("bench: START of slot %0d that cannot run", slot));
      send_command(start_header(slot));
      pending_kernel.push_back(slot_kernel[slot].copy());
      pending_slot.push_back(slot);
      pending_drops.push_back(drops);
      slot_busy[slot] = 1'b1;
    endtask

    // Take the next completion, run the model on that kernel and check the status packet
    task finish_kernel(input string what);
      rx_packet p;
      kernel k;
      int slot;
      int drops;
      int timeout;
      if (pending_kernel.size() == 0) begin
        fail($sformatf("bench: %s waits for a kernel that was never started", what));
        return;
      end
      k = pending_kernel.pop_front();
      slot = pending_slot.pop_front();
      drops = pending_drops.pop_front();
      timeout = 4000 + k.run_length;
      next_status(p, timeout, what);
      model.run(k);
      label_stores(k, what);
      if (model.ambiguous) fail($sformatf("bench: %s is outside the specification: %s", what, model.ambiguity));
      if (model.dropped != drops)
        fail($sformatf("bench: %s drops %0d tile requests in the model, the schedule plans %0d", what, model.dropped,
                       drops));
      expected_completion++;
      slot_busy[slot] = 1'b0;
      if (p == null) return;
      check_status(p, 1'b0, slot, $sformatf("%s completion", what));
      expect_irq(1'b1, 12, $sformatf("%s completion", what));
      progress($sformatf("%s completed in slot %0d as number %0d", what, slot, expected_completion));
    endtask

    task run_kernel(input int slot, input string what, input int drops = 0);
      upload(slot);
      start_kernel(slot, drops);
      finish_kernel(what);
    endtask

    task acknowledge(input int number);
      send_command(irq_ack_header(number));
    endtask

    // Feeder traffic, kept in the memory image of the model
    function logic [31:0] fill_value(int address, int tag);
      return {4'(4'hc ^ tag), 12'(address), 4'(4'h3 ^ tag), 12'(address)};
    endfunction

    task feed_in(input pattern_t p, input logic [31:0] data [$]);
      arm_feed(1'b0, p);
      feed_data(p, data);
    endtask

    task arm_feed(input bit egress, input pattern_t p);
      logic [31:0] pattern [3];
      logic [31:0] packet [$];
      feed_words(p, pattern);
      packet = {feed_header(egress, p.base), pattern[0], pattern[1], pattern[2]};
      send_config(packet);
    endtask

    // Send the data packet for an armed ingress pattern and keep its words in the model memory
    task feed_data(input pattern_t p, input logic [31:0] data [$]);
      walker_t w;
      int length;
      send_packet(data, 1'b0);
      w = walker_start(p, 11);
      length = pattern_length(p);
      for (int i = 0; i < data.size(); i++)
        if (i < length) begin
          model.memory[w.address] = data[i];
          store_label.delete(2 * w.address);
          store_label.delete(2 * w.address + 1);
          w = walker_next(w, p, 11);
        end else begin
          expected_discard++;
        end
    endtask

    task fill(input int base, input int count, input int tag = 0);
      logic [31:0] data [$];
      for (int i = 0; i < count; i++)
        data.push_back(fill_value(base + i, tag));
      feed_in(make_pattern(base, 1, count - 1), data);
    endtask

    task feed_out(input pattern_t p, input string what);
      rx_packet data;
      arm_feed(1'b1, p);
      next_data(data, 400 + 3 * pattern_length(p), what);
      check_feed_out(p, data, what);
    endtask

    // Compare an egress packet with the model memory along its pattern
    function void check_feed_out(pattern_t p, rx_packet data, string what);
      walker_t w;
      int length;
      int wrong;
      length = pattern_length(p);
      if (data == null) return;
      check(!data.aborted && data.words.size() == length,
            $sformatf("%s: read-back packet of %0d words (aborted %0d), expected %0d", what, data.words.size(),
                      data.aborted, length));
      w = walker_start(p, 11);
      wrong = 0;
      for (int i = 0; i < length && i < data.words.size(); i++) begin
        logic [31:0] expected;
        expected = model.memory[w.address];
        if ($isunknown(expected)) begin
          fail($sformatf("bench: %s reads word %0d, which the bench never wrote", what, w.address));
        end else begin
          checks++;
          if (data.words[i] !== expected) begin
            wrong++;
            if (wrong <= 8)
              fail($sformatf("%s: word %0d (bank %0d row %0d) expected %08h, seen %08h%s", what, w.address,
                             w.address & 7, w.address >> 3, expected, data.words[i], word_story(w.address)));
          end
        end
        w = walker_next(w, p, 11);
      end
      if (wrong > 8) fail($sformatf("%s: %0d words differ in all", what, wrong));
    endfunction

    task read_back(input int base, input int count, input string what);
      feed_out(make_pattern(base, 1, count - 1), what);
    endtask

    // Resets
    task power_on_reset();
      rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      fabric_cycles(8);
      check(s_axis_tready === 1'b0, "s_axis_tready is not low in reset");
      check(m_axis_tvalid === 1'b0, "m_axis_tvalid is not low in reset");
      check(irq_done === 1'b0, "irq_done is not low in reset");
      #3.1;
      rst_n = 1'b1;
      #2.3;
      fabric_rst_n = 1'b1;
      monitor_on = 1'b1;
      ready_after_release(fabric_cycle, "reset");
      start_cycle = core_cycle;
      progress("out of reset");
    endtask

    // Context entries
    function int pe(int row, int column);
      return 2 * column + row;
    endfunction

    function int half_address(int bank, int row, int half);
      return 16 * row + 2 * bank + half;
    endfunction

    // Place each tile's stores in its own bank, in a region whose first word is a multiple of 8
    function int tile_base(int region, int column);
      return 2 * (region + 33 * column);
    endfunction

    function entry_t alu_entry(int op, int a, int b, int imm = 0, int psrc = 0, bit pneg = 1'b0);
      entry_t e;
      e = idle_entry();
      e.alu_op = 5'(op);
      e.alu_a = 4'(a);
      e.alu_b = 4'(b);
      e.imm = 16'(imm);
      e.alu_psrc = 3'(psrc);
      e.alu_pneg = pneg;
      return e;
    endfunction

    function entry_t capture_entry(int imm);
      entry_t e;
      e = idle_entry();
      e.route_src = 4'(SRC_IMM);
      e.imm = 16'(imm);
      return e;
    endfunction

    function entry_t stored(entry_t e, int source, int psrc = 0, bit pneg = 1'b0);
      e.st_en = 1'b1;
      e.st_src = 4'(source);
      e.st_psrc = 3'(psrc);
      e.st_pneg = pneg;
      return e;
    endfunction

    function entry_t linked(entry_t e, int select);
      e.out_w = 2'(select);
      e.out_e = 2'(select);
      e.out_v = 2'(select);
      e.out_dw = 2'(select);
      e.out_de = 2'(select);
      return e;
    endfunction

    function kernel fresh_kernel(int ii, int run_length);
      kernel k;
      k = new();
      k.ii = ii;
      k.run_length = run_length;
      return k;
    endfunction

    // Known answers of the arithmetic used by the model
    task check_arithmetic();
      bit write;
      logic [15:0] r;
      logic q;
      int table_op [18];
      int table_a [18];
      int table_b [18];
      int table_r [18];
      table_op = '{OP_ADD, OP_ADD, OP_SUB, OP_SUB, OP_SHL, OP_SHR, OP_SRA, OP_MIN, OP_MAX, OP_CLT, OP_CLTU, OP_CLE,
                   OP_CLEU, OP_AND, OP_OR, OP_XOR, OP_CEQ, OP_CNE};
      table_a = '{'h7fff, 'h8000, 'h8000, 'h7fff, 'h8001, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h8000, 'h0002,
                  'hffff, 'hf0f0, 'hf000, 'haaaa, 5, 7};
      table_b = '{'h0001, 'hffff, 'h0001, 'hffff, 'h0011, 'h000f, 'h000f, 'h7fff, 'h7fff, 'h0001, 'h0001, 'hffff,
                  'h0000, 'h3c3c, 'h000f, 'h5555, 5, 7};
      table_r = '{'h7fff, 'h8000, 'h8000, 'h7fff, 'h0002, 'h0001, 'hffff, 'h8000, 'h7fff, 1, 0, 0, 0, 'h3030, 'hf00f,
                  'hffff, 1, 0};
      for (int i = 0; i < 18; i++) begin
        alu_result(table_op[i], 16'(table_a[i]), 1'b1, 16'(table_b[i]), 1'b1, 1'b1, write, r, q);
        check(write && r == 16'(table_r[i]) && q == (table_r[i] != 0),
              $sformatf("bench arithmetic: op %0d of %04h and %04h gives %04h, expected %04h", table_op[i], table_a[i],
                        table_b[i], r, table_r[i]));
      end
      check(q15_product(16'h8000, 16'h8000) == 16'h7fff, "bench arithmetic: Q15 -1 x -1");
      check(q15_product(16'h4000, 16'h0001) == 16'h0001, "bench arithmetic: Q15 half rounds up");
      check(q15_product(16'hc000, 16'h0001) == 16'h0000, "bench arithmetic: Q15 minus half rounds up");
      check(q15_product(16'h8000, 16'h7fff) == 16'h8001, "bench arithmetic: Q15 -1 x 0.99997");
      check(q15_product(16'hffff, 16'h4001) == 16'hffff, "bench arithmetic: Q15 small negative");
      check(low_product(16'h1234, 16'h5678) == 16'h0060, "bench arithmetic: integer low half");
      check(low_product(16'hffff, 16'hffff) == 16'h0001, "bench arithmetic: integer -1 x -1");
    endtask

    // Run alu

    // Grid kernels of one batch share a filled region. Tile c owns a stripe of 161 words, so the six tiles store to
    // different banks in every cycle.
    grid_case_t grid_list [$];
    int grid_region = 0;
    int grid_slot_words = 10;
    int grid_used = 0;
    bit grid_filled = 1'b0;
    int grid_kernels = 0;

    function int stripe_base(int region, int column, int offset);
      return 2 * (region + 161 * column + offset);
    endfunction

    function void add_case(int op, int a, int b, int psrc = 0, int pneg = 0, bit a_immediate = 1'b0,
                           bit own_predicate = 1'b0);
      grid_case_t x;
      x.op = op;
      x.a = a & 'hffff;
      x.b = b & 'hffff;
      x.psrc = psrc;
      x.pneg = pneg;
      x.a_immediate = a_immediate;
      x.own_predicate = own_predicate;
      grid_list.push_back(x);
    endfunction

    function void add_cases(int list [42][5]);
      for (int i = 0; i < 42; i++)
        add_case(list[i][0], list[i][1], list[i][2], list[i][3], list[i][4]);
    endfunction

    // String literals of different lengths are not mixed in ?: here, because the simulator pads the shorter one
    function string describe_case(grid_case_t x, bit multiply);
      string name;
      string text;
      if (multiply)
        case (x.op)
          MUL_Q15: name = "Q15";
          MUL_INT: name = "int";
          default: name = $sformatf("mul_op %0d", x.op);
        endcase
      else
        case (x.op)
          OP_NOP: name = "nop";
          OP_ADD: name = "add";
          OP_SUB: name = "sub";
          OP_AND: name = "and";
          OP_OR: name = "or";
          OP_XOR: name = "xor";
          OP_SHL: name = "shl";
          OP_SHR: name = "shr";
          OP_SRA: name = "sra";
          OP_MIN: name = "min";
          OP_MAX: name = "max";
          OP_MOV: name = "mov";
          OP_SEL: name = "sel";
          OP_CEQ: name = "ceq";
          OP_CNE: name = "cne";
          OP_CLT: name = "clt";
          OP_CLE: name = "cle";
          OP_CLTU: name = "cltu";
          OP_CLEU: name = "cleu";
          default: name = $sformatf("op %0d", x.op);
        endcase
      if (x.a_immediate) text = $sformatf("%s %04h (immediate), %04h", name, x.a, x.b);
      else text = $sformatf("%s %04h, %04h (immediate)", name, x.a, x.b);
      text = {text, $sformatf(", predicate source %0d", x.psrc)};
      if (x.pneg) text = {text, " inverted"};
      return text;
    endfunction

    function int grid_index(int round, int j, int n);
      return (8 * round + j + 3 * n) % grid_list.size();
    endfunction

    // Start a batch in a region
    task grid_open(input int region, input int slot_words);
      grid_flush();
      grid_region = region;
      grid_slot_words = slot_words;
    endtask

    // Take the next slot, reading back and refilling a full region first
    task grid_slot(output int slot);
      if (grid_used == 160 / grid_slot_words) grid_flush();
      if (!grid_filled) begin
        fill(grid_region, 6 * 161, grid_kernels % 4);
        grid_filled = 1'b1;
        grid_used = 0;
      end
      slot = grid_used;
      grid_used++;
    endtask

    task grid_flush();
      grid_drain();
      if (grid_filled && grid_used > 0)
        read_back(grid_region, 5 * 161 + grid_slot_words * grid_used, "results of the grid kernels");
      grid_filled = 1'b0;
      grid_used = 0;
    endtask

    // Start a grid kernel in the other slot while the last one loads, then wait for the last one
    string grid_pending [$];

    task grid_run(input kernel k, input string what);
      slot_kernel[grid_kernels % 2] = k;
      upload(grid_kernels % 2);
      start_kernel(grid_kernels % 2);
      grid_pending.push_back(what);
      if (grid_pending.size() > 1) finish_kernel(grid_pending.pop_front());
      grid_kernels++;
    endtask

    task grid_drain();
      while (grid_pending.size() > 0) finish_kernel(grid_pending.pop_front());
    endtask

    // Every PE runs eight cases of the list at its odd entries, from case 8 round + 3 n on, with the route register
    // captured at the entry before. Row 0 stores its own result and then its partner's, which comes over V. The
    // store predicate alternates between constant 1 and the result's predicate bit, so that across the PEs every
    // case is seen both ways.
    function kernel grid_kernel(bit multiply, int round, int region, int slot);
      kernel k;
      k = fresh_kernel(16, multiply ? 19 : 18);
      for (int n = 0; n < 12; n++)
        for (int j = 0; j < 8; j++) begin
          grid_case_t x;
          entry_t e;
          x = grid_list[grid_index(round, j, n)];
          k.entry[n][2 * j] = capture_entry(x.a_immediate ? x.b : x.a);
          if (multiply) begin
            e = idle_entry();
            e.mul_op = 2'(x.op);
            e.mul_a = 4'(x.a_immediate ? SRC_IMM : SRC_ROUTE);
            e.mul_b = 4'(x.a_immediate ? SRC_ROUTE : SRC_IMM);
            e.imm = 16'(x.a_immediate ? x.a : x.b);
            e.mul_psrc = 3'(x.psrc);
            e.mul_pneg = 1'(x.pneg);
            if (n % 2 == 0) e.route_src = 4'(SRC_MUL);
          end else if (x.a_immediate) begin
            e = alu_entry(x.op, SRC_IMM, SRC_ROUTE, x.a, x.psrc, 1'(x.pneg));
          end else begin
            e = alu_entry(x.op, SRC_ROUTE, SRC_IMM, x.b, x.psrc, 1'(x.pneg));
          end
          k.entry[n][2 * j + 1] = e;
        end

      // A row 0 product reaches the store through the route register, one cycle after the row 1 product
      for (int c = 0; c < 6; c++) begin
        int keeper;
        keeper = pe(0, c);
        for (int e = 0; e < 16; e++)
          k.entry[pe(1, c)][e].out_v = 2'(multiply ? OUT_MUL : OUT_ALU);
        for (int j = 0; j < 8; j++) begin
          grid_case_t own;
          grid_case_t partner;
          bit own_q;
          bit partner_q;
          int own_cycle;
          int partner_cycle;
          own = grid_list[grid_index(round, j, keeper)];
          partner = grid_list[grid_index(round, j, pe(1, c))];
          own_q = own.own_predicate || (j % 2 == 0);
          partner_q = partner.own_predicate || (j % 2 == 1);
          own_cycle = multiply ? 2 * j + 4 : 2 * j + 2;
          partner_cycle = 2 * j + 3;
          k.entry[keeper][own_cycle % 16] = stored(k.entry[keeper][own_cycle % 16], multiply ? SRC_ROUTE : SRC_ALU,
                                                   own_q ? (multiply ? PRED_ROUTE : PRED_ALU) : PRED_ONE);
          k.entry[keeper][partner_cycle % 16] = stored(k.entry[keeper][partner_cycle % 16], SRC_V,
                                                       partner_q ? PRED_V : PRED_ONE);
          k.note[c][own_cycle] = $sformatf("PE (0,%0d) %s", c, describe_case(own, multiply));
          k.note[c][partner_cycle] = $sformatf("PE (1,%0d) %s", c, describe_case(partner, multiply));
          if (own_q) k.note[c][own_cycle] = {k.note[c][own_cycle], ", stored under its predicate"};
          if (partner_q) k.note[c][partner_cycle] = {k.note[c][partner_cycle], ", stored under its predicate"};
        end
        k.set_store_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 1, k.run_length - 1));
      end
      return k;
    endfunction

    task run_grid(input bit multiply, input string what);
      int rounds;
      rounds = (grid_list.size() + 7) / 8;
      progress($sformatf("%s: %0d cases in every PE, %0d kernels", what, grid_list.size(), rounds));
      for (int round = 0; round < rounds; round++) begin
        int slot;
        grid_slot(slot);
        grid_run(grid_kernel(multiply, round, grid_region, slot), $sformatf("%s, round %0d", what, round));
      end
    endtask

    // One row multiplies in every cycle, each product from this cycle's immediate and the last one
    function kernel multiply_stream_kernel(int row, int region, int slot);
      kernel k;
      k = fresh_kernel(16, 18);
      for (int c = 0; c < 6; c++) begin
        int worker;
        worker = pe(row, c);
        for (int e = 0; e < 16; e++) begin
          entry_t m;
          m = idle_entry();
          m.mul_op = 2'((e % 2 == 0) ? MUL_INT : MUL_Q15);
          m.mul_a = 4'(SRC_IMM);
          m.mul_b = 4'(SRC_ROUTE);
          m.route_src = 4'(SRC_IMM);
          m.imm = 16'h1234 + 16'h0f0f * 16'(e) + 16'h0111 * 16'(worker);
          if (e == 5 || e == 6) m.imm = 16'h8000;
          m.out_v = 2'(OUT_MUL);
          k.entry[worker][e] = m;
        end
        for (int e = 0; e < 16; e++)
          k.entry[pe(0, c)][e] = stored(k.entry[pe(0, c)][e], (row == 1) ? SRC_V : SRC_MUL);
        k.set_store_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 1, 17));
      end
      return k;
    endfunction

    // Publish an identifier in every route register and read each operand source in one row
    function int identifier(int n);
      return 'h1000 + 'h0111 * n;
    endfunction

    // With flip set, every identifier and immediate is complemented, so that each bit of each path is seen both ways
    function kernel source_kernel(int reader, int region, int slot, bit flip);
      kernel k;
      int mask;
      mask = flip ? 'hffff : 0;
      k = fresh_kernel(16, 17);
      for (int n = 0; n < 12; n++) begin
        k.entry[n][0] = capture_entry(identifier(n) ^ mask);
        for (int e = 0; e < 16; e++) begin
          if (e > 0) k.entry[n][e] = idle_entry();
          k.entry[n][e] = linked(k.entry[n][e], OUT_ROUTE);
        end
      end
      for (int c = 0; c < 6; c++) begin
        int n;
        n = pe(reader, c);
        for (int e = 1; e <= 5; e++)
          k.entry[n][e] = alu_entry(OP_ADD, e, SRC_ZERO);
        for (int e = 2; e <= 5; e++) begin
          k.entry[n][e].rf_we = 1'b1;
          k.entry[n][e].rf_idx = 2'(e - 2);
          k.entry[n][e].rf_src = 2'(RF_FROM_ALU);
        end
        for (int e = 6; e <= 9; e++)
          k.entry[n][e] = alu_entry(OP_ADD, SRC_RF0 + e - 6, SRC_ZERO);
        k.entry[n][9].mul_op = 2'(MUL_INT);
        k.entry[n][9].mul_a = 4'(SRC_IMM);
        k.entry[n][9].mul_b = 4'(SRC_ROUTE);
        k.entry[n][9].imm = 16'h0007;
        k.entry[n][10] = alu_entry(OP_ADD, SRC_IMM, SRC_ZERO, ('h3c5a + c) ^ mask);
        k.entry[n][11] = alu_entry(OP_ADD, SRC_ALU, SRC_IMM, 'h0101 ^ mask);
        k.entry[n][12] = alu_entry(OP_ADD, SRC_MUL, SRC_ZERO);
        k.entry[n][13] = alu_entry(OP_ADD, SRC_ROUTE, SRC_ZERO);
        k.entry[n][14] = alu_entry(OP_ADD, SRC_LOAD, SRC_IMM, 'h0042 ^ mask);
        k.entry[n][15] = alu_entry(OP_ADD, SRC_KEEP, SRC_IMM, 'h0777 ^ mask);
        for (int e = 1; e < 16; e++)
          k.entry[n][e] = linked(k.entry[n][e], OUT_ROUTE);
        if (reader == 1) begin
          for (int e = 0; e < 16; e++) begin
            k.entry[n][e].out_v = 2'(OUT_ALU);
            k.entry[pe(0, c)][e] = stored(k.entry[pe(0, c)][e], SRC_V);
          end
          k.set_store_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 1, 16));
        end else begin
          k.entry[n][0] = stored(k.entry[n][0], SRC_ALU);
          for (int e = 2; e < 16; e++)
            k.entry[n][e] = stored(k.entry[n][e], SRC_ALU);
          k.set_store_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 1, 15));
        end
      end
      return k;
    endfunction

    // Words held in the ALU (kind 0), multiply (1) and route (2) registers, and further words for the store sources
    function int register_word(int kind, int n, bit flip);
      return (('h1357 * (kind + 1) + 'h0111 * n) & 'hffff) ^ (flip ? 'hffff : 0);
    endfunction

    // Fill the ALU, multiply and route registers of PE n in entries 0 to 3, ready from cycle 4 on
    function void hold_registers(kernel k, int n, bit flip);
      k.entry[n][0] = alu_entry(OP_OR, SRC_IMM, SRC_ZERO, 1);
      k.entry[n][0].route_src = 4'(SRC_IMM);
      k.entry[n][1] = idle_entry();
      k.entry[n][1].mul_op = 2'(MUL_INT);
      k.entry[n][1].mul_a = 4'(SRC_IMM);
      k.entry[n][1].mul_b = 4'(SRC_ALU);
      k.entry[n][1].imm = 16'(register_word(1, n, flip));
      k.entry[n][2] = capture_entry(register_word(2, n, flip));
      k.entry[n][3] = alu_entry(OP_OR, SRC_IMM, SRC_ZERO, register_word(0, n, flip));
    endfunction

    function string sender(int row, int column);
      if (column < 0 || column > 5) return "outside the array";
      return $sformatf("PE (%0d,%0d)", row, column);
    endfunction

    // Entries 4 to 8 send the chosen register of row 0 over W, E, V, DW and DE in turn, entries 10 to 15 that of
    // row 1. Row 0 stores what arrives on its own links, and row 1 takes the rest in as ALU operand b and passes it
    // on over V. When row 1 sends its ALU register, it captures its W and E links in the route register instead.
    // Without flip the direct stores wait for the link's predicate bit.
    function kernel link_kernel(int select, int region, int slot, bit flip);
      kernel k;
      string name;
      int pass;
      k = fresh_kernel(16, 16);
      case (select)
        OUT_ALU: name = "ALU register";
        OUT_MUL: name = "multiply register";
        OUT_ROUTE: name = "route register";
        default: name = "zero code";
      endcase
      pass = (select == OUT_ALU) ? OUT_ROUTE : OUT_ALU;
      for (int n = 0; n < 12; n++)
        hold_registers(k, n, flip);
      for (int c = 0; c < 6; c++) begin
        int upper;
        int lower;
        upper = pe(0, c);
        lower = pe(1, c);

        // Row 0 sends
        k.entry[lower][6] = alu_entry(OP_OR, SRC_ZERO, SRC_V);
        k.entry[lower][7] = alu_entry(OP_OR, SRC_ZERO, SRC_DE);
        k.entry[lower][8] = alu_entry(OP_OR, SRC_ZERO, SRC_DW);
        k.entry[lower][9] = alu_entry(OP_OR, SRC_IMM, SRC_ZERO, register_word(0, lower, flip));
        k.entry[upper][4].out_w = 2'(select);
        k.entry[upper][5].out_e = 2'(select);
        k.entry[upper][6].out_v = 2'(select);
        k.entry[upper][7].out_dw = 2'(select);
        k.entry[upper][8].out_de = 2'(select);
        k.entry[upper][4] = stored(k.entry[upper][4], SRC_E, flip ? PRED_ONE : PRED_E);
        k.entry[upper][5] = stored(k.entry[upper][5], SRC_W, flip ? PRED_ONE : PRED_W);
        for (int e = 7; e <= 9; e++) begin
          k.entry[lower][e].out_v = 2'(OUT_ALU);
          k.entry[upper][e] = stored(k.entry[upper][e], SRC_V, flip ? PRED_ONE : PRED_V);
        end
        k.note[c][4] = $sformatf("E link from %s, %s", sender(0, c + 1), name);
        k.note[c][5] = $sformatf("W link from %s, %s", sender(0, c - 1), name);
        k.note[c][7] = $sformatf("PE (1,%0d) operand b from V, %s, %s", c, sender(0, c), name);
        k.note[c][8] = $sformatf("PE (1,%0d) operand b from DE, %s, %s", c, sender(0, c + 1), name);
        k.note[c][9] = $sformatf("PE (1,%0d) operand b from DW, %s, %s", c, sender(0, c - 1), name);

        // Row 1 sends
        if (pass == OUT_ROUTE) begin
          k.entry[lower][10].route_src = 4'(SRC_E);
          k.entry[lower][11].route_src = 4'(SRC_W);
        end else begin
          k.entry[lower][10] = alu_entry(OP_OR, SRC_ZERO, SRC_E);
          k.entry[lower][11] = alu_entry(OP_OR, SRC_ZERO, SRC_W);
        end
        k.entry[lower][10].out_w = 2'(select);
        k.entry[lower][11].out_e = 2'(select);
        k.entry[lower][11].out_v = 2'(pass);
        k.entry[lower][12].out_v = 2'(pass);
        k.entry[lower][13].out_v = 2'(select);
        k.entry[lower][14].out_dw = 2'(select);
        k.entry[lower][15].out_de = 2'(select);
        for (int e = 11; e <= 13; e++)
          k.entry[upper][e] = stored(k.entry[upper][e], SRC_V, flip ? PRED_ONE : PRED_V);
        k.entry[upper][14] = stored(k.entry[upper][14], SRC_DE, flip ? PRED_ONE : PRED_DE);
        k.entry[upper][15] = stored(k.entry[upper][15], SRC_DW, flip ? PRED_ONE : PRED_DW);
        k.note[c][11] = $sformatf("PE (1,%0d) takes E from %s, %s", c, sender(1, c + 1), name);
        k.note[c][12] = $sformatf("PE (1,%0d) takes W from %s, %s", c, sender(1, c - 1), name);
        k.note[c][13] = $sformatf("V link from %s, %s", sender(1, c), name);
        k.note[c][14] = $sformatf("DE link from %s, %s", sender(1, c + 1), name);
        k.note[c][15] = $sformatf("DW link from %s, %s", sender(1, c - 1), name);
        k.set_store_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 1, 15));
      end
      return k;
    endfunction

    // Row 0 stores from every source other than a link, each holding a different word, while every PE sends its
    // route register on all links. The immediate stored at entry 2 is loaded back at entry 6.
    function kernel store_source_kernel(int region, int slot, bit flip);
      kernel k;
      string names [16];
      k = fresh_kernel(16, 16);
      names[2] = "immediate";
      names[3] = "multiply register";
      names[9] = "register file entry 0";
      names[10] = "register file entry 1";
      names[11] = "register file entry 2";
      names[12] = "register file entry 3";
      names[13] = "ALU register";
      names[14] = "load data";
      names[15] = "route register";
      for (int n = 1; n < 12; n += 2)
        k.entry[n][0] = capture_entry(register_word(2, n, flip));
      for (int c = 0; c < 6; c++) begin
        int n;
        n = pe(0, c);
        k.entry[n][0] = alu_entry(OP_OR, SRC_IMM, SRC_ZERO, 1);
        k.entry[n][0].route_src = 4'(SRC_IMM);
        k.entry[n][1].mul_op = 2'(MUL_INT);
        k.entry[n][1].mul_a = 4'(SRC_IMM);
        k.entry[n][1].mul_b = 4'(SRC_ALU);
        k.entry[n][1].imm = 16'(register_word(1, n, flip));
        k.entry[n][2].imm = 16'(register_word(3, n, flip));
        k.entry[n][3] = capture_entry(register_word(2, n, flip));
        for (int e = 4; e <= 8; e++)
          k.entry[n][e] = alu_entry(OP_OR, SRC_IMM, SRC_ZERO, register_word(e, n, flip));
        for (int e = 5; e <= 8; e++) begin
          k.entry[n][e].rf_we = 1'b1;
          k.entry[n][e].rf_idx = 2'(e - 5);
          k.entry[n][e].rf_src = 2'(RF_FROM_ALU);
        end
        k.entry[n][6].ld_en = 1'b1;
        for (int e = 9; e < 16; e++)
          k.entry[n][e].imm = 16'(register_word(0, n, flip));
        k.entry[n][2] = stored(k.entry[n][2], SRC_IMM);
        k.entry[n][3] = stored(k.entry[n][3], SRC_MUL);
        for (int e = 9; e <= 12; e++)
          k.entry[n][e] = stored(k.entry[n][e], SRC_RF0 + e - 9);
        k.entry[n][13] = stored(k.entry[n][13], SRC_ALU);
        k.entry[n][14] = stored(k.entry[n][14], SRC_LOAD);
        k.entry[n][15] = stored(k.entry[n][15], SRC_ROUTE);
        for (int e = 0; e < 16; e++)
          if (names[e] != "") k.note[c][e] = $sformatf("store from the %s", names[e]);
        k.set_store_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 1, 15));
        k.set_load_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 0, 0));
      end
      for (int n = 0; n < 12; n++)
        for (int e = 0; e < 16; e++)
          k.entry[n][e] = linked(k.entry[n][e], OUT_ROUTE);
      return k;
    endfunction

    task run_alu();
      int list [42][5];
      int slot;
      check_arithmetic();
      grid_open(64, 10);
      grid_list.delete();

      // Saturation, logic, shift and compare corners
      list = '{
        '{OP_ADD, 'h7fff, 'h0001, 0, 0}, '{OP_ADD, 'h8000, 'hffff, 0, 0}, '{OP_ADD, 'h1234, 'h0100, 0, 0},
        '{OP_ADD, 'h0005, 'hfffb, 0, 0}, '{OP_SUB, 'h8000, 'h0001, 0, 0}, '{OP_SUB, 'h7fff, 'hffff, 0, 0},
        '{OP_SUB, 'h0003, 'h0005, 0, 0},
        '{OP_AND, 'hf0f0, 'h3c3c, 0, 0}, '{OP_OR, 'hf000, 'h000f, 0, 0}, '{OP_XOR, 'haaaa, 'haaaa, 0, 0},
        '{OP_XOR, 'haaaa, 'h5555, 0, 0}, '{OP_AND, 'h00ff, 'hff00, 0, 0}, '{OP_OR, 'h0000, 'h8001, 0, 0},
        '{OP_SHL, 'h8001, 'h0001, 0, 0},
        '{OP_SHL, 'h0001, 'h0013, 0, 0}, '{OP_SHL, 'h0001, 'h000f, 0, 0}, '{OP_SHR, 'h8000, 'h000f, 0, 0},
        '{OP_SHR, 'hf000, 'h0004, 0, 0}, '{OP_SHR, 'h1234, 'h0010, 0, 0}, '{OP_SRA, 'h8000, 'h000f, 0, 0},
        '{OP_SRA, 'hf000, 'h0004, 0, 0},
        '{OP_SRA, 'h7000, 'h0004, 0, 0}, '{OP_MIN, 'h8000, 'h7fff, 0, 0}, '{OP_MAX, 'h8000, 'h7fff, 0, 0},
        '{OP_MIN, 'hffff, 'h0001, 0, 0}, '{OP_MAX, 'hffff, 'h0001, 0, 0}, '{OP_MOV, 'h5a5a, 'h1111, 0, 0},
        '{OP_MOV, 'h0000, 'h2222, 0, 0},
        '{OP_SEL, 'h1111, 'h2222, 0, 0}, '{OP_SEL, 'h1111, 'h2222, 0, 1}, '{OP_CEQ, 'h0005, 'h0005, 0, 0},
        '{OP_CEQ, 'h0005, 'h0006, 0, 0}, '{OP_CNE, 'h0005, 'h0006, 0, 0}, '{OP_CNE, 'h0007, 'h0007, 0, 0},
        '{OP_CLT, 'h8000, 'h0001, 0, 0},
        '{OP_CLT, 'h0001, 'h8000, 0, 0}, '{OP_CLE, 'h1234, 'h1234, 0, 0}, '{OP_CLE, 'h0002, 'hffff, 0, 0},
        '{OP_CLTU, 'h8000, 'h0001, 0, 0}, '{OP_CLTU, 'h0001, 'h8000, 0, 0}, '{OP_CLEU, 'hffff, 'hffff, 0, 0},
        '{OP_CLEU, 'hffff, 'h0000, 0, 0}};
      add_cases(list);

      // No-op, reserved codes, false predicates and predicated select
      list = '{
        '{OP_ADD, 'h4000, 'h4000, 0, 0}, '{OP_NOP, 'h0001, 'h0002, 0, 0}, '{OP_SUB, 'h0000, 'h8000, 0, 0},
        '{OP_ADD, 'h0100, 'h0001, 0, 1}, '{22, 'h0001, 'h0002, 0, 0}, '{31, 'h0003, 'h0004, 0, 0},
        '{OP_ADD, 'hffff, 'hffff, 0, 0},
        '{OP_SHL, 'hffff, 'h000f, 0, 0}, '{OP_SHR, 'hffff, 'h000f, 0, 0}, '{OP_SRA, 'h4000, 'h000e, 0, 0},
        '{OP_SRA, 'hbfff, 'h0001, 0, 0}, '{OP_SHL, 'h1234, 'h0004, 0, 0}, '{OP_SHR, 'h1234, 'h0004, 0, 0},
        '{OP_SRA, 'h8001, 'h0000, 0, 0},
        '{OP_MIN, 'h0005, 'h0005, 0, 0}, '{OP_MAX, 'h8000, 'h8001, 0, 0}, '{OP_MIN, 'h7ffe, 'h7fff, 0, 0},
        '{OP_CLT, 'hffff, 'h0000, 0, 0}, '{OP_CLE, 'h8000, 'h8000, 0, 0}, '{OP_CLTU, 'hffff, 'hfffe, 0, 0},
        '{OP_CLEU, 'h0000, 'h0000, 0, 0},
        '{OP_CEQ, 'h0001, 'h0001, 0, 0}, '{OP_ADD, 'h0100, 'h0001, PRED_ALU, 0}, '{OP_CEQ, 'h0001, 'h0002, 0, 0},
        '{OP_ADD, 'h0200, 'h0001, PRED_ALU, 0}, '{OP_ADD, 'h0300, 'h0001, PRED_ALU, 1},
        '{OP_SEL, 'h3333, 'h4444, PRED_ROUTE, 0}, '{OP_SEL, 'h0000, 'h4444, PRED_ROUTE, 0},
        '{OP_XOR, 'hffff, 'h0001, 0, 0}, '{25, 'h0001, 'h0001, 0, 0}, '{OP_AND, 'hffff, 'hffff, 0, 1},
        '{OP_OR, 'h8000, 'h0001, 0, 0}, '{30, 'h0002, 'h0002, 0, 0}, '{OP_MOV, 'h0009, 'h0000, 0, 1},
        '{OP_MOV, 'h0001, 'h0000, 0, 0},
        '{OP_ADD, 'h8000, 'h8000, 0, 0}, '{OP_SUB, 'h8000, 'h7fff, 0, 0}, '{OP_SUB, 'h7fff, 'h8000, 0, 0},
        '{OP_ADD, 'h7fff, 'h7fff, 0, 0}, '{OP_SUB, 'h0000, 'h7fff, 0, 0}, '{OP_ADD, 'hffff, 'h0001, 0, 0},
        '{OP_CNE, 'h8000, 'h0000, 0, 0}};
      add_cases(list);

      // Unsigned order against signed order, and borrows and carries across the adder groups
      add_case(OP_CLTU, 'h7fff, 'h8000);
      add_case(OP_CLTU, 'h8000, 'h7fff);
      add_case(OP_CLTU, 'h0000, 'hffff);
      add_case(OP_CLTU, 'hffff, 'h0000);
      add_case(OP_CLTU, 'h1234, 'hfedc);
      add_case(OP_CLTU, 'hfedc, 'h1234);
      add_case(OP_CLTU, 'h00ff, 'h0100);
      add_case(OP_CLTU, 'h0f00, 'h00ff);
      add_case(OP_CLEU, 'h7fff, 'h8000);
      add_case(OP_CLEU, 'h8000, 'h7fff);
      add_case(OP_CLEU, 'h0000, 'hffff);
      add_case(OP_CLEU, 'hfffe, 'h0001);
      add_case(OP_CLEU, 'h8000, 'h8000);
      add_case(OP_CLEU, 'h4000, 'hc000);
      add_case(OP_CLEU, 'h0fff, 'h1000);
      add_case(OP_CLEU, 'h1000, 'h0fff);
      add_case(OP_CLT, 'h7fff, 'h8000);
      add_case(OP_CLE, 'h8000, 'h7fff);
      add_case(OP_CLT, 'h1234, 'hfedc);
      add_case(OP_CLE, 'hfedc, 'h1234);
      add_case(OP_SUB, 'h1000, 'h0001);
      add_case(OP_SUB, 'h0100, 'h0001);
      add_case(OP_SUB, 'h0010, 'h0001);
      add_case(OP_SUB, 'h4000, 'h0001);
      add_case(OP_SUB, 'h0000, 'h0001);
      add_case(OP_SUB, 'h2000, 'h0fff);
      add_case(OP_SUB, 'h1234, 'h0235);
      add_case(OP_SUB, 'h0f00, 'h00f1);
      add_case(OP_SUB, 'h7000, 'h0fff);
      add_case(OP_SUB, 'hf000, 'h0001);
      add_case(OP_SUB, 'hff00, 'h00ff);
      add_case(OP_SUB, 'h00ff, 'h0100);
      add_case(OP_SUB, 'h5555, 'haaaa);
      add_case(OP_SUB, 'haaaa, 'h5555);
      add_case(OP_SUB, 'h3333, 'h1111);
      add_case(OP_SUB, 'h0800, 'h0801);
      add_case(OP_SUB, 'h0080, 'h0081);
      add_case(OP_SUB, 'h0008, 'h0009);
      add_case(OP_SUB, 'h6543, 'h789a);
      add_case(OP_SUB, 'h8001, 'h0002);
      add_case(OP_ADD, 'h0fff, 'h0001);
      add_case(OP_ADD, 'h00ff, 'h0001);
      add_case(OP_ADD, 'h3fff, 'h0001);
      add_case(OP_ADD, 'h1ff0, 'h0010);

      // Every bit of the immediate predicate of operands a and b and of the route register, seen through sel
      add_case(OP_MOV, 'h0080, 'h0000, 0, 0, 1'b1, 1'b1);
      add_case(OP_MOV, 'h0080, 'h0000, 0, 0, 1'b0, 1'b1);
      for (int i = 0; i < 16; i++) begin
        add_case(OP_SEL, 1 << ((i + 5) % 16), 1 << i, PRED_ROUTE, 1, 1'b0, 1'b1);
        add_case(OP_SEL, 1 << i, 1 << ((i + 5) % 16), PRED_ROUTE, 0, 1'b1, 1'b1);
      end
      add_case(OP_SEL, 'h4444, 'h0000, PRED_ROUTE, 1, 1'b0, 1'b1);
      add_case(OP_SEL, 'h0000, 'h4444, PRED_ROUTE, 0, 1'b1, 1'b1);

      // Predicate bit of min and max results, with zero and with bit 8 alone taken from either operand
      add_case(OP_MIN, 'h0005, 'h0000, 0, 0, 1'b0, 1'b1);
      add_case(OP_MAX, 'hfffb, 'h0000, 0, 0, 1'b1, 1'b1);
      add_case(OP_MIN, 'h0000, 'h0003, 0, 0, 1'b1, 1'b1);
      add_case(OP_MAX, 'h0000, 'hfffd, 0, 0, 1'b0, 1'b1);
      add_case(OP_MIN, 'h7000, 'h0100, 0, 0, 1'b0, 1'b1);
      add_case(OP_MAX, 'h8000, 'h0100, 0, 0, 1'b1, 1'b1);
      run_grid(1'b0, "ALU cases");

      // Multiplier rounding, saturation and predicates
      list = '{
        '{MUL_Q15, 'h8000, 'h8000, 0, 0}, '{MUL_Q15, 'h4000, 'h4000, 0, 0}, '{MUL_Q15, 'h0001, 'h4000, 0, 0},
        '{MUL_Q15, 'hffff, 'h4000, 0, 0}, '{MUL_Q15, 'hffff, 'h4001, 0, 0}, '{MUL_Q15, 'h7fff, 'h7fff, 0, 0},
        '{MUL_Q15, 'h8000, 'h7fff, 0, 0},
        '{MUL_Q15, 'h2000, 'h0003, 0, 0}, '{MUL_Q15, 'hc000, 'h4000, 0, 0}, '{MUL_Q15, 'h0000, 'h7fff, 0, 0},
        '{MUL_Q15, 'h1234, 'h7fff, 0, 0}, '{MUL_Q15, 'hffff, 'hffff, 0, 0}, '{MUL_Q15, 'h8000, 'h0001, 0, 0},
        '{MUL_Q15, 'h8000, 'hffff, 0, 0},
        '{MUL_INT, 'h1234, 'h5678, 0, 0}, '{MUL_INT, 'h8000, 'h8000, 0, 0}, '{MUL_INT, 'hffff, 'hffff, 0, 0},
        '{MUL_INT, 'h0100, 'h0100, 0, 0}, '{MUL_INT, 'h00ff, 'h0101, 0, 0}, '{MUL_INT, 'h7fff, 'h0002, 0, 0},
        '{MUL_INT, 'h0003, 'hfffd, 0, 0},
        '{MUL_Q15, 'h4000, 'h4000, 0, 0}, '{MUL_Q15, 'h2000, 'h2000, 0, 1}, '{MUL_INT, 'h0007, 'h0006, 0, 0},
        '{3, 'h0002, 'h0002, 0, 0}, '{MUL_NONE, 'h0003, 'h0003, 0, 0}, '{MUL_Q15, 'h4000, 'h2000, PRED_ROUTE, 0},
        '{MUL_Q15, 'h0000, 'h2000, PRED_ROUTE, 0},
        '{MUL_INT, 'h0003, 'h0003, 0, 0}, '{MUL_INT, 'h0004, 'h0004, 0, 0}, '{MUL_INT, 'h0005, 'h0005, 0, 0},
        '{MUL_INT, 'h0006, 'h0006, 0, 0}, '{MUL_INT, 'h0007, 'h0007, 0, 0}, '{MUL_INT, 'h0008, 'h0008, 0, 0},
        '{MUL_INT, 'h0009, 'h0009, 0, 0},
        '{MUL_Q15, 'h5a5a, 'h1234, 0, 0}, '{MUL_Q15, 'ha5a5, 'h7fff, 0, 0}, '{MUL_Q15, 'h7fff, 'h8000, 0, 0},
        '{MUL_Q15, 'h0001, 'h0001, 0, 0}, '{MUL_Q15, 'h4000, 'h0001, 0, 0}, '{MUL_Q15, 'h3fff, 'h0001, 0, 0},
        '{MUL_Q15, 'hc000, 'h0001, 0, 0}};
      grid_list.delete();
      add_cases(list);
      add_case(MUL_Q15, 'h8000, 'h8000, 0, 0, 1'b1);
      add_case(MUL_Q15, 'h8000, 'h8000, PRED_ROUTE, 0, 1'b0, 1'b1);
      add_case(MUL_INT, 'h8000, 'h8000, 0, 0, 1'b1);
      add_case(MUL_Q15, 'h8001, 'h8000);
      add_case(MUL_Q15, 'h7fff, 'h8001, 0, 0, 1'b1);
      add_case(MUL_INT, 'hff00, 'h0101, 0, 0, 1'b1);
      run_grid(1'b1, "multiplier cases");

      // Each row multiplies in every cycle
      for (int row = 0; row < 2; row++) begin
        grid_slot(slot);
        grid_run(multiply_stream_kernel(row, grid_region, slot), $sformatf("multiply in every cycle in row %0d", row));
      end

      // Operand sources and links, read by each row, with the identifiers and then with their complements
      for (int flip = 0; flip < 2; flip++)
        for (int reader = 1; reader >= 0; reader--) begin
          grid_slot(slot);
          grid_run(source_kernel(reader, grid_region, slot, 1'(flip)),
                   $sformatf("operand sources of row %0d, complement %0d", reader, flip));
        end

      // Every store data source, then every link of both rows carrying each register and zero
      for (int flip = 0; flip < 2; flip++) begin
        grid_slot(slot);
        grid_run(store_source_kernel(grid_region, slot, 1'(flip)), $sformatf("store sources, complement %0d", flip));
      end
      for (int flip = 0; flip < 2; flip++)
        for (int select = OUT_ALU; select <= OUT_ZERO; select++) begin
          grid_slot(slot);
          grid_run(link_kernel(select, grid_region, slot, 1'(flip)),
                   $sformatf("links carrying select code %0d, complement %0d", select, flip));
        end
      grid_flush();
      status_request("after the ALU kernels");
    endtask

    // Run pred

    // Route identifiers, zero in every third PE so that link predicates take both values. Each PE captures a second
    // identifier at entry 7, zero in another third of the PEs, so that every route predicate changes in some PEs.
    function int predicate_identifier(int n, int phase = 0);
      if (phase == 0) return (n % 3 == 0) ? 0 : identifier(n);
      return (n % 3 == 1) ? 0 : (identifier(n) ^ 'h0808);
    endfunction

    function int marker(int e, int c);
      return ((e + c) % 4 == 0) ? 0 : 'h0a00 + 16 * c + e;
    endfunction

    // Kind 0 checks the ALU predicate, kind 1 the multiply predicate and kind 2 the store predicate. The worker row
    // runs the sixteen predicate sources from list entry shift on, and row 0 stores each result.
    function kernel predicate_kernel(int kind, int worker_row, int shift, int region, int slot);
      kernel k;
      int sources [16][2];
      sources = '{'{0, 0}, '{0, 1}, '{1, 0}, '{1, 1}, '{2, 0}, '{2, 1}, '{3, 0}, '{3, 1}, '{4, 0}, '{4, 1}, '{5, 0},
                  '{5, 1}, '{6, 0}, '{6, 1}, '{7, 0}, '{7, 1}};
      k = fresh_kernel(16, (kind == 1) ? 18 : ((kind == 2) ? 16 : 17));
      for (int n = 0; n < 12; n++)
        for (int e = 0; e < 16; e++) begin
          k.entry[n][e] = idle_entry();
          if (e == 0) k.entry[n][e] = capture_entry(predicate_identifier(n, 0));
          if (e == 7) k.entry[n][e] = capture_entry(predicate_identifier(n, 1));
          k.entry[n][e] = linked(k.entry[n][e], OUT_ROUTE);
        end
      for (int c = 0; c < 6; c++) begin
        int worker;
        int keeper;
        worker = pe((kind == 2) ? 0 : worker_row, c);
        keeper = pe(0, c);
        for (int e = 0; e < 16; e++) begin
          int index;
          index = (e + shift) % 16;
          k.entry[worker][e].alu_op = 5'(OP_ADD);
          k.entry[worker][e].alu_a = 4'(SRC_IMM);
          k.entry[worker][e].alu_b = 4'(SRC_ZERO);
          if (e != 0 && e != 7) k.entry[worker][e].imm = 16'(marker(e, c));
          case (kind)
            0: begin
              k.entry[worker][e].alu_psrc = 3'(sources[index][0]);
              k.entry[worker][e].alu_pneg = 1'(sources[index][1]);
              if (worker_row == 1) k.entry[worker][e].out_v = 2'(OUT_ALU);
              k.entry[keeper][e] = stored(k.entry[keeper][e], (worker_row == 1) ? SRC_V : SRC_ALU);
            end
            1: begin
              k.entry[worker][e].mul_op = 2'(MUL_INT);
              k.entry[worker][e].mul_a = 4'(SRC_IMM);
              k.entry[worker][e].mul_b = 4'(SRC_IMM);
              k.entry[worker][e].mul_psrc = 3'(sources[index][0]);
              k.entry[worker][e].mul_pneg = 1'(sources[index][1]);
              if (worker_row == 1) k.entry[worker][e].out_v = 2'(OUT_MUL);
              k.entry[keeper][e] = stored(k.entry[keeper][e], (worker_row == 1) ? SRC_V : SRC_MUL);
            end
            default:
              k.entry[keeper][e] = stored(k.entry[keeper][e], SRC_IMM, sources[index][0], 1'(sources[index][1]));
          endcase
        end
        k.set_store_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 1, 17));
      end
      return k;
    endfunction

    // If-converted absolute difference, predicate copy by mov and register file writes gated by the ALU predicate
    function kernel branch_kernel(int worker_row, int region, int slot);
      kernel k;
      int a_values [6];
      int b_values [6];
      a_values = '{5, 9, 7, 'h8000, 'hfffd, 100};
      b_values = '{9, 5, 7, 'h7fff, 2, 'hff9c};
      k = fresh_kernel(16, 17);
      for (int n = 0; n < 12; n++)
        for (int e = 0; e < 16; e++) begin
          k.entry[n][e] = (e == 0) ? capture_entry(predicate_identifier(n)) : idle_entry();
          k.entry[n][e] = linked(k.entry[n][e], OUT_ROUTE);
        end
      for (int c = 0; c < 6; c++) begin
        int w;
        int v;
        w = pe(worker_row, c);
        v = (c + 2 * worker_row) % 6;
        k.entry[w][0] = capture_entry(a_values[v]);
        k.entry[w][1] = alu_entry(OP_SUB, SRC_ROUTE, SRC_IMM, b_values[v]);
        k.entry[w][2] = alu_entry(OP_SUB, SRC_IMM, SRC_ROUTE, b_values[v]);
        k.entry[w][2].rf_we = 1'b1;
        k.entry[w][2].rf_idx = 2'd0;
        k.entry[w][2].rf_src = 2'(RF_FROM_ALU);
        k.entry[w][3] = alu_entry(OP_CLT, SRC_ROUTE, SRC_IMM, b_values[v]);
        k.entry[w][3].rf_we = 1'b1;
        k.entry[w][3].rf_idx = 2'd1;
        k.entry[w][3].rf_src = 2'(RF_FROM_ALU);
        k.entry[w][4] = alu_entry(OP_SEL, SRC_RF0 + 1, SRC_RF0, 0, PRED_ALU);
        k.entry[w][5] = alu_entry(OP_SEL, SRC_RF0 + 1, SRC_RF0, 0, PRED_ONE, 1'b1);
        k.entry[w][6] = alu_entry(OP_MOV, SRC_V, SRC_ZERO);
        k.entry[w][7] = alu_entry(OP_MOV, SRC_IMM, SRC_ZERO, 'h0bad);
        k.entry[w][8] = alu_entry(OP_ADD, SRC_IMM, SRC_ZERO, 'h0777, PRED_ONE, 1'b1);
        k.entry[w][8].rf_we = 1'b1;
        k.entry[w][8].rf_idx = 2'd2;
        k.entry[w][8].rf_src = 2'(RF_FROM_ALU);
        k.entry[w][8].rf_pred = 1'b1;
        k.entry[w][9] = alu_entry(OP_ADD, SRC_IMM, SRC_ZERO, 'h0888, PRED_ONE, 1'b1);
        k.entry[w][9].rf_we = 1'b1;
        k.entry[w][9].rf_idx = 2'd3;
        k.entry[w][9].rf_src = 2'(RF_FROM_ALU);
        k.entry[w][10] = alu_entry(OP_ADD, SRC_RF0 + 2, SRC_ZERO);
        k.entry[w][11] = alu_entry(OP_ADD, SRC_RF0 + 3, SRC_ZERO);
        k.entry[w][12] = alu_entry(OP_ADD, SRC_ZERO, SRC_ZERO);
        k.entry[w][12].rf_we = 1'b1;
        k.entry[w][12].rf_idx = 2'd0;
        k.entry[w][12].rf_src = 2'(RF_FROM_ROUTE);
        k.entry[w][12].rf_pred = 1'b1;
        k.entry[w][13] = alu_entry(OP_ADD, SRC_RF0, SRC_ZERO);
        k.entry[w][14] = alu_entry(OP_SEL, SRC_IMM, SRC_RF0 + 1, 'h0111, PRED_V);
        for (int e = 0; e < 16; e++) begin
          k.entry[w][e] = linked(k.entry[w][e], OUT_ROUTE);
          if (worker_row == 1) k.entry[w][e].out_v = 2'(OUT_ALU);
        end

        // Row 0 stores the worker's ALU register, at entry 7 under its predicate
        for (int e = 0; e < 16; e++)
          if (worker_row == 1)
            k.entry[pe(0, c)][e] = stored(k.entry[pe(0, c)][e], SRC_V, (e == 7) ? PRED_V : PRED_ONE);
          else
            k.entry[pe(0, c)][e] = stored(k.entry[pe(0, c)][e], SRC_ALU, (e == 7) ? PRED_ALU : PRED_ONE);
        k.set_store_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 1, 16));
      end
      return k;
    endfunction

    // Operands without a predicate bit of their own, picked by sel. Each case is {operand, source, word}, with
    // operand 0 for b and 1 for a. Row 0 loads its words from a table that the feeder writes beforehand.
    localparam int PICK_TABLE = 1480;
    int pick_upper [42][3];
    int pick_lower [10][3];

    function void make_picks();
      for (int b = 0; b <= 16; b++)
        for (int side = 0; side < 2; side++) begin
          pick_upper[2 * b + side][0] = side;
          pick_upper[2 * b + side][1] = SRC_LOAD;
          pick_upper[2 * b + side][2] = (b < 16) ? (1 << b) : 0;
        end
      for (int side = 0; side < 2; side++) begin
        pick_upper[34 + side] = '{side, SRC_IMM, 0};
        pick_upper[36 + side] = '{side, SRC_IMM, 'h0100};
        pick_upper[38 + side] = '{side, SRC_ZERO, 0};
        pick_upper[40 + side] = '{side, SRC_KEEP, 0};
        pick_lower[side] = '{side, SRC_IMM, 0};
        pick_lower[2 + side] = '{side, SRC_IMM, 'h0100};
        pick_lower[4 + side] = '{side, SRC_LOAD, 0};
        pick_lower[6 + side] = '{side, SRC_ZERO, 0};
        pick_lower[8 + side] = '{side, SRC_KEEP, 0};
      end
    endfunction

    function int upper_pick(int c, int index);
      return (index + 5 * c) % 42;
    endfunction

    // Write the table: tile c loads the low half of word PICK_TABLE + 8 s + c for its case at position s
    task fill_pick_table();
      logic [31:0] data [$];
      for (int s = 0; s < 42; s++)
        for (int c = 0; c < 8; c++) begin
          logic [15:0] low;
          low = 16'h3c3c;
          if (c < 6 && pick_upper[upper_pick(c, s)][1] == SRC_LOAD) low = 16'(pick_upper[upper_pick(c, s)][2]);
          data.push_back({~low, low});
        end
      feed_in(make_pattern(PICK_TABLE, 1, data.size() - 1), data);
    endtask

    // The other operand has the opposite predicate bit, so that sel picking the wrong one shows
    function entry_t pick_entry(int pick [3]);
      int other;
      int word;
      other = (pick[2] != 0) ? SRC_ZERO : SRC_ROUTE;
      word = (pick[1] == SRC_IMM) ? pick[2] : 'h2c2c;
      if (pick[0] == 1) return alu_entry(OP_SEL, pick[1], other, word, PRED_ONE, 1'b0);
      return alu_entry(OP_SEL, other, pick[1], word, PRED_ONE, 1'b1);
    endfunction

    function string describe_pick(int pick [3]);
      string source;
      case (pick[1])
        SRC_IMM: source = "immediate";
        SRC_LOAD: source = "load data";
        SRC_ZERO: source = "source 0";
        default: source = "source 15";
      endcase
      return $sformatf("sel picks %s %04h as operand %s", source, pick[2], (pick[0] == 1) ? "a" : "b");
    endfunction

    // Row 0 loads in cycles 0 to 6, picks at 5 to 11 and stores under the ALU predicate. Row 1 picks at 12 to 14
    // and row 0 stores its result under the V predicate, so a false predicate bit leaves the filled word in place.
    function kernel pick_kernel(int round, int region, int slot);
      kernel k;
      k = fresh_kernel(16, 16);
      for (int n = 0; n < 12; n++)
        k.entry[n][0] = capture_entry(identifier(n));
      for (int c = 0; c < 6; c++) begin
        int upper;
        int lower;
        upper = pe(0, c);
        lower = pe(1, c);
        for (int j = 0; j < 7; j++) begin
          int pick [3];
          pick = pick_upper[upper_pick(c, 7 * round + j)];
          k.entry[upper][j + 5] = pick_entry(pick);
          k.note[c][j + 6] = $sformatf("PE (0,%0d) %s", c, describe_pick(pick));
        end
        for (int j = 0; j < 3; j++) begin
          int pick [3];
          pick = pick_lower[(3 * round + j + c) % 10];
          k.entry[lower][j + 12] = pick_entry(pick);
          k.note[c][j + 13] = $sformatf("PE (1,%0d) %s", c, describe_pick(pick));
        end
        for (int e = 0; e < 7; e++)
          k.entry[upper][e].ld_en = 1'b1;
        for (int e = 13; e <= 15; e++)
          k.entry[lower][e].out_v = 2'(OUT_ALU);
        for (int e = 6; e <= 12; e++)
          k.entry[upper][e] = stored(k.entry[upper][e], SRC_ALU, PRED_ALU);
        for (int e = 13; e <= 15; e++)
          k.entry[upper][e] = stored(k.entry[upper][e], SRC_V, PRED_V);
        k.set_load_pattern(c, make_pattern(2 * (PICK_TABLE + 56 * round + c), 16, 6));
        k.set_store_pattern(c, make_pattern(stripe_base(region, c, 10 * slot), 1, 15));
      end
      return k;
    endfunction

    task run_pred();
      string names [3];
      int slot;
      names = '{"ALU", "multiply", "store"};
      make_picks();
      fill_pick_table();
      grid_open(512, 10);
      for (int kind = 0; kind < 3; kind++)
        for (int worker_row = 1; worker_row >= ((kind == 2) ? 1 : 0); worker_row--)
          for (int shift = 0; shift < 16; shift += 9) begin
            grid_slot(slot);
            grid_run(predicate_kernel(kind, worker_row, shift, grid_region, slot),
                     $sformatf("%s predicate sources in row %0d from list entry %0d", names[kind],
                               (kind == 2) ? 0 : worker_row, shift));
          end
      for (int worker_row = 1; worker_row >= 0; worker_row--) begin
        grid_slot(slot);
        grid_run(branch_kernel(worker_row, grid_region, slot),
                 $sformatf("select, move and gated register writes in row %0d", worker_row));
      end
      for (int round = 0; round < 6; round++) begin
        grid_slot(slot);
        grid_run(pick_kernel(round, grid_region, slot), $sformatf("sel on immediates and load data, round %0d", round));
      end
      grid_flush();
      status_request("after the predicate kernels");
    endtask

    // Run loops

    // Three-level store pattern of 40 halfwords that keeps the bank offset of its base
    function pattern_t nested_store(int base);
      return make_pattern(base, 1, 3, 13, 4, -59, 1);
    endfunction

    // Loop-nest operation of one PE in every cycle, stored by row 0 in every cycle. The six settings move by three
    // tiles between the rows, and the leap of setting 5 runs in every other cycle because its partner toggles.
    function kernel every_cycle_loops(int region, int worker_row);
      kernel k;
      k = fresh_kernel(1, 40);
      for (int c = 0; c < 6; c++) begin
        int worker;
        int partner;
        worker = pe(worker_row, c);
        partner = pe(1 - worker_row, c);
        case ((c + 3 * (1 - worker_row)) % 6)
          0: begin
            k.entry[worker][0] = alu_entry(OP_ITER, SRC_IMM, SRC_ALU, 3);
            k.set_loop(worker, 5, 3, 14);
          end
          1: begin
            k.entry[worker][0] = alu_entry(OP_RACC, SRC_IMM, SRC_ALU, 7);
            k.set_loop(worker, 100, 4, 0);
          end
          2: begin
            k.entry[worker][0] = alu_entry(OP_LEAP, SRC_IMM, SRC_ALU, 2);
            k.set_loop(worker, 50, 5, 0);
          end
          3: begin
            k.entry[worker][0] = alu_entry(OP_ITER, SRC_IMM, SRC_ALU, 'hf000);
            k.set_loop(worker, 'h7ff0, 2, 'h8000);
          end
          4: begin
            k.entry[worker][0] = alu_entry(OP_RACC, SRC_IMM, SRC_ALU, 'h3000);
            k.set_loop(worker, 0, 0, 0);
          end
          default: begin
            k.entry[worker][0] = alu_entry(OP_LEAP, SRC_IMM, SRC_ALU, 1, PRED_V);
            k.set_loop(worker, 'hfff0, 3, 0);
            k.entry[partner][0] = alu_entry(OP_XOR, SRC_ALU, SRC_IMM, 1);
          end
        endcase
        k.entry[pe(1, c)][0].out_v = 2'(OUT_ALU);
        k.entry[pe(0, c)][0].out_v = 2'(OUT_ALU);
        k.entry[pe(0, c)][0] = stored(k.entry[pe(0, c)][0], (worker_row == 1) ? SRC_V : SRC_ALU);
        k.set_store_pattern(c, nested_store(1024 + 96 * c + 2 * c + 2 * region));
      end
      return k;
    endfunction

    // Both PEs of every tile run a loop-nest operation at entry 0 of II 2, and row 0 stores both results. The
    // operation moves through iter, racc and leap with the variant, so that every PE runs each of them, and the
    // parameters put wraps, saturation, a rho of 0 and a predicated leap in different PEs. The omegas of tile 1 keep
    // bit 8 clear.
    function kernel pair_loops(int variant, int region, int slot);
      kernel k;
      k = fresh_kernel(2, 33);
      for (int c = 0; c < 6; c++) begin
        bit gated;
        gated = ((c + 1 + variant) % 3 == 2) && ((c + variant) % 2 == 0);
        for (int r = 0; r < 2; r++) begin
          int n;
          int op;
          int corner;
          int step;
          int alpha;
          int rho;
          int omega;
          n = pe(r, c);
          op = OP_ITER + (c + r + variant) % 3;
          corner = (n + variant) % 6;
          omega = 0;
          case (op)
            OP_ITER: begin
              step = 2 + (n + variant) % 5;
              alpha = ((variant >= 3 && c != 1) ? 'h0130 : 'h0010) + 4 * n;
              rho = 1 + (n + variant) % 3;
              omega = alpha + step * (2 + n % 2);
              if (corner == 5) begin
                step = 7;
                alpha = 'h7ff0;
                omega = 'h8000;
                rho = 2;
              end else if (corner == 2) begin
                step = 'hfff8;
                alpha = 'h8010;
                omega = 'h0123;
                rho = 1;
              end
            end
            OP_RACC: begin
              step = 7 * (n + 1) + variant;
              alpha = 100 * (c + 1) - 30 * r;
              rho = 2 + (n + variant) % 4;
              if (gated) begin
                step = 3 + c;
                alpha = -2 * step;
                rho = 4;
              end else if (corner == 1) begin
                step = 1000;
                alpha = 'hfff9;
                rho = 5;
              end else if (corner == 3) begin
                step = 'h3000;
                alpha = 0;
                rho = 0;
              end else if (corner == 4) begin
                step = 5;
                alpha = 'h7ff0;
                rho = 3;
              end
            end
            default: begin
              step = 1 + n % 4;
              alpha = 50 + 3 * n;
              rho = 2 + (n + variant) % 4;
              if (corner == 0) begin
                step = 1;
                alpha = 'hfff0;
                rho = 3;
              end else if (corner == 3) begin
                rho = 0;
              end else if (corner == 5) begin
                step = 'h0100;
                alpha = 'h7f00;
                rho = 2;
              end
            end
          endcase
          k.entry[n][0] = alu_entry(op, SRC_IMM, SRC_ALU, step, (r == 1 && gated) ? PRED_V : PRED_ONE);
          k.set_loop(n, alpha, rho, omega);
        end
        k.entry[pe(0, c)][0] = stored(k.entry[pe(0, c)][0], SRC_V);
        k.entry[pe(0, c)][1] = stored(k.entry[pe(0, c)][1], SRC_ALU);
        k.set_store_pattern(c, nested_store(stripe_base(region, c, 40 * slot)));
      end
      return k;
    endfunction

    // Every PE runs one loop-nest operation per iteration at II 16 for a run length that is not a multiple of 16.
    // Row 0 stores its partner's result, its own and a load along a three-level pattern in its own bank.
    function kernel iteration_loops(int region, int source);
      kernel k;
      int setting [12][5];
      k = fresh_kernel(16, 16 * 12 + 7);

      // Operation, step, alpha, rho and omega of PE n
      setting = '{
        '{OP_ITER, 1, 10, 4, 12}, '{OP_ITER, 1, 0, 1, 3},
        '{OP_ITER, 3, 'h0100, 2, 'h0109}, '{OP_RACC, 1000, 'hfff9, 5, 0},
        '{OP_RACC, 'h0123, 'h0010, 3, 0}, '{OP_LEAP, 4, 100, 3, 0},
        '{OP_LEAP, 7, 'hff00, 4, 0}, '{OP_ITER, 5, 'h0020, 3, 'h0034},
        '{OP_ITER, 'hfffe, 'h0008, 2, 'h0000}, '{OP_RACC, 'h2000, 'h1000, 0, 0},
        '{OP_ITER, 1, 'h0101, 1, 'h0103}, '{OP_LEAP, 1, 'h7ff0, 2, 0}};
      for (int n = 0; n < 12; n++) begin
        k.entry[n][(n % 2 == 1) ? 3 : 5] = alu_entry(setting[n][0], SRC_IMM, SRC_ALU, setting[n][1]);
        k.set_loop(n, setting[n][2], setting[n][3], setting[n][4]);
      end
      for (int c = 0; c < 6; c++) begin
        int n;
        n = pe(0, c);
        for (int e = 0; e < 16; e++)
          k.entry[pe(1, c)][e].out_v = 2'(OUT_ALU);
        k.entry[n][0].ld_en = 1'b1;
        k.entry[n][6] = stored(k.entry[n][6], SRC_V);
        k.entry[n][8] = stored(k.entry[n][8], SRC_ALU);
        k.entry[n][10] = stored(k.entry[n][10], SRC_LOAD);
        k.set_load_pattern(c, make_pattern(2 * source + 18 * c, 1, 1, 31, 3, -81, 2));
        k.set_store_pattern(c, make_pattern(tile_base(region, c), 1, 2, 14, 3, -47, 3));
      end
      return k;
    endfunction

    task run_loops();
      int source;
      int slot;
      fill(512, 288, 1);
      slot_kernel[0] = every_cycle_loops(0, 1);
      run_kernel(0, "loop-nest operations at II 1 in row 1");
      read_back(512, 288, "loop-nest operations at II 1 in row 1");

      // Move the stores by parameters alone, so D and F must start afresh with the same context
      fill(512, 288, 2);
      slot_kernel[0] = every_cycle_loops(4, 1);
      run_kernel(0, "loop-nest operations at II 1 in row 1, second start");
      read_back(512, 288, "loop-nest operations at II 1 in row 1, second start");
      fill(512, 288, 3);
      slot_kernel[1] = every_cycle_loops(0, 0);
      run_kernel(1, "loop-nest operations at II 1 in row 0");
      read_back(512, 288, "loop-nest operations at II 1 in row 0");

      // Both rows at II 2, each operation in each PE and from both slots
      grid_open(64, 40);
      for (int variant = 0; variant < 6; variant++) begin
        grid_slot(slot);
        grid_run(pair_loops(variant, grid_region, slot),
                 $sformatf("loop-nest operations at II 2, variant %0d", variant));
      end
      grid_flush();

      source = 1024;
      fill(source, 128, 3);
      fill(256, 208, 0);
      slot_kernel[1] = iteration_loops(256, source);
      run_kernel(1, "loop-nest operations at II 16");
      read_back(256, 208, "loop-nest operations at II 16");
      status_request("after the loop kernels");
    endtask

    // Run lsu

    function kernel load_use_kernel(int region, int source);
      kernel k;
      k = fresh_kernel(16, 16);
      for (int c = 0; c < 6; c++) begin
        int n;
        n = pe(0, c);
        k.entry[n][0].ld_en = 1'b1;
        k.entry[n][1].ld_en = 1'b1;
        k.entry[n][4] = stored(k.entry[n][4], SRC_LOAD);
        k.entry[n][5] = stored(k.entry[n][5], SRC_LOAD);
        k.entry[n][6] = stored(k.entry[n][6], SRC_LOAD);
        k.entry[n][8].imm = 16'h5100 + 16'(c);
        k.entry[n][8] = stored(k.entry[n][8], SRC_IMM);
        k.entry[n][9].ld_en = 1'b1;
        k.entry[n][13] = stored(k.entry[n][13], SRC_LOAD);
        k.entry[n][14] = stored(k.entry[n][14], SRC_LOAD);
        k.set_load_pattern(c, make_pattern(tile_base(source, c) + 1, 1, 15));
        k.set_store_pattern(c, make_pattern(tile_base(region, c), 1, 15));
      end
      return k;
    endfunction

    function kernel store_load_kernel(int region);
      kernel k;
      int bases [6];
      k = fresh_kernel(16, 16);
      for (int c = 0; c < 6; c++)
        bases[c] = tile_base(region, c);
      for (int c = 0; c < 6; c++) begin
        int n;
        int previous;
        n = pe(0, c);
        previous = bases[(c + 5) % 6];
        k.entry[n][0].imm = 16'h7100 + 16'(c);
        k.entry[n][0] = stored(k.entry[n][0], SRC_IMM);
        k.entry[n][2].ld_en = 1'b1;
        k.entry[n][4].imm = 16'h7200 + 16'(c);
        k.entry[n][4] = stored(k.entry[n][4], SRC_IMM);
        k.entry[n][6].ld_en = 1'b1;
        k.entry[n][7] = stored(k.entry[n][7], SRC_LOAD);
        k.entry[n][11] = stored(k.entry[n][11], SRC_LOAD);
        k.entry[n][12] = alu_entry(OP_ADD, SRC_LOAD, SRC_IMM, 1);
        k.entry[n][13] = stored(k.entry[n][13], SRC_ALU);
        k.entry[n][14] = stored(k.entry[n][14], SRC_V);
        k.entry[pe(1, c)][12] = alu_entry(OP_ADD, SRC_LOAD, SRC_IMM, 5);
        for (int e = 0; e < 16; e++)
          k.entry[pe(1, c)][e].out_v = 2'(OUT_ALU);
        k.set_load_pattern(c, make_pattern(previous, bases[c] + 1 - previous, 15));
        k.set_store_pattern(c, make_pattern(bases[c], 1, 15));
      end
      return k;
    endfunction

    task run_lsu();
      fill(256, 176, 1);
      fill(768, 176, 2);
      slot_kernel[0] = load_use_kernel(256, 768);
      run_kernel(0, "load-to-use and load after store");
      read_back(256, 176, "load-to-use and load after store");
      fill(256, 176, 3);
      slot_kernel[1] = store_load_kernel(256);
      run_kernel(1, "store then load");
      read_back(256, 176, "store then load");
      status_request("after the load-store kernels");
    endtask

    // Run conflict

    function kernel collision_kernel();
      kernel k;
      k = fresh_kernel(16, 16);

      // Tiles 1 and 3 load bank 5 in one crossbar cycle
      k.entry[pe(0, 3)][0].ld_en = 1'b1;
      k.entry[pe(0, 3)][1].ld_en = 1'b1;
      k.set_load_pattern(3, make_pattern(half_address(0, 40, 0), half_address(5, 41, 0) - half_address(0, 40, 0), 1));
      k.entry[pe(0, 3)][5] = stored(k.entry[pe(0, 3)][5], SRC_LOAD);
      k.entry[pe(0, 3)][6] = stored(k.entry[pe(0, 3)][6], SRC_LOAD);
      k.set_store_pattern(3, make_pattern(half_address(3, 50, 0), 2, 1));
      k.entry[pe(0, 1)][1].ld_en = 1'b1;
      k.set_load_pattern(1, make_pattern(half_address(5, 42, 1), 0, 0));
      k.entry[pe(0, 1)][6] = stored(k.entry[pe(0, 1)][6], SRC_LOAD);
      k.set_store_pattern(1, make_pattern(half_address(7, 50, 0), 0, 0));

      // Tiles 2 and 4 store to bank 2 in one cycle
      k.entry[pe(0, 2)][8].imm = 16'h2222;
      k.entry[pe(0, 2)][8] = stored(k.entry[pe(0, 2)][8], SRC_IMM);
      k.set_store_pattern(2, make_pattern(half_address(2, 51, 0), 0, 0));
      k.entry[pe(0, 4)][8].imm = 16'h4444;
      k.entry[pe(0, 4)][8] = stored(k.entry[pe(0, 4)][8], SRC_IMM);
      k.set_store_pattern(4, make_pattern(half_address(2, 52, 1), 0, 0));

      // Tile 0 stores and tile 5 loads bank 6 in one crossbar cycle
      k.entry[pe(0, 0)][8].imm = 16'h0a0a;
      k.entry[pe(0, 0)][8] = stored(k.entry[pe(0, 0)][8], SRC_IMM);
      k.set_store_pattern(0, make_pattern(half_address(6, 53, 0), 0, 0));
      k.entry[pe(0, 5)][3].ld_en = 1'b1;
      k.entry[pe(0, 5)][9].ld_en = 1'b1;
      k.set_load_pattern(5, make_pattern(half_address(1, 43, 0), half_address(6, 44, 0) - half_address(1, 43, 0), 1));
      k.entry[pe(0, 5)][13] = stored(k.entry[pe(0, 5)][13], SRC_LOAD);
      k.entry[pe(0, 5)][14] = stored(k.entry[pe(0, 5)][14], SRC_LOAD);
      k.set_store_pattern(5, make_pattern(half_address(0, 54, 0), 2, 1));
      return k;
    endfunction

    function kernel second_collision_kernel();
      kernel k;
      k = fresh_kernel(16, 16);
      k.entry[pe(0, 0)][0].ld_en = 1'b1;
      k.set_load_pattern(0, make_pattern(half_address(7, 45, 0), 0, 0));
      k.entry[pe(0, 0)][6] = stored(k.entry[pe(0, 0)][6], SRC_LOAD);
      k.set_store_pattern(0, make_pattern(half_address(0, 55, 0), 0, 0));
      k.entry[pe(0, 4)][0].ld_en = 1'b1;
      k.set_load_pattern(4, make_pattern(half_address(7, 46, 1), 0, 0));
      k.entry[pe(0, 4)][6] = stored(k.entry[pe(0, 4)][6], SRC_LOAD);
      k.set_store_pattern(4, make_pattern(half_address(4, 55, 0), 0, 0));
      return k;
    endfunction

    // Tile 0 loads bank 0 in every cycle and tile 1 stores what it loaded into bank 1
    function kernel busy_bank_kernel(int run_length);
      kernel k;
      k = fresh_kernel(1, run_length);
      k.entry[pe(0, 0)][0].ld_en = 1'b1;
      k.entry[pe(0, 0)][0].route_src = 4'(SRC_LOAD);
      k.entry[pe(0, 0)][0].out_e = 2'(OUT_ROUTE);
      k.set_load_pattern(0, make_pattern(half_address(0, 0, 0), 1, 1, 15, 7));
      k.entry[pe(0, 1)][0] = stored(k.entry[pe(0, 1)][0], SRC_W);
      k.set_store_pattern(1, make_pattern(half_address(1, 60, 0), 1, 1, 15, 31));
      return k;
    endfunction

    task run_conflict();
      logic [31:0] data [$];
      int run_length;
      fill(320, 128, 1);
      slot_kernel[0] = collision_kernel();
      run_kernel(0, "tile-tile conflicts", 3);
      read_back(320, 128, "tile-tile conflicts");
      status_request("after the conflicts");
      clear_errors();
      status_request("after CLEAR");
      slot_kernel[1] = second_collision_kernel();
      run_kernel(1, "second conflict after CLEAR", 1);
      read_back(320, 128, "second conflict after CLEAR");
      clear_errors();
      status_request("after the second CLEAR");

      // Feeder writes to bank 0 wait while tile 0 loads it in every cycle
      run_length = 6000;
      fill(0, 64, 2);
      fill(480, 256, 3);
      slot_kernel[0] = busy_bank_kernel(run_length);
      upload(0);
      start_kernel(0);
      #15us;
      progress("ingress feeder writes bank 0 while the kernel loads it");
      for (int i = 0; i < 16; i++)
        data.push_back(32'hfeed0000 + 32'(i));
      feed_in(make_pattern(800, 8, 15), data);
      wait_rule = WAIT_SOME;
      wait_limit = run_length + 16;
      finish_kernel("feeder collision");
      feed_out(make_pattern(800, 8, 15), "feeder words after the collision");
      read_back(480, 256, "tile 1 copy of the loads");
      status_request("after the feeder collision");
      clear_errors();
      status_request("after CLEAR of the wait counter");
    endtask

    // Kernels shared by several runs

    // Loop operations with parameter-dependent results and a wrapping store pattern
    function kernel loop_kernel(int set, int region, int run_length);
      kernel k;
      k = fresh_kernel(16, run_length);
      for (int c = 0; c < 6; c++) begin
        int op;
        op = OP_ITER + (c % 3);
        k.entry[pe(1, c)][2] = alu_entry(op, SRC_IMM, SRC_ALU, 3 + c + set);
        k.set_loop(pe(1, c), 'h0010 * (set + 1) + c, 2 + ((c + set) % 4), 'h0010 * (set + 1) + c + 3 * (3 + c + set));
        k.entry[pe(0, c)][0] = alu_entry(OP_RACC, SRC_IMM, SRC_ALU, 'h0100 + set);
        k.set_loop(pe(0, c), 'h0200 * (set + 1), 3 + c, 0);
        for (int e = 0; e < 16; e++)
          k.entry[pe(1, c)][e].out_v = 2'(OUT_ALU);
        k.entry[pe(0, c)][5] = stored(k.entry[pe(0, c)][5], SRC_V);
        k.entry[pe(0, c)][9] = stored(k.entry[pe(0, c)][9], SRC_ALU);
        k.set_store_pattern(c, make_pattern(tile_base(region, c), 1, 31));
      end
      return k;
    endfunction

    // Run kernels

    task run_kernels();
      logic [31:0] packet [$];
      rx_packet p;
      ready_percent = 60;
      gap_percent = 30;

      // START of a slot that was never loaded
      send_command(start_header(1));
      expected_not_loaded = 1'b1;
      status_request("START of an empty slot");
      check(irq_done === 1'b0, "irq_done is high without a completion");

      fill(256, 176, 1);
      fill(768, 176, 2);
      slot_kernel[0] = loop_kernel(0, 256, 3000);
      upload(0);
      start_kernel(0);

      // Writes to the running slot are refused
      packet = {param_write_header(0, 0, 3, 0), 32'h0000_0111, 32'h0000_0002, 32'h0000_0333};
      send_config(packet);
      packet = {kernel_setup_header(0, 16), 32'd5};
      send_config(packet);
      packet = {ctx_write_header(0, 2, 0), 32'h0, 32'h0};
      send_config(packet);
      send_command(start_header(0));
      expected_slot_busy = 1'b1;

      // Slot 1 is filled while slot 0 runs and queued behind it
      slot_kernel[1] = loop_kernel(1, 768, 320);
      slot_kernel[1].ii = 8;
      for (int c = 0; c < 6; c++)
        slot_kernel[1].entry[pe(0, c)][7] = stored(slot_kernel[1].entry[pe(0, c)][7], SRC_ALU);
      upload(1);
      status_request("slot 1 written while slot 0 runs");
      start_kernel(1);
      finish_kernel("slot 0 kernel");
      finish_kernel("slot 1 kernel");

      // The interrupt stays up until the latest completion is acknowledged
      irq_low_seen = 1'b0;
      acknowledge(1);
      status_request("after IRQ_ACK 1");
      fabric_cycles(8);
      check(!irq_low_seen && irq_done === 1'b1, "irq_done fell after the acknowledge of completion 1 of 2");
      acknowledge(2);
      expect_irq(1'b0, 40, "IRQ_ACK 2");
      read_back(256, 176, "slot 0 results");
      read_back(768, 176, "slot 1 results");

      // Run slot 0 again to show that the refused writes never reached it
      fill(256, 176, 3);
      start_kernel(0);
      finish_kernel("slot 0 kernel again");
      read_back(256, 176, "slot 0 results of the second run");
      clear_errors();
      status_request("after CLEAR");
      acknowledge(3);
      expect_irq(1'b0, 40, "IRQ_ACK 3");
    endtask

    // Run framing

    task run_framing();
      logic [31:0] packet [$];
      logic [31:0] data [$];
      rx_packet p;
      int region;
      region = 256;

      // Reference kernels in both slots
      fill(region, 176, 1);
      slot_kernel[0] = loop_kernel(2, region, 192);
      slot_kernel[0].set_store_pattern(2, make_pattern(tile_base(region, 2), 1, 3, 17, 1, 17, 1));
      upload(0);
      slot_kernel[1] = loop_kernel(3, 768, 32);
      upload(1);

      // A FEED_IN right behind a PARAM_WRITE is armed before its data packet arrives
      packet = {param_write_header(0, 5, 1, 0), 32'(slot_kernel[0].param[5][0])};
      send_config(packet);
      fill(1380, 8, 3);
      read_back(1380, 8, "FEED_IN right behind a PARAM_WRITE");
      status_request("FEED_IN right behind a PARAM_WRITE");
      clear_errors();

      // Truncated PARAM_WRITE with tlast on word 3 of 5
      packet = {param_write_header(0, 0, 4, 0), 32'h0000_0aaa, 32'h0000_0bbb, 32'h0000_0ccc, 32'h0000_0ddd};
      packet = packet[0:2];
      send_config(packet);
      expected_framing = 1'b1;
      status_request("truncated PARAM_WRITE");
      clear_errors();
      status_request("CLEAR after the truncated packet");

      // Discard a KERNEL_SETUP without tlast and the rest of its stream packet
      packet = {kernel_setup_header(0, 4), 32'd16, simple_header(CMD_STATUS_REQ), simple_header(CMD_CLEAR)};
      send_packet(packet, 1'b1);
      expected_framing = 1'b1;
      status_request("KERNEL_SETUP without tlast");

      // Bad commands
      packet = {32'hb000_0000, 32'h1234_5678};
      send_config(packet);
      send_command(32'h0000_0000);
      send_command(32'hf000_0000);
      expected_bad_command = 1'b1;
      status_request("bad commands");

      // Ignore a later tuser, parameter indices above 19 and unused header bits
      packet = {param_write_header(0, 1, 2, 3), 32'h0000_0041, 32'h0000_0003};
      send_packet(packet, 1'b1, -1, 2);
      slot_kernel[0].param[1][3] = 16'h0041;
      slot_kernel[0].param[1][4] = 16'h0003;
      param_image[0][1][3] = 16'h0041;
      param_image[0][1][4] = 16'h0003;
      packet = {param_write_header(0, 2, 4, 18), 32'h0000_0002, 32'h0000_0001, 32'h0000_0fff, 32'h0000_0fff};
      send_config(packet);
      slot_kernel[0].param[2][18] = 16'h0002;
      slot_kernel[0].param[2][19] = 16'h0001;
      param_image[0][2][18] = 16'h0002;
      param_image[0][2][19] = 16'h0001;
      send_command(32'h8abc_def0);
      begin
        rx_packet reply;
        next_status(reply, 3000, "STATUS_REQ with unused header bits set");
        check_status(reply, 1'b1, 0, "STATUS_REQ with unused header bits set");
      end

      // Data packet longer than its pattern, then a configuration packet
      data.delete();
      for (int i = 0; i < 12; i++)
        data.push_back(32'h0d0d_0000 + 32'(i));
      feed_in(make_pattern(1400, 1, 7), data);
      status_request("configuration packet after a long data packet");
      read_back(1400, 8, "words of the long data packet");

      // Data with no pattern armed, and a pattern ended early by tlast
      data = {32'h1, 32'h2, 32'h3, 32'h4, 32'h5};
      send_packet(data, 1'b0);
      expected_discard += 5;
      fill(1420, 8, 2);
      data = {32'h0e0e_0001, 32'h0e0e_0002, 32'h0e0e_0003};
      feed_in(make_pattern(1420, 1, 7), data);
      data = {32'h0f0f_0001, 32'h0f0f_0002};
      send_packet(data, 1'b0);
      expected_discard += 2;
      read_back(1420, 8, "pattern ended by tlast");
      status_request("discarded data words");

      // Refuse a second FEED_IN while the first is armed
      data.delete();
      for (int i = 0; i < 8; i++)
        data.push_back(32'h0c0c_0000 + 32'(i));
      packet = {feed_header(1'b0, 1440), pattern_word(1, 0), pattern_word(0, 7), pattern_word(0, 0)};
      send_config(packet);
      packet = {feed_header(1'b0, 1460), pattern_word(1, 0), pattern_word(0, 7), pattern_word(0, 0)};
      send_config(packet);
      send_packet(data, 1'b0);
      for (int i = 0; i < 8; i++)
        model.memory[1440 + i] = data[i];
      expected_feeder_busy = 1'b1;
      read_back(1440, 8, "first FEED_IN kept");

      // Refuse a second FEED_OUT while the first waits for m_axis
      ready_hold = 1'b1;
      packet = {feed_header(1'b1, region), pattern_word(1, 0), pattern_word(0, 39), pattern_word(0, 0)};
      send_config(packet);
      fabric_cycles(60);
      packet = {feed_header(1'b1, 1400), pattern_word(1, 0), pattern_word(0, 3), pattern_word(0, 0)};
      send_config(packet);
      fabric_cycles(20);
      ready_hold = 1'b0;
      begin
        rx_packet first;
        next_data(first, 2000, "FEED_OUT while busy");
        if (first != null) begin
          check(first.words.size() == 40, $sformatf("FEED_OUT while busy: packet of %0d words, expected 40",
                                                    first.words.size()));
          for (int i = 0; i < 40 && i < first.words.size(); i++)
            check(first.words[i] === model.memory[region + i],
                  $sformatf("FEED_OUT while busy: word %0d expected %08h, seen %08h", region + i,
                            model.memory[region + i], first.words[i]));
        end
      end
      status_request("feeder busy");
      check(data_queue.size() == 0, "the refused FEED_OUT sent a packet");

      // A FEED_IN, and a FEED_OUT refused as busy, while the egress feeder still sends leave the egress pattern alone.
      // The egress pattern reads each of 128 words eight times, so that it still has reads to issue.
      begin
        pattern_t outgoing;
        pattern_t incoming;
        rx_packet sent;
        outgoing = make_pattern(region, 1, 15, -15, 7, 1, 7);
        incoming = make_pattern(1470, 3, 7, -20, 2);
        ready_hold = 1'b1;
        arm_feed(1'b1, outgoing);
        fabric_cycles(30);
        progress("FEED_IN while the egress feeder waits for m_axis");
        data.delete();
        for (int i = 0; i < 24; i++)
          data.push_back(32'h0b0b_0000 + 32'(i));
        feed_in(incoming, data);
        arm_feed(1'b1, make_pattern(1400, 2, 3, 5, 1));
        fabric_cycles(20);
        ready_hold = 1'b0;
        next_data(sent, 4000, "FEED_OUT across a FEED_IN and a refused FEED_OUT");
        check_feed_out(outgoing, sent, "FEED_OUT across a FEED_IN and a refused FEED_OUT");
        read_back(1470, 24, "FEED_IN words written while the egress feeder sent");

        // A FEED_OUT while the ingress pattern waits for its data leaves the ingress pattern alone
        incoming = make_pattern(1500, 2, 7, -13, 1);
        arm_feed(1'b0, incoming);
        feed_out(make_pattern(1407, -1, 7), "FEED_OUT while the ingress pattern waits");
        data.delete();
        for (int i = 0; i < 16; i++)
          data.push_back(32'h0a0a_0000 + 32'(i));
        feed_data(incoming, data);
        read_back(1500, 16, "FEED_IN words after a FEED_OUT");
      end

      // Truncated CTX_WRITE leaves slot 1 not loaded
      packet = {ctx_write_header(1, 8, 0), 32'h0, 32'h0, 32'h0, 32'h0};
      send_config(packet);
      expected_framing = 1'b1;
      slot_loaded[1] = 1'b0;
      bank_valid[1] = 1'b0;
      send_command(start_header(1));
      expected_not_loaded = 1'b1;
      status_request("START after a truncated CTX_WRITE");

      // The reference kernel still has the parameters and run length it was given
      run_kernel(0, "kernel after the broken packets");
      read_back(region, 176, "kernel after the broken packets");
      clear_errors();
      status_request("after CLEAR");
    endtask

    // Run core_reset

    longint assert_edge = 0;
    longint release_edge = 0;

    // Release the core reset held since assert_edge and check s_axis_tready around it
    task release_core_reset(input string what);
      rst_n = 1'b1;
      release_edge = fabric_cycle;
      check(ready_high_edges(assert_edge + 3, release_edge) == 0,
            $sformatf("%s: s_axis_tready was high in %0d fabric cycles of the reset", what,
                      ready_high_edges(assert_edge + 3, release_edge)));
      ready_after_release(release_edge, what);
    endtask

    // A reset shorter than a fabric cycle may reach s_axis_tready a few edges late, so the low stretch is found first
    task ready_around_short_reset(input string what);
      longint first_low;
      int low;
      int waited;
      first_low = -1;
      waited = 0;
      while (waited < 80) begin
        if (first_low < 0)
          for (longint i = assert_edge; i < longint'(ready_log.size()) && i <= assert_edge + 4; i++)
            if (!ready_log[i]) begin
              first_low = i;
              break;
            end
        if (first_low >= 0 && longint'(ready_low_edges(first_low)) < longint'(ready_log.size()) - first_low) break;
        @(posedge fabric_clk);
        waited++;
      end
      if (first_low < 0) begin
        fail($sformatf("%s: s_axis_tready did not fall within 4 fabric cycles of the reset", what));
        return;
      end
      low = int'(first_low + longint'(ready_low_edges(first_low)) - release_edge);
      check(low >= 8 && low <= 16,
            $sformatf("%s: s_axis_tready rose %0d fabric cycles after the release, expected 8 to 16", what, low));
    endtask

    task core_reset_pulse(input real low_ns, input string what);
      rst_n = 1'b0;
      assert_edge = fabric_cycle;
      #(low_ns * 1ns);
      release_core_reset(what);
    endtask

    task run_core_reset();
      logic [31:0] packet [$];
      logic [31:0] words [$];
      rx_packet p;
      longint offered;
      longint sent_before;
      longint sent_at_reset;

      // A finished kernel leaves irq_done high
      fill(256, 176, 1);
      slot_kernel[0] = loop_kernel(0, 256, 48);
      run_kernel(0, "kernel before the reset");
      read_back(256, 176, "kernel before the reset");

      // m_axis holds an open packet under back-pressure
      ready_hold = 1'b1;
      packet = {feed_header(1'b1, 256), pattern_word(1, 0), pattern_word(0, 23), pattern_word(0, 0)};
      send_config(packet);
      while (m_axis_tvalid !== 1'b1) @(posedge fabric_clk);
      fabric_cycles(30);
      offered = longint'(transfer_log.size());
      progress("core reset while m_axis offers the first word of an open packet");
      #2.9;
      rst_n = 1'b0;
      assert_edge = fabric_cycle;
      fabric_cycles(4);
      check(s_axis_tready === 1'b0, "s_axis_tready is not low in core reset");
      expect_irq(1'b0, 6, "core reset");
      fabric_cycles(6);
      check(m_axis_tvalid === 1'b1 && m_axis_tdata === model.memory[256] && m_axis_tuser === 1'b0,
            $sformatf("m_axis dropped its offered word in core reset (valid %b, data %08h)", m_axis_tvalid,
                      m_axis_tdata));
      ready_hold = 1'b0;
      ready_percent = 100;
      fabric_cycles(8);
      check(longint'(transfer_log.size()) == offered + 2,
            $sformatf("%0d words left m_axis in core reset, expected the offered word and the closing word",
                      longint'(transfer_log.size()) - offered));
      if (longint'(transfer_log.size()) == offered + 2) begin
        check(transfer_log[offered].data === model.memory[256] && !transfer_log[offered].user
                  && !transfer_log[offered].last, "the offered word changed in core reset");
        check(transfer_log[offered + 1].data === 32'hffffffff && transfer_log[offered + 1].user
                  && transfer_log[offered + 1].last,
              $sformatf("closing word is %08h tuser %0d tlast %0d, expected ffffffff 1 1",
                        transfer_log[offered + 1].data, transfer_log[offered + 1].user,
                        transfer_log[offered + 1].last));
      end
      check(m_axis_tvalid === 1'b0, "m_axis offers a word while the core is in reset");

      // A STATUS_REQ waits with tvalid high and goes in the first cycle that tready allows
      queue_command(simple_header(CMD_STATUS_REQ));
      #13.7;
      release_core_reset("core reset under back-pressure");
      first_transfer_after_release(release_edge, "core reset under back-pressure");
      forget_core_state();
      begin
        rx_packet data;
        next_data(data, 100, "packet cut by the core reset");
        if (data != null)
          check(data.aborted && data.words.size() == 1, $sformatf("cut packet: %0d words, aborted %0d",
                                                                  data.words.size(), data.aborted));
      end
      next_status(p, 3000, "STATUS_REQ in the first cycle after the core reset");
      check_status(p, 1'b1, 0, "STATUS_REQ in the first cycle after the core reset");
      check(irq_done === 1'b0, "irq_done is high after the core reset");
      fabric_cycles(100);
      check(data_queue.size() == 0 && status_queue.size() == 0, "words were replayed after the core reset");

      // Hold the last word of a packet under back-pressure, with no closing word after it
      fill(300, 4, 2);
      ready_hold = 1'b1;
      packet = {feed_header(1'b1, 300), pattern_word(1, 0), pattern_word(0, 0), pattern_word(0, 0)};
      send_config(packet);
      while (m_axis_tvalid !== 1'b1) @(posedge fabric_clk);
      offered = longint'(transfer_log.size());
      #1.3;
      rst_n = 1'b0;
      assert_edge = fabric_cycle;
      fabric_cycles(6);
      ready_hold = 1'b0;
      fabric_cycles(8);
      check(longint'(transfer_log.size()) == offered + 1 && transfer_log[offered].last,
            $sformatf("%0d words left m_axis after a closed packet in core reset, expected 1",
                      longint'(transfer_log.size()) - offered));
      #4.4;
      release_core_reset("core reset after a closed packet");
      forget_core_state();
      begin
        rx_packet data;
        next_data(data, 100, "closed packet across the core reset");
        if (data != null)
          check(!data.aborted && data.words.size() == 1 && data.words[0] === model.memory[300],
                "closed packet across the core reset");
      end

      // Core reset in the middle of a CTX_WRITE whose payload looks like commands
      packet = {ctx_write_header(1, 39, 0)};
      for (int i = 0; i < 39; i++)
        case (i % 4)
          0: packet.push_back(simple_header(CMD_STATUS_REQ));
          1: packet.push_back(simple_header(CMD_CLEAR));
          2: packet.push_back(start_header(0));
          default: packet.push_back(irq_ack_header(0));
        endcase
      sent_before = tx_sent;
      fork
        send_packet(packet, 1'b1);
        begin
          fabric_cycles(16);
          progress("core reset in the middle of a CTX_WRITE");
          #0.7;
          sent_at_reset = tx_sent - sent_before;
          core_reset_pulse(60.0, "core reset in a CTX_WRITE");
        end
      join
      if (sent_at_reset < 2 || sent_at_reset >= longint'(packet.size()))
        fail($sformatf("bench: the core reset came after %0d of %0d words, not inside the packet", sent_at_reset,
                       packet.size()));
      forget_core_state();
      bank_valid[1] = 1'b0;
      expected_framing = 1'b1;
      status_request("CTX_WRITE cut by the core reset");
      send_command(start_header(1));
      expected_not_loaded = 1'b1;
      status_request("START after the cut CTX_WRITE");
      clear_errors();

      // Mark slot 0 loaded with one word and run the context the banks kept, with cleared parameters
      fill(0, 176, 3);
      for (int c = 0; c < 6; c++)
        for (int i = 0; i < 20; i++)
          slot_kernel[0].param[c][i] = 16'h0;
      for (int c = 0; c < 6; c++)
        slot_kernel[0].set_store_pattern(c, make_pattern(tile_base(0, c), 1, 31));
      run_kernel(0, "kernel from the kept context");
      read_back(0, 176, "kernel from the kept context");
      status_request("after the kept-context kernel");

      // Short core resets at several phases of an egress packet under random back-pressure
      fill(600, 64, 1);
      ready_percent = 70;
      for (int i = 0; i < 6; i++) begin
        real width;
        int delay;
        delay = 2 + 9 * i;
        width = 0.9 + 2.3 * i;
        arm_feed(1'b1, make_pattern(600, 1, 63));
        fabric_cycles(delay);
        #(0.37 * i);
        progress($sformatf("core reset of %0.1f ns, %0d fabric cycles into an egress packet", width, delay));
        rst_n = 1'b0;
        assert_edge = fabric_cycle;
        #(width * 1ns);
        rst_n = 1'b1;
        release_edge = fabric_cycle;
        ready_around_short_reset($sformatf("core reset of %0.1f ns", width));
        forget_core_state();
        fabric_cycles(60);
        check(open_packet == null, $sformatf("core reset of %0.1f ns: m_axis left a packet open", width));
        if (data_queue.size() > 0) begin
          rx_packet data;
          data = data_queue.pop_front();
          check(data.aborted ? (data.words.size() > 0 && data.words.size() < 64) : (data.words.size() == 64),
                $sformatf("core reset of %0.1f ns: egress packet of %0d words, aborted %0d", width, data.words.size(),
                          data.aborted));
          for (int j = 0; j < data.words.size() && j < 64; j++)
            check(data.words[j] === model.memory[600 + j],
                  $sformatf("core reset of %0.1f ns: egress word %0d expected %08h, seen %08h", width, j,
                            model.memory[600 + j], data.words[j]));
        end
        check(data_queue.size() == 0 && status_queue.size() == 0,
              $sformatf("core reset of %0.1f ns: m_axis sent a packet after the cut one", width));
        status_request($sformatf("after a core reset of %0.1f ns", width));
        fill(700 + 8 * i, 8, i);
        read_back(700 + 8 * i, 8, $sformatf("words written after a core reset of %0.1f ns", width));
      end
      ready_percent = 100;
    endtask

    // Run fabric_reset

    task fabric_reset_pulse(input real low_ns);
      fabric_rst_n = 1'b0;
      assert_edge = fabric_cycle;
      #(low_ns * 1ns);
      fabric_rst_n = 1'b1;
      release_edge = fabric_cycle;
      check(ready_high_edges(assert_edge + 2, release_edge) == 0, "s_axis_tready was high in the fabric reset");
    endtask

    task run_fabric_reset();
      logic [31:0] packet [$];
      rx_packet p;
      int cut_before;
      longint sent_before;
      longint sent_at_reset;

      // Slot 1 loaded so that a cut CTX_WRITE shows
      fill(256, 176, 1);
      fill(1200, 64, 2);
      slot_kernel[1] = loop_kernel(1, 768, 32);
      upload(1);
      slot_kernel[0] = loop_kernel(0, 256, 6000);
      upload(0);
      start_kernel(0);

      // m_axis takes part of a feeder packet, then stalls
      ready_hold = 1'b1;
      packet = {feed_header(1'b1, 1200), pattern_word(1, 0), pattern_word(0, 63), pattern_word(0, 0)};
      send_config(packet);
      while (m_axis_tvalid !== 1'b1) @(posedge fabric_clk);
      ready_hold = 1'b0;
      ready_percent = 100;
      fabric_cycles(5);
      ready_hold = 1'b1;
      wait_rule = WAIT_ANY;

      // Fabric reset while s_axis is inside a CTX_WRITE for slot 1
      packet = {ctx_write_header(1, 59, 0)};
      for (int i = 0; i < 59; i++)
        packet.push_back(simple_header(CMD_STATUS_REQ));
      cut_before = cut_packets;
      sent_before = tx_sent;
      fork
        send_packet(packet, 1'b1);
        begin
          fabric_cycles(20);
          progress("fabric reset in the middle of a CTX_WRITE and an m_axis packet");
          #1.1;
          sent_at_reset = tx_sent - sent_before;
          fabric_reset_pulse(47.0);
        end
      join
      if (sent_at_reset < 2 || sent_at_reset >= longint'(packet.size()))
        fail($sformatf("bench: the fabric reset came after %0d of %0d words, not inside the packet", sent_at_reset,
                       packet.size()));
      slot_loaded[1] = 1'b0;
      bank_valid[1] = 1'b0;
      check(cut_packets == cut_before + 1, "the open m_axis packet was not cut by the fabric reset");
      check(m_axis_tvalid === 1'b0 && irq_done === 1'b0, "m_axis_tvalid or irq_done high just after the fabric reset");

      // STATUS_REQ waits with tvalid high from the release on
      queue_command(simple_header(CMD_STATUS_REQ));
      ready_after_release(release_edge, "fabric reset");
      first_transfer_after_release(release_edge, "fabric reset");
      ready_hold = 1'b0;
      ready_percent = 70;
      next_status(p, 3000, "STATUS_REQ in the first cycle after the fabric reset");
      check_status(p, 1'b1, 0, "STATUS_REQ in the first cycle after the fabric reset");
      check(data_queue.size() == 0, "m_axis sent the tail of the packet cut by the fabric reset");

      // The kernel runs on and completes
      finish_kernel("kernel across the fabric reset");
      check(data_queue.size() == 0, "m_axis sent the tail of the packet cut by the fabric reset");
      clear_errors();
      read_back(256, 176, "kernel across the fabric reset");
      read_back(1200, 64, "feeder packet after the fabric reset");
      send_command(start_header(1));
      expected_not_loaded = 1'b1;
      status_request("START of the slot whose CTX_WRITE was cut");

      // irq_done falls in fabric reset and comes back from the core
      fabric_reset_pulse(33.0);
      check(irq_done === 1'b0, "irq_done is high during the fabric reset");
      ready_after_release(release_edge, "second fabric reset");
      expect_irq(1'b1, 12, "pending completion after the fabric reset");
      acknowledge(1);
      expect_irq(1'b0, 40, "IRQ_ACK 1");
      clear_errors();
      status_request("after CLEAR");

      // Two short fabric resets close together, the second while the FIFOs still settle after the first
      for (int i = 0; i < 3; i++) begin
        progress($sformatf("two fabric resets %0d fabric cycles apart", 3 + 4 * i));
        fabric_reset_pulse(2.5 + 3.0 * i);
        fabric_cycles(3 + 4 * i);
        #(1.3 * i);
        fabric_reset_pulse(4.0 + 2.0 * i);
        ready_after_release(release_edge, "second of two close fabric resets");
        status_request("after two close fabric resets");
        fill(1300 + 8 * i, 8, i);
        read_back(1300 + 8 * i, 8, "words written after two close fabric resets");
      end
    endtask

    // Run workload

    task read_hex(input string name, output logic [35:0] values [$], output bit ok);
      int fd;
      string path;
      string line;
      int number;
      path = {"tests/cases/fir/", name};
      values.delete();
      ok = 1'b0;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      number = 0;
      while ($fgets(line, fd) != 0) begin
        logic [35:0] value;
        string text;
        int first;
        int last;
        number++;
        first = 0;
        last = line.len() - 1;
        while (first <= last && (line.getc(first) == " " || line.getc(first) == "\t")) first++;
        while (last >= first && (line.getc(last) == "\n" || line.getc(last) == "\r" || line.getc(last) == " ")) last--;
        if (last < first) continue;
        text = line.substr(first, last);
        if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
        if (text.getc(0) == "#") continue;
        if ($sscanf(text, "%h", value) != 1 || $isunknown(value)) begin
          fail($sformatf("%s line %0d: cannot read '%s'", path, number, text));
          $fclose(fd);
          return;
        end
        values.push_back(value);
      end
      $fclose(fd);
      if (values.size() == 0) begin
        fail($sformatf("%s holds no values", path));
        return;
      end
      ok = 1'b1;
    endtask

    // Cut a stream file into packets at tlast
    task stream_packets(input string name, input logic [35:0] values [$], output stream_packet packets [$],
                                  output bit ok);
      stream_packet current;
      bit open;
      packets.delete();
      open = 1'b0;
      ok = 1'b1;
      foreach (values[i]) begin
        if (values[i][35:34] != 2'b00) begin
          fail($sformatf("%s word %0d: bits 35:34 are not zero", name, i));
          ok = 1'b0;
        end
        if (!open) begin
          current = new();
          current.configuration = values[i][32];
          open = 1'b1;
        end
        current.words.push_back(values[i][31:0]);
        if (values[i][33]) begin
          packets.push_back(current);
          open = 1'b0;
        end
      end
      if (open) begin
        fail($sformatf("%s ends inside a packet", name));
        ok = 1'b0;
      end
    endtask

    function logic [15:0] fir_output(logic [15:0] taps [$], logic [15:0] samples [$], int n);
      logic [15:0] sum;
      sum = 16'h0;
      for (int k = 0; k < taps.size(); k++) begin
        logic [15:0] x;
        x = (n - k >= 0 && n - k < samples.size()) ? samples[n - k] : 16'h0;
        sum = sat16(int'($signed(sum)) + int'($signed(q15_product(taps[k], x))));
      end
      return sum;
    endfunction

    task run_workload();
      string names [10];
      logic [35:0] files [10][$];
      stream_packet kernel_packets [2][$];
      stream_packet readback_packets [2][$];
      logic [15:0] taps [$];
      logic [15:0] samples [$];
      int kernel_slot [2];
      int kernel_length [2];
      int matched [2];
      real per_cycle;
      bit ok;
      bit all_ok;
      names = '{"kernel_a.stream.hex", "kernel_b.stream.hex", "readback_a.stream.hex", "readback_b.stream.hex",
                "taps.hex", "samples.hex", "map_a.hex", "map_b.hex", "expected_a.hex", "expected_b.hex"};
      all_ok = 1'b1;
      foreach (names[i]) begin
        read_hex(names[i], files[i], ok);
        all_ok &= ok;
      end
      if (!all_ok) return;
      for (int s = 0; s < 2; s++) begin
        stream_packets(names[s], files[s], kernel_packets[s], ok);
        all_ok &= ok;
        stream_packets(names[2 + s], files[2 + s], readback_packets[s], ok);
        all_ok &= ok;
      end
      foreach (files[4][i])
        taps.push_back(files[4][i][15:0]);
      foreach (files[5][i])
        samples.push_back(files[5][i][15:0]);
      check(taps.size() == 12, $sformatf("taps.hex holds %0d taps, expected 12", taps.size()));
      if (!all_ok) return;

      // Slot and run length come from each stream's KERNEL_SETUP
      for (int s = 0; s < 2; s++) begin
        kernel_slot[s] = -1;
        kernel_length[s] = 0;
        foreach (kernel_packets[s][i])
          if (kernel_packets[s][i].configuration && kernel_packets[s][i].words[0][31:28] == CMD_KERNEL_SETUP &&
              kernel_packets[s][i].words.size() == 2) begin
            kernel_slot[s] = int'(kernel_packets[s][i].words[0][24]);
            kernel_length[s] = int'(kernel_packets[s][i].words[1][19:0]);
          end
        check(kernel_slot[s] == s, $sformatf("%s sets up slot %0d, expected %0d", names[s], kernel_slot[s], s));
      end
      if (kernel_slot[0] != 0 || kernel_slot[1] != 1) return;
      progress($sformatf("FIR kernels of %0d and %0d cycles", kernel_length[0], kernel_length[1]));

      // Send both kernels without their STARTs, then start A and queue B behind it
      for (int s = 0; s < 2; s++)
        foreach (kernel_packets[s][i]) begin
          logic [3:0] command;
          command = kernel_packets[s][i].words[0][31:28];
          if (kernel_packets[s][i].configuration && command == CMD_START) continue;
          if (kernel_packets[s][i].configuration && (command == CMD_FEED_OUT || command == CMD_STATUS_REQ)) begin
            fail($sformatf("%s packet %0d has command %0h, which answers on m_axis", names[s], i, command));
            return;
          end
          send_packet(kernel_packets[s][i].words, kernel_packets[s][i].configuration);
        end
      send_command(start_header(0));
      send_command(start_header(1));
      progress("kernel A started and kernel B queued");
      wait_rule = WAIT_ANY;
      for (int s = 0; s < 2; s++) begin
        rx_packet p;
        next_status(p, 20000, $sformatf("FIR kernel %0d", s));
        expected_completion++;
        check_status(p, 1'b0, s, $sformatf("FIR kernel %0d completion", s));
      end
      expect_irq(1'b1, 12, "FIR completions");
      acknowledge(2);
      expect_irq(1'b0, 40, "IRQ_ACK 2");

      // Read both regions back and compare them word by word
      for (int s = 0; s < 2; s++) begin
        logic [31:0] words [$];
        logic [35:0] map [$];
        int wrong;
        foreach (readback_packets[s][i]) begin
          rx_packet data;
          send_packet(readback_packets[s][i].words, readback_packets[s][i].configuration);
          next_data(data, 5000, $sformatf("FIR read-back %0d", s));
          if (data == null) return;
          foreach (data.words[j])
            words.push_back(data.words[j]);
        end
        check(words.size() == files[8 + s].size(), $sformatf("%s: %0d words read back, expected %0d", names[8 + s],
                                                             words.size(), files[8 + s].size()));
        wrong = 0;
        for (int i = 0; i < words.size() && i < files[8 + s].size(); i++) begin
          checks++;
          if (words[i] !== files[8 + s][i][31:0]) begin
            wrong++;
            if (wrong <= 8)
              fail($sformatf("%s word %0d: expected %08h, seen %08h", names[8 + s], i, files[8 + s][i][31:0],
                             words[i]));
          end
        end
        if (wrong > 8) fail($sformatf("%s: %0d words differ in all", names[8 + s], wrong));

        // Count the outputs that match the direct FIR
        map = files[6 + s];
        matched[s] = 0;
        wrong = 0;
        foreach (map[n]) begin
          int h;
          logic [15:0] seen;
          logic [15:0] expected;
          h = int'(map[n]);
          if (h / 2 >= words.size()) begin
            fail($sformatf("%s output %0d: halfword %0d lies outside the read-back packet", names[6 + s], n, h));
            continue;
          end
          seen = h[0] ? words[h / 2][31:16] : words[h / 2][15:0];
          expected = fir_output(taps, samples, n);
          checks++;
          if (seen === expected) begin
            matched[s]++;
          end else begin
            wrong++;
            if (wrong <= 8)
              fail($sformatf("kernel %0d output %0d (halfword %0d): direct FIR gives %04h, seen %04h", s, n, h,
                             expected, seen));
          end
        end
        if (wrong > 8) fail($sformatf("kernel %0d: %0d outputs differ from the direct FIR in all", s, wrong));
        progress($sformatf("kernel %0d: %0d of %0d outputs match the direct FIR", s, matched[s], map.size()));
      end
      if (kernel_length[1] == kernel_length[0]) begin
        fail("both FIR kernels have the same run length");
        return;
      end
      per_cycle = 12.0 * (matched[1] - matched[0]) / (kernel_length[1] - kernel_length[0]);
      $display("FIGURE fir_mul_per_cycle %0.3f", per_cycle);
      $display("FIGURE fir_alu_per_cycle %0.3f", per_cycle);
      $display("FIGURE cycles %0d", core_cycle - start_cycle);
      status_request("after the FIR");
    endtask

    // End of a run

    task finish_run();
      fabric_cycles(20);
      check(pending_kernel.size() == 0, $sformatf("%0d started kernels never completed", pending_kernel.size()));
      if (status_queue.size() != 0) fail($sformatf("%0d status packets nobody asked for", status_queue.size()));
      if (data_queue.size() != 0) fail($sformatf("%0d data packets nobody asked for", data_queue.size()));
      if (failures == 0 && checks > 0) begin
        $display("%s: %0d checks passed in %0d core cycles", run_name, checks, core_cycle - start_cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d of %0d checks failed", run_name, failures, checks);
        $error("%s failed", run_name);
      end
      $finish;
    endtask

    function new();
      model = new();
      for (int s = 0; s < 2; s++) begin
        slot_kernel[s] = new();
        bank_valid[s] = 1'b0;
      end
      forget_core_state();
    endfunction
  endclass

  runner bench;

  initial begin
    string test;
    int seed;
    real limit_us;
    if (!$value$plusargs("test=%s", test)) test = "none";
    run_name = test;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) random_state = 1;
    bench = new();
    bench.model.verbose = $test$plusargs("model_trace");
    case (test)
      "workload": limit_us = 400.0;
      "alu": limit_us = 600.0;
      "conflict", "kernels", "fabric_reset", "pred", "loops": limit_us = 300.0;
      default: limit_us = 200.0;
    endcase

    // Watchdog
    fork
      begin
        #(limit_us * 1us);
        $display("BENCH FAIL %s: watchdog after %0.0f us of simulated time", run_name, limit_us);
        $error("%s timed out", run_name);
        $finish;
      end
    join_none

    // Random gaps on s_axis and back-pressure on m_axis where no step depends on exact timing
    case (test)
      "alu", "pred", "loops", "lsu", "kernels", "workload": begin
        bench.gap_percent = 20;
        ready_percent = 75;
      end
      default: ;
    endcase

    progress($sformatf("start, core clock %0.3f ns", core_period_ns));
    bench.power_on_reset();
    case (test)
      "workload": bench.run_workload();
      "alu": bench.run_alu();
      "pred": bench.run_pred();
      "loops": bench.run_loops();
      "lsu": bench.run_lsu();
      "conflict": bench.run_conflict();
      "kernels": bench.run_kernels();
      "framing": bench.run_framing();
      "core_reset": bench.run_core_reset();
      "fabric_reset": bench.run_fabric_reset();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    bench.finish_run();
  end

endmodule
