// Nested-loop address generator

`default_nettype none

module kieserite_agu #(
  parameter int WIDTH = 12
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              init,
  input  wire              step,
  input  wire [WIDTH-1:0]  base,
  input  wire [WIDTH-1:0]  stride0,
  input  wire [WIDTH-1:0]  stride1,
  input  wire [WIDTH-1:0]  stride2,
  input  wire [WIDTH-1:0]  count0,
  input  wire [WIDTH-1:0]  count1,
  input  wire [WIDTH-1:0]  count2,
  output logic [WIDTH-1:0] addr,
  output logic             last
);

  logic [WIDTH-1:0] index0;
  logic [WIDTH-1:0] index1;
  logic [WIDTH-1:0] index2;
  logic             advance0;
  logic             advance1;
  logic             advance2;

  // pick the advancing level
  assign advance0 = index0 < count0;
  assign advance1 = !advance0 && (index1 < count1);
  assign advance2 = !advance0 && !advance1 && (index2 < count2);

  assign last = !advance0 && !advance1 && !advance2;

  // step or restart the pattern
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index0 <= '0;
      index1 <= '0;
      index2 <= '0;
      addr   <= '0;
    end else if (init) begin
      index0 <= '0;
      index1 <= '0;
      index2 <= '0;
      addr   <= base;
    end else if (step) begin
      if (advance0) begin
        index0 <= index0 + 1'b1;
        addr   <= addr + stride0;
      end else if (advance1) begin
        index0 <= '0;
        index1 <= index1 + 1'b1;
        addr   <= addr + stride1;
      end else if (advance2) begin
        index0 <= '0;
        index1 <= '0;
        index2 <= index2 + 1'b1;
        addr   <= addr + stride2;
      end else begin
        index0 <= '0;
        index1 <= '0;
        index2 <= '0;
        addr   <= base;
      end
    end
  end

endmodule

`default_nettype wire
