// PE unit testbench

module pe_tb;

  // Context field offsets
  localparam int ALU_OP = 0;
  localparam int ALU_A = 5;
  localparam int ALU_B = 9;
  localparam int ALU_PSRC = 13;
  localparam int ALU_PNEG = 16;
  localparam int MUL_OP = 17;
  localparam int MUL_A = 19;
  localparam int MUL_B = 23;
  localparam int MUL_PSRC = 27;
  localparam int MUL_PNEG = 30;
  localparam int RF_WE = 31;
  localparam int RF_IDX = 32;
  localparam int RF_SRC = 34;
  localparam int RF_PRED = 36;
  localparam int ROUTE_SRC = 37;
  localparam int OUT_W = 41;
  localparam int OUT_E = 43;
  localparam int OUT_V = 45;
  localparam int OUT_DW = 47;
  localparam int OUT_DE = 49;
  localparam int IMM = 51;
  localparam int ST_SRC = 69;
  localparam int ST_PSRC = 73;
  localparam int ST_PNEG = 76;

  // Operand source codes
  localparam logic [3:0] SRC_ZERO = 4'd0;
  localparam logic [3:0] SRC_W = 4'd1;
  localparam logic [3:0] SRC_E = 4'd2;
  localparam logic [3:0] SRC_RF2 = 4'd8;
  localparam logic [3:0] SRC_RF3 = 4'd9;
  localparam logic [3:0] SRC_IMM = 4'd10;
  localparam logic [3:0] SRC_ALU = 4'd11;
  localparam logic [3:0] SRC_ROUTE = 4'd13;
  localparam logic [3:0] SRC_LD = 4'd14;
  localparam logic [3:0] SRC_KEEP = 4'd15;

  localparam int RANDOM_CYCLES = 40000;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        run = 1'b0;
  logic [76:0] ctx = '0;
  logic [16:0] link_w = '0;
  logic [16:0] link_e = '0;
  logic [16:0] link_v = '0;
  logic [16:0] link_dw = '0;
  logic [16:0] link_de = '0;
  logic [15:0] alpha = '0;
  logic [15:0] rho = '0;
  logic [15:0] omega = '0;
  logic [15:0] ld_data = '0;

  wire [16:0] out_w [2];
  wire [16:0] out_e [2];
  wire [16:0] out_v [2];
  wire [16:0] out_dw [2];
  wire [16:0] out_de [2];
  wire [15:0] st_data [2];
  wire        st_pred [2];

  int errors = 0;
  int checks = 0;

  // Clock of period 10
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Decode the link selects from the same context, as the tile does a cycle ahead
  wire [14:0] out_select;

  kieserite_link_decode u_link_decode (
    .entry  (ctx),
    .select (out_select)
  );

  // Load-store PE and array PE with the same inputs
  kieserite_pe #(.LOAD_STORE(1'b1)) dut_0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .run     (run),
    .ctx     (ctx),
    .out_select (out_select),
    .link_w  (link_w),
    .link_e  (link_e),
    .link_v  (link_v),
    .link_dw (link_dw),
    .link_de (link_de),
    .out_w   (out_w[0]),
    .out_e   (out_e[0]),
    .out_v   (out_v[0]),
    .out_dw  (out_dw[0]),
    .out_de  (out_de[0]),
    .alpha   (alpha),
    .rho     (rho),
    .omega   (omega),
    .ld_data (ld_data),
    .st_data (st_data[0]),
    .st_pred (st_pred[0])
  );

  kieserite_pe #(.LOAD_STORE(1'b0)) dut_1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .run     (run),
    .ctx     (ctx),
    .out_select (out_select),
    .link_w  (link_w),
    .link_e  (link_e),
    .link_v  (link_v),
    .link_dw (link_dw),
    .link_de (link_de),
    .out_w   (out_w[1]),
    .out_e   (out_e[1]),
    .out_v   (out_v[1]),
    .out_dw  (out_dw[1]),
    .out_de  (out_de[1]),
    .alpha   (alpha),
    .rho     (rho),
    .omega   (omega),
    .ld_data (ld_data),
    .st_data (st_data[1]),
    .st_pred (st_pred[1])
  );

  // Compare one value and count the result
  task automatic expect_value(input string what, input logic [16:0] seen, input logic [16:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s is %05h, expected %05h", $time, what, seen, wanted);
      end
    end
  endtask

  // Reference model in integer arithmetic

  logic [16:0] model_alu [2];
  logic [16:0] model_mul [2];
  logic [16:0] model_route [2];
  logic [16:0] model_rf [2][4];
  logic        model_issued [2];
  logic        model_q15 [2];
  logic [15:0] model_mul_a [2];
  logic [15:0] model_mul_b [2];
  logic [15:0] model_count [2];
  logic        model_first [2];

  function automatic logic [15:0] saturate(input int value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [16:0] model_source(input int row, input logic [3:0] code);
    logic [15:0] load_word;
    load_word = (row == 0) ? ld_data : 16'h0000;
    case (code)
      4'd1: return link_w;
      4'd2: return link_e;
      4'd3: return link_v;
      4'd4: return link_dw;
      4'd5: return link_de;
      4'd6: return model_rf[row][0];
      4'd7: return model_rf[row][1];
      4'd8: return model_rf[row][2];
      4'd9: return model_rf[row][3];
      4'd10: return {ctx[IMM+:16] != 16'h0, ctx[IMM+:16]};
      4'd11: return model_alu[row];
      4'd12: return model_mul[row];
      4'd13: return model_route[row];
      4'd14: return {load_word != 16'h0, load_word};
      default: return 17'h0;
    endcase
  endfunction

  function automatic logic model_predicate(input int row, input logic [2:0] code, input logic invert);
    logic value;
    case (code)
      3'd0: value = 1'b1;
      3'd1: value = link_w[16];
      3'd2: value = link_e[16];
      3'd3: value = link_v[16];
      3'd4: value = link_dw[16];
      3'd5: value = link_de[16];
      3'd6: value = model_alu[row][16];
      default: value = model_route[row][16];
    endcase
    return value ^ invert;
  endfunction

  function automatic logic [16:0] model_link(input int row, input logic [1:0] code);
    case (code)
      2'd0: return model_alu[row];
      2'd1: return model_mul[row];
      2'd2: return model_route[row];
      default: return 17'h0;
    endcase
  endfunction

  function automatic logic [15:0] model_product(input logic [15:0] a, input logic [15:0] b, input logic q15);
    int product;
    longint rounded;
    product = int'($signed(a)) * int'($signed(b));
    if (!q15) begin
      return product[15:0];
    end
    rounded = (longint'(product) + 16384) >>> 15;
    return saturate(int'(rounded));
  endfunction

  task automatic model_reset();
    for (int row = 0; row < 2; row++) begin
      model_alu[row] = '0;
      model_mul[row] = '0;
      model_route[row] = '0;
      for (int i = 0; i < 4; i++) begin
        model_rf[row][i] = '0;
      end
      model_issued[row] = 1'b0;
      model_q15[row] = 1'b0;
      model_mul_a[row] = '0;
      model_mul_b[row] = '0;
      model_count[row] = '0;
      model_first[row] = 1'b1;
    end
  endtask

  // Advance the model by one clock edge with the inputs of the ending cycle
  task automatic model_step();
    for (int row = 0; row < 2; row++) begin
      logic [4:0]  op;
      logic [16:0] a;
      logic [16:0] b;
      logic        p;
      logic        wrap;
      int          as;
      int          bs;
      int          au;
      int          bu;
      logic [15:0] word;
      logic        pred;
      logic        pred_given;
      logic        alu_write;
      logic        loop_op;
      logic [16:0] next_alu;
      logic [16:0] next_mul;
      logic [16:0] next_route;
      logic [16:0] rf_value;
      logic        mul_p;
      logic [1:0]  mul_op;
      logic [16:0] mul_a;
      logic [16:0] mul_b;

      op = ctx[ALU_OP+:5];
      a = model_source(row, ctx[ALU_A+:4]);
      b = model_source(row, ctx[ALU_B+:4]);
      p = model_predicate(row, ctx[ALU_PSRC+:3], ctx[ALU_PNEG]);
      wrap = (model_count[row] == 16'h0);
      as = int'($signed(a[15:0]));
      bs = int'($signed(b[15:0]));
      au = int'(a[15:0]);
      bu = int'(b[15:0]);
      word = 16'h0;
      pred_given = 1'b0;
      pred = 1'b0;
      loop_op = (op == 5'd19) || (op == 5'd20) || (op == 5'd21);

      case (op)
        5'd1: word = saturate(as + bs);
        5'd2: word = saturate(as - bs);
        5'd3: word = a[15:0] & b[15:0];
        5'd4: word = a[15:0] | b[15:0];
        5'd5: word = a[15:0] ^ b[15:0];
        5'd6: word = a[15:0] << b[3:0];
        5'd7: word = a[15:0] >> b[3:0];
        5'd8: word = 16'(as >>> b[3:0]);
        5'd9: word = (as < bs) ? a[15:0] : b[15:0];
        5'd10: word = (as > bs) ? a[15:0] : b[15:0];
        5'd11: begin
          word = a[15:0];
          pred = a[16];
          pred_given = 1'b1;
        end
        5'd12: begin
          word = p ? a[15:0] : b[15:0];
          pred = p ? a[16] : b[16];
          pred_given = 1'b1;
        end
        5'd13: word = {15'h0, as == bs};
        5'd14: word = {15'h0, as != bs};
        5'd15: word = {15'h0, as < bs};
        5'd16: word = {15'h0, as <= bs};
        5'd17: word = {15'h0, au < bu};
        5'd18: word = {15'h0, au <= bu};
        5'd19: begin
          if (model_first[row]) begin
            word = alpha;
          end else if (!wrap) begin
            word = b[15:0];
          end else if (b[15:0] == omega) begin
            word = alpha;
          end else begin
            word = saturate(bs + as);
          end
        end
        5'd20: word = saturate((wrap ? int'($signed(alpha)) : bs) + as);
        5'd21: word = saturate(bs + (wrap ? int'($signed(alpha)) : as));
        default: word = 16'h0;
      endcase
      if (!pred_given) begin
        pred = (word != 16'h0);
      end
      alu_write = (op == 5'd12) || ((op >= 5'd1) && (op <= 5'd21) && p);

      // Multiply pipeline
      mul_op = ctx[MUL_OP+:2];
      mul_p = model_predicate(row, ctx[MUL_PSRC+:3], ctx[MUL_PNEG]);
      mul_a = model_source(row, ctx[MUL_A+:4]);
      mul_b = model_source(row, ctx[MUL_B+:4]);
      next_mul = model_mul[row];
      if (model_issued[row]) begin
        next_mul[15:0] = model_product(model_mul_a[row], model_mul_b[row], model_q15[row]);
        next_mul[16] = (next_mul[15:0] != 16'h0);
      end

      // Register file value and route register
      case (ctx[RF_SRC+:2])
        2'd0: rf_value = model_alu[row];
        2'd1: rf_value = model_mul[row];
        default: rf_value = model_route[row];
      endcase
      next_route = model_source(row, ctx[ROUTE_SRC+:4]);
      next_alu = {pred, word};

      if (start) begin
        for (int i = 0; i < 4; i++) begin
          model_rf[row][i] = '0;
        end
        model_alu[row] = '0;
        model_mul[row] = '0;
        model_route[row] = '0;
        model_issued[row] = 1'b0;
        model_count[row] = '0;
        model_first[row] = 1'b1;
      end else begin
        model_mul[row] = next_mul;
        model_issued[row] = run && mul_p && ((mul_op == 2'd1) || (mul_op == 2'd2));
        model_q15[row] = (mul_op == 2'd1);
        model_mul_a[row] = mul_a[15:0];
        model_mul_b[row] = mul_b[15:0];
        if (run && ctx[RF_WE] && (ctx[RF_SRC+:2] != 2'd3) && (!ctx[RF_PRED] || p)) begin
          model_rf[row][ctx[RF_IDX+:2]] = rf_value;
        end
        if (run && (ctx[ROUTE_SRC+:4] != SRC_KEEP)) begin
          model_route[row] = next_route;
        end
        if (run && alu_write) begin
          model_alu[row] = next_alu;
        end
        if (run && loop_op && p) begin
          model_count[row] = wrap ? rho - 16'd1 : model_count[row] - 16'd1;
          model_first[row] = 1'b0;
        end
      end
    end
  endtask

  // Compare the registers of both PEs with the model
  task automatic compare_registers();
    expect_value("row 0 ALU register", dut_0.alu_reg, model_alu[0]);
    expect_value("row 1 ALU register", dut_1.alu_reg, model_alu[1]);
    expect_value("row 0 multiply register", dut_0.mul_reg, model_mul[0]);
    expect_value("row 1 multiply register", dut_1.mul_reg, model_mul[1]);
    expect_value("row 0 route register", dut_0.route_reg, model_route[0]);
    expect_value("row 1 route register", dut_1.route_reg, model_route[1]);
    for (int i = 0; i < 4; i++) begin
      expect_value("row 0 register file", dut_0.rf[i], model_rf[0][i]);
      expect_value("row 1 register file", dut_1.rf[i], model_rf[1][i]);
    end
  endtask

  // Compare the link and store outputs with the model
  task automatic compare_outputs();
    logic [16:0] store_value;
    for (int row = 0; row < 2; row++) begin
      expect_value("W output", out_w[row], model_link(row, ctx[OUT_W+:2]));
      expect_value("E output", out_e[row], model_link(row, ctx[OUT_E+:2]));
      expect_value("V output", out_v[row], model_link(row, ctx[OUT_V+:2]));
      expect_value("DW output", out_dw[row], model_link(row, ctx[OUT_DW+:2]));
      expect_value("DE output", out_de[row], model_link(row, ctx[OUT_DE+:2]));
    end
    store_value = model_source(0, ctx[ST_SRC+:4]);
    expect_value("row 0 store data", {1'b0, st_data[0]}, {1'b0, store_value[15:0]});
    expect_value("row 0 store predicate", {16'h0, st_pred[0]}, {16'h0, model_predicate(0, ctx[ST_PSRC+:3], ctx[ST_PNEG])});
    expect_value("row 1 store data", {1'b0, st_data[1]}, 17'h0);
    expect_value("row 1 store predicate", {16'h0, st_pred[1]}, 17'h0);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      model_step();
    end
  end

  // Directed checks with worked results

  // Build a context entry: ALU on links W and E, nothing else written
  function automatic logic [76:0] alu_entry(input logic [4:0] op, input logic [2:0] psrc, input logic pneg);
    logic [76:0] entry;
    entry = '0;
    entry[ALU_OP+:5] = op;
    entry[ALU_A+:4] = SRC_W;
    entry[ALU_B+:4] = SRC_E;
    entry[ALU_PSRC+:3] = psrc;
    entry[ALU_PNEG] = pneg;
    entry[RF_SRC+:2] = 2'd3;
    entry[ROUTE_SRC+:4] = SRC_KEEP;
    entry[OUT_W+:2] = 2'd0;
    entry[OUT_E+:2] = 2'd1;
    entry[OUT_V+:2] = 2'd2;
    entry[OUT_DW+:2] = 2'd3;
    entry[OUT_DE+:2] = 2'd0;
    return entry;
  endfunction

  // Build a context entry with a multiply on links W and E
  function automatic logic [76:0] mul_entry(input logic [1:0] op);
    logic [76:0] entry;
    entry = alu_entry(5'd0, 3'd0, 1'b0);
    entry[MUL_OP+:2] = op;
    entry[MUL_A+:4] = SRC_W;
    entry[MUL_B+:4] = SRC_E;
    return entry;
  endfunction

  // Run one cycle with the given entry and links
  task automatic cycle(input logic [76:0] entry, input logic [16:0] w, input logic [16:0] e);
    ctx = entry;
    link_w = w;
    link_e = e;
    @(negedge clk);
  endtask

  // Pulse start for one cycle with run low
  task automatic kernel_start();
    run = 1'b0;
    start = 1'b1;
    ctx = alu_entry(5'd0, 3'd0, 1'b0);
    @(negedge clk);
    start = 1'b0;
    run = 1'b1;
  endtask

  // Check one ALU operation against a worked result
  task automatic check_alu(input string name, input logic [4:0] op, input logic [16:0] a, input logic [16:0] b,
                           input logic [16:0] wanted);
    cycle(alu_entry(op, 3'd0, 1'b0), a, b);
    expect_value(name, out_w[0], wanted);
  endtask

  // Check one multiply against a worked result, two cycles after issue
  task automatic check_mul(input string name, input logic [1:0] op, input logic [15:0] a, input logic [15:0] b,
                           input logic [16:0] wanted);
    cycle(mul_entry(op), {1'b0, a}, {1'b0, b});
    cycle(alu_entry(5'd0, 3'd0, 1'b0), 17'h0, 17'h0);
    expect_value(name, out_e[0], wanted);
  endtask

  task automatic directed_alu();
    $display("pe_tb: ALU operations");
    kernel_start();
    check_alu("add", 5'd1, 17'h00003, 17'h00004, 17'h10007);
    check_alu("add positive saturation", 5'd1, 17'h07000, 17'h01000, 17'h17fff);
    check_alu("add negative saturation", 5'd1, 17'h08000, 17'h0ffff, 17'h18000);
    check_alu("add -32768 + -32768", 5'd1, 17'h08000, 17'h08000, 17'h18000);
    check_alu("add to zero", 5'd1, 17'h00005, 17'h0fffb, 17'h00000);
    check_alu("add 32767 + 1", 5'd1, 17'h07fff, 17'h00001, 17'h17fff);
    check_alu("sub", 5'd2, 17'h00003, 17'h00005, 17'h1fffe);
    check_alu("sub negative saturation", 5'd2, 17'h08000, 17'h00001, 17'h18000);
    check_alu("sub positive saturation", 5'd2, 17'h07fff, 17'h0ffff, 17'h17fff);
    check_alu("sub 0 - -32768", 5'd2, 17'h00000, 17'h08000, 17'h17fff);
    check_alu("sub to zero", 5'd2, 17'h01234, 17'h01234, 17'h00000);
    check_alu("and", 5'd3, 17'h0f0f0, 17'h0ff00, 17'h1f000);
    check_alu("and to zero", 5'd3, 17'h0f0f0, 17'h00f0f, 17'h00000);
    check_alu("or", 5'd4, 17'h0f0f0, 17'h00f00, 17'h1fff0);
    check_alu("xor", 5'd5, 17'h0f0f0, 17'h0ff00, 17'h10ff0);
    check_alu("shl", 5'd6, 17'h08001, 17'h00001, 17'h10002);
    check_alu("shl uses b[3:0]", 5'd6, 17'h00001, 17'h00013, 17'h10008);
    check_alu("shl out to zero", 5'd6, 17'h08000, 17'h00001, 17'h00000);
    check_alu("shr", 5'd7, 17'h08000, 17'h0000f, 17'h10001);
    check_alu("shr by 4", 5'd7, 17'h0f234, 17'h00004, 17'h10f23);
    check_alu("sra", 5'd8, 17'h08000, 17'h0000f, 17'h1ffff);
    check_alu("sra by 4", 5'd8, 17'h0f234, 17'h00004, 17'h1ff23);
    check_alu("sra positive", 5'd8, 17'h07234, 17'h00004, 17'h10723);
    check_alu("min signed", 5'd9, 17'h0ffff, 17'h00001, 17'h1ffff);
    check_alu("min zero", 5'd9, 17'h00000, 17'h00005, 17'h00000);
    check_alu("max signed", 5'd10, 17'h0ffff, 17'h00001, 17'h10001);
    check_alu("max of extremes", 5'd10, 17'h08000, 17'h07fff, 17'h17fff);
    check_alu("mov copies predicate 0", 5'd11, 17'h01234, 17'h00000, 17'h01234);
    check_alu("mov copies predicate 1", 5'd11, 17'h10000, 17'h00000, 17'h10000);
    check_alu("ceq true", 5'd13, 17'h01234, 17'h11234, 17'h10001);
    check_alu("ceq false", 5'd13, 17'h01234, 17'h01235, 17'h00000);
    check_alu("cne", 5'd14, 17'h01234, 17'h01235, 17'h10001);
    check_alu("clt signed", 5'd15, 17'h0ffff, 17'h00001, 17'h10001);
    check_alu("clt signed false", 5'd15, 17'h00001, 17'h0ffff, 17'h00000);
    check_alu("cle equal", 5'd16, 17'h08000, 17'h08000, 17'h10001);
    check_alu("cle greater", 5'd16, 17'h07fff, 17'h08000, 17'h00000);
    check_alu("cltu", 5'd17, 17'h0ffff, 17'h00001, 17'h00000);
    check_alu("cltu true", 5'd17, 17'h00001, 17'h0ffff, 17'h10001);
    check_alu("cleu equal", 5'd18, 17'h0ffff, 17'h0ffff, 17'h10001);
    check_alu("cleu greater", 5'd18, 17'h08000, 17'h07fff, 17'h00000);
  endtask

  task automatic directed_predicates();
    $display("pe_tb: predication, sel and write suppression");
    kernel_start();
    check_alu("set ALU register", 5'd1, 17'h00100, 17'h00000, 17'h10100);
    cycle(alu_entry(5'd1, 3'd1, 1'b0), 17'h00005, 17'h00005);
    expect_value("add with false W predicate keeps", out_w[0], 17'h10100);
    cycle(alu_entry(5'd1, 3'd1, 1'b1), 17'h00005, 17'h00005);
    expect_value("add with inverted W predicate writes", out_w[0], 17'h1000a);
    cycle(alu_entry(5'd1, 3'd0, 1'b1), 17'h00001, 17'h00001);
    expect_value("inverted constant predicate is a no-op", out_w[0], 17'h1000a);
    cycle(alu_entry(5'd1, 3'd2, 1'b0), 17'h00001, 17'h10001);
    expect_value("add with true E predicate writes", out_w[0], 17'h10002);
    cycle(alu_entry(5'd0, 3'd0, 1'b0), 17'h00001, 17'h00001);
    expect_value("nop keeps", out_w[0], 17'h10002);
    for (int op = 22; op < 32; op++) begin
      cycle(alu_entry(5'(op), 3'd0, 1'b0), 17'h00001, 17'h00001);
      expect_value("reserved operation keeps", out_w[0], 17'h10002);
    end
    cycle(alu_entry(5'd12, 3'd1, 1'b0), 17'h11111, 17'h02222);
    expect_value("sel true takes a with its predicate", out_w[0], 17'h11111);
    cycle(alu_entry(5'd12, 3'd1, 1'b0), 17'h01111, 17'h12222);
    expect_value("sel false takes b with its predicate", out_w[0], 17'h12222);
    cycle(alu_entry(5'd12, 3'd0, 1'b1), 17'h13333, 17'h04444);
    expect_value("sel with constant 0 writes b", out_w[0], 17'h04444);
    cycle(alu_entry(5'd12, 3'd6, 1'b1), 17'h15555, 17'h06666);
    expect_value("sel on inverted ALU predicate takes a", out_w[0], 17'h15555);
    run = 1'b0;
    cycle(alu_entry(5'd1, 3'd0, 1'b0), 17'h00001, 17'h00001);
    expect_value("no write while run is low", out_w[0], 17'h15555);
    cycle(alu_entry(5'd12, 3'd0, 1'b0), 17'h00001, 17'h00001);
    expect_value("no sel write while run is low", out_w[0], 17'h15555);
    run = 1'b1;
  endtask

  task automatic directed_multiply();
    logic [76:0] entry;
    $display("pe_tb: multiplier");
    kernel_start();
    check_mul("Q15 -1 x -1 saturates", 2'd1, 16'h8000, 16'h8000, 17'h17fff);
    check_mul("Q15 0.5 x 0.5", 2'd1, 16'h4000, 16'h4000, 17'h12000);
    check_mul("Q15 -1 x 0.5", 2'd1, 16'h8000, 16'h4000, 17'h1c000);
    check_mul("Q15 -1 x 32767", 2'd1, 16'h8000, 16'h7fff, 17'h18001);
    check_mul("Q15 half rounds up", 2'd1, 16'h0001, 16'h4000, 17'h10001);
    check_mul("Q15 below half rounds down", 2'd1, 16'h0001, 16'h3fff, 17'h00000);
    check_mul("Q15 minus half rounds up to 0", 2'd1, 16'hffff, 16'h4000, 17'h00000);
    check_mul("Q15 beyond minus half", 2'd1, 16'hffff, 16'h4001, 17'h1ffff);
    check_mul("Q15 3 x 0x5555", 2'd1, 16'h0003, 16'h5555, 17'h10002);
    check_mul("low half", 2'd2, 16'h1234, 16'h0100, 17'h13400);
    check_mul("low half -1 x -1", 2'd2, 16'hffff, 16'hffff, 17'h10001);
    check_mul("low half 300 x 300", 2'd2, 16'd300, 16'd300, 17'h15f90);
    check_mul("low half -1 x -1 (Q15 operands)", 2'd2, 16'h8000, 16'h8000, 17'h00000);
    check_mul("low half 0x8000 x -1", 2'd2, 16'h8000, 16'hffff, 17'h18000);

    // Result appears at the end of t + 1, not earlier
    cycle(mul_entry(2'd2), 17'h00007, 17'h00006);
    expect_value("multiply register one edge after issue", out_e[0], 17'h18000);
    cycle(mul_entry(2'd2), 17'h00002, 17'h00003);
    expect_value("multiply register two edges after issue", out_e[0], 17'h1002a);
    cycle(alu_entry(5'd0, 3'd0, 1'b0), 17'h0, 17'h0);
    expect_value("back-to-back multiply", out_e[0], 17'h10006);

    // Predicate is evaluated at issue
    entry = mul_entry(2'd2);
    entry[MUL_PSRC+:3] = 3'd3;
    link_v = 17'h00000;
    cycle(entry, 17'h00009, 17'h00009);
    link_v = 17'h10000;
    cycle(alu_entry(5'd0, 3'd0, 1'b0), 17'h0, 17'h0);
    expect_value("false multiply predicate at issue keeps", out_e[0], 17'h10006);
    entry[MUL_PNEG] = 1'b1;
    link_v = 17'h00000;
    cycle(entry, 17'h00009, 17'h00009);
    link_v = 17'h10000;
    cycle(alu_entry(5'd0, 3'd0, 1'b0), 17'h0, 17'h0);
    expect_value("inverted multiply predicate issues", out_e[0], 17'h10051);
    link_v = 17'h00000;

    // Operation codes 0 and 3 issue nothing
    cycle(mul_entry(2'd3), 17'h00002, 17'h00002);
    cycle(mul_entry(2'd0), 17'h00002, 17'h00002);
    cycle(alu_entry(5'd0, 3'd0, 1'b0), 17'h0, 17'h0);
    expect_value("multiply codes 0 and 3 keep", out_e[0], 17'h10051);

    // A multiply in flight completes after run falls, and none issues with run low
    cycle(mul_entry(2'd2), 17'h00003, 17'h00003);
    run = 1'b0;
    cycle(mul_entry(2'd2), 17'h00005, 17'h00005);
    cycle(alu_entry(5'd0, 3'd0, 1'b0), 17'h0, 17'h0);
    expect_value("multiply in flight completes", out_e[0], 17'h10009);
    cycle(alu_entry(5'd0, 3'd0, 1'b0), 17'h0, 17'h0);
    expect_value("no multiply issue while run is low", out_e[0], 17'h10009);
    run = 1'b1;
  endtask

  task automatic directed_registers();
    logic [76:0] entry;
    $display("pe_tb: register file, route register and links");
    kernel_start();

    // Register file takes the ALU register value from the start of the cycle
    check_alu("ALU register 0x0011", 5'd1, 17'h00011, 17'h00000, 17'h10011);
    entry = alu_entry(5'd1, 3'd0, 1'b0);
    entry[RF_WE] = 1'b1;
    entry[RF_IDX+:2] = 2'd2;
    entry[RF_SRC+:2] = 2'd0;
    cycle(entry, 17'h00022, 17'h00000);
    expect_value("ALU register 0x0022", out_w[0], 17'h10022);
    entry = alu_entry(5'd1, 3'd0, 1'b0);
    entry[ALU_A+:4] = SRC_RF2;
    entry[ALU_B+:4] = SRC_ZERO;
    cycle(entry, 17'h00000, 17'h00000);
    expect_value("register file entry 2 holds the old ALU value", out_w[0], 17'h10011);

    // Predicated register file write
    entry = alu_entry(5'd0, 3'd1, 1'b0);
    entry[RF_WE] = 1'b1;
    entry[RF_IDX+:2] = 2'd2;
    entry[RF_SRC+:2] = 2'd0;
    entry[RF_PRED] = 1'b1;
    check_alu("ALU register 0x0033", 5'd1, 17'h00033, 17'h00000, 17'h10033);
    cycle(entry, 17'h00000, 17'h00000);
    entry = alu_entry(5'd11, 3'd0, 1'b0);
    entry[ALU_A+:4] = SRC_RF2;
    cycle(entry, 17'h00000, 17'h00000);
    expect_value("register file write suppressed by false ALU predicate", out_w[0], 17'h10011);
    entry = alu_entry(5'd0, 3'd1, 1'b0);
    entry[RF_WE] = 1'b1;
    entry[RF_IDX+:2] = 2'd3;
    entry[RF_SRC+:2] = 2'd0;
    entry[RF_PRED] = 1'b1;
    cycle(entry, 17'h10000, 17'h00000);
    entry = alu_entry(5'd11, 3'd0, 1'b0);
    entry[ALU_A+:4] = SRC_RF3;
    cycle(entry, 17'h00000, 17'h00000);
    expect_value("register file write with true ALU predicate", out_w[0], 17'h10011);

    // rf_src 3 writes nothing
    entry = alu_entry(5'd0, 3'd0, 1'b0);
    entry[RF_WE] = 1'b1;
    entry[RF_IDX+:2] = 2'd3;
    entry[RF_SRC+:2] = 2'd3;
    cycle(entry, 17'h00000, 17'h00000);
    entry = alu_entry(5'd11, 3'd0, 1'b0);
    entry[ALU_A+:4] = SRC_RF3;
    cycle(entry, 17'h00000, 17'h00000);
    expect_value("register file source 3 keeps", out_w[0], 17'h10011);

    // Route register is not predicated and 15 keeps
    entry = alu_entry(5'd0, 3'd0, 1'b1);
    entry[ROUTE_SRC+:4] = SRC_E;
    cycle(entry, 17'h00000, 17'h0abcd);
    expect_value("route register captures E with a false predicate", out_v[0], 17'h0abcd);
    entry[ROUTE_SRC+:4] = SRC_KEEP;
    cycle(entry, 17'h00000, 17'h11111);
    expect_value("route source 15 keeps", out_v[0], 17'h0abcd);
    entry[ROUTE_SRC+:4] = SRC_IMM;
    entry[IMM+:16] = 16'h0000;
    cycle(entry, 17'h00000, 17'h00000);
    expect_value("immediate 0 has predicate 0", out_v[0], 17'h00000);
    entry[IMM+:16] = 16'h8001;
    cycle(entry, 17'h00000, 17'h00000);
    expect_value("nonzero immediate has predicate 1", out_v[0], 17'h18001);
    entry[ROUTE_SRC+:4] = SRC_LD;
    ld_data = 16'h00f0;
    cycle(entry, 17'h00000, 17'h00000);
    expect_value("load data in row 0", out_v[0], 17'h100f0);
    expect_value("load data reads zero in row 1", out_v[1], 17'h00000);
    ld_data = 16'h0000;
    cycle(entry, 17'h00000, 17'h00000);
    expect_value("load data 0 has predicate 0", out_v[0], 17'h00000);
    entry[ROUTE_SRC+:4] = SRC_ZERO;
    cycle(entry, 17'h1ffff, 17'h1ffff);
    expect_value("source 0 reads zero", out_v[0], 17'h00000);

    // Each link output follows its own select of this cycle
    check_mul("multiply register 9", 2'd2, 16'h0003, 16'h0003, 17'h10009);
    entry = alu_entry(5'd0, 3'd0, 1'b0);
    entry[ROUTE_SRC+:4] = SRC_W;
    cycle(entry, 17'h15678, 17'h00000);
    entry[ROUTE_SRC+:4] = SRC_KEEP;
    entry[OUT_W+:2] = 2'd2;
    entry[OUT_E+:2] = 2'd0;
    entry[OUT_V+:2] = 2'd3;
    entry[OUT_DW+:2] = 2'd1;
    entry[OUT_DE+:2] = 2'd2;
    ctx = entry;
    #1;
    expect_value("W output route", out_w[0], 17'h15678);
    expect_value("E output ALU", out_e[0], 17'h10011);
    expect_value("V output zero", out_v[0], 17'h00000);
    expect_value("DW output multiply", out_dw[0], 17'h10009);
    expect_value("DE output route", out_de[0], 17'h15678);
    @(negedge clk);

    // Store operand and predicate
    entry[ST_SRC+:4] = SRC_ROUTE;
    entry[ST_PSRC+:3] = 3'd7;
    entry[ST_PNEG] = 1'b0;
    ctx = entry;
    #1;
    expect_value("store data from route", {1'b0, st_data[0]}, 17'h05678);
    expect_value("store predicate from route", {16'h0, st_pred[0]}, 17'h00001);
    expect_value("row 1 store data is zero", {1'b0, st_data[1]}, 17'h00000);
    entry[ST_PNEG] = 1'b1;
    ctx = entry;
    #1;
    expect_value("inverted store predicate", {16'h0, st_pred[0]}, 17'h00000);
    @(negedge clk);

    // Start clears every register
    kernel_start();
    ctx = alu_entry(5'd0, 3'd0, 1'b0);
    ctx[OUT_E+:2] = 2'd2;
    ctx[OUT_DW+:2] = 2'd1;
    #1;
    expect_value("start clears the ALU register", out_w[0], 17'h00000);
    expect_value("start clears the route register", out_e[0], 17'h00000);
    expect_value("start clears the multiply register", out_dw[0], 17'h00000);
    expect_value("start clears the register file", dut_0.rf[2], 17'h00000);
    @(negedge clk);
  endtask

  // Run a loop-nest operation on b = ALU register, a = immediate, and check the ALU register each time
  task automatic loop_sequence(input string name, input logic [4:0] op, input logic [15:0] step,
                               input logic [15:0] alpha_value, input logic [15:0] rho_value,
                               input logic [15:0] omega_value, input logic [15:0] wanted [12]);
    logic [76:0] entry;
    alpha = alpha_value;
    rho = rho_value;
    omega = omega_value;
    kernel_start();
    entry = alu_entry(op, 3'd0, 1'b0);
    entry[ALU_A+:4] = SRC_IMM;
    entry[ALU_B+:4] = SRC_ALU;
    entry[IMM+:16] = step;
    for (int i = 0; i < 12; i++) begin
      cycle(entry, 17'h0, 17'h0);
      expect_value(name, out_w[0], {wanted[i] != 16'h0, wanted[i]});
    end
  endtask

  task automatic directed_loops();
    logic [15:0] iter_values [12];
    logic [15:0] racc_values [12];
    logic [15:0] leap_values [12];
    logic [15:0] slow_values [12];
    logic [15:0] racc_saturating [12];
    logic [76:0] entry;
    $display("pe_tb: loop-nest operations");

    // alpha 0, step 2, omega 4, each value held rho = 2 times
    iter_values = '{16'd0, 16'd0, 16'd2, 16'd2, 16'd4, 16'd4, 16'd0, 16'd0, 16'd2, 16'd2, 16'd4, 16'd4};
    loop_sequence("iter", 5'd19, 16'd2, 16'd0, 16'd2, 16'd4, iter_values);

    // Restarts from alpha 10 every rho = 3 executions
    racc_values = '{16'd11, 16'd12, 16'd13, 16'd11, 16'd12, 16'd13, 16'd11, 16'd12, 16'd13, 16'd11, 16'd12, 16'd13};
    loop_sequence("racc", 5'd20, 16'd1, 16'd10, 16'd3, 16'd0, racc_values);

    // Adds alpha 100 in place of a = 1 every rho = 3 executions
    leap_values = '{16'd100, 16'd101, 16'd102, 16'd202, 16'd203, 16'd204, 16'd304, 16'd305, 16'd306, 16'd406, 16'd407, 16'd408};
    loop_sequence("leap", 5'd21, 16'd1, 16'd100, 16'd3, 16'd0, leap_values);

    // rho 1 wraps on every execution; iter with alpha 5, step -1, omega 3
    slow_values = '{16'd5, 16'd4, 16'd3, 16'd5, 16'd4, 16'd3, 16'd5, 16'd4, 16'd3, 16'd5, 16'd4, 16'd3};
    loop_sequence("iter rho 1", 5'd19, 16'hffff, 16'd5, 16'd1, 16'd3, slow_values);

    // rho 0 acts as 65,536, so racc never restarts here; the sum saturates
    racc_saturating = '{16'h7001, 16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff};
    loop_sequence("racc rho 0", 5'd20, 16'h1000, 16'h6001, 16'd0, 16'd0, racc_saturating);

    // A false predicate neither writes nor steps the counter
    alpha = 16'd10;
    rho = 16'd2;
    kernel_start();
    entry = alu_entry(5'd20, 3'd1, 1'b0);
    entry[ALU_A+:4] = SRC_IMM;
    entry[ALU_B+:4] = SRC_ALU;
    entry[IMM+:16] = 16'd1;
    cycle(entry, 17'h10000, 17'h0);
    expect_value("racc first", out_w[0], 17'h1000b);
    cycle(entry, 17'h00000, 17'h0);
    expect_value("racc with false predicate keeps", out_w[0], 17'h1000b);
    cycle(entry, 17'h10000, 17'h0);
    expect_value("racc second", out_w[0], 17'h1000c);
    cycle(entry, 17'h10000, 17'h0);
    expect_value("racc restarts", out_w[0], 17'h1000b);
    alpha = 16'd0;
    rho = 16'd0;
    omega = 16'd0;
  endtask

  // Random comparison with the model

  function automatic logic [16:0] random_link();
    logic [15:0] word;
    case ($urandom_range(7))
      0: word = 16'h0000;
      1: word = 16'h7fff;
      2: word = 16'h8000;
      3: word = 16'hffff;
      4: word = 16'h0001;
      5: word = 16'(($urandom_range(15)));
      default: word = 16'($urandom);
    endcase
    return {1'($urandom), word};
  endfunction

  task automatic random_cycle();
    logic [76:0] entry;
    entry = 77'({$urandom, $urandom, $urandom});
    if ($urandom_range(9) < 8) begin
      entry[ALU_OP+:5] = 5'($urandom_range(21));
    end
    if ($urandom_range(3) == 0) begin
      entry[ALU_OP+:5] = 5'(19 + $urandom_range(2));
      entry[ALU_B+:4] = SRC_ALU;
    end
    if ($urandom_range(3) == 0) begin
      entry[ALU_PSRC+:3] = 3'd0;
      entry[ALU_PNEG] = 1'b0;
    end
    if ($urandom_range(3) == 0) begin
      entry[ROUTE_SRC+:4] = SRC_KEEP;
    end
    if ($urandom_range(3) == 0) begin
      entry[IMM+:16] = 16'h0000;
    end
    ctx = entry;
    link_w = random_link();
    link_e = random_link();
    link_v = random_link();
    link_dw = random_link();
    link_de = random_link();
    ld_data = 16'(random_link());
  endtask

  task automatic random_test();
    $display("pe_tb: %0d random cycles against the model", RANDOM_CYCLES);
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      compare_registers();
      start = 1'b0;
      if ((i % 500) == 0) begin
        alpha = 16'(random_link());
        rho = 16'($urandom_range(4));
        omega = ($urandom_range(1) == 0) ? alpha + 16'd3 : 16'(random_link());
        start = 1'b1;
      end
      run = !start && ($urandom_range(15) != 0);
      random_cycle();
      #1;
      compare_outputs();
      @(negedge clk);
      if ((i % 10000) == 9999) begin
        $display("pe_tb: %0d random cycles, %0d checks, %0d errors", i + 1, checks, errors);
      end
    end
    compare_registers();
  endtask

  initial begin
    model_reset();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    directed_alu();
    directed_predicates();
    directed_multiply();
    directed_registers();
    directed_loops();
    $display("pe_tb: directed checks done, %0d checks, %0d errors", checks, errors);
    random_test();
    if (errors != 0) begin
      $fatal(1, "pe_tb: FAIL, %0d of %0d checks failed", errors, checks);
    end
    $display("pe_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
