// Parallel-prefix adder

module kieserite_adder #(
  parameter int WIDTH = 16
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum,
  output wire             carry_out,
  output wire             overflow
);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  // Combine generate and propagate over doubling spans
  // The inner loop runs downwards so that each step reads the previous level.
  always_comb begin
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
  end

  assign sum = propagate ^ {group_generate[WIDTH-2:0], carry_in};
  assign carry_out = group_generate[WIDTH-1];
  assign overflow = group_generate[WIDTH-1] ^ group_generate[WIDTH-2];

endmodule
