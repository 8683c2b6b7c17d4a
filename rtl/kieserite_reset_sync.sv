// Reset synchronizer

`default_nettype none

module kieserite_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  logic stage1;
  logic stage2;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass the flops in test mode so that the tester controls every reset pin directly.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule

`default_nettype wire
