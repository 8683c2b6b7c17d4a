// PE outgoing link select

module kieserite_link_mux (
  input  wire [2:0]  select,
  input  wire [16:0] alu_reg,
  input  wire [16:0] mul_reg,
  input  wire [16:0] route_reg,
  output wire [16:0] link
);

  assign link = ({17{select[0]}} & alu_reg)
              | ({17{select[1]}} & mul_reg)
              | ({17{select[2]}} & route_reg);

endmodule
