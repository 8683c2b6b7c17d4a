// Tile unit testbench

`default_nettype none

module tb_tile #(
  parameter int PE_ROWS = 2,
  parameter int SEED    = 1
);

  localparam int TILES   = 6;
  localparam int ENTRIES = 16;
  localparam int SPAN    = 256;
  localparam int OFFSET  = 4;
  localparam int DRAIN   = 10;
  localparam int SLOT_WIDTH = 31;

  localparam logic [2:0] KIND_CTX_LO  = 3'd0;
  localparam logic [2:0] KIND_CTX_MID = 3'd1;
  localparam logic [2:0] KIND_CTX_HI  = 3'd2;
  localparam logic [2:0] KIND_PARAM   = 3'd3;
  localparam logic [2:0] KIND_START   = 3'd4;
  localparam logic [2:0] KIND_STOP    = 3'd5;

  typedef struct {
    int          level0;
    int          level1;
    int          level2;
    logic [11:0] addr;
  } agu_state_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // chained tiles, wired as at the top
  logic [45:0]             cfg [TILES + 1];
  logic [67:0]             mesh_e_out [TILES];
  logic [67:0]             mesh_w_out [TILES];
  logic [6*SLOT_WIDTH-1:0] req_w_out [TILES];
  logic [79:0]             rsp_e_out [TILES];
  logic [3:0]              scan_out [TILES];
  logic [3:0]              scan_ret [TILES];
  logic [95:0]             rsp_top = '0;
  logic [3:0]              scan_ret_end = '0;

  for (genvar c = 0; c < TILES; c++) begin : g_tile
    logic [67:0]             mesh_w_in;
    logic [67:0]             mesh_e_in;
    logic [5*SLOT_WIDTH-1:0] req_e_in;
    logic [95:0]             rsp_w_in;
    logic [3:0]              scan_in;
    logic [3:0]              ret_in;

    if (c == 0) begin : g_west_end
      assign mesh_w_in = '0;
      assign rsp_w_in  = rsp_top;
      assign scan_in   = '0;
    end else begin : g_west_neighbor
      assign mesh_w_in = mesh_e_out[c - 1];
      assign rsp_w_in  = {16'hBAD0 | 16'(c), rsp_e_out[c - 1]};
      assign scan_in   = scan_out[c - 1];
    end

    if (c == TILES - 1) begin : g_east_end
      assign mesh_e_in = '0;
      assign req_e_in  = '0;
      assign ret_in    = scan_ret_end;
    end else begin : g_east_neighbor
      assign mesh_e_in = mesh_w_out[c + 1];
      assign req_e_in  = req_w_out[c + 1][5*SLOT_WIDTH-1:0];
      assign ret_in    = scan_ret[c + 1];
    end

    kieserite_tile #(.PE_ROWS(PE_ROWS)) u_tile (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .mesh_w_in      (mesh_w_in),
      .mesh_w_out     (mesh_w_out[c]),
      .mesh_e_in      (mesh_e_in),
      .mesh_e_out     (mesh_e_out[c]),
      .lsu_req_w_out  (req_w_out[c]),
      .lsu_req_e_in   (req_e_in),
      .lsu_rsp_w_in   (rsp_w_in),
      .lsu_rsp_e_out  (rsp_e_out[c]),
      .cfg_w_in       (cfg[c]),
      .cfg_e_out      (cfg[c + 1]),
      .scan_in        (scan_in),
      .scan_out       (scan_out[c]),
      .scan_ret_e_in  (ret_in),
      .scan_ret_w_out (scan_ret[c])
    );
  end

  // memory model with the top's request and return stages
  logic [6*SLOT_WIDTH-1:0] top_req = '0;
  logic [95:0]             sram_q = '0;
  logic [95:0]             bank_q = '0;
  logic [15:0]             memory [4096];

  function automatic logic [15:0] initial_word(logic [11:0] addr);
    return {addr[3:0], addr} ^ 16'h5A5A;
  endfunction

  initial begin
    for (int a = 0; a < 4096; a++) begin
      memory[a] = initial_word(12'(a));
    end
  end

  always @(posedge clk) begin
    logic [SLOT_WIDTH-1:0] request;
    top_req <= req_w_out[0];
    for (int k = 0; k < TILES; k++) begin
      request = top_req[SLOT_WIDTH * k +: SLOT_WIDTH];
      if (request[29] && request[28]) begin
        memory[request[27:16]] <= request[15:0];
      end
      sram_q[16 * k +: 16] <= (request[29] && !request[28]) ? memory[request[27:16]] : (16'hDEA0 | 16'(k));
    end
    bank_q  <= sram_q;
    rsp_top <= bank_q;
  end

  // programs
  logic [76:0] entry [TILES][2][ENTRIES];
  logic [15:0] param [TILES][2][20];

  // expectations of the current run
  bit          checking = 1'b0;
  int          run_base = 0;
  int          run_length = 0;
  int          run_ii = 1;
  int          run_slot = 0;
  logic [SLOT_WIDTH-1:0] expect_request [TILES][SPAN];
  logic [15:0] expect_load [TILES][SPAN];
  logic [45:0] expect_cfg_1 [int];
  logic [45:0] expect_cfg_6 [int];

  int loads_issued = 0;
  int loads_dropped = 0;
  int stores_issued = 0;
  int stores_false = 0;
  int clashes_false = 0;
  int nonzero_links [16];

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  function automatic logic [45:0] make_beat(logic [2:0] kind, logic [2:0] hop, logic [6:0] address, logic [31:0] data);
    return {1'b1, kind, hop, address, data};
  endfunction

  function automatic logic [45:0] pass_beat(logic [45:0] beat, int stages);
    logic [45:0] result;
    result = beat;
    for (int s = 0; s < stages; s++) begin
      if (!result[45]) begin
        result = '0;
      end else if (!result[44]) begin
        if (result[41:39] == 3'd0) begin
          result = '0;
        end else begin
          result[41:39] = result[41:39] - 3'd1;
        end
      end else if (result[44:42] == KIND_START || result[44:42] == KIND_STOP) begin
        result[15:8] = result[15:8] - 8'd1;
      end
    end
    return result;
  endfunction

  // drive one beat into tile 0 for one cycle
  task automatic drive(input logic [45:0] beat);
    @(negedge clk);
    cfg[0] = beat;
    expect_cfg_1[cycle + 1] = pass_beat(beat, 1);
    expect_cfg_6[cycle + 6] = pass_beat(beat, 6);
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      drive('0);
    end
  endtask

  function automatic agu_state_t agu_start(int tile, int slot, int first);
    agu_state_t state;
    state.level0 = 0;
    state.level1 = 0;
    state.level2 = 0;
    state.addr   = param[tile][slot][first][11:0];
    return state;
  endfunction

  function automatic agu_state_t agu_step(agu_state_t state, int tile, int slot, int first);
    int count [3];
    logic [11:0] stride [3];
    for (int level = 0; level < 3; level++) begin
      stride[level] = param[tile][slot][first + 1 + level][11:0];
      count[level]  = int'(param[tile][slot][first + 4 + level][11:0]);
    end
    if (state.level0 < count[0]) begin
      state.level0++;
      state.addr += stride[0];
    end else if (state.level1 < count[1]) begin
      state.level0 = 0;
      state.level1++;
      state.addr += stride[1];
    end else if (state.level2 < count[2]) begin
      state.level0 = 0;
      state.level1 = 0;
      state.level2++;
      state.addr += stride[2];
    end else begin
      state = agu_start(tile, slot, first);
    end
    return state;
  endfunction

  // compute requests and load data for one run
  task automatic plan_run(input int slot, input int ii, input int length);
    agu_state_t  load_state;
    agu_state_t  store_state;
    logic [76:0] current;
    logic [15:0] arrival [SPAN];
    bit          arrives [SPAN];
    logic [15:0] value;
    bit          store_now;
    bit          load_next;
    for (int k = 0; k < TILES; k++) begin
      load_state  = agu_start(k, slot, 6);
      store_state = agu_start(k, slot, 13);
      for (int i = 0; i < SPAN; i++) begin
        expect_request[k][i] = '0;
        expect_load[k][i]    = '0;
        arrives[i]           = 1'b0;
        arrival[i]           = '0;
      end
      for (int t = -1; t < length; t++) begin
        store_now = (t >= 0) && entry[k][0][t % ii][68];
        load_next = (t + 1 < length) && entry[k][0][(t + 1) % ii][67];
        if (store_now) begin
          current = entry[k][0][t % ii];
          expect_request[k][t + 1 + OFFSET] = {load_next, !current[76], 1'b1, store_state.addr, current[66:51]};
          store_state = agu_step(store_state, k, slot, 13);
          stores_issued++;
          if (current[76]) begin
            stores_false++;
            if (load_next) begin
              clashes_false++;
            end
          end
        end else if (load_next) begin
          expect_request[k][t + 1 + OFFSET] = {1'b0, 1'b1, 1'b0, load_state.addr, 16'h0000};
        end
        if (load_next) begin
          arrives[t + 6 + OFFSET] = 1'b1;
          arrival[t + 6 + OFFSET] = store_now ? 16'h0000 : initial_word(load_state.addr);
          load_state = agu_step(load_state, k, slot, 6);
          loads_issued++;
          if (store_now) begin
            loads_dropped++;
          end
        end
      end
      value = '0;
      for (int i = OFFSET; i < SPAN; i++) begin
        if (arrives[i]) begin
          value = arrival[i];
        end
        expect_load[k][i] = value;
      end
    end
  endtask

  // send START and STOP, then check until the pipelines drain
  task automatic do_run(input int slot, input int ii, input int length, input int countdown);
    logic [31:0] start_data;
    $display("run: slot %0d, II %0d, %0d cycles, countdown %0d", slot, ii, length, countdown);
    plan_run(slot, ii, length);
    start_data = $urandom;
    start_data[3:0]  = 4'(ii - 1);
    start_data[4]    = 1'(slot);
    start_data[15:8] = 8'(countdown);
    drive(make_beat(KIND_START, 3'($urandom), 7'($urandom), start_data));
    run_base   = cycle + countdown + 1;
    run_length = length;
    run_ii     = ii;
    run_slot   = slot;
    checking   = 1'b1;
    idle(length - 1);
    start_data = $urandom;
    start_data[15:8] = 8'(countdown);
    drive(make_beat(KIND_STOP, 3'($urandom), 7'($urandom), start_data));
    while (cycle < run_base + length + DRAIN) begin
      idle(1);
    end
    checking = 1'b0;
  endtask

  // send one context entry through the staging register
  task automatic send_entry(input int tile, input int row, input int index);
    logic [31:0] high;
    high = $urandom;
    high[12:0] = entry[tile][row][index][76:64];
    drive(make_beat(KIND_CTX_LO, 3'(tile), 7'($urandom), entry[tile][row][index][31:0]));
    drive(make_beat(KIND_CTX_MID, 3'(tile), 7'($urandom), entry[tile][row][index][63:32]));
    drive(make_beat(KIND_CTX_HI, 3'(tile), {2'($urandom), 1'(row), 4'(index)}, high));
  endtask

  task automatic send_param(input int tile, input int slot, input int index);
    logic [31:0] data;
    data = $urandom;
    data[15:0] = param[tile][slot][index];
    drive(make_beat(KIND_PARAM, 3'(tile), {1'(slot), 6'(index)}, data));
  endtask

  function automatic logic [76:0] random_entry(int row);
    logic [76:0] value;
    value = 77'({$urandom, $urandom, $urandom});
    if (row == 0) begin
      value[72:69] = 4'd10;
      value[75:73] = 3'd0;
    end
    return value;
  endfunction

  function automatic logic [15:0] random_param(int index, int slot);
    logic [15:0] value;
    value = 16'($urandom);
    if (index == 6) begin
      value[11:0] = 12'h100 + 12'($urandom_range(0, 12'h5FF));
    end else if (index == 13) begin
      value[11:0] = 12'h900 + 12'($urandom_range(0, 12'h5FF));
    end else if ((index >= 7 && index <= 9) || (index >= 14 && index <= 16)) begin
      value[11:0] = 12'($signed($urandom_range(0, 15)) - 8);
    end else if ((index >= 10 && index <= 12) || (index >= 17 && index <= 19)) begin
      value[11:0] = 12'($urandom_range(0, 3 - slot));
    end
    return value;
  endfunction

  // per-tile checks of every cycle
  for (genvar c = 0; c < TILES; c++) begin : g_check
    always @(negedge clk) begin
      int u;
      if (rst_n && checking) begin
        u = cycle - run_base;
        if (u >= -2 && u < run_length + DRAIN) begin
          check(req_w_out[0][SLOT_WIDTH * c +: SLOT_WIDTH] === expect_request[c][u + OFFSET],
                $sformatf("tile %0d kernel cycle %0d request %h, expected %h", c, u,
                          req_w_out[0][SLOT_WIDTH * c +: SLOT_WIDTH], expect_request[c][u + OFFSET]));
          check(g_tile[c].u_tile.u_pe_0.run === (u >= 0 && u < run_length),
                $sformatf("tile %0d kernel cycle %0d run %b", c, u, g_tile[c].u_tile.u_pe_0.run));
          check(g_tile[c].u_tile.u_pe_0.start === (u == -1),
                $sformatf("tile %0d kernel cycle %0d start %b", c, u, g_tile[c].u_tile.u_pe_0.start));
          if (u >= 0) begin
            check(g_tile[c].u_tile.u_pe_0.ld_data === expect_load[c][u + OFFSET],
                  $sformatf("tile %0d kernel cycle %0d load data %h, expected %h", c, u,
                            g_tile[c].u_tile.u_pe_0.ld_data, expect_load[c][u + OFFSET]));
          end
          if (u >= 0 && u < run_length) begin
            check(g_tile[c].u_tile.u_pe_0.ctx === entry[c][0][u % run_ii],
                  $sformatf("tile %0d row 0 kernel cycle %0d context %h, expected %h", c, u,
                            g_tile[c].u_tile.u_pe_0.ctx, entry[c][0][u % run_ii]));
            check(g_tile[c].u_tile.u_pe_0.alpha === param[c][run_slot][0]
                  && g_tile[c].u_tile.u_pe_0.rho === param[c][run_slot][1]
                  && g_tile[c].u_tile.u_pe_0.omega === param[c][run_slot][2],
                  $sformatf("tile %0d row 0 loop parameters", c));
          end
        end
      end
    end

    if (PE_ROWS == 2) begin : g_row_1
      always @(negedge clk) begin
        int u;
        if (rst_n && checking) begin
          u = cycle - run_base;
          if (u >= 0 && u < run_length) begin
            check(g_tile[c].u_tile.g_row_1.u_pe_1.ctx === {10'b0, entry[c][1][u % run_ii][66:0]},
                  $sformatf("tile %0d row 1 kernel cycle %0d context %h", c, u,
                            g_tile[c].u_tile.g_row_1.u_pe_1.ctx));
            check(g_tile[c].u_tile.g_row_1.u_pe_1.run === 1'b1,
                  $sformatf("tile %0d row 1 kernel cycle %0d not running", c, u));
            check(g_tile[c].u_tile.g_row_1.u_pe_1.alpha === param[c][run_slot][3]
                  && g_tile[c].u_tile.g_row_1.u_pe_1.rho === param[c][run_slot][4]
                  && g_tile[c].u_tile.g_row_1.u_pe_1.omega === param[c][run_slot][5],
                  $sformatf("tile %0d row 1 loop parameters", c));
          end
        end
      end
    end
  end

  // link wiring between PE ports, every cycle
  task automatic check_link(input int relation, input logic [16:0] received, input logic [16:0] sent, input string name);
    check(received === sent, $sformatf("%s: %h, expected %h", name, received, sent));
    if (sent != '0) begin
      nonzero_links[relation]++;
    end
  endtask

  for (genvar c = 0; c < TILES; c++) begin : g_link
    if (PE_ROWS == 2) begin : g_two_rows
      always @(negedge clk) begin
        if (rst_n) begin
          check_link(0, g_tile[c].u_tile.u_pe_0.link_v, g_tile[c].u_tile.g_row_1.u_pe_1.out_v, $sformatf("tile %0d V into row 0", c));
          check_link(1, g_tile[c].u_tile.g_row_1.u_pe_1.link_v, g_tile[c].u_tile.u_pe_0.out_v, $sformatf("tile %0d V into row 1", c));
          check_link(2, mesh_e_out[c][16:0], g_tile[c].u_tile.u_pe_0.out_e, $sformatf("tile %0d mesh_e_out 16:0", c));
          check_link(3, mesh_e_out[c][33:17], g_tile[c].u_tile.g_row_1.u_pe_1.out_e, $sformatf("tile %0d mesh_e_out 33:17", c));
          check_link(4, mesh_e_out[c][50:34], g_tile[c].u_tile.u_pe_0.out_de, $sformatf("tile %0d mesh_e_out 50:34", c));
          check_link(5, mesh_e_out[c][67:51], g_tile[c].u_tile.g_row_1.u_pe_1.out_de, $sformatf("tile %0d mesh_e_out 67:51", c));
          check_link(6, mesh_w_out[c][16:0], g_tile[c].u_tile.u_pe_0.out_w, $sformatf("tile %0d mesh_w_out 16:0", c));
          check_link(7, mesh_w_out[c][33:17], g_tile[c].u_tile.g_row_1.u_pe_1.out_w, $sformatf("tile %0d mesh_w_out 33:17", c));
          check_link(8, mesh_w_out[c][50:34], g_tile[c].u_tile.u_pe_0.out_dw, $sformatf("tile %0d mesh_w_out 50:34", c));
          check_link(9, mesh_w_out[c][67:51], g_tile[c].u_tile.g_row_1.u_pe_1.out_dw, $sformatf("tile %0d mesh_w_out 67:51", c));
        end
      end

      if (c > 0) begin : g_from_west
        always @(negedge clk) begin
          if (rst_n) begin
            check_link(10, g_tile[c].u_tile.u_pe_0.link_w, g_tile[c - 1].u_tile.u_pe_0.out_e, $sformatf("PE (0,%0d) W link", c));
            check_link(10, g_tile[c].u_tile.g_row_1.u_pe_1.link_w, g_tile[c - 1].u_tile.g_row_1.u_pe_1.out_e, $sformatf("PE (1,%0d) W link", c));
            check_link(11, g_tile[c].u_tile.g_row_1.u_pe_1.link_dw, g_tile[c - 1].u_tile.u_pe_0.out_de, $sformatf("PE (1,%0d) DW link", c));
            check_link(11, g_tile[c].u_tile.u_pe_0.link_dw, g_tile[c - 1].u_tile.g_row_1.u_pe_1.out_de, $sformatf("PE (0,%0d) DW link", c));
          end
        end
      end else begin : g_west_edge
        always @(negedge clk) begin
          if (rst_n) begin
            check(g_tile[c].u_tile.u_pe_0.link_w === '0 && g_tile[c].u_tile.u_pe_0.link_dw === '0
                  && g_tile[c].u_tile.g_row_1.u_pe_1.link_w === '0 && g_tile[c].u_tile.g_row_1.u_pe_1.link_dw === '0,
                  "west edge links not zero");
          end
        end
      end

      if (c < TILES - 1) begin : g_from_east
        always @(negedge clk) begin
          if (rst_n) begin
            check_link(12, g_tile[c].u_tile.u_pe_0.link_e, g_tile[c + 1].u_tile.u_pe_0.out_w, $sformatf("PE (0,%0d) E link", c));
            check_link(12, g_tile[c].u_tile.g_row_1.u_pe_1.link_e, g_tile[c + 1].u_tile.g_row_1.u_pe_1.out_w, $sformatf("PE (1,%0d) E link", c));
            check_link(13, g_tile[c].u_tile.g_row_1.u_pe_1.link_de, g_tile[c + 1].u_tile.u_pe_0.out_dw, $sformatf("PE (1,%0d) DE link", c));
            check_link(13, g_tile[c].u_tile.u_pe_0.link_de, g_tile[c + 1].u_tile.g_row_1.u_pe_1.out_dw, $sformatf("PE (0,%0d) DE link", c));
          end
        end
      end else begin : g_east_edge
        always @(negedge clk) begin
          if (rst_n) begin
            check(g_tile[c].u_tile.u_pe_0.link_e === '0 && g_tile[c].u_tile.u_pe_0.link_de === '0
                  && g_tile[c].u_tile.g_row_1.u_pe_1.link_e === '0 && g_tile[c].u_tile.g_row_1.u_pe_1.link_de === '0,
                  "east edge links not zero");
          end
        end
      end
    end else begin : g_one_row
      always @(negedge clk) begin
        if (rst_n) begin
          check(g_tile[c].u_tile.u_pe_0.link_v === '0 && g_tile[c].u_tile.u_pe_0.link_dw === '0
                && g_tile[c].u_tile.u_pe_0.link_de === '0,
                $sformatf("tile %0d V or diagonal link not zero", c));
          check(mesh_e_out[c][67:17] === '0 && mesh_w_out[c][67:17] === '0,
                $sformatf("tile %0d second-row mesh bits not zero", c));
          check_link(2, mesh_e_out[c][16:0], g_tile[c].u_tile.u_pe_0.out_e, $sformatf("tile %0d mesh_e_out 16:0", c));
          check_link(6, mesh_w_out[c][16:0], g_tile[c].u_tile.u_pe_0.out_w, $sformatf("tile %0d mesh_w_out 16:0", c));
        end
      end

      if (c > 0) begin : g_from_west
        always @(negedge clk) begin
          if (rst_n) begin
            check_link(10, g_tile[c].u_tile.u_pe_0.link_w, g_tile[c - 1].u_tile.u_pe_0.out_e, $sformatf("PE (0,%0d) W link", c));
          end
        end
      end

      if (c < TILES - 1) begin : g_from_east
        always @(negedge clk) begin
          if (rst_n) begin
            check_link(12, g_tile[c].u_tile.u_pe_0.link_e, g_tile[c + 1].u_tile.u_pe_0.out_w, $sformatf("PE (0,%0d) E link", c));
          end
        end
      end
    end
  end

  // chain outputs, scan feedthroughs
  always @(posedge clk) begin
    scan_ret_end <= 4'($urandom);
  end

  always @(negedge clk) begin
    if (rst_n) begin
      check(cfg[1] === (expect_cfg_1.exists(cycle) ? expect_cfg_1[cycle] : 46'd0),
            $sformatf("tile 0 cfg_e_out %h", cfg[1]));
      check(cfg[TILES] === (expect_cfg_6.exists(cycle) ? expect_cfg_6[cycle] : 46'd0),
            $sformatf("tile 5 cfg_e_out %h", cfg[TILES]));
      check(scan_ret[0] === scan_ret_end, "scan return feedthrough");
      for (int k = 0; k < TILES; k++) begin
        check(scan_out[k] === 4'b0000, "scan_out not tied off");
      end
    end
  end

  initial begin
    int ii_list [6];
    int length_list [6];
    int countdown_list [6];
    int slot_list [6];
    int required;

    void'($urandom(SEED));
    cfg[0] = '0;
    for (int i = 0; i < 16; i++) begin
      nonzero_links[i] = 0;
    end

    $display("reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    $display("chain: pass-through and ignored beats");
    drive(make_beat(KIND_PARAM, 3'd7, {1'b0, 6'd6}, 32'h0000_0ABC));
    drive(make_beat(KIND_PARAM, 3'd6, {1'b1, 6'd13}, 32'h0000_0DEF));
    drive(make_beat(3'd6, 3'd0, 7'h55, 32'h1234_5678));
    drive(make_beat(3'd7, 3'd3, 7'h2A, 32'h8765_4321));
    drive({1'b0, 45'h1555_5555_5555});
    for (int k = 0; k < TILES; k++) begin
      drive(make_beat(KIND_PARAM, 3'(k), {1'b0, 6'd22}, 32'h0000_0FFF));
      drive(make_beat(KIND_PARAM, 3'(k), {1'b1, 6'd31}, 32'h0000_0FFF));
    end
    idle(8);

    $display("program: parameters of both slots");
    for (int k = 0; k < TILES; k++) begin
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 20; i++) begin
          param[k][s][i] = random_param(i, s);
          send_param(k, s, i);
          if ($urandom_range(0, 3) == 0) begin
            idle(1);
          end
        end
      end
    end

    $display("program: contexts, tiles interleaved");
    for (int k = 0; k < TILES; k++) begin
      for (int r = 0; r < 2; r++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry[k][r][e] = random_entry(r);
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int k = 0; k < TILES; k++) begin
          drive(make_beat(KIND_CTX_LO, 3'(k), 7'($urandom), entry[k][r][e][31:0]));
        end
        for (int k = TILES - 1; k >= 0; k--) begin
          drive(make_beat(KIND_CTX_MID, 3'(k), 7'($urandom), entry[k][r][e][63:32]));
        end
        for (int k = 0; k < TILES; k++) begin
          logic [31:0] high;
          high = $urandom;
          high[12:0] = entry[k][r][e][76:64];
          drive(make_beat(KIND_CTX_HI, 3'(k), {2'($urandom), 1'(r), 4'(e)}, high));
          if ($urandom_range(0, 4) == 0) begin
            idle(1);
          end
        end
      end
    end
    idle(4);

    ii_list        = '{16, 3, 1, 5, 7, 16};
    length_list    = '{40, 50, 20, 1, 9, 120};
    countdown_list = '{8, 8, 8, 8, 6, 8};
    slot_list      = '{0, 1, 0, 1, 0, 1};
    for (int n = 0; n < 6; n++) begin
      if (n == 2) begin
        $display("program: rewrite entries and slot 0 parameters");
        for (int k = 0; k < TILES; k++) begin
          entry[k][0][0] = random_entry(0);
          send_entry(k, 0, 0);
          entry[k][1][15] = random_entry(1);
          send_entry(k, 1, 15);
          param[k][0][6] = random_param(6, 0);
          send_param(k, 0, 6);
          param[k][0][10] = random_param(10, 0);
          send_param(k, 0, 10);
        end
        idle(4);
      end
      do_run(slot_list[n], ii_list[n], length_list[n], countdown_list[n]);
      idle($urandom_range(0, 5));
    end

    $display("loads %0d (dropped after a store %0d), stores %0d (predicate false %0d, of them clashing %0d)",
             loads_issued, loads_dropped, stores_issued, stores_false, clashes_false);
    check(loads_dropped > 0 && stores_false > 0 && clashes_false > 0 && loads_issued > loads_dropped,
          "program exercised too little");
    required = (PE_ROWS == 2) ? 14 : 13;
    for (int i = 0; i < required; i++) begin
      if (PE_ROWS == 1 && !(i == 2 || i == 6 || i == 10 || i == 12)) begin
        continue;
      end
      check(nonzero_links[i] > 0, $sformatf("link relation %0d never carried a nonzero value", i));
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule

`default_nettype wire
