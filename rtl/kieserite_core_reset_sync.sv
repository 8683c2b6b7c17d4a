// Core reset synchronizer, asserted and released on clock edges

`default_nettype none

module kieserite_core_reset_sync #(
  parameter bit SRAM_RUN = 1'b0
) (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out,
  output wire sram_run
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The first stage is cleared at once and released on an edge. The later stages carry its level
  // without a clear of their own, so the logic behind them enters and leaves reset only on clock
  // edges: no register that it drives changes between edges when rst_n_in falls. The second stage
  // resolves the first stage's asynchronous fall, and the third drives the tree.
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

  // Hold the SRAMs and the output FIFO's push off from the entry edge
  // A copy of the third stage, with no clear, takes the same level at the same edge and gates the
  // SRAMs' enables and the output FIFO's push through timed paths. From the edge at which the tree
  // falls, every SRAM sees its enable low and every FIFO entry its gate enable low at each later edge
  // until the release, so what the tree's clears do to the other SRAM pins and to the FIFO's pointer
  // between edges is never sampled.
  if (SRAM_RUN) begin : g_sram_run
    logic run_q;

    always_ff @(posedge clk) begin
      run_q <= stage2;
    end

    assign sram_run = test_mode ? rst_n_in : run_q;
  end else begin : g_sram_run
    assign sram_run = 1'b1;
  end

endmodule

`default_nettype wire
