// PE outgoing link select

module kieserite_link_mux (
  input  wire [1:0]  code,
  input  wire [16:0] alu_reg,
  input  wire [16:0] mul_reg,
  input  wire [16:0] route_reg,
  output wire [16:0] link
);

  assign link = ({17{code == 2'd0}} & alu_reg)
              | ({17{code == 2'd1}} & mul_reg)
              | ({17{code == 2'd2}} & route_reg);

endmodule
