// Clock gate wrapper

`default_nettype none

module kieserite_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_en,
  output wire gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule

`default_nettype wire
