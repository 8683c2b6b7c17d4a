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

  logic             below0;
  logic             below1;
  logic             below2;
  logic [WIDTH-1:0] next0;
  logic [WIDTH-1:0] next1;
  logic [WIDTH-1:0] next2;

  // Compare every level and form every next address at once
  // The level that advances then only selects among finished sums.
  assign below0 = index0 < count0;
  assign below1 = index1 < count1;
  assign below2 = index2 < count2;

  kieserite_adder #(.WIDTH(WIDTH)) u_next0 (
    .a         (addr),
    .b         (stride0),
    .carry_in  (1'b0),
    .sum       (next0),
    .carry_out (),
    .overflow  ()
  );

  kieserite_adder #(.WIDTH(WIDTH)) u_next1 (
    .a         (addr),
    .b         (stride1),
    .carry_in  (1'b0),
    .sum       (next1),
    .carry_out (),
    .overflow  ()
  );

  kieserite_adder #(.WIDTH(WIDTH)) u_next2 (
    .a         (addr),
    .b         (stride2),
    .carry_in  (1'b0),
    .sum       (next2),
    .carry_out (),
    .overflow  ()
  );

  // pick the advancing level
  assign advance0 = below0;
  assign advance1 = !below0 && below1;
  assign advance2 = !below0 && !below1 && below2;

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
        addr   <= next0;
      end else if (advance1) begin
        index0 <= '0;
        index1 <= index1 + 1'b1;
        addr   <= next1;
      end else if (advance2) begin
        index0 <= '0;
        index1 <= '0;
        index2 <= index2 + 1'b1;
        addr   <= next2;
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
