// Kieserite-CGRA top-level testbench

`timescale 1ns / 1ps

module kieserite_tb;
  import kieserite_tb_pkg::*;

  // Page count of the design, from the bench's own defines
`ifdef KIESERITE_PAGES
  localparam int PAGES = `KIESERITE_PAGES;
`else
  localparam int PAGES = 1;
`endif

  // Resident kernels and the pipelined loader, from the bench's own defines
`ifdef KIESERITE_REUSE
  localparam bit REUSE = `KIESERITE_REUSE;
`else
  localparam bit REUSE = 1'b0;
`endif

  // Kernel controller cycles of the specification's cycle table
  localparam int LOAD_CYCLES = REUSE ? 579 : 1248;
  localparam int REPORT_CYCLES = 18;
  localparam int KERNEL_CYCLES = 19;

  // A kernel's time at the ports is compared with a STATUS_REQ round trip. The window allows for the phase of
  // the fabric clock at both ends and for a START taking a cycle or two more than STATUS_REQ to act.
  localparam real EARLY_CYCLES = 4.0;
  localparam real LATE_CYCLES = 8.0;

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
`ifdef KIESERITE_PROBE
  int probe_loaded_starts = 0;
  int probe_resident_starts = 0;
`endif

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

  // Clock edges and irq_done changes, for the timing of the interrupt
  // Fabric edge n is the edge at which fabric_cycle reads n. Only the recent core edges are kept.
  realtime fabric_edge_times [$];
  realtime core_edge_times [$];
  realtime irq_rise_time = 0.0;
  realtime irq_fall_time = 0.0;

  always @(posedge fabric_clk) fabric_edge_times.push_back($realtime);

  always @(posedge clk) begin
    core_edge_times.push_back($realtime);
    if (core_edge_times.size() > 400) void'(core_edge_times.pop_front());
  end

  always @(posedge irq_done) irq_rise_time = $realtime;
  always @(negedge irq_done) irq_fall_time = $realtime;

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

  // First fabric edge after time t, or -1 until that edge has been logged
  // An edge at the instant of t does not count, and the index is given only once the edge after t is logged, so a
  // pin that changes on an edge gets the same number whichever process runs first.
  function automatic longint edge_after(realtime t);
    longint i;
    i = longint'(fabric_edge_times.size());
    while (i > 0 && fabric_edge_times[i - 1] > t + 0.0005) i--;
    return (i < longint'(fabric_edge_times.size())) ? i : -1;
  endfunction

  // Sequence the runs in a class, so that the simulator does not inline every call
  class runner;

    int gap_percent = 0;

    // Times of the last fall and rise of a reset pin
    realtime assert_time = 0.0;
    realtime release_time = 0.0;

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

    // Count the fabric edges with s_axis_tready low from the first edge after release_time
    task ready_after_release(input string what);
      longint first;
      int waited;
      int low;
      first = edge_after(release_time);
      waited = 0;
      while (waited < 60 && (first < 0 || longint'(ready_low_edges(first)) >= longint'(ready_log.size()) - first)) begin
        @(posedge fabric_clk);
        waited++;
        first = edge_after(release_time);
      end
      if (first < 0) begin
        fail($sformatf("%s: no fabric_clk edge logged after the release", what));
        return;
      end
      low = ready_low_edges(first);
      check(low >= 8 && low <= 16,
            $sformatf("%s: s_axis_tready stayed low for %0d fabric cycles after the release, expected 8 to 16", what,
                      low));
    endtask

    // The command queued before the release must go at the first edge with tready high
    task first_transfer_after_release(input string what);
      longint first;
      int low;
      wait_sent();
      first = edge_after(release_time);
      low = (first >= 0) ? ready_low_edges(first) : 0;
      check(first >= 0 && input_log.size() > 0 && input_log[input_log.size() - 1].cycle == first + longint'(low),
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
    int expected_acknowledged = 0;
    // Fabric edge by which word 1 of the last STATUS_REQ answer had left m_axis
    longint answer_edge = -1;
    logic [31:0] answer_flags = 32'hxxxxxxxx;
    int wait_rule = 0;
    int wait_limit = 0;
    array_model model;

    function logic [4:0] expected_errors();
      return {expected_not_loaded, expected_feeder_busy, expected_slot_busy, expected_bad_command, expected_framing};
    endfunction

    function bit expected_irq();
      return 8'(expected_completion) != 8'(expected_acknowledged) || expected_errors() != 5'h00;
    endfunction

    function logic [31:0] expected_flags();
      return {8'(model.drop_count), 5'h00, 3'(model.clash_tile), 2'b00, model.clash, expected_not_loaded,
              expected_feeder_busy, expected_slot_busy, expected_bad_command, expected_framing, 1'b0,
              3'(model.conflict_requester), 3'(model.conflict_bank), model.conflict};
    endfunction

    function string describe_flags(logic [31:0] w);
      return {$sformatf("conflict %0d bank %0d requester %0d framing %0d bad-command %0d ", w[0], w[3:1], w[6:4], w[8],
                        w[9]),
              $sformatf("slot-busy %0d feeder-busy %0d not-loaded %0d clash %0d clash tile %0d drops %0d other %0h",
                        w[10], w[11], w[12], w[13], w[18:16], w[31:24], {w[23:19], w[15:14], w[7]})};
    endfunction

    function void check_status(rx_packet p, bit reply, int slot, string what, int pages = 0);
      logic [31:0] word0;
      logic [31:0] word1;
      int discard;
      if (p == null) return;
      if (p.aborted || p.words.size() != 3) begin
        fail($sformatf("%s: status packet cut short (%0d words)", what, p.words.size()));
        return;
      end
      word0 = {4'ha, 1'b0, 2'(pages), 1'(slot), 8'(expected_completion), 7'h00, reply, 8'h00};
      check(p.words[0] === word0,
            {$sformatf("%s: status word 0 expected %08h (slot %0d, pages %0d, completion %0d, reply %0d), ", what,
                       word0, slot, pages, expected_completion & 255, reply),
             $sformatf("seen %08h (slot %0d, pages %0d, completion %0d, reply %0d)", p.words[0], p.words[0][24],
                       p.words[0][26:25], p.words[0][23:16], p.words[0][8])});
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

    // The packet leaves long after the level has passed the synchronizer, so irq_done must match the state it reports
    // unless a kernel may complete meanwhile.
    task status_request(input string what);
      rx_packet p;
      send_command(simple_header(CMD_STATUS_REQ));
      next_status(p, 3000, what);
      check_status(p, 1'b1, 0, what);
      if (p != null) answer_edge = p.end_cycle - 1;
      answer_flags = (p != null && p.words.size() == 3) ? p.words[1] : 32'hxxxxxxxx;
      if (p != null && pending_kernel.size() == 0)
        check(irq_done === expected_irq(),
              $sformatf("%s: irq_done is %b, expected %0d (completion %0d, acknowledged %0d, error flags %05b)", what,
                        irq_done, expected_irq(), expected_completion & 255, expected_acknowledged & 255,
                        expected_errors()));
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

    // Fabric edges of the last START transfer and of the end of the last completion
    longint start_edge = -1;
    longint completion_edge = -1;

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
              store_label[4096 * k.store_page + w.address] = $sformatf("%s, tile %0d cycle %0d: %s", what, c, t,
                                                                        k.note[c][t]);
            else
              store_label[4096 * k.store_page + w.address] = $sformatf("%s, tile %0d cycle %0d", what, c, t);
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
      expected_acknowledged = 0;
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
      send_command(start_header(slot, slot_kernel[slot].load_page, slot_kernel[slot].store_page));
      start_edge = input_log[input_log.size() - 1].cycle;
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
      completion_edge = p.end_cycle;
      check_status(p, 1'b0, slot, $sformatf("%s completion", what), 2 * k.store_page + k.load_page);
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
      expected_acknowledged = number & 255;
    endtask

    // Feeder traffic, kept in the memory image of the model
    function logic [31:0] fill_value(int address, int tag);
      return {4'(4'hc ^ tag), 12'(address), 4'(4'h3 ^ tag), 12'(address)};
    endfunction

    task feed_in(input pattern_t p, input logic [31:0] data [$], input int page = 0);
      arm_feed(1'b0, p, page);
      feed_data(p, data, page);
    endtask

    task arm_feed(input bit egress, input pattern_t p, input int page = 0);
      logic [31:0] pattern [3];
      logic [31:0] packet [$];
      feed_words(p, pattern);
      packet = {feed_header(egress, p.base, page), pattern[0], pattern[1], pattern[2]};
      send_config(packet);
    endtask

    // Send the data packet for an armed ingress pattern and keep its words in the model memory
    task feed_data(input pattern_t p, input logic [31:0] data [$], input int page = 0);
      walker_t w;
      int length;
      send_packet(data, 1'b0);
      w = walker_start(p, 11);
      length = pattern_length(p);
      for (int i = 0; i < data.size(); i++)
        if (i < length) begin
          model.memory[2048 * page + w.address] = data[i];
          store_label.delete(4096 * page + 2 * w.address);
          store_label.delete(4096 * page + 2 * w.address + 1);
          w = walker_next(w, p, 11);
        end else begin
          expected_discard++;
        end
    endtask

    task fill(input int base, input int count, input int tag = 0, input int page = 0);
      logic [31:0] data [$];
      for (int i = 0; i < count; i++)
        data.push_back(fill_value(base + i, tag));
      feed_in(make_pattern(base, 1, count - 1), data, page);
    endtask

    task feed_out(input pattern_t p, input string what, input int page = 0);
      rx_packet data;
      arm_feed(1'b1, p, page);
      next_data(data, 400 + 3 * pattern_length(p), what);
      check_feed_out(p, data, what, page);
    endtask

    // Compare an egress packet with the model memory along its pattern
    function void check_feed_out(pattern_t p, rx_packet data, string what, int page = 0);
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
        expected = model.memory[2048 * page + w.address];
        if ($isunknown(expected)) begin
          fail($sformatf("bench: %s reads word %0d of page %0d, which the bench never wrote", what, w.address, page));
        end else begin
          checks++;
          if (data.words[i] !== expected) begin
            wrong++;
            if (wrong <= 8)
              fail($sformatf("%s: page %0d word %0d (bank %0d row %0d) expected %08h, seen %08h%s", what, page,
                             w.address, w.address & 7, w.address >> 3, expected, data.words[i],
                             word_story(2048 * page + w.address)));
          end
        end
        w = walker_next(w, p, 11);
      end
      if (wrong > 8) fail($sformatf("%s: %0d words differ in all", what, wrong));
    endfunction

    task read_back(input int base, input int count, input string what, input int page = 0);
      feed_out(make_pattern(base, 1, count - 1), what, page);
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
      release_time = $realtime;
      monitor_on = 1'b1;
      ready_after_release("reset");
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

    // Eight stores per tile that step all three levels of a pattern whose count2 has bit 9, 10 or 11 set, so the
    // fifth store is the first to take the outer loop
    function kernel outer_count_kernel(int region);
      kernel k;
      k = fresh_kernel(16, 16);
      for (int c = 0; c < 6; c++) begin
        int n;
        n = pe(0, c);
        for (int e = 0; e < 16; e += 2) begin
          k.entry[n][e].imm = 16'h6300 + 16'(16 * c + e);
          k.entry[n][e] = stored(k.entry[n][e], SRC_IMM);
        end
        k.set_store_pattern(c, make_pattern(tile_base(region, c), 1, 1, 1, 1, 1, 'h200 << (c % 3)));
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

      // Step the outer loop of store patterns with a count2 of 512 and more
      fill(256, 176, 4);
      slot_kernel[0] = outer_count_kernel(256);
      run_kernel(0, "stores on the outer loop of a long pattern");
      read_back(256, 176, "stores on the outer loop of a long pattern");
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

    // Run clash

    // Marker of a tile's clashing store
    function logic [15:0] clash_marker(int c);
      return 16'hc5a0 + 16'(c);
    endfunction

    // Fill value of one halfword
    function logic [15:0] fill_half(int h, int tag);
      logic [31:0] w;
      w = fill_value(h >> 1, tag);
      return h[0] ? w[31:16] : w[15:0];
    endfunction

    // Tile c stores a marker at cycle s and loads at s + 1, which meets the store in the request register. Loads at
    // s - 2 and s + 2 frame the dropped one, so the stores at s + 5 to s + 7 see the first load's word, zero, and
    // the word at the marker's address in turn.
    function void add_clash(kernel k, int c, int base, int s, bit store_enable);
      int n;
      n = pe(0, c);
      k.entry[n][s - 2].ld_en = 1'b1;
      k.entry[n][s].imm = clash_marker(c);
      k.entry[n][s] = stored(k.entry[n][s], SRC_IMM, PRED_ONE, !store_enable);
      k.entry[n][s + 1].ld_en = 1'b1;
      k.entry[n][s + 2].ld_en = 1'b1;
      for (int e = s + 5; e <= s + 7; e++)
        k.entry[n][e] = stored(k.entry[n][e], SRC_LOAD);
      k.set_load_pattern(c, make_pattern(base + 6, 2, 2));
      k.set_store_pattern(c, make_pattern(base + 10, 1, 3));
    endfunction

    // Check the model against hand-worked values
    function void expect_clash_words(int c, int base, bit store_enable, int tag, string what);
      logic [15:0] expected [4];
      expected[0] = store_enable ? clash_marker(c) : fill_half(base + 10, tag);
      expected[1] = fill_half(base + 6, tag);
      expected[2] = 16'h0000;
      expected[3] = expected[0];
      for (int i = 0; i < 4; i++)
        check(model.read_half(base + 10 + i) === expected[i],
              $sformatf("bench: %s, tile %0d halfword %0d is %04h in the model, worked by hand %04h", what, c,
                        base + 10 + i, model.read_half(base + 10 + i), expected[i]));
    endfunction

    function void expect_clash_flag(bit flag, int tile, string what);
      check(model.clash == flag && model.clash_tile == tile,
            $sformatf("bench: %s, the model gives clash %0d tile %0d, worked by hand clash %0d tile %0d", what,
                      model.clash, model.clash_tile, flag, tile));
    endfunction

    // Tile 0 stores at entry 3 of II 4 and loads at entry 0, so the load of the second iteration clashes across
    // the wrap. The first store takes the load data cleared at the start, the second the first load's word.
    function kernel wrap_clash_kernel(int base);
      kernel k;
      int n;
      k = fresh_kernel(4, 8);
      n = pe(0, 0);
      k.entry[n][0].ld_en = 1'b1;
      k.entry[n][3] = stored(k.entry[n][3], SRC_LOAD);
      k.set_load_pattern(0, make_pattern(base + 6, 2, 1));
      k.set_store_pattern(0, make_pattern(base + 10, 1, 1));
      return k;
    endfunction

    // Tile 3 loads two cycles after its store and loads and stores in one cycle, and tile 4 loads right after tile
    // 3 stores. None of these is a clash.
    function kernel near_miss_kernel(int base3, int base4);
      kernel k;
      int n;
      k = fresh_kernel(16, 16);
      n = pe(0, 3);
      k.entry[n][2].imm = clash_marker(3);
      k.entry[n][2] = stored(k.entry[n][2], SRC_IMM);
      k.entry[n][4].ld_en = 1'b1;
      k.entry[n][9].ld_en = 1'b1;
      k.entry[n][9] = stored(k.entry[n][9], SRC_LOAD);
      k.entry[n][14] = stored(k.entry[n][14], SRC_LOAD);
      k.set_load_pattern(3, make_pattern(base3 + 10, -4, 1));
      k.set_store_pattern(3, make_pattern(base3 + 10, 1, 2));
      n = pe(0, 4);
      k.entry[n][3].ld_en = 1'b1;
      k.entry[n][8] = stored(k.entry[n][8], SRC_LOAD);
      k.set_load_pattern(4, make_pattern(base4 + 6, 0, 0));
      k.set_store_pattern(4, make_pattern(base4 + 10, 0, 0));
      return k;
    endfunction

    task run_clash();
      kernel k;

      // One clash in tile 3
      fill(256, 176, 1);
      k = fresh_kernel(16, 16);
      add_clash(k, 3, tile_base(256, 3), 2, 1'b1);
      slot_kernel[0] = k;
      run_kernel(0, "clash in tile 3");
      expect_clash_flag(1'b1, 3, "clash in tile 3");
      expect_clash_words(3, tile_base(256, 3), 1'b1, 1, "clash in tile 3");
      read_back(256, 176, "clash in tile 3");
      status_request("after the clash in tile 3");
      clear_errors();
      status_request("after CLEAR of the clash in tile 3");

      // Clash behind a store with a false predicate in tile 5
      fill(256, 176, 2);
      k = fresh_kernel(16, 16);
      add_clash(k, 5, tile_base(256, 5), 4, 1'b0);
      slot_kernel[1] = k;
      run_kernel(1, "clash behind a false store in tile 5");
      expect_clash_flag(1'b1, 5, "clash behind a false store in tile 5");
      expect_clash_words(5, tile_base(256, 5), 1'b0, 2, "clash behind a false store in tile 5");
      read_back(256, 176, "clash behind a false store in tile 5");
      clear_errors();

      // Tiles 4 and 2 clash in one cycle, then tile 1
      fill(256, 176, 3);
      k = fresh_kernel(16, 16);
      add_clash(k, 4, tile_base(256, 4), 2, 1'b1);
      add_clash(k, 2, tile_base(256, 2), 2, 1'b1);
      add_clash(k, 1, tile_base(256, 1), 8, 1'b1);
      slot_kernel[0] = k;
      run_kernel(0, "clashes in tiles 2 and 4, then 1");
      expect_clash_flag(1'b1, 2, "clashes in tiles 2 and 4, then 1");
      expect_clash_words(1, tile_base(256, 1), 1'b1, 3, "clashes in tiles 2 and 4, then 1");
      expect_clash_words(2, tile_base(256, 2), 1'b1, 3, "clashes in tiles 2 and 4, then 1");
      expect_clash_words(4, tile_base(256, 4), 1'b1, 3, "clashes in tiles 2 and 4, then 1");
      read_back(256, 176, "clashes in tiles 2 and 4, then 1");

      // A later kernel clashes in tile 0 and keeps tile 2 recorded
      slot_kernel[1] = wrap_clash_kernel(tile_base(256, 0));
      run_kernel(1, "clash across the wrap in tile 0");
      expect_clash_flag(1'b1, 2, "clash across the wrap in tile 0");
      check(model.read_half(tile_base(256, 0) + 10) === 16'h0000 &&
            model.read_half(tile_base(256, 0) + 11) === fill_half(tile_base(256, 0) + 6, 3),
            "bench: clash across the wrap in tile 0, the model's stores differ from the hand-worked ones");
      read_back(256, 176, "clash across the wrap in tile 0");
      status_request("after the clash in tile 0");
      clear_errors();
      status_request("after CLEAR of the clashes");

      // Near misses leave the flag and the tile field clear
      fill(256, 176, 4);
      slot_kernel[0] = near_miss_kernel(tile_base(256, 3), tile_base(256, 4));
      run_kernel(0, "loads near stores without a clash");
      expect_clash_flag(1'b0, 0, "loads near stores without a clash");
      check(model.read_half(tile_base(256, 3) + 11) === clash_marker(3) &&
            model.read_half(tile_base(256, 3) + 12) === fill_half(tile_base(256, 3) + 6, 4) &&
            model.read_half(tile_base(256, 4) + 10) === fill_half(tile_base(256, 4) + 6, 4),
            "bench: loads near stores without a clash, the model's stores differ from the hand-worked ones");
      read_back(256, 176, "loads near stores without a clash");
      status_request("after the loads near stores");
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
      check(irq_done === 1'b1, "irq_done is low with the not-loaded error set and no completion");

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

      // The not-loaded and slot-busy errors hold it up after the latest completion is acknowledged
      irq_low_seen = 1'b0;
      acknowledge(2);
      status_request("after IRQ_ACK 2");
      check(!irq_low_seen && irq_done === 1'b1,
            "irq_done fell at IRQ_ACK 2 with the not-loaded and slot-busy errors set");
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

    // Check s_axis_tready around the core reset from assert_time to release_time
    // The core domain enters reset at the second clk edge after the fall and the fabric side sees it through two
    // stages, so tready must be low from the fifth fabric_clk edge after the fall at the latest. A pulse that ends
    // before that edge still takes effect, so the rise is counted from the release at the pin in every case.
    task ready_around_core_reset(input string what);
      longint fifth;
      longint released;
      longint start;
      longint rose;

      // Wait for the release edge and 17 more
      while (edge_after(release_time) < 0 || longint'(ready_log.size()) <= edge_after(release_time) + 17)
        @(posedge fabric_clk);
      fifth = edge_after(assert_time) + 4;
      released = edge_after(release_time);

      // Low from the fifth edge up to the release, then 8 to 16 cycles more
      check(ready_high_edges(fifth, released) == 0,
            $sformatf("%s: s_axis_tready was high in %0d fabric cycles of the reset", what,
                      ready_high_edges(fifth, released)));
      start = (fifth > released) ? fifth : released;
      rose = start + longint'(ready_low_edges(start));
      check(rose - released >= 8 && rose - released <= 16,
            $sformatf("%s: s_axis_tready rose %0d fabric cycles after the release, expected 8 to 16", what,
                      rose - released));

      // Report the first low edge after the fall
      for (longint i = edge_after(assert_time); i < rose && i < longint'(ready_log.size()); i++)
        if (!ready_log[i]) begin
          progress($sformatf("%s: s_axis_tready low from fabric_clk edge %0d after the fall, high %0d after release",
                             what, i - edge_after(assert_time) + 1, rose - released));
          break;
        end
    endtask

    task release_core_reset(input string what);
      rst_n = 1'b1;
      release_time = $realtime;
      ready_around_core_reset(what);
    endtask

    task core_reset_pulse(input real low_ns, input string what);
      rst_n = 1'b0;
      assert_time = $realtime;
      #(low_ns * 1ns);
      release_core_reset(what);
    endtask

    // Time the fall of irq_done after the fall of rst_n at assert_time
    // The interrupt level is core-domain state, so it is cleared where the domain enters reset, at the second clk
    // edge after the fall. irq_done follows at the second fabric_clk edge, or at the third where a fabric_clk edge
    // meets that clk edge and the first stage resolves late.
    task irq_falls_in_core_reset(input string what);
      realtime entered;
      realtime earliest;
      realtime latest;
      bit on_edge;
      int waited;
      expect_irq(1'b0, 12, what);

      // Wait until the third fabric_clk edge after the entry is logged
      waited = 0;
      entered = core_edge_after(assert_time, 2);
      while (waited < 20 && (entered < 0.0 || fabric_edge_after(entered - 0.001, 3) < 0.0)) begin
        @(posedge fabric_clk);
        waited++;
        entered = core_edge_after(assert_time, 2);
      end
      if (entered < 0.0 || fabric_edge_after(entered - 0.001, 3) < 0.0) begin
        fail($sformatf("bench: %s: the clock edges after the fall of rst_n are not logged", what));
        return;
      end

      // Window of the fall
      earliest = fabric_edge_after(entered - 0.001, 2);
      latest = earliest;
      if (fabric_edge_after(entered - 0.001, 1) < entered + 0.001) latest = fabric_edge_after(earliest, 1);
      on_edge = 1'b0;
      foreach (fabric_edge_times[i])
        if (fabric_edge_times[i] > irq_fall_time - 0.001 && fabric_edge_times[i] < irq_fall_time + 0.001)
          on_edge = 1'b1;
      check(irq_fall_time > assert_time && on_edge && irq_fall_time > earliest - 0.001 &&
                irq_fall_time < latest + 0.001,
            $sformatf("%s: irq_done fell %0.3f ns after rst_n, expected on a fabric_clk edge %0.3f to %0.3f ns after",
                      what, irq_fall_time - assert_time, earliest - assert_time, latest - assert_time));
      progress($sformatf("%s: irq_done fell %0.3f ns after rst_n, window %0.3f to %0.3f ns", what,
                         irq_fall_time - assert_time, earliest - assert_time, latest - assert_time));
    endtask

    // Wait for a clk edge that comes 0.2 to 1.8 ns before a fabric_clk edge
    // A core reset that falls just after such an edge takes effect almost two clk cycles later, just after a
    // fabric_clk edge, so s_axis_tready falls at the fifth fabric_clk edge, the latest allowed.
    task wait_for_late_phase(input string what);
      for (int i = 0; i < 500; i++) begin
        realtime last;
        realtime gap;
        @(posedge clk);
        last = fabric_edge_times[fabric_edge_times.size() - 1];
        gap = 2 * last - fabric_edge_times[fabric_edge_times.size() - 2] - $realtime;
        if (gap > 0.2 && gap < 1.8) return;
      end
      fail($sformatf("bench: %s: no clk edge within 1.8 ns before a fabric_clk edge in 500 clk cycles", what));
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
      assert_time = $realtime;
      fabric_cycles(4);
      irq_falls_in_core_reset("core reset");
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
      first_transfer_after_release("core reset under back-pressure");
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
      assert_time = $realtime;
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
        core_reset_pulse(width, $sformatf("core reset of %0.1f ns", width));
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

      // Core reset at the phase where s_axis_tready falls last
      wait_for_late_phase("core reset at the late phase");
      #0.05;
      progress("core reset just after a clk edge and just before a fabric_clk edge");
      core_reset_pulse(60.0, "core reset at the late phase");
      forget_core_state();
      status_request("after the core reset at the late phase");
      read_back(600, 64, "words kept through the core resets");
    endtask

    // Run fabric_reset

    // The fabric reset acts at once, so tready must be low from the first fabric_clk edge after the fall
    task fabric_reset_pulse(input real low_ns);
      longint first;
      fabric_rst_n = 1'b0;
      assert_time = $realtime;
      #(low_ns * 1ns);
      fabric_rst_n = 1'b1;
      release_time = $realtime;
      first = edge_after(assert_time);
      if (first >= 0)
        check(ready_high_edges(first, longint'(ready_log.size())) == 0,
              $sformatf("s_axis_tready was high in %0d fabric cycles of the fabric reset",
                        ready_high_edges(first, longint'(ready_log.size()))));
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
      ready_after_release("fabric reset");
      first_transfer_after_release("fabric reset");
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
      ready_after_release("second fabric reset");
      expect_irq(1'b1, 12, "pending completion after the fabric reset");

      // The not-loaded error holds it up after the acknowledge, until CLEAR
      irq_low_seen = 1'b0;
      acknowledge(1);
      status_request("after IRQ_ACK 1");
      check(!irq_low_seen && irq_done === 1'b1, "irq_done fell at IRQ_ACK 1 with the not-loaded error set");
      clear_errors();
      expect_irq(1'b0, 40, "CLEAR after IRQ_ACK 1");
      status_request("after CLEAR");

      // Two short fabric resets close together, the second while the FIFOs still settle after the first
      for (int i = 0; i < 3; i++) begin
        progress($sformatf("two fabric resets %0d fabric cycles apart", 3 + 4 * i));
        fabric_reset_pulse(2.5 + 3.0 * i);
        fabric_cycles(3 + 4 * i);
        #(1.3 * i);
        fabric_reset_pulse(4.0 + 2.0 * i);
        ready_after_release("second of two close fabric resets");
        status_request("after two close fabric resets");
        fill(1300 + 8 * i, 8, i);
        read_back(1300 + 8 * i, 8, "words written after two close fabric resets");
      end
    endtask

    // Run drops

    // Pattern through three given halfwords
    function pattern_t path_pattern(int first, int second, int third);
      return make_pattern(first, second - first, 1, third - second, 1);
    endfunction

    function logic [15:0] drop_marker(int c, int cycle);
      return 16'hd000 + 16'h0100 * 16'(cycle) + 16'(c);
    endfunction

    // Store a marker from tile c, with a false predicate when enable is clear
    function void marked_store(kernel k, int c, int cycle, bit enable = 1'b1);
      k.entry[pe(0, c)][cycle].imm = drop_marker(c, cycle);
      k.entry[pe(0, c)][cycle] = stored(k.entry[pe(0, c)][cycle], SRC_IMM, PRED_ONE, !enable);
    endfunction

    // Crossbar cycle 1 drops the loads of tiles 1 to 5 on bank 3. Tiles 2, 3 and 5 then clash in one cycle. In
    // crossbar cycle 10 all six tiles clash and the stores of tiles 1 to 5 lose bank 5, which adds 11. In crossbar
    // cycle 13 the load of tile 1 beats the stores of tiles 2 and 4 on bank 2, and tile 3 clashes behind a store
    // with a false predicate. That makes 12 crossbar drops and 10 clashes.
    function kernel drop_mix_kernel();
      kernel k;
      int first_clash [3];
      first_clash = '{2, 3, 5};
      k = fresh_kernel(16, 16);
      for (int c = 0; c < 6; c++) begin
        k.entry[pe(0, c)][0].ld_en = 1'b1;
        marked_store(k, c, 8);
        k.entry[pe(0, c)][9].ld_en = 1'b1;
        k.set_load_pattern(c, make_pattern(half_address(3, 40 + c, 0), 16, 3));
        k.set_store_pattern(c, make_pattern(half_address(5, 50 + c, 0), 0, 0));
      end
      foreach (first_clash[i]) begin
        marked_store(k, first_clash[i], 2);
        k.entry[pe(0, first_clash[i])][3].ld_en = 1'b1;
      end
      marked_store(k, 2, 11);
      marked_store(k, 3, 11, 1'b0);
      marked_store(k, 4, 11);
      k.entry[pe(0, 1)][12].ld_en = 1'b1;
      k.entry[pe(0, 3)][12].ld_en = 1'b1;
      k.set_load_pattern(1, path_pattern(half_address(3, 41, 0), half_address(3, 42, 0), half_address(2, 58, 0)));
      k.set_store_pattern(2, path_pattern(half_address(2, 48, 0), half_address(5, 52, 0), half_address(2, 57, 0)));
      k.set_store_pattern(3, path_pattern(half_address(3, 48, 0), half_address(5, 53, 0), half_address(3, 49, 0)));
      k.set_store_pattern(4, make_pattern(half_address(5, 54, 0), half_address(2, 56, 0) - half_address(5, 54, 0), 1));
      k.set_store_pattern(5, make_pattern(half_address(5, 48, 0), half_address(5, 55, 0) - half_address(5, 48, 0), 1));
      return k;
    endfunction

    // All six tiles load bank 0 in every cycle, so five loads are dropped per cycle
    function kernel drop_flood_kernel(int run_length);
      kernel k;
      k = fresh_kernel(1, run_length);
      for (int c = 0; c < 6; c++) begin
        k.entry[pe(0, c)][0].ld_en = 1'b1;
        k.set_load_pattern(c, make_pattern(half_address(0, 40 + c, 0), 16, 15));
      end
      return k;
    endfunction

    // In crossbar cycle 1 tile 4 loses bank 1 to tile 1 and tile 2 loses bank 6 to tile 0, so tile 2 and bank 6
    // are recorded although bank 1 is lower. Tile 5 then loses bank 0 to tile 3 and tile 4 clashes alone.
    function kernel drop_pair_kernel();
      kernel k;
      k = fresh_kernel(16, 16);
      for (int c = 0; c < 5; c++)
        if (c != 3) k.entry[pe(0, c)][0].ld_en = 1'b1;
      k.entry[pe(0, 3)][5].ld_en = 1'b1;
      k.entry[pe(0, 5)][5].ld_en = 1'b1;
      marked_store(k, 4, 7);
      k.entry[pe(0, 4)][8].ld_en = 1'b1;
      k.set_load_pattern(0, make_pattern(half_address(6, 44, 0), 0, 0));
      k.set_load_pattern(1, make_pattern(half_address(1, 44, 0), 0, 0));
      k.set_load_pattern(2, make_pattern(half_address(6, 45, 0), 0, 0));
      k.set_load_pattern(3, make_pattern(half_address(0, 46, 0), 0, 0));
      k.set_load_pattern(4, make_pattern(half_address(1, 45, 0), 16, 1));
      k.set_load_pattern(5, make_pattern(half_address(0, 47, 0), 0, 0));
      k.set_store_pattern(4, make_pattern(half_address(4, 50, 0), 0, 0));
      return k;
    endfunction

    // Tile 1 loses bank 0 to tile 0 in kernel cycle 0, the only drop
    function kernel drop_single_kernel();
      kernel k;
      k = fresh_kernel(1, 1);
      for (int c = 0; c < 2; c++) begin
        k.entry[pe(0, c)][0].ld_en = 1'b1;
        k.set_load_pattern(c, make_pattern(half_address(0, 44 + c, 0), 0, 0));
      end
      return k;
    endfunction

    // Six stores on bank 5 in cycle 0 and six loads behind them add 11 in one crossbar cycle and nothing more
    function kernel drop_eleven_kernel();
      kernel k;
      k = fresh_kernel(2, 2);
      for (int c = 0; c < 6; c++) begin
        marked_store(k, c, 0);
        k.entry[pe(0, c)][1].ld_en = 1'b1;
        k.set_load_pattern(c, make_pattern(half_address(3, 44 + c, 0), 0, 0));
        k.set_store_pattern(c, make_pattern(half_address(5, 50 + c, 0), 0, 0));
      end
      return k;
    endfunction

    // Run one kernel at a time, so that the planned crossbar drops add to those the model already holds
    task run_drop_kernel(input int slot, input string what, input int crossbar, input int clashes, input int count);
      upload(slot);
      start_kernel(slot, model.dropped + crossbar);
      finish_kernel(what);
      check(model.kernel_dropped == crossbar && model.kernel_clashes == clashes && model.drop_count == count,
            {$sformatf("bench: %s, the model gives %0d crossbar drops, %0d clashes and a count of %0d, ", what,
                       model.kernel_dropped, model.kernel_clashes, model.drop_count),
             $sformatf("worked by hand %0d, %0d and %0d", crossbar, clashes, count)});
    endtask

    function void expect_drop_fields(int bank, int requester, int tile, string what);
      check(model.conflict && model.conflict_bank == bank && model.conflict_requester == requester && model.clash &&
                model.clash_tile == tile,
            $sformatf("bench: %s, the model records bank %0d requester %0d clash tile %0d, worked by hand %0d %0d %0d",
                      what, model.conflict_bank, model.conflict_requester, model.clash_tile, bank, requester, tile));
    endfunction

    task run_drops();
      rx_packet p;

      // Count the drops of one kernel, then again in a second run without CLEAR
      fill(320, 176, 1);
      slot_kernel[0] = drop_mix_kernel();
      run_drop_kernel(0, "crossbar drops and clashes", 12, 10, 22);
      expect_drop_fields(3, 1, 2, "crossbar drops and clashes");
      read_back(320, 176, "crossbar drops and clashes");
      status_request("after the crossbar drops and clashes");
      run_drop_kernel(0, "crossbar drops and clashes again", 12, 10, 44);
      status_request("after the second run of the drops");

      // Bring the count to 244, then past 255 in the cycle that adds 11
      slot_kernel[1] = drop_flood_kernel(40);
      run_drop_kernel(1, "bank 0 flooded for 40 cycles", 200, 0, 244);
      status_request("with 244 drops counted");
      run_drop_kernel(0, "crossbar drops and clashes into saturation", 12, 10, 255);
      status_request("with the count saturated");

      // Keep 255 through 300 more drops
      slot_kernel[1] = drop_flood_kernel(60);
      run_drop_kernel(1, "bank 0 flooded for 60 cycles", 300, 0, 255);
      status_request("after 300 drops at saturation");
      expect_drop_fields(3, 1, 2, "after saturation");

      // Add a single drop at 255, a sum of exactly 256
      slot_kernel[0] = drop_single_kernel();
      run_drop_kernel(0, "one drop at 255", 1, 0, 255);
      status_request("after one drop at 255");

      // Clear, count 245, then add 11 in one cycle for a sum of exactly 256
      clear_errors();
      slot_kernel[1] = drop_flood_kernel(49);
      run_drop_kernel(1, "bank 0 flooded for 49 cycles", 245, 0, 245);
      slot_kernel[0] = drop_eleven_kernel();
      run_drop_kernel(0, "eleven drops at 245", 5, 6, 255);
      expect_drop_fields(0, 1, 0, "eleven drops at 245");
      status_request("after eleven drops at 245");

      // Clear the count, then count two drops in the first cycle with a drop
      clear_errors();
      status_request("after CLEAR of the saturated count");
      fill(320, 176, 2);
      slot_kernel[0] = drop_pair_kernel();
      run_drop_kernel(0, "two drops in the first cycle after CLEAR", 3, 1, 4);
      expect_drop_fields(6, 2, 4, "two drops in the first cycle after CLEAR");
      read_back(320, 176, "two drops in the first cycle after CLEAR");
      status_request("after the drops that followed CLEAR");

      // Check that a fabric reset keeps the count and the fields
      progress("fabric reset with drops counted");
      fabric_reset_pulse(40.0);
      ready_after_release("fabric reset with drops counted");
      status_request("after a fabric reset with drops counted");

      // Reset the core while bank 0 is flooded, with a STATUS_REQ waiting for the release
      slot_kernel[1] = drop_flood_kernel(3000);
      upload(1);
      start_kernel(1);
      #10us;

      // Expect 255, because the kernel has run for more than 51 of its 3000 cycles by now
      model.drop_count = 255;
      status_request("while bank 0 is flooded");
      progress("core reset while bank 0 is flooded");
      rst_n = 1'b0;
      assert_time = $realtime;
      fabric_cycles(4);
      irq_falls_in_core_reset("core reset while bank 0 is flooded");
      queue_command(simple_header(CMD_STATUS_REQ));
      fabric_cycles(4);
      #3.7;
      release_core_reset("core reset while bank 0 is flooded");
      first_transfer_after_release("core reset while bank 0 is flooded");
      forget_core_state();
      next_status(p, 3000, "STATUS_REQ in the first cycle after the core reset");
      check_status(p, 1'b1, 0, "STATUS_REQ in the first cycle after the core reset");

      // Count two drops in the first cycle with a drop after the core reset
      fill(320, 176, 3);
      run_drop_kernel(0, "two drops in the first cycle after core reset", 3, 1, 4);
      expect_drop_fields(6, 2, 4, "two drops in the first cycle after core reset");
      read_back(320, 176, "two drops in the first cycle after core reset");
      status_request("after the drops that followed the core reset");
    endtask

    // Run irq

    // Edge n after time t, or -1 where it is not recorded yet
    function realtime fabric_edge_after(realtime t, int n);
      int i;
      i = fabric_edge_times.size();
      while (i > 0 && fabric_edge_times[i - 1] > t + 0.0005) i--;
      return (i + n - 1 < fabric_edge_times.size()) ? fabric_edge_times[i + n - 1] : -1.0;
    endfunction

    function realtime core_edge_after(realtime t, int n);
      int i;
      i = core_edge_times.size();
      while (i > 0 && core_edge_times[i - 1] > t + 0.0005) i--;
      return (i > 0 && i + n - 1 < core_edge_times.size()) ? core_edge_times[i + n - 1] : -1.0;
    endfunction

    // Window of an irq_done change at the ports. The command's header crossed s_axis at fabric edge accepted, and
    // word 1 of the STATUS_REQ answer behind it, which shows the changed flags, left m_axis at fabric edge answered.
    // The header passes three pointer stages, so the core can act on it at the fourth clk edge after it crossed at
    // the earliest. The level follows the flag one clk edge later and irq_done two fabric_clk edges after the level.
    // Word 1 took the flags in the cycle in which it entered the output FIFO, and left m_axis no earlier than the
    // fourth fabric_clk edge after that (three pointer stages, then the output register). One fabric_clk edge more is
    // allowed only where a fabric_clk edge meets a clk edge, since only there can a first stage resolve late.
    function void check_irq_window(bit rise, longint accepted, longint answered, string what);
      realtime accepted_time;
      realtime irq_time;
      realtime earliest;
      realtime latest;
      bit on_edge;
      bit meeting;
      string change;
      change = rise ? "rise" : "fall";
      irq_time = rise ? irq_rise_time : irq_fall_time;
      if (accepted < 0 || answered < 3 || answered >= longint'(fabric_edge_times.size())) begin
        fail($sformatf("bench: %s: fabric edges %0d and %0d are not recorded", what, accepted, answered));
        return;
      end
      accepted_time = fabric_edge_times[accepted];
      earliest = fabric_edge_after(core_edge_after(accepted_time, 5) - 0.001, 2);
      latest = fabric_edge_after(fabric_edge_times[answered - 3] + core_period_ns - 0.0015, 2);
      on_edge = 1'b0;
      meeting = 1'b0;
      for (longint i = accepted; i <= answered; i++)
        if (core_edge_after(fabric_edge_times[i] - 0.001, 1) < fabric_edge_times[i] + 0.001 &&
            core_edge_after(fabric_edge_times[i] - 0.001, 1) >= 0.0)
          meeting = 1'b1;
      foreach (fabric_edge_times[i])
        if (fabric_edge_times[i] > irq_time - 0.001 && fabric_edge_times[i] < irq_time + 0.001) on_edge = 1'b1;
      if (meeting) latest = fabric_edge_after(latest, 1);
      if (earliest < 0.0 || latest < 0.0 || irq_time < accepted_time) begin
        fail($sformatf("%s: irq_done did not %s after the command at %0.3f ns (last %s at %0.3f ns)", what, change,
                       accepted_time, change, irq_time));
        return;
      end
      check(on_edge && irq_time > earliest - 0.001 && irq_time < latest + 0.001,
            {$sformatf("%s: irq_done changed %0.3f ns after the command was accepted, ", what,
                       irq_time - accepted_time),
             $sformatf("expected on a fabric_clk edge %0.3f to %0.3f ns after it", earliest - accepted_time,
                       latest - accepted_time)});
      progress($sformatf("%s: irq_done %s %0.3f ns after the command, window %0.3f to %0.3f ns", what,
                         rise ? "rose" : "fell", irq_time - accepted_time, earliest - accepted_time,
                         latest - accepted_time));
    endfunction

    // Fabric edge at which the first of the last count words crossed s_axis
    function longint accepted_edge(int count);
      return (input_log.size() >= count) ? input_log[input_log.size() - count].cycle : -1;
    endfunction

    // Set one error while the interrupt is low and time its rise against the STATUS_REQ behind it
    task raise_error(input logic [31:0] words [$], input logic [4:0] flag, input string what);
      longint accepted;
      check(irq_done === 1'b0, $sformatf("%s: irq_done is high before the error", what));
      send_packet(words, 1'b1);
      accepted = accepted_edge(words.size());
      {expected_not_loaded, expected_feeder_busy, expected_slot_busy, expected_bad_command, expected_framing} =
          expected_errors() | flag;
      status_request(what);
      expect_irq(1'b1, 10, what);
      check_irq_window(1'b1, accepted, answer_edge, what);
    endtask

    // CLEAR with every completion acknowledged, and time the fall
    task clear_timed(input string what);
      longint accepted;
      check(irq_done === 1'b1 && expected_errors() != 5'h00 && 8'(expected_completion) == 8'(expected_acknowledged),
            $sformatf("bench: %s: CLEAR must find an error alone (irq_done %b)", what, irq_done));
      clear_errors();
      accepted = accepted_edge(1);
      status_request(what);
      expect_irq(1'b0, 10, what);
      check_irq_window(1'b0, accepted, answer_edge, what);
    endtask

    // Call with irq_low_seen cleared before the command that must leave the interrupt up
    function void check_irq_held(string what);
      check(!irq_low_seen && irq_done === 1'b1, $sformatf("%s: irq_done fell", what));
    endfunction

    task hold_irq_low(input int cycles, input string what);
      int high;
      high = 0;
      repeat (cycles) begin
        @(posedge fabric_clk);
        if (irq_done !== 1'b0) high++;
      end
      check(high == 0, $sformatf("%s: irq_done was high in %0d of %0d fabric cycles", what, high, cycles));
    endtask

    // Error between the driver's STATUS_REQ and its CLEAR, which the CLEAR erases unreported
    task lose_error(input bit wait_for_irq, input string what);
      check(irq_done === 1'b0 && !expected_irq(), $sformatf("bench: %s: the interrupt must be idle first", what));
      status_request({what, ", first STATUS_REQ"});
      send_command(start_header(1));
      expected_not_loaded = 1'b1;
      if (wait_for_irq) expect_irq(1'b1, 10, {what, ", START of the unloaded slot 1"});
      clear_errors();
      status_request({what, ", STATUS_REQ after CLEAR"});
      check(answer_flags[12:8] === 5'h00,
            $sformatf("%s: the answer after CLEAR shows error bits 12:8 = %05b, expected the error lost", what,
                      answer_flags[12:8]));
      hold_irq_low(10, {what, ", after the answer"});
    endtask

    // Fabric reset alone with an error flag set and every completion acknowledged
    task fabric_reset_with_error(input string what);
      int high_in_reset;
      int first_high;
      int ready_low;
      check(irq_done === 1'b1 && expected_errors() != 5'h00 && 8'(expected_completion) == 8'(expected_acknowledged),
            $sformatf("bench: %s: the fabric reset must find an error alone (irq_done %b)", what, irq_done));
      progress({what, ": fabric reset"});

      // Assert 3 ns after a fabric_clk edge, so that the fall shows before the next edge
      @(posedge fabric_clk);
      #3;
      fabric_rst_n = 1'b0;
      assert_time = $realtime;
      #1;
      check(irq_done === 1'b0, $sformatf("%s: irq_done still high 1 ns into the fabric reset", what));
      high_in_reset = 0;
      repeat (4) begin
        @(posedge fabric_clk);
        #1;
        if (irq_done !== 1'b0) high_in_reset++;
      end
      check(high_in_reset == 0,
            $sformatf("%s: irq_done high after %0d of 4 fabric_clk edges in the reset", what, high_in_reset));

      // Release 3 ns after an edge too. The reset synchronizer then lets go at the second edge after the release,
      // with no late resolution possible, and irq_done must follow at the fourth.
      #2;
      fabric_rst_n = 1'b1;
      release_time = $realtime;
      check(ready_high_edges(edge_after(assert_time), longint'(ready_log.size())) == 0,
            $sformatf("%s: s_axis_tready was high in the fabric reset", what));
      first_high = 0;
      for (int n = 1; n <= 8; n++) begin
        @(posedge fabric_clk);
        #1;
        if (first_high == 0 && irq_done === 1'b1) first_high = n;
        else if (first_high != 0 && irq_done !== 1'b1)
          fail($sformatf("%s: irq_done fell again at fabric_clk edge %0d after the release", what, n));
      end
      check(first_high == 4,
            $sformatf("%s: irq_done rose at fabric_clk edge %0d after the release, expected edge 4", what,
                      first_high));
      ready_after_release(what);
      ready_low = ready_low_edges(edge_after(release_time));
      progress($sformatf("%s: irq_done rose at fabric_clk edge %0d after the release, s_axis_tready at edge %0d",
                         what, first_high, ready_low));

      // The flag outlives the fabric reset, and CLEAR still lowers the interrupt
      status_request({what, ", STATUS_REQ after the release"});
      check(answer_flags[12:8] === expected_errors(),
            $sformatf("%s: error bits 12:8 after the fabric reset are %05b, expected %05b", what, answer_flags[12:8],
                      expected_errors()));
      clear_timed({what, ", CLEAR after the release"});
    endtask

    task run_irq();
      logic [31:0] packet [$];
      logic [31:0] pattern [3];
      logic [31:0] data [$];
      pattern_t incoming;

      // START of a slot that was never loaded raises the interrupt without a completion
      packet = {start_header(1)};
      raise_error(packet, 5'b10000, "START of an unloaded slot");
      check(transfer_log.size() == 3,
            $sformatf("START of an unloaded slot: %0d words on m_axis, expected the three of the STATUS_REQ answer",
                      transfer_log.size()));

      // IRQ_ACK of the latest number leaves it up, CLEAR lowers it
      irq_low_seen = 1'b0;
      acknowledge(0);
      status_request("IRQ_ACK 0 with the not-loaded error set");
      check_irq_held("IRQ_ACK 0 with the not-loaded error set");
      clear_timed("CLEAR of the not-loaded error");

      // Framing error from a KERNEL_SETUP cut after its header
      packet = {kernel_setup_header(0, 1)};
      raise_error(packet, 5'b00001, "KERNEL_SETUP cut after its header");
      clear_timed("CLEAR of the framing error");

      // Bad command
      packet = {32'hb000_0000};
      raise_error(packet, 5'b00010, "command code 0xB");
      clear_timed("CLEAR of the bad-command error");

      // An error between the driver's STATUS_REQ and CLEAR is lost, whether or not irq_done rose in between
      lose_error(1'b1, "error after irq_done rose");
      lose_error(1'b0, "error with CLEAR right behind it");

      // A fabric reset alone keeps the error, and irq_done returns after the release
      packet = {start_header(1)};
      raise_error(packet, 5'b10000, "START of slot 1 before a fabric reset");
      fabric_reset_with_error("not-loaded error across a fabric reset");

      // Slot busy, by a second START of the queued slot
      slot_kernel[0] = loop_kernel(0, 256, 400);
      upload(0);
      start_kernel(0);
      packet = {start_header(0)};
      raise_error(packet, 5'b00100, "START of the queued slot 0");
      finish_kernel("kernel behind the slot-busy error");
      irq_low_seen = 1'b0;
      acknowledge(1);
      status_request("IRQ_ACK 1 with the slot-busy error set");
      check_irq_held("IRQ_ACK 1 with the slot-busy error set");
      clear_timed("CLEAR of the slot-busy error");

      // Feeder busy, by a second FEED_IN while the first waits for its data
      incoming = make_pattern(1600, 1, 7);
      arm_feed(1'b0, incoming);
      feed_words(make_pattern(1620, 1, 7), pattern);
      packet = {feed_header(1'b0, 1620), pattern[0], pattern[1], pattern[2]};
      raise_error(packet, 5'b01000, "FEED_IN while the ingress pattern is armed");
      for (int i = 0; i < 8; i++)
        data.push_back(32'h1a1a_0000 + 32'(i));
      feed_data(incoming, data);
      clear_timed("CLEAR of the feeder-busy error");
      read_back(1600, 8, "words of the FEED_IN kept through the feeder-busy error");

      // Error beside an unacknowledged completion, CLEAR first
      run_kernel(0, "kernel for completion 2");
      send_command(32'hb000_0000);
      expected_bad_command = 1'b1;
      status_request("bad-command error beside completion 2");
      irq_low_seen = 1'b0;
      clear_errors();
      status_request("CLEAR with completion 2 unacknowledged");
      check_irq_held("CLEAR with completion 2 unacknowledged");
      acknowledge(2);
      expect_irq(1'b0, 40, "IRQ_ACK 2 after CLEAR");
      status_request("after CLEAR and IRQ_ACK 2");

      // Error beside an unacknowledged completion, IRQ_ACK first
      run_kernel(0, "kernel for completion 3");
      send_command(start_header(1));
      expected_not_loaded = 1'b1;
      status_request("not-loaded error beside completion 3");
      irq_low_seen = 1'b0;
      acknowledge(3);
      status_request("IRQ_ACK 3 with the not-loaded error set");
      check_irq_held("IRQ_ACK 3 with the not-loaded error set");
      clear_timed("CLEAR after IRQ_ACK 3");

      // Core reset clears an error and a completion together
      run_kernel(0, "kernel for completion 4");
      send_command(32'hf000_0000);
      expected_bad_command = 1'b1;
      status_request("bad-command error beside completion 4");
      progress("core reset with an error and a completion pending");
      rst_n = 1'b0;
      assert_time = $realtime;
      irq_falls_in_core_reset("core reset with an error and completion 4 pending");
      fabric_cycles(4);
      release_core_reset("core reset in the irq run");
      forget_core_state();
      status_request("after the core reset");
      hold_irq_low(20, "after the core reset");

      // A conflict alone leaves it low once the completion is acknowledged
      fill(320, 176, 1);
      slot_kernel[1] = drop_single_kernel();
      run_kernel(1, "conflict alone", 1);
      check(model.conflict && !model.clash, "bench: the conflict kernel does not set the conflict flag alone");
      acknowledge(1);
      expect_irq(1'b0, 40, "IRQ_ACK 1 with the conflict flag set");
      status_request("conflict flag alone");
      hold_irq_low(20, "conflict flag alone");
      clear_errors();

      // So does a clash alone
      fill(256, 176, 3);
      slot_kernel[0] = wrap_clash_kernel(tile_base(256, 0));
      run_kernel(0, "clash alone");
      check(model.clash && !model.conflict, "bench: the clash kernel does not set the clash flag alone");
      acknowledge(2);
      expect_irq(1'b0, 40, "IRQ_ACK 2 with the clash flag set");
      status_request("clash flag alone");
      hold_irq_low(20, "clash flag alone");
      clear_errors();
      status_request("after CLEAR of the clash");
    endtask

    // Two-page runs

    function bit two_pages(string what);
      if (PAGES >= 2) return 1'b1;
      fail($sformatf("%s needs the two-page design, and this bench is built for %0d page", what, PAGES));
      return 1'b0;
    endfunction

    // Every tile copies 8 halfwords of its own region, loaded in entry 0 and stored in entry 5
    function kernel page_copy_kernel(int load_page, int store_page, int region, int offset);
      kernel k;
      k = fresh_kernel(8, 64);
      k.load_page = load_page;
      k.store_page = store_page;
      for (int c = 0; c < 6; c++) begin
        k.entry[pe(0, c)][0].ld_en = 1'b1;
        k.entry[pe(0, c)][5] = stored(k.entry[pe(0, c)][5], SRC_LOAD);
        k.set_load_pattern(c, make_pattern(tile_base(region, c), 1, 7));
        k.set_store_pattern(c, make_pattern(tile_base(region, c) + offset, 1, 7));
      end
      return k;
    endfunction

    // Tile 0 walks up across halfword 4095 and tile 3 down across halfword 0, both in page 1
    function kernel page_wrap_kernel();
      kernel k;
      k = fresh_kernel(8, 64);
      k.load_page = 1;
      k.store_page = 1;
      k.entry[pe(0, 0)][0].ld_en = 1'b1;
      k.entry[pe(0, 0)][5] = stored(k.entry[pe(0, 0)][5], SRC_LOAD);
      k.set_load_pattern(0, make_pattern(4092, 1, 7));
      k.set_store_pattern(0, make_pattern(4094, 1, 7));
      k.entry[pe(0, 3)][1].ld_en = 1'b1;
      k.entry[pe(0, 3)][6] = stored(k.entry[pe(0, 3)][6], SRC_LOAD);
      k.set_load_pattern(3, make_pattern(6, -1, 7));
      k.set_store_pattern(3, make_pattern(1, -1, 7));
      return k;
    endfunction

    task run_pages();
      logic [31:0] data [$];
      if (!two_pages("pages")) return;
      fill(256, 200, 1);
      fill(256, 200, 2, 1);

      // Loads from one page and stores into the other, both ways
      slot_kernel[0] = page_copy_kernel(0, 1, 256, 32);
      run_kernel(0, "load page 0, store page 1");
      read_back(256, 200, "page 0 after stores into page 1");
      read_back(256, 200, "page 1 after stores from page 0", 1);
      slot_kernel[1] = page_copy_kernel(1, 0, 256, 48);
      run_kernel(1, "load page 1, store page 0");
      read_back(256, 200, "page 0 after stores from page 1");
      read_back(256, 200, "page 1 after stores into page 0", 1);

      // Word and halfword addresses wrap within the page
      for (int page = 0; page < 2; page++) begin
        data.delete();
        for (int i = 0; i < 12; i++)
          data.push_back(fill_value(2044 + i, 5 + page));
        feed_in(make_pattern(2044, 1, 11), data, page);
      end
      slot_kernel[0] = page_wrap_kernel();
      run_kernel(0, "tile addresses wrapping in page 1");
      for (int page = 0; page < 2; page++) begin
        feed_out(make_pattern(2044, 1, 11), $sformatf("page %0d across word 2047", page), page);
        feed_out(make_pattern(3, -1, 7), $sformatf("page %0d down across word 0", page), page);
      end
      status_request("after the page kernels");
    endtask

    // Tiles 1 and 3 meet on bank 5 and tiles 0 and 4 on bank 2, loads in page 0 and stores in page 1
    function kernel page_collision_kernel();
      kernel k;
      k = fresh_kernel(16, 16);
      k.load_page = 0;
      k.store_page = 1;
      k.entry[pe(0, 1)][6].imm = 16'h1111;
      k.entry[pe(0, 1)][6] = stored(k.entry[pe(0, 1)][6], SRC_IMM);
      k.set_store_pattern(1, make_pattern(half_address(5, 41, 0), 0, 0));
      k.entry[pe(0, 3)][7].ld_en = 1'b1;
      k.entry[pe(0, 3)][12] = stored(k.entry[pe(0, 3)][12], SRC_LOAD);
      k.set_load_pattern(3, make_pattern(half_address(5, 40, 1), 0, 0));
      k.set_store_pattern(3, make_pattern(half_address(3, 50, 0), 0, 0));
      k.entry[pe(0, 0)][9].ld_en = 1'b1;
      k.entry[pe(0, 0)][14] = stored(k.entry[pe(0, 0)][14], SRC_LOAD);
      k.set_load_pattern(0, make_pattern(half_address(2, 42, 0), 0, 0));
      k.set_store_pattern(0, make_pattern(half_address(0, 50, 0), 0, 0));
      k.entry[pe(0, 4)][8].imm = 16'h4444;
      k.entry[pe(0, 4)][8] = stored(k.entry[pe(0, 4)][8], SRC_IMM);
      k.set_store_pattern(4, make_pattern(half_address(2, 43, 0), 0, 0));
      return k;
    endfunction

    task run_page_conflict();
      logic [31:0] data [$];
      int run_length;
      if (!two_pages("page_conflict")) return;
      fill(320, 128, 1);
      fill(320, 128, 2, 1);
      slot_kernel[0] = page_collision_kernel();
      run_kernel(0, "one bank of both pages in one cycle", 2);
      check(model.conflict && model.conflict_bank == 5 && model.conflict_requester == 3,
            $sformatf("bench: the model records bank %0d requester %0d, worked by hand bank 5 requester 3",
                      model.conflict_bank, model.conflict_requester));
      read_back(320, 128, "page 0 after the page conflicts");
      read_back(320, 128, "page 1 after the page conflicts", 1);
      status_request("after the page conflicts");
      clear_errors();

      // Ingress writes into page 1 wait while tile 0 loads bank 0 of page 0 in every cycle
      run_length = 3000;
      fill(0, 64, 2);
      fill(480, 256, 3);
      slot_kernel[1] = busy_bank_kernel(run_length);
      upload(1);
      start_kernel(1);
      #12us;
      progress("ingress feeder writes bank 0 of page 1 while the kernel loads bank 0 of page 0");
      for (int i = 0; i < 16; i++)
        data.push_back(32'hfeed1000 + 32'(i));
      feed_in(make_pattern(800, 8, 15), data, 1);
      wait_rule = WAIT_SOME;
      wait_limit = run_length + 16;
      finish_kernel("feeder into page 1 beside loads of page 0");
      feed_out(make_pattern(800, 8, 15), "page 1 words after the feeder waits", 1);
      read_back(480, 256, "tile 1 copy of the page 0 loads");
      status_request("after the feeder waits across pages");
      clear_errors();
      status_request("after CLEAR of the page conflicts");
    endtask

    // Every tile stores a count into its own bank in every cycle, 66 words from word base of the store page
    function kernel overwrite_kernel(int base, int store_page);
      kernel k;
      k = fresh_kernel(1, 22);
      k.store_page = store_page;
      for (int c = 0; c < 6; c++) begin
        k.entry[pe(0, c)][0] = stored(alu_entry(OP_ADD, SRC_ALU, SRC_IMM, 'h0101 * (c + 1)), SRC_ALU);
        k.set_store_pattern(c, make_pattern(2 * base + 22 * c, 1, 21));
      end
      return k;
    endfunction

    task run_interlock();
      rx_packet data;
      pattern_t outgoing;
      if (!two_pages("interlock")) return;
      fill(1024, 256, 1, 1);
      slot_kernel[0] = overwrite_kernel(1214, 1);
      upload(0);
      slot_kernel[1] = overwrite_kernel(1214, 0);
      upload(1);

      // A START with store page 1 waits behind the stalled FEED_OUT of page 1
      outgoing = make_pattern(1024, 1, 255);
      ready_hold = 1'b1;
      arm_feed(1'b1, outgoing, 1);
      fabric_cycles(40);
      start_kernel(0);
      progress("START with store page 1 queued behind a stalled FEED_OUT of page 1");
      fabric_cycles(1500);
      check(irq_done === 1'b0, "the kernel that stores into page 1 was taken while FEED_OUT still had page 1 to read");
      ready_hold = 1'b0;
      next_data(data, 3000, "FEED_OUT of page 1 ahead of the queued kernel");
      check_feed_out(outgoing, data, "FEED_OUT of page 1 ahead of the queued kernel", 1);
      finish_kernel("kernel held behind the FEED_OUT of its store page");
      read_back(1024, 256, "page 1 after the held kernel", 1);
      acknowledge(1);
      expect_irq(1'b0, 40, "IRQ_ACK of the held kernel");

      // A START with store page 0 is taken beside the stalled FEED_OUT of page 1
      fill(1024, 256, 2);
      fill(1024, 256, 3, 1);
      ready_hold = 1'b1;
      arm_feed(1'b1, outgoing, 1);
      fabric_cycles(40);
      start_kernel(1);
      progress("START with store page 0 beside a stalled FEED_OUT of page 1");
      expect_irq(1'b1, 1500, "kernel on page 0 beside the stalled FEED_OUT of page 1");
      ready_hold = 1'b0;
      next_data(data, 3000, "FEED_OUT of page 1 beside the kernel on page 0");
      check_feed_out(outgoing, data, "FEED_OUT of page 1 beside the kernel on page 0", 1);
      finish_kernel("kernel on page 0 beside the FEED_OUT of page 1");
      read_back(1024, 256, "page 0 after the kernel beside the FEED_OUT", 0);
      acknowledge(2);
      expect_irq(1'b0, 40, "IRQ_ACK of the kernel beside the FEED_OUT");
      status_request("after the egress interlock");
    endtask

    task run_page_status();
      logic [31:0] data [$];
      rx_packet sent;
      pattern_t p;
      if (!two_pages("page_status")) return;
      fill(256, 200, 1);
      fill(256, 200, 2, 1);

      // Each pair of pages comes back in its completion
      for (int i = 0; i < 4; i++) begin
        slot_kernel[i % 2] = page_copy_kernel(i % 2, i / 2, 256, 16 + 8 * i);
        run_kernel(i % 2, $sformatf("load page %0d, store page %0d", i % 2, i / 2));
      end
      read_back(256, 200, "page 0 after kernels on all pairs of pages");
      read_back(256, 200, "page 1 after kernels on all pairs of pages", 1);
      status_request("STATUS_REQ after a kernel on page 1");

      // A refused FEED_IN leaves the armed pattern and its page
      fill(1500, 8, 4);
      p = make_pattern(1500, 1, 7);
      arm_feed(1'b0, p, 1);
      arm_feed(1'b0, p, 0);
      expected_feeder_busy = 1'b1;
      for (int i = 0; i < 8; i++)
        data.push_back(32'h9a9e0000 + 32'(i));
      feed_data(p, data, 1);
      read_back(1500, 8, "page 1 after a refused FEED_IN of page 0", 1);
      read_back(1500, 8, "page 0 after a refused FEED_IN of page 0");

      // A refused FEED_OUT leaves the armed pattern and its page
      ready_hold = 1'b1;
      arm_feed(1'b1, p, 1);
      arm_feed(1'b1, p, 0);
      ready_hold = 1'b0;
      next_data(sent, 400, "FEED_OUT of page 1 ahead of a refused FEED_OUT of page 0");
      check_feed_out(p, sent, "FEED_OUT of page 1 ahead of a refused FEED_OUT of page 0", 1);
      status_request("refused FEED_IN and FEED_OUT");
      clear_errors();
      status_request("after CLEAR of the feeder-busy error");
    endtask

    // Reset of one domain while page 0 runs, page 1 drains and a kernel on page 1 waits
    task run_pingpong_reset(input bit core);
      rx_packet data;
      int cut_before;
      string what;
      if (!two_pages(core ? "pingpong_core_reset" : "pingpong_fabric_reset")) return;
      what = core ? "core reset" : "fabric reset";
      fill(256, 200, 1);
      fill(256, 200, 2, 1);
      fill(1200, 64, 3, 1);
      slot_kernel[0] = loop_kernel(0, 256, 3000);
      slot_kernel[1] = page_copy_kernel(1, 1, 256, 32);
      upload(0);
      upload(1);
      start_kernel(0);
      #12us;
      fill(1300, 32, 4, 1);
      arm_feed(1'b1, make_pattern(1200, 1, 63), 1);
      start_kernel(1);
      fabric_cycles(30);
      cut_before = cut_packets;
      progress($sformatf("%s while page 0 runs and page 1 drains", what));
      if (core) begin
        core_reset_pulse(60.0, what);
        forget_core_state();

        // The stores of the cut kernel are unknown
        for (int c = 0; c < 6; c++)
          for (int i = 0; i < 32; i++)
            model.memory[(tile_base(256, c) + i) >> 1] = 'x;
        fabric_cycles(60);
        check(open_packet == null, "core reset in ping-pong: m_axis left a packet open");
        if (data_queue.size() > 0) begin
          data = data_queue.pop_front();
          check(data.words.size() > 0 && data.words.size() <= 64,
                $sformatf("core reset in ping-pong: egress packet of %0d words", data.words.size()));
          for (int j = 0; j < data.words.size() && j < 64; j++)
            check(data.words[j] === model.memory[2048 + 1200 + j],
                  $sformatf("core reset in ping-pong: egress word %0d expected %08h, seen %08h", j,
                            model.memory[2048 + 1200 + j], data.words[j]));
        end
        status_request("after the core reset in ping-pong");
        upload(1);
        upload(0);
        run_kernel(1, "page 1 kernel after the core reset");
        run_kernel(0, "page 0 kernel after the core reset");
      end else begin
        fabric_reset_pulse(47.0);
        check(cut_packets == cut_before + 1, "the FEED_OUT of page 1 was not cut by the fabric reset");
        ready_after_release(what);
        wait_rule = WAIT_ANY;
        finish_kernel("page 0 kernel across the fabric reset");
        finish_kernel("page 1 kernel queued across the fabric reset");
        check(data_queue.size() == 0, "m_axis sent the tail of the FEED_OUT cut by the fabric reset");
        acknowledge(2);
      end
      read_back(256, 200, $sformatf("page 0 after the %s", what));
      read_back(256, 200, $sformatf("page 1 after the %s", what), 1);
      read_back(1200, 64, $sformatf("page 1 drained words after the %s", what), 1);
      read_back(1300, 32, $sformatf("page 1 words written before the %s", what), 1);
      status_request($sformatf("after the %s in ping-pong", what));
    endtask

    // Double-buffered FIR over both pages

    task run_pingpong();
      string names [6];
      logic [35:0] files [6][$];
      stream_packet setup [$];
      stream_packet readback [$];
      logic [15:0] taps [$];
      logic [31:0] drain [$];
      logic [31:0] clear [$];
      int length;
      int blocks;
      int region_words;
      int outputs;
      longint first_start;
      longint first_completion;
      longint last_completion;
      real per_cycle;
      real expected_rate;
      int expected_span;
      int span;
      bit ok;
      bit all_ok;
      if (!two_pages("pingpong")) return;
      names = '{"pingpong_setup.stream.hex", "pingpong_readback.stream.hex", "pingpong_samples.hex",
                "pingpong_map.hex", "pingpong_expected.hex", "taps.hex"};
      all_ok = 1'b1;
      foreach (names[i]) begin
        read_hex(names[i], files[i], ok);
        all_ok &= ok;
      end
      if (!all_ok) return;
      stream_packets(names[0], files[0], setup, ok);
      all_ok &= ok;
      stream_packets(names[1], files[1], readback, ok);
      all_ok &= ok;
      foreach (files[5][i])
        taps.push_back(files[5][i][15:0]);
      if (!all_ok) return;

      // Run length from the KERNEL_SETUP of both slots, which must agree
      length = 0;
      foreach (setup[i])
        if (setup[i].configuration && setup[i].words[0][31:28] == CMD_KERNEL_SETUP && setup[i].words.size() == 2) begin
          if (length != 0 && length != int'(setup[i].words[1][19:0]))
            fail("pingpong_setup.stream.hex sets up two run lengths");
          length = int'(setup[i].words[1][19:0]);
        end else if (setup[i].configuration && setup[i].words[0][31:28] inside {CMD_START, CMD_FEED_IN, CMD_FEED_OUT,
                                                                                 CMD_STATUS_REQ}) begin
          fail($sformatf("pingpong_setup.stream.hex packet %0d has command %0h", i, setup[i].words[0][31:28]));
          return;
        end
      if (length == 0 || readback.size() != 1 || readback[0].words.size() != 4 ||
          readback[0].words[0][31:28] != CMD_FEED_OUT) begin
        fail("the ping-pong files hold no run length or no single FEED_OUT");
        return;
      end
      blocks = files[2].size() / length;
      region_words = (readback[0].words[2][21:11] + 1) * (readback[0].words[3][10:0] + 1) *
                     (readback[0].words[3][21:11] + 1);
      outputs = files[3].size();
      check(blocks >= 4 && files[2].size() == blocks * length && files[4].size() == blocks * region_words,
            $sformatf("ping-pong files: %0d samples and %0d expected words for blocks of %0d samples and %0d words",
                      files[2].size(), files[4].size(), length, region_words));
      if (blocks < 4 || files[4].size() != blocks * region_words) return;
      progress($sformatf("ping-pong FIR over %0d blocks of %0d samples", blocks, length));

      // Both slots, then the output regions of both pages cleared
      foreach (setup[i]) begin
        send_packet(setup[i].words, setup[i].configuration);
        if (setup[i].configuration) record_context(setup[i].words);
      end
      for (int page = 0; page < 2; page++) begin
        clear = {readback[0].words[0] & ~32'hf0010000 | {CMD_FEED_IN, 28'h0} | 32'(page << 16),
                 readback[0].words[1], readback[0].words[2], readback[0].words[3]};
        send_config(clear);
        clear.delete();
        for (int i = 0; i < region_words; i++)
          clear.push_back(32'h0);
        send_packet(clear, 1'b0);
      end
      wait_rule = WAIT_ANY;

      // Block 0 runs on page 0 while block 1 fills page 1
      pingpong_feed(files[2], 0, length);
      send_command(start_header(0, 0, 0));
      first_start = core_cycle;
      pingpong_feed(files[2], 1, length);
      send_command(start_header(1, 1, 1));

      // Each completion drains its page and refills it for the block after next
      for (int block = 0; block < blocks; block++) begin
        rx_packet p;
        int page;
        page = block % 2;
        next_status(p, 20000, $sformatf("ping-pong block %0d", block));
        last_completion = core_cycle;
        if (block == 0) first_completion = core_cycle;
        expected_completion++;
        check_status(p, 1'b0, page, $sformatf("ping-pong block %0d completion", block), 3 * page);
        if (block > 0) pingpong_check(files, block - 1, length, region_words, taps);
        drain = readback[0].words;
        drain[0] = drain[0] | 32'(page << 16);
        send_config(drain);
        if (block + 2 < blocks) begin
          pingpong_feed(files[2], block + 2, length);
          send_command(start_header(page, page, page));
        end
      end
      pingpong_check(files, blocks - 1, length, region_words, taps);

      // The loop is kernel-bound when every block takes no longer than the first, which nothing delayed
      per_cycle = 12.0 * outputs * blocks / real'(last_completion - first_start);
      expected_rate = 12.0 * outputs / real'(first_completion - first_start);
      $display("FIGURE pingpong_mul_per_cycle %0.3f", per_cycle);
      progress($sformatf("%0d outputs in %0d core cycles from the first START to the last status packet, %0d for block 0",
                         outputs * blocks, last_completion - first_start, first_completion - first_start));
      check(per_cycle >= 0.95 * expected_rate && per_cycle <= 12.0 * outputs / length,
            $sformatf("ping-pong gives %0.3f multiplies per cycle, expected %0.3f (block 0 alone) within 5 percent",
                      per_cycle, expected_rate));

      // Compare the span with the kernels' own time, with one load where both slots become resident
      if (REUSE) expected_span = blocks * (length + KERNEL_CYCLES) + LOAD_CYCLES;
      else expected_span = blocks * (length + KERNEL_CYCLES + LOAD_CYCLES);
      span = int'(last_completion - first_start);
      progress($sformatf("ping-pong took %0d core cycles, the kernels alone %0d (%0d blocks of %0d cycles, %0d %s)",
                         span, expected_span, blocks, length, REUSE ? 1 : blocks, "loads"));
      check(real'(span) <= 1.05 * real'(expected_span),
            $sformatf("ping-pong took %0d core cycles from the first START to the last status packet, %s %0d",
                      span, "expected at most 5 percent over", expected_span));
      acknowledge(expected_completion);
      expect_irq(1'b0, 40, "IRQ_ACK after the ping-pong");
      status_request("after the ping-pong");
    endtask

    // Samples of one block into halfword 0 of its page
    task pingpong_feed(input logic [35:0] samples [$], input int block, input int length);
      logic [31:0] words [$];
      logic [31:0] packet [$];
      pattern_t p;
      for (int i = 0; i < length; i += 2)
        words.push_back({samples[block * length + i + 1][15:0], samples[block * length + i][15:0]});
      p = make_pattern(0, 1, words.size() - 1);
      arm_feed(1'b0, p, block % 2);
      send_packet(words, 1'b0);
    endtask

    // Check one drained block word by word against the model and output by output against the direct FIR
    task pingpong_check(input logic [35:0] files [6][$], input int block, input int length, input int region_words,
                        input logic [15:0] taps [$]);
      rx_packet data;
      logic [15:0] samples [$];
      int wrong;
      int matched;
      next_data(data, 8000, $sformatf("ping-pong block %0d read-back", block));
      if (data == null) return;
      check(!data.aborted && data.words.size() == region_words,
            $sformatf("ping-pong block %0d: read-back of %0d words, expected %0d", block, data.words.size(),
                      region_words));
      wrong = 0;
      for (int i = 0; i < region_words && i < data.words.size(); i++) begin
        checks++;
        if (data.words[i] !== files[4][block * region_words + i][31:0]) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("ping-pong block %0d word %0d: expected %08h, seen %08h", block, i,
                           files[4][block * region_words + i][31:0], data.words[i]));
        end
      end
      for (int i = 0; i < length; i++)
        samples.push_back(files[2][block * length + i][15:0]);
      matched = 0;
      foreach (files[3][n]) begin
        int h;
        logic [15:0] seen;
        h = int'(files[3][n]);
        if (h / 2 >= data.words.size()) continue;
        seen = h[0] ? data.words[h / 2][31:16] : data.words[h / 2][15:0];
        checks++;
        if (seen === fir_output(taps, samples, n)) begin
          matched++;
        end else begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("ping-pong block %0d output %0d: direct FIR gives %04h, seen %04h", block, n,
                           fir_output(taps, samples, n), seen));
        end
      end
      if (wrong > 8) fail($sformatf("ping-pong block %0d: %0d words or outputs differ in all", block, wrong));
      progress($sformatf("ping-pong block %0d: %0d of %0d outputs match the direct FIR", block, matched,
                         files[3].size()));
    endtask

    // Resident kernels

    real round_trip = 0.0;

    // Keep the words of a whole CTX_WRITE in the image of its slot
    function void record_context(logic [31:0] words [$]);
      int slot;
      int address;
      int count;
      if (words.size() == 0 || words[0][31:28] != CMD_CTX_WRITE) return;
      slot = int'(words[0][24]);
      address = int'(words[0][8:0]);
      count = int'(words[0][20:12]) + 1;
      if (words.size() != count + 1) begin
        bank_valid[slot] = 1'b0;
        return;
      end
      for (int i = 0; i < count; i++) begin
        if (address < 480) bank_image[slot][address] = words[1 + i];
        address = (address + 1) % 512;
      end
      bank_valid[slot] = 1'b1;
      for (int i = 0; i < 480; i++)
        if ($isunknown(bank_image[slot][i])) bank_valid[slot] = 1'b0;
    endfunction

    // Write words of a slot with one CTX_WRITE and keep them in its image
    task write_context(input int slot, input int address, input logic [31:0] words [$]);
      logic [31:0] packet [$];
      packet = {ctx_write_header(slot, words.size(), address)};
      foreach (words[i])
        packet.push_back(words[i]);
      send_config(packet);
      record_context(packet);
      slot_loaded[slot] = 1'b1;
    endtask

    function real core_cycles_between(longint first, longint last);
      if (first < 0 || last < first || last >= longint'(fabric_edge_times.size())) return -1.0;
      return (fabric_edge_times[last] - fabric_edge_times[first]) / core_period_ns;
    endfunction

    function void note_without_reuse(string what);
      if (!REUSE)
        progress($sformatf("note: %s leaves out its resident-kernel checks, because the bench is built without %s",
                           what, "KIESERITE_REUSE, and expects a load at every START instead"));
    endfunction

    // Time STATUS_REQ from its transfer to the end of its answer, the shortest of three
    task measure_round_trip();
      round_trip = 1.0e9;
      repeat (3) begin
        rx_packet p;
        longint sent;
        send_command(simple_header(CMD_STATUS_REQ));
        sent = input_log[input_log.size() - 1].cycle;
        next_status(p, 3000, "STATUS_REQ timed for the round trip");
        check_status(p, 1'b1, 0, "STATUS_REQ timed for the round trip");
        if (p != null && core_cycles_between(sent, p.end_cycle) < round_trip)
          round_trip = core_cycles_between(sent, p.end_cycle);
      end
      progress($sformatf("STATUS_REQ round trip of %0.1f core cycles", round_trip));
    endtask

    // Compare the time of a START with the cycle table
    real kernel_time = 0.0;

    function void check_kernel_time(int run_length, bit load, string what, int late_beats = 0);
      real expected;
      bit loads;
      string kind;
      loads = load || !REUSE;
      kind = loads ? "with a load" : "no load";
      kernel_time = core_cycles_between(start_edge, completion_edge);
      expected = round_trip + real'((loads ? LOAD_CYCLES : 0) + run_length + REPORT_CYCLES);
      check(kernel_time >= expected - EARLY_CYCLES && kernel_time <= expected + LATE_CYCLES + real'(late_beats),
            $sformatf("%s: %0.1f core cycles from START to the end of its status packet, expected %0.1f %s",
                      what, kernel_time, expected,
                      $sformatf("(round trip %0.1f, run length %0d, %s) within -%0.0f to +%0.0f", round_trip,
                                run_length, kind, EARLY_CYCLES, LATE_CYCLES + real'(late_beats))));
      progress($sformatf("%s took %0.1f core cycles, %0.1f beyond the round trip (%s)", what, kernel_time,
                         kernel_time - round_trip, kind));
    endfunction

    // Run a slot, check its time and read back its stores
    task timed_kernel(input int slot, input bit load, input int region, input int tag, input string what);
      fill(region, 184, tag);
      start_kernel(slot);
      finish_kernel(what);
      check_kernel_time(slot_kernel[slot].run_length, load, what);
      read_back(region, 184, what);
    endtask

    // Require the probe to have seen a skipped load
    function void expect_probed_starts(string what);
`ifdef KIESERITE_PROBE
      check(!REUSE || probe_resident_starts > 0,
            $sformatf("%s: the context store probe saw no START without a load", what));
