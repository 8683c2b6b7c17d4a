// Configuration command execution

`default_nettype none

module kieserite_config #(
  parameter int PAGES = 1,
  parameter bit PARAM_FIRST = 1'b0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         cmd_valid,
  input  wire [31:0]  cmd_data,
  input  wire         cmd_header,
  input  wire         cmd_done,
  input  wire [8:0]   cmd_index,
  output wire         cmd_ready,
  input  wire         cmd_abort,
  input  wire         framing_error,
  input  wire         bad_command,
  output logic        ctx_wr_en,
  output logic        ctx_wr_slot,
  output logic [8:0]  ctx_wr_addr,
  output logic [31:0] ctx_wr_data,
  output wire         queue_valid,
  output wire         queue_slot,
  output wire [3:0]   queue_ii_minus1,
  output wire [19:0]  queue_run_length,
  output wire         queue_load_page,
  output wire         queue_store_page,
  input  wire         queue_pop,
  input  wire         running,
  input  wire         running_slot,
  output wire [1:0]   slot_loaded,
  output wire [1:0]   slot_written,
  output logic [10:0] pattern_base,
  output logic [10:0] pattern_stride0,
  output logic [10:0] pattern_stride1,
  output logic [10:0] pattern_stride2,
  output logic [10:0] pattern_count0,
  output logic [10:0] pattern_count1,
  output logic [10:0] pattern_count2,
  output wire         pattern_page,
  output logic        feed_in_arm,
  input  wire         feed_in_armed,
  input  wire         feed_in_discard,
  output logic        feed_out_arm,
  input  wire         feed_out_busy,
  input  wire [45:0]  kernel_beat,
  input  wire [45:0]  loader_beat,
  output wire         loader_beat_ready,
  output logic [45:0] cfg_beat,
  output wire         status_req_valid,
  input  wire         status_req_ready,
  input  wire         completion,
  output logic [7:0]  completion_number,
  output logic        irq_level,
  output logic        mem_clear,
  output logic        framing_flag,
  output logic        bad_command_flag,
  output logic        slot_busy_flag,
  output logic        feeder_busy_flag,
  output logic        not_loaded_flag,
  output logic [15:0] discard_count
);

  localparam logic [3:0] OP_CTX_WRITE    = 4'h1;
  localparam logic [3:0] OP_PARAM_WRITE  = 4'h2;
  localparam logic [3:0] OP_KERNEL_SETUP = 4'h3;
  localparam logic [3:0] OP_START        = 4'h4;
  localparam logic [3:0] OP_IRQ_ACK      = 4'h5;
  localparam logic [3:0] OP_FEED_IN      = 4'h6;
  localparam logic [3:0] OP_FEED_OUT     = 4'h7;
  localparam logic [3:0] OP_STATUS_REQ   = 4'h8;
  localparam logic [3:0] OP_CLEAR        = 4'h9;
  localparam int PARAMS = 20;
  localparam logic [2:0] KIND_PARAM = 3'd3;

  typedef enum logic [1:0] {
    RECEIVE,
    EMIT,
    REPORT
  } state_t;

  state_t state;

  // Classify the word
  logic       accept;
  logic       header;
  logic       payload;
  logic [3:0] code;
  logic       slot;

  // Hold the next packet for the cycle of an ingress arm pulse
  // The feeder takes its pattern on that edge, so a data word offered with the
  // pulse would find no pattern and be discarded.
  assign cmd_ready = (state == RECEIVE) && !feed_in_arm;
  assign accept    = cmd_valid && cmd_ready;
  assign header    = accept && cmd_header;
  assign payload   = accept && !cmd_header;
  assign code      = cmd_data[31:28];
  assign slot      = cmd_data[24];

  // Slot states
  logic [1:0] loaded;
  logic [1:0] queue_entry_valid;
  logic [1:0] queue_entry_slot;
  logic       slot_busy;
  logic       feed_in_busy;
  logic       feed_out_busy_any;

  assign slot_busy = (queue_entry_valid[0] && queue_entry_slot[0] == slot)
                  || (queue_entry_valid[1] && queue_entry_slot[1] == slot)
                  || (running && running_slot == slot);

  // A feeder counts as busy from the arm pulse on, before it reports armed itself.
  assign feed_in_busy      = feed_in_armed || feed_in_arm;
  assign feed_out_busy_any = feed_out_busy || feed_out_arm;

  // Decide each header
  logic header_reject;
  logic set_slot_busy;
  logic set_feeder_busy;
  logic set_not_loaded;
  logic push_start;
  logic clear_command;
  logic ack_command;
  logic status_command;

  always_comb begin
    header_reject   = 1'b0;
    set_slot_busy   = 1'b0;
    set_feeder_busy = 1'b0;
    set_not_loaded  = 1'b0;
    push_start      = 1'b0;
    clear_command   = 1'b0;
    ack_command     = 1'b0;
    status_command  = 1'b0;
    if (header) begin
      case (code)
        OP_CTX_WRITE,
        OP_PARAM_WRITE,
        OP_KERNEL_SETUP: begin
          header_reject = slot_busy;
          set_slot_busy = slot_busy;
        end
        OP_START: begin
          set_slot_busy  = slot_busy;
          set_not_loaded = !slot_busy && !loaded[slot];
          push_start     = !slot_busy && loaded[slot];
        end
        OP_IRQ_ACK: ack_command = 1'b1;
        OP_FEED_IN: begin
          header_reject   = feed_in_busy;
          set_feeder_busy = feed_in_busy;
        end
        OP_FEED_OUT: begin
          header_reject   = feed_out_busy_any;
          set_feeder_busy = feed_out_busy_any;
        end
        OP_STATUS_REQ: status_command = 1'b1;
        OP_CLEAR: clear_command = 1'b1;
        default: header_reject = 1'b1;
      endcase
    end
  end

  // Keep the header fields
  logic [3:0] packet_code;
  logic       packet_slot;
  logic       packet_reject;
  logic [8:0] ctx_first;
  logic [2:0] param_tile;
  logic [5:0] param_first;
  logic [3:0] setup_ii_minus1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_code     <= '0;
      packet_slot     <= 1'b0;
      packet_reject   <= 1'b1;
      ctx_first       <= '0;
      param_tile      <= '0;
      param_first     <= '0;
      setup_ii_minus1 <= '0;
    end else if (header) begin
      packet_code     <= code;
      packet_slot     <= slot;
      packet_reject   <= header_reject || cmd_abort;
      ctx_first       <= cmd_data[8:0];
      param_tile      <= cmd_data[18:16];
      param_first     <= cmd_data[5:0];
      setup_ii_minus1 <= cmd_data[19:16];
    end else if (cmd_abort) begin
      packet_reject <= 1'b1;
    end
  end

  // Classify the payload word
  logic payload_ok;
  logic packet_complete;

  assign payload_ok      = payload && !packet_reject;
  assign packet_complete = payload_ok && cmd_done;

  // Write the context banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wr_en   <= 1'b0;
      ctx_wr_slot <= 1'b0;
      ctx_wr_addr <= '0;
      ctx_wr_data <= '0;
    end else begin
      ctx_wr_en <= payload_ok && (packet_code == OP_CTX_WRITE);
      if (payload_ok && packet_code == OP_CTX_WRITE) begin
        ctx_wr_slot <= packet_slot;
        ctx_wr_addr <= ctx_first + cmd_index;
        ctx_wr_data <= cmd_data;
      end
    end
  end

  // Track the loaded slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (header && code == OP_CTX_WRITE && !slot_busy) begin
      loaded[slot] <= 1'b0;
    end else if (packet_complete && packet_code == OP_CTX_WRITE) begin
      loaded[packet_slot] <= 1'b1;
    end
  end

  assign slot_loaded     = loaded;
  assign slot_written[0] = header && code == OP_CTX_WRITE && !slot_busy && !slot;
  assign slot_written[1] = header && code == OP_CTX_WRITE && !slot_busy && slot;

  // Keep the kernel setup of each slot
  logic [3:0]  slot_ii_minus1 [2];
  logic [19:0] slot_run_length [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ii_minus1[0]  <= '0;
      slot_ii_minus1[1]  <= '0;
      slot_run_length[0] <= '0;
      slot_run_length[1] <= '0;
    end else if (packet_complete && packet_code == OP_KERNEL_SETUP) begin
      slot_ii_minus1[packet_slot]  <= setup_ii_minus1;
      slot_run_length[packet_slot] <= cmd_data[19:0];
    end
  end

  // Queue the started slots
  logic [1:0] queue_valid_next;
  logic [1:0] queue_slot_next;

  always_comb begin
    queue_valid_next = queue_entry_valid;
    queue_slot_next  = queue_entry_slot;
    if (queue_pop) begin
      queue_valid_next = {1'b0, queue_entry_valid[1]};
      queue_slot_next  = {queue_entry_slot[1], queue_entry_slot[1]};
    end
    if (push_start) begin
      if (!queue_valid_next[0]) begin
        queue_valid_next[0] = 1'b1;
        queue_slot_next[0]  = slot;
      end else begin
        queue_valid_next[1] = 1'b1;
        queue_slot_next[1]  = slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_entry_valid <= '0;
      queue_entry_slot  <= '0;
    end else begin
      queue_entry_valid <= queue_valid_next;
      queue_entry_slot  <= queue_slot_next;
    end
  end

  assign queue_valid      = queue_entry_valid[0];
  assign queue_slot       = queue_entry_slot[0];
  assign queue_ii_minus1  = slot_ii_minus1[queue_entry_slot[0]];
  assign queue_run_length = slot_run_length[queue_entry_slot[0]];

  // Queue the pages with the slots
  // Each entry keeps the load page (header bit 16) and the store page (bit 17) of its START, and
  // moves with the slot entry beside it.
  if (PAGES > 1) begin : g_pages
    logic [1:0] entry_load_page;
    logic [1:0] entry_store_page;
    logic [1:0] load_page_next;
    logic [1:0] store_page_next;
    logic       feed_page;

    always_comb begin
      load_page_next  = entry_load_page;
      store_page_next = entry_store_page;
      if (queue_pop) begin
        load_page_next  = {entry_load_page[1], entry_load_page[1]};
        store_page_next = {entry_store_page[1], entry_store_page[1]};
      end
      if (push_start) begin
        if (queue_pop ? !queue_entry_valid[1] : !queue_entry_valid[0]) begin
          load_page_next[0]  = cmd_data[16];
          store_page_next[0] = cmd_data[17];
        end else begin
          load_page_next[1]  = cmd_data[16];
          store_page_next[1] = cmd_data[17];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_load_page  <= '0;
        entry_store_page <= '0;
      end else begin
        entry_load_page  <= load_page_next;
        entry_store_page <= store_page_next;
      end
    end

    assign queue_load_page  = entry_load_page[0];
    assign queue_store_page = entry_store_page[0];

    // Keep the page of an accepted feeder header with the pattern
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_page <= 1'b0;
      end else if (header && (code == OP_FEED_IN || code == OP_FEED_OUT) && !header_reject) begin
        feed_page <= cmd_data[16];
      end
    end

    assign pattern_page = feed_page;
  end else begin : g_pages
    assign queue_load_page  = 1'b0;
    assign queue_store_page = 1'b0;
    assign pattern_page     = 1'b0;
  end

  // Collect the feeder pattern
  // Both feeders copy the pattern when armed, so one set of registers serves both.
  logic feed_packet;

  assign feed_packet = payload_ok && (packet_code == OP_FEED_IN || packet_code == OP_FEED_OUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_base    <= '0;
      pattern_stride0 <= '0;
      pattern_stride1 <= '0;
      pattern_stride2 <= '0;
      pattern_count0  <= '0;
      pattern_count1  <= '0;
      pattern_count2  <= '0;
    end else begin
      if (header && (code == OP_FEED_IN || code == OP_FEED_OUT) && !header_reject) begin
        pattern_base <= cmd_data[10:0];
      end
      if (feed_packet && cmd_index[1:0] == 2'd0) begin
        pattern_stride0 <= cmd_data[10:0];
        pattern_stride1 <= cmd_data[21:11];
      end
      if (feed_packet && cmd_index[1:0] == 2'd1) begin
        pattern_stride2 <= cmd_data[10:0];
        pattern_count0  <= cmd_data[21:11];
      end
      if (feed_packet && cmd_index[1:0] == 2'd2) begin
        pattern_count1 <= cmd_data[10:0];
        pattern_count2 <= cmd_data[21:11];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_in_arm  <= 1'b0;
      feed_out_arm <= 1'b0;
    end else begin
      feed_in_arm  <= packet_complete && packet_code == OP_FEED_IN;
      feed_out_arm <= packet_complete && packet_code == OP_FEED_OUT;
    end
  end

  // Buffer the parameters until the packet is complete
  logic [15:0] param_value [PARAMS];
  logic [PARAMS-1:0] param_written;
  logic [6:0]  param_index;
  logic        param_store;
  logic [4:0]  emit_index;
  logic        emit_advance;
  logic [45:0] param_beat;
  logic        param_beat_ready;

  assign param_index = {1'b0, param_first} + {2'b0, cmd_index[4:0]};
  assign param_store = payload_ok && packet_code == OP_PARAM_WRITE
                    && param_index < 7'(PARAMS) && param_tile < 3'd6;

  // Clock each parameter only in the cycle that writes it
  // The gates hold the parameters still through a kernel run; test_mode holds them open. Each
  // byte has a gate of its own, which then drives its eight registers without a clock tree
  // behind it, so these registers are clocked with the rest of the top.
  logic [1:0] param_clk [PARAMS];

  for (genvar entry = 0; entry < PARAMS; entry++) begin : g_param
    for (genvar half = 0; half < 2; half++) begin : g_byte
      kieserite_clock_gate u_gate (
        .clk       (clk),
        .enable    (param_store && param_index[4:0] == 5'(entry)),
        .test_en   (test_mode),
        .gated_clk (param_clk[entry][half])
      );

      logic [7:0] value;

      always_ff @(posedge param_clk[entry][half] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= cmd_data[half*8 +: 8];
        end
      end

      assign param_value[entry][half*8 +: 8] = value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_written <= '0;
    end else if (header) begin
      param_written <= '0;
    end else if (param_store) begin
      param_written[param_index[4:0]] <= 1'b1;
    end
  end

  // Pick the parameter to send
  // The 5-bit index is compared against each of the 20 entries, so no read
  // reaches past the table.
  logic        emit_written;
  logic [15:0] emit_value;

  always_comb begin
    emit_written = 1'b0;
    emit_value   = '0;
    for (int entry = 0; entry < PARAMS; entry++) begin
      if (emit_index == 5'(entry)) begin
        emit_written = param_written[entry];
        emit_value   = param_value[entry];
      end
    end
  end

  // Send the parameters down the chain
  assign param_beat = {emit_written, KIND_PARAM, param_tile, packet_slot, 1'b0,
                       emit_index, 16'b0, emit_value};
  assign emit_advance = (state == EMIT) && (!emit_written || param_beat_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_index <= '0;
    end else if (packet_complete) begin
      emit_index <= '0;
    end else if (emit_advance) begin
      emit_index <= emit_index + 1'b1;
    end
  end

  // Sequence the multi-cycle commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
    end else begin
      case (state)
        RECEIVE: begin
          if (packet_complete && packet_code == OP_PARAM_WRITE) begin
            state <= EMIT;
          end else if (status_command) begin
            state <= REPORT;
          end
        end
        EMIT: begin
          if (emit_advance && emit_index == 5'(PARAMS - 1)) begin
            state <= RECEIVE;
          end
        end
        REPORT: begin
          if (status_req_ready) begin
            state <= RECEIVE;
          end
        end
        default: state <= RECEIVE;
      endcase
    end
  end

  assign status_req_valid = (state == REPORT);

  // Arbitrate the chain
  // Kernel beats go first and are never held, because the run length is the distance between START and STOP.
  // With PARAM_FIRST the parameter beats go ahead of the loader's, so that a PARAM_WRITE for the
  // other slot, and the packets behind it, do not wait for a whole load. They touch no tile's
  // staging register, so they may fall between the beats of a pair.
  logic [45:0] beat_next;

  if (PARAM_FIRST) begin : g_arbiter
    assign loader_beat_ready = !kernel_beat[45] && !(state == EMIT && emit_written);
    assign param_beat_ready  = !kernel_beat[45];

    always_comb begin
      if (kernel_beat[45]) begin
        beat_next = kernel_beat;
      end else if (state == EMIT && emit_written) begin
        beat_next = param_beat;
      end else if (loader_beat[45]) begin
        beat_next = loader_beat;
      end else begin
        beat_next = '0;
      end
    end
  end else begin : g_arbiter
    assign loader_beat_ready = !kernel_beat[45];
    assign param_beat_ready  = !kernel_beat[45] && !loader_beat[45];

    always_comb begin
      if (kernel_beat[45]) begin
        beat_next = kernel_beat;
      end else if (loader_beat[45]) begin
        beat_next = loader_beat;
      end else if (state == EMIT && emit_written) begin
        beat_next = param_beat;
      end else begin
        beat_next = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_beat <= '0;
    end else begin
      cfg_beat <= beat_next;
    end
  end

  // Count completions and acknowledges, raise the interrupt
  logic [7:0] acknowledged_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_number   <= '0;
      acknowledged_number <= '0;
      irq_level           <= 1'b0;
    end else begin
      if (completion) begin
        completion_number <= completion_number + 1'b1;
      end
      if (ack_command) begin
        acknowledged_number <= cmd_data[7:0];
      end
      irq_level <= (completion_number != acknowledged_number) || framing_flag || bad_command_flag || slot_busy_flag
                   || feeder_busy_flag || not_loaded_flag;
    end
  end

  // Hold the sticky errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_flag     <= 1'b0;
      bad_command_flag <= 1'b0;
      slot_busy_flag   <= 1'b0;
      feeder_busy_flag <= 1'b0;
      not_loaded_flag  <= 1'b0;
    end else if (clear_command) begin
      framing_flag     <= 1'b0;
      bad_command_flag <= 1'b0;
      slot_busy_flag   <= 1'b0;
      feeder_busy_flag <= 1'b0;
      not_loaded_flag  <= 1'b0;
    end else begin
      framing_flag     <= framing_flag || framing_error;
      bad_command_flag <= bad_command_flag || bad_command;
      slot_busy_flag   <= slot_busy_flag || set_slot_busy;
      feeder_busy_flag <= feeder_busy_flag || set_feeder_busy;
      not_loaded_flag  <= not_loaded_flag || set_not_loaded;
    end
  end

  // Count the discarded data words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (clear_command) begin
      discard_count <= '0;
    end else if (feed_in_discard && discard_count != 16'hFFFF) begin
      discard_count <= discard_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_clear <= 1'b0;
    end else begin
      mem_clear <= clear_command;
    end
  end

endmodule

`default_nettype wire
