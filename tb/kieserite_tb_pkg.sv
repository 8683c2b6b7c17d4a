// Kieserite-CGRA testbench package

package kieserite_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Configuration commands
  localparam logic [3:0] CMD_CTX_WRITE = 4'h1;
  localparam logic [3:0] CMD_PARAM_WRITE = 4'h2;
  localparam logic [3:0] CMD_KERNEL_SETUP = 4'h3;
  localparam logic [3:0] CMD_START = 4'h4;
  localparam logic [3:0] CMD_IRQ_ACK = 4'h5;
  localparam logic [3:0] CMD_FEED_IN = 4'h6;
  localparam logic [3:0] CMD_FEED_OUT = 4'h7;
  localparam logic [3:0] CMD_STATUS_REQ = 4'h8;
  localparam logic [3:0] CMD_CLEAR = 4'h9;

  // ALU operations
  localparam int OP_NOP = 0;
  localparam int OP_ADD = 1;
  localparam int OP_SUB = 2;
  localparam int OP_AND = 3;
  localparam int OP_OR = 4;
  localparam int OP_XOR = 5;
  localparam int OP_SHL = 6;
  localparam int OP_SHR = 7;
  localparam int OP_SRA = 8;
  localparam int OP_MIN = 9;
  localparam int OP_MAX = 10;
  localparam int OP_MOV = 11;
  localparam int OP_SEL = 12;
  localparam int OP_CEQ = 13;
  localparam int OP_CNE = 14;
  localparam int OP_CLT = 15;
  localparam int OP_CLE = 16;
  localparam int OP_CLTU = 17;
  localparam int OP_CLEU = 18;
  localparam int OP_ITER = 19;
  localparam int OP_RACC = 20;
  localparam int OP_LEAP = 21;

  // Multiply operations
  localparam int MUL_NONE = 0;
  localparam int MUL_Q15 = 1;
  localparam int MUL_INT = 2;

  // Operand sources
  localparam int SRC_ZERO = 0;
  localparam int SRC_W = 1;
  localparam int SRC_E = 2;
  localparam int SRC_V = 3;
  localparam int SRC_DW = 4;
  localparam int SRC_DE = 5;
  localparam int SRC_RF0 = 6;
  localparam int SRC_IMM = 10;
  localparam int SRC_ALU = 11;
  localparam int SRC_MUL = 12;
  localparam int SRC_ROUTE = 13;
  localparam int SRC_LOAD = 14;
  localparam int SRC_KEEP = 15;

  // Predicate sources
  localparam int PRED_ONE = 0;
  localparam int PRED_W = 1;
  localparam int PRED_E = 2;
  localparam int PRED_V = 3;
  localparam int PRED_DW = 4;
  localparam int PRED_DE = 5;
  localparam int PRED_ALU = 6;
  localparam int PRED_ROUTE = 7;

  // Link and register file selects
  localparam int OUT_ALU = 0;
  localparam int OUT_MUL = 1;
  localparam int OUT_ROUTE = 2;
  localparam int OUT_ZERO = 3;
  localparam int RF_FROM_ALU = 0;
  localparam int RF_FROM_MUL = 1;
  localparam int RF_FROM_ROUTE = 2;
  localparam int RF_NONE = 3;

  // Parameter indices of one tile
  localparam int PRM_LOAD_BASE = 6;
  localparam int PRM_STORE_BASE = 13;

  // Context word, bit 79 first
  typedef struct packed {
    logic [2:0] reserved;
    logic st_pneg;
    logic [2:0] st_psrc;
    logic [3:0] st_src;
    logic st_en;
    logic ld_en;
    logic [15:0] imm;
    logic [1:0] out_de;
    logic [1:0] out_dw;
    logic [1:0] out_v;
    logic [1:0] out_e;
    logic [1:0] out_w;
    logic [3:0] route_src;
    logic rf_pred;
    logic [1:0] rf_src;
    logic [1:0] rf_idx;
    logic rf_we;
    logic mul_pneg;
    logic [2:0] mul_psrc;
    logic [3:0] mul_b;
    logic [3:0] mul_a;
    logic [1:0] mul_op;
    logic alu_pneg;
    logic [2:0] alu_psrc;
    logic [3:0] alu_b;
    logic [3:0] alu_a;
    logic [4:0] alu_op;
  } entry_t;

  // One operation of a grid kernel, with operand a taken from the immediate or from the route register
  typedef struct {
    int op;
    int a;
    int b;
    int psrc;
    int pneg;
    bit a_immediate;
    bit own_predicate;
  } grid_case_t;

  // Build an idle entry
  function automatic entry_t idle_entry();
    entry_t e;
    e = '0;
    e.rf_src = 2'(RF_NONE);
    e.route_src = 4'(SRC_KEEP);
    return e;
  endfunction

  // Build configuration headers
  function automatic logic [31:0] ctx_write_header(int slot, int count, int address);
    return {CMD_CTX_WRITE, 3'b000, 1'(slot), 3'b000, 9'(count - 1), 3'b000, 9'(address)};
  endfunction

  function automatic logic [31:0] param_write_header(int slot, int tile, int count, int index);
    return {CMD_PARAM_WRITE, 3'b000, 1'(slot), 5'b00000, 3'(tile), 3'b000, 5'(count - 1), 2'b00, 6'(index)};
  endfunction

  function automatic logic [31:0] kernel_setup_header(int slot, int ii);
    return {CMD_KERNEL_SETUP, 3'b000, 1'(slot), 4'b0000, 4'(ii - 1), 16'h0000};
  endfunction

  function automatic logic [31:0] start_header(int slot, int load_page = 0, int store_page = 0);
    return {CMD_START, 3'b000, 1'(slot), 6'h00, 1'(store_page), 1'(load_page), 16'h0000};
  endfunction

  function automatic logic [31:0] irq_ack_header(int number);
    return {CMD_IRQ_ACK, 20'h00000, 8'(number)};
  endfunction

  function automatic logic [31:0] feed_header(bit egress, int base, int page = 0);
    return {egress ? CMD_FEED_OUT : CMD_FEED_IN, 11'h000, 1'(page), 5'h00, 11'(base)};
  endfunction

  function automatic logic [31:0] simple_header(logic [3:0] command);
    return {command, 28'h0000000};
  endfunction

  // Pack two 11-bit pattern fields into one pattern word
  function automatic logic [31:0] pattern_word(int low, int high);
    return {10'h000, 11'(high), 11'(low)};
  endfunction

  // Address pattern of a feeder or load-store unit
  typedef struct {
    int base;
    int stride[3];
    int count[3];
  } pattern_t;

  function automatic pattern_t make_pattern(int base, int stride0, int count0, int stride1 = 0, int count1 = 0,
                                             int stride2 = 0, int count2 = 0);
    pattern_t p;
    p.base = base;
    p.stride[0] = stride0;
    p.stride[1] = stride1;
    p.stride[2] = stride2;
    p.count[0] = count0;
    p.count[1] = count1;
    p.count[2] = count2;
    return p;
  endfunction

  function automatic int pattern_length(pattern_t p);
    return (p.count[0] + 1) * (p.count[1] + 1) * (p.count[2] + 1);
  endfunction

  // Walker state of one address generator
  typedef struct {
    int address;
    int index[3];
  } walker_t;

  function automatic walker_t walker_start(pattern_t p, int width);
    walker_t w;
    w.address = p.base & ((1 << width) - 1);
    w.index[0] = 0;
    w.index[1] = 0;
    w.index[2] = 0;
    return w;
  endfunction

  // Advance after one access and return to the base when the pattern completes
  function automatic walker_t walker_next(walker_t w, pattern_t p, int width);
    int mask;
    mask = (1 << width) - 1;
    if (w.index[0] < (p.count[0] & mask)) begin
      w.index[0] += 1;
      w.address = (w.address + p.stride[0]) & mask;
    end else if (w.index[1] < (p.count[1] & mask)) begin
      w.index[0] = 0;
      w.index[1] += 1;
      w.address = (w.address + p.stride[1]) & mask;
    end else if (w.index[2] < (p.count[2] & mask)) begin
      w.index[0] = 0;
      w.index[1] = 0;
      w.index[2] += 1;
      w.address = (w.address + p.stride[2]) & mask;
    end else begin
      w = walker_start(p, width);
    end
    return w;
  endfunction

  // Pattern words of FEED_IN and FEED_OUT
  function automatic void feed_words(pattern_t p, output logic [31:0] words [3]);
    words[0] = pattern_word(p.stride[0], p.stride[1]);
    words[1] = pattern_word(p.stride[2], p.count[0]);
    words[2] = pattern_word(p.count[1], p.count[2]);
  endfunction

  // Word arithmetic
  function automatic logic [15:0] sat16(int value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [15:0] q15_product(logic [15:0] a, logic [15:0] b);
    longint product;
    product = longint'($signed(a)) * longint'($signed(b)) + 64'sd16384;
    product = product >>> 15;
    if (product > 32767) return 16'h7fff;
    if (product < -32768) return 16'h8000;
    return 16'(product);
  endfunction

  function automatic logic [15:0] low_product(logic [15:0] a, logic [15:0] b);
    logic [31:0] product;
    product = 32'(a) * 32'(b);
    return product[15:0];
  endfunction

  // ALU operations other than the loop-nest ones
  function automatic void alu_result(input int op, input logic [15:0] a, input logic a_pred, input logic [15:0] b,
                                     input logic b_pred, input logic p, output bit write, output logic [15:0] r,
                                     output logic q);
    int sa;
    int sb;
    sa = int'($signed(a));
    sb = int'($signed(b));
    write = p;
    r = 16'h0000;
    q = 1'b0;
    case (op)
      OP_ADD: r = sat16(sa + sb);
      OP_SUB: r = sat16(sa - sb);
      OP_AND: r = a & b;
      OP_OR: r = a | b;
      OP_XOR: r = a ^ b;
      OP_SHL: r = a << b[3:0];
      OP_SHR: r = a >> b[3:0];
      OP_SRA: r = 16'($signed(a) >>> b[3:0]);
      OP_MIN: r = (sa < sb) ? a : b;
      OP_MAX: r = (sa > sb) ? a : b;
      OP_MOV: r = a;
      OP_SEL: r = p ? a : b;
      OP_CEQ: r = 16'(a == b);
      OP_CNE: r = 16'(a != b);
      OP_CLT: r = 16'(sa < sb);
      OP_CLE: r = 16'(sa <= sb);
      OP_CLTU: r = 16'(a < b);
      OP_CLEU: r = 16'(a <= b);
      default: write = 0;
    endcase
    q = (r != 16'h0000);
    if (op == OP_MOV) q = a_pred;
    if (op == OP_SEL) begin
      write = 1;
      q = p ? a_pred : b_pred;
    end
  endfunction

  // Kernel with the context entries of PE n = 2c + r, the parameters of each tile, II and run length
  class kernel;
    entry_t entry [12][16];
    logic [15:0] param [6][20];
    int ii;
    int run_length;
    int load_page;
    int store_page;
    string note [6][64];

    function new();
      ii = 1;
      run_length = 1;
      load_page = 0;
      store_page = 0;
      for (int n = 0; n < 12; n++)
        for (int e = 0; e < 16; e++)
          entry[n][e] = idle_entry();
      for (int c = 0; c < 6; c++)
        for (int i = 0; i < 20; i++)
          param[c][i] = 16'h0000;
    endfunction

    function kernel copy();
      kernel k;
      k = new();
      k.entry = entry;
      k.param = param;
      k.ii = ii;
      k.run_length = run_length;
      k.load_page = load_page;
      k.store_page = store_page;
      k.note = note;
      return k;
    endfunction

    // Place the 12 x 16 entries in the 480 context bank words
    function void context_words(output logic [31:0] words [480]);
      logic [159:0] pair;
      for (int n = 0; n < 12; n++)
        for (int e = 0; e < 16; e += 2) begin
          pair = {entry[n][e + 1], entry[n][e]};
          for (int j = 0; j < 5; j++)
            words[40 * n + 5 * (e / 2) + j] = pair[32 * j +: 32];
        end
    endfunction

    function void set_load_pattern(int tile, pattern_t p);
      param[tile][6] = 16'(p.base);
      for (int l = 0; l < 3; l++) begin
        param[tile][7 + l] = 16'(p.stride[l]) & 16'h0fff;
        param[tile][10 + l] = 16'(p.count[l]);
      end
    endfunction

    function void set_store_pattern(int tile, pattern_t p);
      param[tile][13] = 16'(p.base);
      for (int l = 0; l < 3; l++) begin
        param[tile][14 + l] = 16'(p.stride[l]) & 16'h0fff;
        param[tile][17 + l] = 16'(p.count[l]);
      end
    endfunction

    function void set_loop(int pe, int alpha, int rho, int omega);
      param[pe / 2][3 * (pe % 2)] = 16'(alpha);
      param[pe / 2][3 * (pe % 2) + 1] = 16'(rho);
      param[pe / 2][3 * (pe % 2) + 2] = 16'(omega);
    endfunction
  endclass

  // Cycle model of the array and the local memory for one kernel run. Word w of page p is memory[2048 p + w].
  class array_model;
    logic [31:0] memory [4096];
    bit conflict;
    int conflict_bank;
    int conflict_requester;
    int dropped;
    int drop_count;
    int kernel_dropped;
    int kernel_clashes;
    bit clash;
    int clash_tile;
    bit ambiguous;
    string ambiguity;
    bit verbose;

    // Registers of the PEs and links in the cycle being modelled
    logic [15:0] alu_word [12];
    logic alu_pred [12];
    logic [15:0] mul_word [12];
    logic mul_pred [12];
    logic [15:0] route_word [12];
    logic route_pred [12];
    logic [15:0] rf_word [12][4];
    logic rf_pred [12][4];
    logic [15:0] load_data [6];
    logic [16:0] link_in [12][5];

    typedef struct {
      int cycle;
      int tile;
      bit store;
      int address;
      int page;
      logic [15:0] data;
    } request_t;

    typedef struct {
      int cycle;
      int tile;
      logic [15:0] data;
    } load_return_t;

    function new();
      for (int i = 0; i < 4096; i++)
        memory[i] = 'x;
      clear_flags();
    endfunction

    function void clear_flags();
      conflict = 0;
      conflict_bank = 0;
      conflict_requester = 0;
      dropped = 0;
      drop_count = 0;
      clash = 0;
      clash_tile = 0;
      ambiguous = 0;
      ambiguity = "";
    endfunction

    function logic [15:0] read_half(int h, int page = 0);
      logic [31:0] w;
      w = memory[2048 * page + ((h >> 1) & 2047)];
      return h[0] ? w[31:16] : w[15:0];
    endfunction

    function void write_half(int h, logic [15:0] value, int page = 0);
      if (h[0])
        memory[2048 * page + ((h >> 1) & 2047)][31:16] = value;
      else
        memory[2048 * page + ((h >> 1) & 2047)][15:0] = value;
    endfunction

    // Add one drop to the count, which stops at 255
    function void count_drop();
      if (drop_count < 255) drop_count++;
    endfunction

    function void note_ambiguity(string text);
      if (!ambiguous) ambiguity = text;
      ambiguous = 1;
    endfunction

    function pattern_t agu_pattern(kernel k, int tile, bit store);
      pattern_t p;
      int first;
      first = store ? PRM_STORE_BASE : PRM_LOAD_BASE;
      p.base = int'(k.param[tile][first][11:0]);
      for (int l = 0; l < 3; l++) begin
        p.stride[l] = int'(k.param[tile][first + 1 + l][11:0]);
        p.count[l] = int'(k.param[tile][first + 4 + l][11:0]);
      end
      return p;
    endfunction

    function void run(kernel k);
      logic [15:0] down [12];
      bit first [12];
      bit pending_valid [12];
      logic [15:0] pending_word [12];
      walker_t load_walker [6];
      walker_t store_walker [6];
      pattern_t load_pattern [6];
      pattern_t store_pattern [6];
      bit store_issued_last [6];
      logic [16:0] link_out [12][5];
      request_t requests [$];
      load_return_t returns [$];
      logic [15:0] next_alu_word [12];
      logic next_alu_pred [12];
      bit alu_write [12];
      logic [15:0] next_route_word [12];
      logic next_route_pred [12];
      bit route_write [12];
      bit rf_write [12];
      int rf_index [12];
      logic [15:0] rf_value [12];
      logic rf_value_pred [12];
      bit issue_valid [12];
      logic [15:0] issue_word [12];
      logic [15:0] next_down [12];
      bit loop_step [12];
      int first_drop_cycle;

      for (int n = 0; n < 12; n++) begin
        alu_word[n] = 0;
        alu_pred[n] = 0;
        mul_word[n] = 0;
        mul_pred[n] = 0;
        route_word[n] = 0;
        route_pred[n] = 0;
        for (int i = 0; i < 4; i++) begin
          rf_word[n][i] = 0;
          rf_pred[n][i] = 0;
        end
        down[n] = 0;
        first[n] = 1;
        pending_valid[n] = 0;
        pending_word[n] = 0;
      end
      for (int c = 0; c < 6; c++) begin
        load_data[c] = 0;
        load_pattern[c] = agu_pattern(k, c, 0);
        store_pattern[c] = agu_pattern(k, c, 1);
        load_walker[c] = walker_start(load_pattern[c], 12);
        store_walker[c] = walker_start(store_pattern[c], 12);
        store_issued_last[c] = 0;
      end
      first_drop_cycle = -1;
      kernel_dropped = 0;
      kernel_clashes = 0;

      for (int t = 0; t < k.run_length + 8; t++) begin
        bit running;
        running = (t < k.run_length);

        // Drive the outgoing links
        for (int n = 0; n < 12; n++) begin
          entry_t e;
          e = k.entry[n][t % k.ii];
          for (int d = 0; d < 5; d++) begin
            int select;
            case (d)
              0: select = int'(e.out_w);
              1: select = int'(e.out_e);
              2: select = int'(e.out_v);
              3: select = int'(e.out_dw);
              default: select = int'(e.out_de);
            endcase
            case (select)
              OUT_ALU: link_out[n][d] = {alu_pred[n], alu_word[n]};
              OUT_MUL: link_out[n][d] = {mul_pred[n], mul_word[n]};
              OUT_ROUTE: link_out[n][d] = {route_pred[n], route_word[n]};
              default: link_out[n][d] = 17'h00000;
            endcase
          end
        end

        // Gather the incoming links
        for (int n = 0; n < 12; n++) begin
          int r;
          int c;
          r = n % 2;
          c = n / 2;
          link_in[n][0] = (c > 0) ? link_out[2 * (c - 1) + r][1] : 17'h00000;
          link_in[n][1] = (c < 5) ? link_out[2 * (c + 1) + r][0] : 17'h00000;
          link_in[n][2] = link_out[2 * c + 1 - r][2];
          link_in[n][3] = (c > 0) ? link_out[2 * (c - 1) + 1 - r][4] : 17'h00000;
          link_in[n][4] = (c < 5) ? link_out[2 * (c + 1) + 1 - r][3] : 17'h00000;
        end

        // Execute one entry in every PE
        for (int n = 0; n < 12; n++) begin
          entry_t e;
          logic [15:0] a;
          logic a_p;
          logic [15:0] b;
          logic b_p;
          logic p;
          int r;
          int c;
          r = n % 2;
          c = n / 2;
          e = k.entry[n][t % k.ii];
          alu_write[n] = 0;
          route_write[n] = 0;
          rf_write[n] = 0;
          issue_valid[n] = 0;
          loop_step[n] = 0;
          next_alu_word[n] = alu_word[n];
          next_alu_pred[n] = alu_pred[n];
          next_down[n] = down[n];
          if (!running) continue;

          // ALU
          {a_p, a} = operand(n, int'(e.alu_a), e.imm);
          {b_p, b} = operand(n, int'(e.alu_b), e.imm);
          p = predicate(n, int'(e.alu_psrc)) ^ e.alu_pneg;
          if (int'(e.alu_op) >= OP_ITER && int'(e.alu_op) <= OP_LEAP) begin
            if (p) begin
              logic [15:0] alpha;
              logic [15:0] rho;
              logic [15:0] omega;
              bit wrap;
              alpha = k.param[c][3 * r];
              rho = k.param[c][3 * r + 1];
              omega = k.param[c][3 * r + 2];
              wrap = (down[n] == 0);
              case (int'(e.alu_op))
                OP_ITER:
                  if (first[n]) next_alu_word[n] = alpha;
                  else if (wrap) next_alu_word[n] = (b == omega) ? alpha : sat16(int'($signed(b)) + int'($signed(a)));
                  else next_alu_word[n] = b;
                OP_RACC:
                  next_alu_word[n] = sat16(int'($signed(wrap ? alpha : b)) + int'($signed(a)));
                default:
                  next_alu_word[n] = sat16(int'($signed(b)) + int'($signed(wrap ? alpha : a)));
              endcase
              next_alu_pred[n] = (next_alu_word[n] != 0);
              alu_write[n] = 1;
              loop_step[n] = 1;
              next_down[n] = wrap ? 16'(rho - 16'd1) : 16'(down[n] - 16'd1);
            end
          end else begin
            bit write;
            logic [15:0] result;
            logic q;
            alu_result(int'(e.alu_op), a, a_p, b, b_p, p, write, result, q);
            if (write) begin
              alu_write[n] = 1;
              next_alu_word[n] = result;
              next_alu_pred[n] = q;
            end
          end

          // Multiplier
          if ((e.mul_op == 2'(MUL_Q15) || e.mul_op == 2'(MUL_INT)) &&
              (predicate(n, int'(e.mul_psrc)) ^ e.mul_pneg)) begin
            logic [15:0] ma;
            logic [15:0] mb;
            logic unused;
            {unused, ma} = operand(n, int'(e.mul_a), e.imm);
            {unused, mb} = operand(n, int'(e.mul_b), e.imm);
            issue_valid[n] = 1;
            issue_word[n] = (e.mul_op == 2'(MUL_Q15)) ? q15_product(ma, mb) : low_product(ma, mb);
          end

          // Register file takes the start-of-cycle register value
          if (e.rf_we && e.rf_src != 2'(RF_NONE) && !(e.rf_pred && !p)) begin
            rf_write[n] = 1;
            rf_index[n] = int'(e.rf_idx);
            case (int'(e.rf_src))
              RF_FROM_ALU: begin
                rf_value[n] = alu_word[n];
                rf_value_pred[n] = alu_pred[n];
              end
              RF_FROM_MUL: begin
                rf_value[n] = mul_word[n];
                rf_value_pred[n] = mul_pred[n];
              end
              default: begin
                rf_value[n] = route_word[n];
                rf_value_pred[n] = route_pred[n];
              end
            endcase
          end

          // Route register
          if (e.route_src != 4'(SRC_KEEP)) begin
            route_write[n] = 1;
            {next_route_pred[n], next_route_word[n]} = operand(n, int'(e.route_src), e.imm);
          end

          // Loads and stores of the load-store PE
          if (r == 0) begin
            if (e.ld_en) begin
              if (store_issued_last[c]) begin
                returns.push_back('{cycle: t + 4, tile: c, data: 16'h0000});
                kernel_clashes++;
                count_drop();
                if (!clash) begin
                  clash = 1;
                  clash_tile = c;
                end
              end else begin
                requests.push_back('{cycle: t + 1, tile: c, store: 0, address: load_walker[c].address,
                                     page: k.load_page, data: 0});
              end
              load_walker[c] = walker_next(load_walker[c], load_pattern[c], 12);
            end
            store_issued_last[c] = e.st_en;
            if (e.st_en) begin
              logic [15:0] data;
              logic unused;
              bit enable;
              {unused, data} = operand(n, int'(e.st_src), e.imm);
              enable = predicate(n, int'(e.st_psrc)) ^ e.st_pneg;
              if (enable)
                requests.push_back('{cycle: t + 2, tile: c, store: 1, address: store_walker[c].address,
                                     page: k.store_page, data: data});
              store_walker[c] = walker_next(store_walker[c], store_pattern[c], 12);
            end
          end
        end
        if (!running)
          for (int c = 0; c < 6; c++)
            store_issued_last[c] = 0;

        // Serve the crossbar cycle t, lowest requester first on each bank
        begin
          int winner [8];
          for (int bank = 0; bank < 8; bank++)
            winner[bank] = -1;
          for (int i = 0; i < requests.size(); i++)
            if (requests[i].cycle == t) begin
              int bank;
              bank = (requests[i].address >> 1) & 7;
              if (winner[bank] < 0 || requests[i].tile < requests[winner[bank]].tile) winner[bank] = i;
            end
          for (int i = 0; i < requests.size(); i++)
            if (requests[i].cycle == t) begin
              int bank;
              bank = (requests[i].address >> 1) & 7;
              if (verbose)
                $display("model: crossbar cycle %0d tile %0d %s page %0d halfword %0d bank %0d data %04h %s", t,
                         requests[i].tile, requests[i].store ? "store" : "load", requests[i].page,
                         requests[i].address, bank, requests[i].data, (winner[bank] == i) ? "served" : "dropped");
              if (winner[bank] == i) begin
                if (requests[i].store)
                  write_half(requests[i].address, requests[i].data, requests[i].page);
                else
                  returns.push_back('{cycle: t + 3, tile: requests[i].tile,
                                      data: read_half(requests[i].address, requests[i].page)});
              end else begin
                dropped++;
                kernel_dropped++;
                count_drop();
                if (!requests[i].store) returns.push_back('{cycle: t + 3, tile: requests[i].tile, data: 16'h0000});

                // Record the lowest tile of the first cycle with a drop
                if (!conflict || (t == first_drop_cycle && requests[i].tile < conflict_requester)) begin
                  conflict = 1;
                  conflict_bank = bank;
                  conflict_requester = requests[i].tile;
                  first_drop_cycle = t;
                end
              end
            end
          for (int i = requests.size() - 1; i >= 0; i--)
            if (requests[i].cycle == t) requests.delete(i);
        end

        // Return load data at the end of the cycle
        for (int i = returns.size() - 1; i >= 0; i--)
          if (returns[i].cycle == t) begin
            load_data[returns[i].tile] = returns[i].data;
            returns.delete(i);
          end

        // Commit the PE registers
        for (int n = 0; n < 12; n++) begin
          if (rf_write[n]) begin
            rf_word[n][rf_index[n]] = rf_value[n];
            rf_pred[n][rf_index[n]] = rf_value_pred[n];
          end
          if (alu_write[n]) begin
            alu_word[n] = next_alu_word[n];
            alu_pred[n] = next_alu_pred[n];
          end
          if (loop_step[n]) begin
            down[n] = next_down[n];
            first[n] = 0;
          end
          if (route_write[n]) begin
            route_word[n] = next_route_word[n];
            route_pred[n] = next_route_pred[n];
          end
          if (pending_valid[n]) begin
            mul_word[n] = pending_word[n];
            mul_pred[n] = (pending_word[n] != 0);
          end
          pending_valid[n] = issue_valid[n];
          pending_word[n] = issue_word[n];
        end
      end
      if (requests.size() != 0 || returns.size() != 0)
        note_ambiguity("memory requests still in flight after the drain");
    endfunction

    // Operand source table, {predicate bit, word}
    function logic [16:0] operand(int n, int source, logic [15:0] imm);
      case (source)
        1, 2, 3, 4, 5: return link_in[n][source - 1];
        6, 7, 8, 9: return {rf_pred[n][source - 6], rf_word[n][source - 6]};
        SRC_IMM: return {imm != 16'h0000, imm};
        SRC_ALU: return {alu_pred[n], alu_word[n]};
        SRC_MUL: return {mul_pred[n], mul_word[n]};
        SRC_ROUTE: return {route_pred[n], route_word[n]};
        SRC_LOAD:
          if (n % 2 == 0) return {load_data[n / 2] != 16'h0000, load_data[n / 2]};
        default: ;
      endcase
      return 17'h00000;
    endfunction

    // Predicate source table
    function logic predicate(int n, int source);
      case (source)
        PRED_ONE: return 1'b1;
        PRED_ALU: return alu_pred[n];
        PRED_ROUTE: return route_pred[n];
        default: return link_in[n][source - 1][16];
      endcase
    endfunction
  endclass

endpackage