`else
      progress($sformatf("note: %s is judged at the ports alone, because the bench is built without KIESERITE_PROBE",
                         what));
`endif
    endfunction

    // Run resident
    task run_resident();
      kernel base;
      kernel changed;
      logic [31:0] image [480];
      logic [31:0] other [480];
      logic [31:0] words [$];
      logic [31:0] packet [$];
      real header_at;
      int differ;
      int word;
      int n;
      note_without_reuse("resident");
      base = loop_kernel(0, 256, 200);

      // Change one immediate bit, which lies in one context word alone
      changed = base.copy();
      n = pe(0, 2);
      changed.entry[n][0].imm = changed.entry[n][0].imm ^ 16'h0002;
      base.context_words(image);
      changed.context_words(other);
      differ = 0;
      word = -1;
      for (int i = 0; i < 480; i++)
        if (image[i] !== other[i]) begin
          differ++;
          word = i;
        end
      if (differ != 1) begin
        fail($sformatf("bench: the changed kernel differs in %0d context words, not one", differ));
        return;
      end
      measure_round_trip();

      // Load equal slots once
      slot_kernel[0] = base.copy();
      slot_kernel[1] = base.copy();
      upload(0);
      upload(1);
      timed_kernel(0, 1'b1, 256, 1, "slot 0, first START");
      timed_kernel(1, 1'b0, 256, 2, "slot 1 equal to slot 0");
      timed_kernel(0, 1'b0, 256, 3, "slot 0 after slot 1");

      // Change one word of slot 1, whose load then leaves slot 0 out
      progress($sformatf("slot 1 rewritten with context word %0d changed", word));
      slot_kernel[1] = changed.copy();
      upload(1);
      timed_kernel(0, 1'b0, 256, 4, "slot 0 beside slot 1 one word apart");
      timed_kernel(1, 1'b1, 256, 5, "slot 1 one word apart");
      timed_kernel(0, 1'b1, 256, 6, "slot 0 after the load of slot 1 one word apart");

      // Make slot 1 equal again
      slot_kernel[1] = base.copy();
      upload(1);
      timed_kernel(1, 1'b1, 256, 7, "slot 1 equal again");
      timed_kernel(0, 1'b0, 256, 8, "slot 0 after the load of the equal slot 1");

      // Rewrite a word of slot 0, then one of slot 1 during the load of slot 0
      words = {image[0]};
      write_context(0, 0, words);
      fill(256, 184, 9);
      start_kernel(0);
      fabric_cycles(60);
      write_context(1, 0, words);
      header_at = core_cycles_between(start_edge, input_log[input_log.size() - 2].cycle);
      if (header_at < 0.0 || header_at > real'(LOAD_CYCLES) - 100.0)
        fail($sformatf("bench: the CTX_WRITE header went %0.1f core cycles after START, not inside the load",
                       header_at));
      finish_kernel("slot 0 rewritten with its own word");
      check_kernel_time(base.run_length, 1'b1, "slot 0 rewritten with its own word");
      read_back(256, 184, "slot 0 rewritten with its own word");
      timed_kernel(1, 1'b1, 256, 10, "slot 1 rewritten during the load of slot 0");
      timed_kernel(0, 1'b0, 256, 11, "slot 0 after the load of slot 1");

      // Cut a CTX_WRITE of slot 1 short, then write it again
      packet = {ctx_write_header(1, 8, 80), ~image[80], ~image[81], ~image[82]};
      send_config(packet);
      expected_framing = 1'b1;
      slot_loaded[1] = 1'b0;
      bank_valid[1] = 1'b0;
      for (int i = 80; i < 83; i++)
        bank_image[1][i] = 'x;
      send_command(start_header(1));
      expected_not_loaded = 1'b1;
      status_request("START of slot 1 after a cut CTX_WRITE");
      clear_errors();
      timed_kernel(0, 1'b0, 256, 12, "slot 0 beside the cut slot 1");
      words.delete();
      for (int i = 80; i < 88; i++)
        words.push_back(image[i]);
      write_context(1, 80, words);
      timed_kernel(1, 1'b1, 256, 13, "slot 1 written again after the cut");
      timed_kernel(0, 1'b0, 256, 14, "slot 0 after the load of the rewritten slot 1");

      // Write the resident slot 0 before its next START
      slot_kernel[0] = loop_kernel(3, 256, 200);
      upload(0);
      timed_kernel(0, 1'b1, 256, 15, "slot 0 written while resident");
      timed_kernel(1, 1'b1, 256, 1, "slot 1 after the load of a different slot 0");
      status_request("after the resident kernels");
      expect_probed_starts("resident");
    endtask

    // Run resident_empty
    task run_resident_empty();
      logic [31:0] words [$];
      note_without_reuse("resident_empty");
      measure_round_trip();
      fill(600, 184, 1);
      slot_kernel[0] = loop_kernel(1, 256, 200);
      upload(0);
      timed_kernel(0, 1'b1, 256, 2, "first START");

      // Run no cycle, so nothing is stored
      slot_kernel[0].run_length = 0;
      upload(0);
      timed_kernel(0, 1'b0, 256, 3, "run length 0, resident");

      // Change the store patterns and run length between resident runs
      slot_kernel[0].run_length = 150;
      for (int c = 0; c < 6; c++)
        slot_kernel[0].set_store_pattern(c, make_pattern(tile_base(600, c), 1, 31));
      upload(0);
      timed_kernel(0, 1'b0, 600, 4, "new parameters and run length, resident");
      read_back(256, 184, "region of the old store patterns");

      // Load with run length 0, which leaves the slot resident
      words = {bank_image[0][0]};
      write_context(0, 0, words);
      slot_kernel[0].run_length = 0;
      upload(0);
      timed_kernel(0, 1'b1, 600, 5, "run length 0 with a load");
      slot_kernel[0].run_length = 200;
      upload(0);
      timed_kernel(0, 1'b0, 600, 6, "after the load of run length 0");
      status_request("after the runs of length 0");
      expect_probed_starts("resident_empty");
    endtask

    // Run resident_params
    task run_resident_params();
      logic [31:0] data [$];
      pattern_t incoming;
      real data_at;
      note_without_reuse("resident_params");
      measure_round_trip();
      fill(256, 184, 1);
      fill(768, 184, 2);
      fill(1100, 184, 3);
      slot_kernel[0] = loop_kernel(0, 256, 200);
      slot_kernel[1] = loop_kernel(2, 768, 200);
      upload(0);
      upload(1);

      // Wait for the parameter beats of the uploads, so that the START finds the parser idle
      fabric_cycles(40);
      start_kernel(0);

      // Move the stores of slot 1 with six parameter beats, then feed 64 words
      for (int c = 0; c < 6; c++)
        slot_kernel[1].set_store_pattern(c, make_pattern(tile_base(1100, c), 1, 31));
      upload(1);
      incoming = make_pattern(1500, 1, 63);
      for (int i = 0; i < 64; i++)
        data.push_back(32'h5a5a_0000 + 32'(i));
      feed_in(incoming, data);
      data_at = core_cycles_between(start_edge, input_log[input_log.size() - 1].cycle);
      progress($sformatf("PARAM_WRITE, FEED_IN and 64 words went within %0.1f core cycles of the START", data_at));
      if (REUSE)
        check(data_at >= 0.0 && data_at < real'(LOAD_CYCLES),
              $sformatf("s_axis took the packets behind PARAM_WRITE %0.1f core cycles after START, %s %0d", data_at,
                        "not within the load of", LOAD_CYCLES));
      finish_kernel("slot 0 loaded beside PARAM_WRITE and FEED_IN");
      if (REUSE)
        check_kernel_time(200, 1'b1, "slot 0 loaded beside PARAM_WRITE and FEED_IN", 6);
      else
        progress("note: the time of a load beside PARAM_WRITE is given only for resident kernels, and is not checked");
      read_back(256, 184, "slot 0 loaded beside PARAM_WRITE and FEED_IN");
      feed_out(incoming, "words fed in during the load");

      // Run slot 1 with its new parameters, then again without a load
      timed_kernel(1, 1'b1, 1100, 4, "slot 1 with the parameters written during the load");
      read_back(768, 184, "region of the old store patterns of slot 1");
      timed_kernel(1, 1'b0, 1100, 5, "slot 1 again");
      status_request("after the parameters written during a load");
      expect_probed_starts("resident_params");
    endtask

    // Run alternate
    // Each time at the ports is good to a fabric cycle (1.7 core cycles), so the load time is taken from the
    // means of two resident and four loading STARTs.
    task run_alternate();
      real baseline;
      real load_sum;
      int load_cycles;
      note_without_reuse("alternate");
      measure_round_trip();
      fill(768, 184, 1);
      slot_kernel[0] = loop_kernel(0, 256, 200);
      slot_kernel[1] = loop_kernel(1, 768, 200);
      upload(0);
      upload(1);
      timed_kernel(0, 1'b1, 256, 2, "kernel A, first START");
      baseline = 0.0;
      for (int i = 0; i < 2; i++) begin
        timed_kernel(0, 1'b0, 256, 3 + i, "kernel A again");
        baseline += kernel_time / 2.0;
      end

      // Alternate the kernels, so that every START loads
      if (!REUSE) baseline = round_trip + real'(200 + REPORT_CYCLES);
      load_sum = 0.0;
      for (int i = 0; i < 4; i++) begin
        int slot;
        slot = (i + 1) % 2;
        timed_kernel(slot, 1'b1, slot ? 768 : 256, 5 + i, $sformatf("kernel %s in turn", slot ? "B" : "A"));
        load_sum += kernel_time - baseline;
      end
      load_cycles = int'(load_sum / 4.0);
      $display("FIGURE load_cycles %0d", load_cycles);
      check(load_cycles >= LOAD_CYCLES - 2 && load_cycles <= LOAD_CYCLES + 2,
            $sformatf("a load took %0.1f core cycles, expected %0d within 2", load_sum / 4.0, LOAD_CYCLES));
      status_request("after the kernels in turn");
      expect_probed_starts("alternate");
    endtask

    // Run resident_reset
    task run_resident_reset();
      logic [31:0] image [480];
      logic [31:0] packet [$];
      longint sent_before;
      longint sent_at_reset;
      note_without_reuse("resident_reset");
      measure_round_trip();
      slot_kernel[0] = loop_kernel(2, 256, 200);
      slot_kernel[1] = slot_kernel[0].copy();
      upload(0);
      upload(1);
      timed_kernel(0, 1'b1, 256, 1, "slot 0, first START");
      timed_kernel(1, 1'b0, 256, 2, "slot 1 equal to slot 0");

      // Reset the fabric side, which keeps both slots resident
      fabric_reset_pulse(47.0);
      ready_after_release("fabric reset between resident runs");
      timed_kernel(0, 1'b0, 256, 3, "slot 0 after a fabric reset");

      // Cut a CTX_WRITE of slot 1 by a fabric reset, which leaves slot 0 resident
      slot_kernel[1].context_words(image);
      packet = {ctx_write_header(1, 59, 0)};
      for (int i = 0; i < 59; i++)
        packet.push_back(image[i]);
      sent_before = tx_sent;
      fork
        send_packet(packet, 1'b1);
        begin
          fabric_cycles(20);
          progress("fabric reset in the middle of a CTX_WRITE of slot 1");
          #1.1;
          sent_at_reset = tx_sent - sent_before;
          fabric_reset_pulse(47.0);
        end
      join
      if (sent_at_reset < 2 || sent_at_reset >= longint'(packet.size()))
        fail($sformatf("bench: the fabric reset came after %0d of %0d words, not inside the packet", sent_at_reset,
                       packet.size()));
      slot_loaded[1] = 1'b0;
      ready_after_release("fabric reset in a CTX_WRITE");
      send_command(start_header(1));
      expected_not_loaded = 1'b1;
      status_request("START of slot 1 after its CTX_WRITE was cut");
      clear_errors();
      timed_kernel(0, 1'b0, 256, 4, "slot 0 after a CTX_WRITE of slot 1 was cut");
      upload(1);
      timed_kernel(1, 1'b1, 256, 5, "slot 1 written again after the cut");

      // Reset the core, which clears both slots
      core_reset_pulse(60.0, "core reset between resident runs");
      forget_core_state();
      status_request("after the core reset");
      upload(0);
      upload(1);
      timed_kernel(1, 1'b1, 256, 6, "slot 1 after the core reset");
      timed_kernel(0, 1'b0, 256, 7, "slot 0 after the load of slot 1");
      status_request("after the resets between resident runs");
      expect_probed_starts("resident_reset");
    endtask

    // Cut configuration headers

    // Every row 1 PE adds a step to its ALU register and sends it down, and its row 0 PE stores it with a mask
    function kernel cut_header_kernel(int set, int region);
      kernel k;
      k = fresh_kernel(1, 20);
      for (int c = 0; c < 6; c++) begin
        k.entry[pe(1, c)][0] = linked(alu_entry(OP_ADD, SRC_ALU, SRC_IMM, 3 + c + 5 * set), OUT_ALU);
        k.entry[pe(0, c)][0] = stored(alu_entry(OP_XOR, SRC_V, SRC_IMM, 'h0100 * (set + 1) + c), SRC_ALU);
        k.set_store_pattern(c, make_pattern(tile_base(region, c), 1, 19));
      end
      return k;
    endfunction

    // Run ctx_cut_header
    task run_ctx_cut_header();
      logic [31:0] image [480];
      logic [31:0] words [$];
      rx_packet p;
      int region;
      int settle;
      region = 256;
      note_without_reuse("ctx_cut_header");
      measure_round_trip();

      // Write and run a whole kernel in slot 0
      slot_kernel[0] = cut_header_kernel(0, region);
      slot_kernel[0].context_words(image);
      foreach (image[i])
        words.push_back(image[i]);
      write_context(0, 0, words);
      upload(0);
      timed_kernel(0, 1'b1, region, 1, "slot 0, first START");
      acknowledge(1);

      // Cut a CTX_WRITE of slot 0 at its header, then start slot 0
      progress("CTX_WRITE header of slot 0 with tlast, then START of slot 0");
      send_command(ctx_write_header(0, 4, 100));
      expected_framing = 1'b1;
      slot_loaded[0] = 1'b0;
      send_command(start_header(0));
      expected_not_loaded = 1'b1;
      status_request("START of slot 0 after a CTX_WRITE cut at its header");

      // Wait out a load and a run of slot 0, which must not complete
      settle = int'(real'(LOAD_CYCLES + 20 + KERNEL_CYCLES + 200) * core_period_ns / 10.0);
      fabric_cycles(settle);
      p = (status_queue.size() > 0) ? status_queue[0] : null;
      check(p == null,
            $sformatf("discarded START of slot 0: %0d status packets within %0d fabric cycles, the first %08h %s",
                      status_queue.size(), settle, (p != null) ? p.words[0] : 32'h0,
                      (p != null) ? $sformatf("(reply %0d, slot %0d, completion %0d)", p.words[0][8],
                                              p.words[0][24], p.words[0][23:16]) : ""));
      status_queue.delete();
      check(irq_done === 1'b1, "irq_done is low with the framing and not-loaded errors set");
      status_request("slot 0 after the discarded START");

      // Clear the errors, which leaves no completion unacknowledged
      clear_errors();
      status_request("after CLEAR");
      expect_irq(1'b0, 40, "CLEAR with completion 1 acknowledged");

      // Write slot 0 whole with another kernel, whose START must load it
      slot_kernel[0] = cut_header_kernel(1, region);
      slot_kernel[0].context_words(image);
      words.delete();
      foreach (image[i])
        words.push_back(image[i]);
      write_context(0, 0, words);
      upload(0);
      timed_kernel(0, 1'b1, region, 2, "slot 0 written again after the cut header");
      acknowledge(2);
      status_request("after the kernel written again");
      expect_irq(1'b0, 40, "IRQ_ACK 2");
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
          if (kernel_packets[s][i].configuration) record_context(kernel_packets[s][i].words);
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

    task finish_run(output bit passed);
      fabric_cycles(20);
      check(pending_kernel.size() == 0, $sformatf("%0d started kernels never completed", pending_kernel.size()));
      if (status_queue.size() != 0) fail($sformatf("%0d status packets nobody asked for", status_queue.size()));
      if (data_queue.size() != 0) fail($sformatf("%0d data packets nobody asked for", data_queue.size()));
`ifdef KIESERITE_PROBE
      progress($sformatf("context store probe: %0d STARTs after a load and %0d without one", probe_loaded_starts,
                         probe_resident_starts));
`endif
      passed = failures == 0 && checks > 0;
      if (passed)
        $display("%s: %0d checks passed in %0d core cycles", run_name, checks, core_cycle - start_cycle);
      else
        $display("BENCH FAIL %s: %0d of %0d checks failed", run_name, failures, checks);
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

`ifdef KIESERITE_PROBE
  // Context store probe
  // Eight cycles after a START beat enters the chain, when the kernel starts, every tile's context stores must
  // hold the started slot's words as the bench wrote them. A START beat with no context beat since the one before
  // it follows a skipped load.
  logic [76:0] probe_entry [6][2][16];
  int probe_beats = 0;
  int probe_countdown = 0;
  bit probe_slot = 1'b0;
  bit probe_resident = 1'b0;

  for (genvar e = 0; e < 16; e++) begin : g_probe
    always_comb begin
      probe_entry[0][0][e] = dut.u_tile_0.u_store_ls.g_entry[e].value;
      probe_entry[0][1][e] = 77'(dut.u_tile_0.g_row_1.u_store.g_entry[e].value);
      probe_entry[1][0][e] = dut.u_tile_1.u_store_ls.g_entry[e].value;
      probe_entry[1][1][e] = 77'(dut.u_tile_1.g_row_1.u_store.g_entry[e].value);
      probe_entry[2][0][e] = dut.u_tile_2.u_store_ls.g_entry[e].value;
      probe_entry[2][1][e] = 77'(dut.u_tile_2.g_row_1.u_store.g_entry[e].value);
      probe_entry[3][0][e] = dut.u_tile_3.u_store_ls.g_entry[e].value;
      probe_entry[3][1][e] = 77'(dut.u_tile_3.g_row_1.u_store.g_entry[e].value);
      probe_entry[4][0][e] = dut.u_tile_4.u_store_ls.g_entry[e].value;
      probe_entry[4][1][e] = 77'(dut.u_tile_4.g_row_1.u_store.g_entry[e].value);
      probe_entry[5][0][e] = dut.u_tile_5.u_store_ls.g_entry[e].value;
      probe_entry[5][1][e] = 77'(dut.u_tile_5.g_row_1.u_store.g_entry[e].value);
    end
  end

  function automatic void probe_compare(bit slot, bit resident);
    int wrong;
    if (bench == null) return;
    if (!bench.bank_valid[slot]) begin
      fail($sformatf("context store probe: START of slot %0d, whose words the bench does not know", slot));
      return;
    end
    wrong = 0;
    for (int n = 0; n < 12; n++)
      for (int e = 0; e < 16; e++) begin
        logic [159:0] pair;
        logic [76:0] expected;
        logic [76:0] mask;
        for (int j = 0; j < 5; j++)
          pair[32 * j +: 32] = bench.bank_image[slot][40 * n + 5 * (e / 2) + j];
        expected = e[0] ? pair[156:80] : pair[76:0];
        mask = (n % 2 == 0) ? {77{1'b1}} : 77'({67{1'b1}});
        checks++;
        if (((probe_entry[n / 2][n % 2][e] ^ expected) & mask) !== 77'h0) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("context store probe: START of slot %0d %s, PE %0d entry %0d holds %020h, slot word %020h",
                           slot, resident ? "without a load" : "after a load", n, e,
                           probe_entry[n / 2][n % 2][e] & mask, expected & mask));
        end
      end
    if (wrong > 4) fail($sformatf("context store probe: %0d entries differ in all", wrong));
    if (resident) probe_resident_starts++;
    else probe_loaded_starts++;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_beats <= 0;
      probe_countdown <= 0;
    end else begin
      if (probe_countdown == 1) probe_compare(probe_slot, probe_resident);
      if (probe_countdown > 0) probe_countdown <= probe_countdown - 1;
      if (dut.cfg_beat[45] && dut.cfg_beat[44:42] <= 3'd2) probe_beats <= probe_beats + 1;
      if (dut.cfg_beat[45] && dut.cfg_beat[44:42] == 3'd4) begin
        probe_slot <= dut.cfg_beat[4];
        probe_resident <= (probe_beats == 0);
        probe_beats <= 0;
        probe_countdown <= 8;
      end
    end
  end
`endif

  function automatic real time_limit_us(string name);
    case (name)
      "workload": return 400.0;
      "alu": return 600.0;
      "conflict", "kernels", "fabric_reset", "pred", "loops", "drops": return 300.0;
      "resident": return 400.0;
      "resident_reset", "resident_params", "alternate", "resident_empty": return 250.0;
      default: return 200.0;
    endcase
  endfunction

  // Bench state outside the runner, as at time zero, for the second and later runs of a list
  function automatic void forget_stream_state();
    status_queue.delete();
    data_queue.delete();
    open_packet = null;
    transfer_log.delete();
    input_log.delete();
    ready_percent = 100;
    ready_hold = 1'b0;
    irq_low_seen = 1'b0;
    checks = 0;
    failures = 0;
  endfunction

  // +test takes one run name or a comma-separated list, run in turn, each from its own power-on reset
  initial begin
    string test;
    string names [$];
    int seed;
    int first;
    int failed_runs;
    real limit_us;
    bit passed;
    if (!$value$plusargs("test=%s", test)) test = "none";
    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test.getc(i) == ",") begin
        names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    run_name = names[0];
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) random_state = 1;
    limit_us = 0.0;
    foreach (names[i])
      limit_us += time_limit_us(names[i]);

    // Watchdog over the whole list
    fork
      begin
        #(limit_us * 1us);
        $display("BENCH FAIL %s: watchdog after %0.0f us of simulated time", run_name, limit_us);
        $error("%s timed out", run_name);
        $finish;
      end
    join_none

    progress($sformatf("start, core clock %0.3f ns", core_period_ns));
    failed_runs = 0;
    foreach (names[i]) begin
      run_name = names[i];
      if (i > 0) begin
        forget_stream_state();
        progress("start of the next run in the list");
      end
      bench = new();
      bench.model.verbose = $test$plusargs("model_trace");
`ifdef KIESERITE_PROBE
      probe_loaded_starts = 0;
      probe_resident_starts = 0;
`endif

      // Random gaps on s_axis and back-pressure on m_axis where no step depends on exact timing
      case (names[i])
        "alu", "pred", "loops", "lsu", "kernels", "workload": begin
          bench.gap_percent = 20;
          ready_percent = 75;
        end
        default: ;
      endcase

      bench.power_on_reset();
      case (names[i])
        "workload": bench.run_workload();
        "alu": bench.run_alu();
        "pred": bench.run_pred();
        "loops": bench.run_loops();
        "lsu": bench.run_lsu();
        "conflict": bench.run_conflict();
        "clash": bench.run_clash();
        "kernels": bench.run_kernels();
        "framing": bench.run_framing();
        "core_reset": bench.run_core_reset();
        "fabric_reset": bench.run_fabric_reset();
        "drops": bench.run_drops();
        "irq": bench.run_irq();
        "pages": bench.run_pages();
        "page_conflict": bench.run_page_conflict();
        "interlock": bench.run_interlock();
        "page_status": bench.run_page_status();
        "pingpong": bench.run_pingpong();
        "pingpong_core_reset": bench.run_pingpong_reset(1'b1);
        "pingpong_fabric_reset": bench.run_pingpong_reset(1'b0);
        "resident": bench.run_resident();
        "resident_empty": bench.run_resident_empty();
        "resident_params": bench.run_resident_params();
        "alternate": bench.run_alternate();
        "resident_reset": bench.run_resident_reset();
        "ctx_cut_header": bench.run_ctx_cut_header();
        default: fail($sformatf("unknown test '%s'", names[i]));
      endcase
      bench.finish_run(passed);
      if (!passed) failed_runs++;
    end

    // One verdict for the whole list
    if (names.size() > 1) begin
      run_name = test;
      if (failed_runs == 0) $display("%s: all %0d runs passed", test, names.size());
      else $display("BENCH FAIL %s: %0d of %0d runs failed", test, failed_runs, names.size());
    end
    if (failed_runs == 0) $display("BENCH PASS");
    else $error("%s failed", run_name);
    $finish;
  end

endmodule
