// 16-bit parallel-prefix adder

module kieserite_adder (
  input  wire [15:0] a,
  input  wire [15:0] b,
  input  wire        carry_in,
  output wire [15:0] sum,
  output wire        carry_out,
  output wire        overflow
);

  logic [15:0] propagate;
  logic [15:0] group_generate;
  logic [15:0] group_propagate;

  // Combine generate and propagate over doubling spans
  // The inner loop runs downwards so that each step reads the previous level.
  always_comb begin
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
  end

  assign sum = propagate ^ {group_generate[14:0], carry_in};
  assign carry_out = group_generate[15];
  assign overflow = group_generate[15] ^ group_generate[14];

endmodule
