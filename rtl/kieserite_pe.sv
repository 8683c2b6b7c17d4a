// Kieserite processing element

module kieserite_pe #(
  parameter bit LOAD_STORE = 1'b0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        run,
  input  wire [76:0] ctx,
  input  wire [14:0] out_select,
  input  wire [16:0] link_w,
  input  wire [16:0] link_e,
  input  wire [16:0] link_v,
  input  wire [16:0] link_dw,
  input  wire [16:0] link_de,
  output wire [16:0] out_w,
  output wire [16:0] out_e,
  output wire [16:0] out_v,
  output wire [16:0] out_dw,
  output wire [16:0] out_de,
  input  wire [15:0] alpha,
  input  wire [15:0] rho,
  input  wire [15:0] omega,
  input  wire [15:0] ld_data,
  output wire [15:0] st_data,
  output wire        st_pred
);

  // Context fields
  wire [4:0]  alu_op    = ctx[4:0];
  wire [3:0]  alu_a     = ctx[8:5];
  wire [3:0]  alu_b     = ctx[12:9];
  wire [2:0]  alu_psrc  = ctx[15:13];
  wire        alu_pneg  = ctx[16];
  wire [1:0]  mul_op    = ctx[18:17];
  wire [3:0]  mul_a     = ctx[22:19];
  wire [3:0]  mul_b     = ctx[26:23];
  wire [2:0]  mul_psrc  = ctx[29:27];
  wire        mul_pneg  = ctx[30];
  wire        rf_we     = ctx[31];
  wire [1:0]  rf_idx    = ctx[33:32];
  wire [1:0]  rf_src    = ctx[35:34];
  wire        rf_pred   = ctx[36];
  wire [3:0]  route_src = ctx[40:37];
  wire [15:0] imm       = ctx[66:51];
  wire [3:0]  st_src    = ctx[72:69];
  wire [2:0]  st_psrc   = ctx[75:73];
  wire        st_pneg   = ctx[76];

  localparam logic [3:0] ROUTE_KEEP = 4'd15;
  localparam logic [1:0] RF_FROM_ALU = 2'd0;
  localparam logic [1:0] RF_FROM_MUL = 2'd1;
  localparam logic [1:0] RF_FROM_ROUTE = 2'd2;

  // Result registers and register file, each {predicate, word}
  logic [16:0] alu_reg;
  logic [16:0] route_reg;
  logic [16:0] rf [4];
  wire  [16:0] mul_reg;

  // Local sources with their predicate bits
  wire [15:0] ld_word = LOAD_STORE ? ld_data : 16'b0;
  wire [16:0] imm_source = {|imm, imm};
  wire [16:0] ld_source = {|ld_word, ld_word};
  wire [4:0]  link_pred = {link_de[16], link_dw[16], link_v[16], link_e[16], link_w[16]};

  // Loop-nest state
  wire        wrap;
  wire        first;
  wire        alpha_for_a;
  wire        alpha_for_b;
  wire        alu_predicate;

  kieserite_loop_unit u_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .run         (run),
    .op          (alu_op),
    .predicate   (alu_predicate),
    .rho         (rho),
    .wrap        (wrap),
    .first       (first),
    .alpha_for_a (alpha_for_a),
    .alpha_for_b (alpha_for_b)
  );

  // Select the ALU operands and predicate
  wire [16:0] alu_operand_a;
  wire [16:0] alu_operand_b;

  kieserite_operand_select u_alu_a (
    .code      (alu_a),
    .use_param (alpha_for_a),
    .param     (alpha),
    .link_w    (link_w),
    .link_e    (link_e),
    .link_v    (link_v),
    .link_dw   (link_dw),
    .link_de   (link_de),
    .rf_0      (rf[0]),
    .rf_1      (rf[1]),
    .rf_2      (rf[2]),
    .rf_3      (rf[3]),
    .imm       (imm_source),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .ld_reg    (ld_source),
    .operand   (alu_operand_a)
  );

  kieserite_operand_select u_alu_b (
    .code      (alu_b),
    .use_param (alpha_for_b),
    .param     (alpha),
    .link_w    (link_w),
    .link_e    (link_e),
    .link_v    (link_v),
    .link_dw   (link_dw),
    .link_de   (link_de),
    .rf_0      (rf[0]),
    .rf_1      (rf[1]),
    .rf_2      (rf[2]),
    .rf_3      (rf[3]),
    .imm       (imm_source),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .ld_reg    (ld_source),
    .operand   (alu_operand_b)
  );

  kieserite_predicate_select u_alu_predicate (
    .code       (alu_psrc),
    .invert     (alu_pneg),
    .link_pred  (link_pred),
    .alu_pred   (alu_reg[16]),
    .route_pred (route_reg[16]),
    .predicate  (alu_predicate)
  );

  // ALU
  wire [16:0] alu_result;
  wire        alu_write_always;
  wire        alu_write_on_predicate;

  kieserite_alu u_alu (
    .op                 (alu_op),
    .a                  (alu_operand_a),
    .b                  (alu_operand_b),
    .predicate          (alu_predicate),
    .alpha              (alpha),
    .omega              (omega),
    .wrap               (wrap),
    .first              (first),
    .result             (alu_result),
    .write_always       (alu_write_always),
    .write_on_predicate (alu_write_on_predicate)
  );

  // Gate the ALU write with run and the predicate
  wire alu_write_early = run && alu_write_always;
  wire alu_write_late = run && alu_write_on_predicate;
  wire alu_write = alu_write_early || (alu_write_late && alu_predicate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alu_reg <= 17'b0;
    end else if (start) begin
      alu_reg <= 17'b0;
    end else if (alu_write) begin
      alu_reg <= alu_result;
    end
  end

  // Select the multiply operands and predicate
  wire [16:0] mul_operand_a;
  wire [16:0] mul_operand_b;
  wire        mul_predicate;

  kieserite_operand_select u_mul_a (
    .code      (mul_a),
    .use_param (1'b0),
    .param     (16'b0),
    .link_w    (link_w),
    .link_e    (link_e),
    .link_v    (link_v),
    .link_dw   (link_dw),
    .link_de   (link_de),
    .rf_0      (rf[0]),
    .rf_1      (rf[1]),
    .rf_2      (rf[2]),
    .rf_3      (rf[3]),
    .imm       (imm_source),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .ld_reg    (ld_source),
    .operand   (mul_operand_a)
  );

  kieserite_operand_select u_mul_b (
    .code      (mul_b),
    .use_param (1'b0),
    .param     (16'b0),
    .link_w    (link_w),
    .link_e    (link_e),
    .link_v    (link_v),
    .link_dw   (link_dw),
    .link_de   (link_de),
    .rf_0      (rf[0]),
    .rf_1      (rf[1]),
    .rf_2      (rf[2]),
    .rf_3      (rf[3]),
    .imm       (imm_source),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .ld_reg    (ld_source),
    .operand   (mul_operand_b)
  );

  kieserite_predicate_select u_mul_predicate (
    .code       (mul_psrc),
    .invert     (mul_pneg),
    .link_pred  (link_pred),
    .alu_pred   (alu_reg[16]),
    .route_pred (route_reg[16]),
    .predicate  (mul_predicate)
  );

  // Multiplier and multiply register
  kieserite_mul u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .run       (run),
    .op        (mul_op),
    .predicate (mul_predicate),
    .a         (mul_operand_a[15:0]),
    .b         (mul_operand_b[15:0]),
    .product   (mul_reg)
  );

  // Route register, written every cycle unless told to keep
  wire [16:0] route_operand;

  kieserite_operand_select u_route (
    .code      (route_src),
    .use_param (1'b0),
    .param     (16'b0),
    .link_w    (link_w),
    .link_e    (link_e),
    .link_v    (link_v),
    .link_dw   (link_dw),
    .link_de   (link_de),
    .rf_0      (rf[0]),
    .rf_1      (rf[1]),
    .rf_2      (rf[2]),
    .rf_3      (rf[3]),
    .imm       (imm_source),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .ld_reg    (ld_source),
    .operand   (route_operand)
  );

  wire route_write = run && (route_src != ROUTE_KEEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_reg <= 17'b0;
    end else if (start) begin
      route_reg <= 17'b0;
    end else if (route_write) begin
      route_reg <= route_operand;
    end
  end

  // Register file write from the result register values at the start of the cycle
  wire [16:0] rf_value = ({17{rf_src == RF_FROM_ALU}} & alu_reg)
                       | ({17{rf_src == RF_FROM_MUL}} & mul_reg)
                       | ({17{rf_src == RF_FROM_ROUTE}} & route_reg);
  wire rf_write_early = run && rf_we && (rf_src != 2'd3);
  wire rf_write = rf_write_early && (!rf_pred || alu_predicate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        rf[i] <= 17'b0;
      end
    end else if (start) begin
      for (int i = 0; i < 4; i++) begin
        rf[i] <= 17'b0;
      end
    end else if (rf_write) begin
      rf[rf_idx] <= rf_value;
    end
  end

  // Outgoing links
  kieserite_link_mux u_out_w (
    .select    (out_select[2:0]),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .link      (out_w)
  );

  kieserite_link_mux u_out_e (
    .select    (out_select[5:3]),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .link      (out_e)
  );

  kieserite_link_mux u_out_v (
    .select    (out_select[8:6]),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .link      (out_v)
  );

  kieserite_link_mux u_out_dw (
    .select    (out_select[11:9]),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .link      (out_dw)
  );

  kieserite_link_mux u_out_de (
    .select    (out_select[14:12]),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .link      (out_de)
  );

  // Store operand and predicate of the load-store PE
  wire [16:0] st_operand;
  wire        st_predicate;

  kieserite_operand_select u_store (
    .code      (st_src),
    .use_param (1'b0),
    .param     (16'b0),
    .link_w    (link_w),
    .link_e    (link_e),
    .link_v    (link_v),
    .link_dw   (link_dw),
    .link_de   (link_de),
    .rf_0      (rf[0]),
    .rf_1      (rf[1]),
    .rf_2      (rf[2]),
    .rf_3      (rf[3]),
    .imm       (imm_source),
    .alu_reg   (alu_reg),
    .mul_reg   (mul_reg),
    .route_reg (route_reg),
    .ld_reg    (ld_source),
    .operand   (st_operand)
  );

  kieserite_predicate_select u_store_predicate (
    .code       (st_psrc),
    .invert     (st_pneg),
    .link_pred  (link_pred),
    .alu_pred   (alu_reg[16]),
    .route_pred (route_reg[16]),
    .predicate  (st_predicate)
  );

  assign st_data = LOAD_STORE ? st_operand[15:0] : 16'b0;
  assign st_pred = LOAD_STORE ? st_predicate : 1'b0;

endmodule
