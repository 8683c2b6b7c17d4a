// Core reset synchronizer, asserted and released on clock edges

`default_nettype none

module kieserite_core_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The first stage is cleared at once and released on an edge. The later stages carry its level
  // without a clear of their own, so the logic behind them enters and leaves reset only on clock
  // edges: no register and no SRAM pin that it drives changes between edges when rst_n_in falls.
  // The second stage resolves the first stage's asynchronous fall, and the third drives the tree.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Bypass the flops in test mode so that the tester controls every reset pin directly.
  assign rst_n_out = test_mode ? rst_n_in : stage3;

endmodule

`default_nettype wire
