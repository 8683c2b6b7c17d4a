// Data bank SRAM wrapper

`default_nettype none

module kieserite_sram (
  input  wire        clk,
  input  wire        run,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  input  wire [31:0] wmask,
  output wire [31:0] rdata
);

  // Read on every enabled cycle that does not write. The macro's write-through mode is never used.
  // run is low from a core reset's entry edge to its release, and holds the macro idle: the
  // macro's checks on its other inputs apply only while A_MEN is high.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable && run),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0)
  );

endmodule

`default_nettype wire
