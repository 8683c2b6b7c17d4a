// PE operand select

module kieserite_operand_select (
  input  wire [3:0]  code,
  input  wire        use_param,
  input  wire [15:0] param,
  input  wire [16:0] link_w,
  input  wire [16:0] link_e,
  input  wire [16:0] link_v,
  input  wire [16:0] link_dw,
  input  wire [16:0] link_de,
  input  wire [16:0] rf_0,
  input  wire [16:0] rf_1,
  input  wire [16:0] rf_2,
  input  wire [16:0] rf_3,
  input  wire [16:0] imm,
  input  wire [16:0] alu_reg,
  input  wire [16:0] mul_reg,
  input  wire [16:0] route_reg,
  input  wire [16:0] ld_reg,
  output wire [16:0] operand
);

  logic [15:0] choose;
  logic [16:0] local_value;
  logic [16:0] link_value;

  // Decode the source code into one-hot terms
  always_comb begin
    choose = 16'b0;
    choose[code] = !use_param;
  end

  // Merge the sources inside the PE first
  assign local_value = ({17{choose[6]}} & rf_0)
                     | ({17{choose[7]}} & rf_1)
                     | ({17{choose[8]}} & rf_2)
                     | ({17{choose[9]}} & rf_3)
                     | ({17{choose[10]}} & imm)
                     | ({17{choose[11]}} & alu_reg)
                     | ({17{choose[12]}} & mul_reg)
                     | ({17{choose[13]}} & route_reg)
                     | ({17{choose[14]}} & ld_reg)
                     | ({17{use_param}} & {1'b0, param});

  // Add the links at the last level, since they arrive late
  assign link_value = ({17{choose[1]}} & link_w)
                    | ({17{choose[2]}} & link_e)
                    | ({17{choose[3]}} & link_v)
                    | ({17{choose[4]}} & link_dw)
                    | ({17{choose[5]}} & link_de);

  assign operand = local_value | link_value;

endmodule
