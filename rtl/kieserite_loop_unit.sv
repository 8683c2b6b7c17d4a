// PE loop-nest counter

module kieserite_loop_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        run,
  input  wire [4:0]  op,
  input  wire        predicate,
  input  wire [15:0] rho,
  output wire        wrap,
  output wire        first,
  output wire        alpha_for_a,
  output wire        alpha_for_b
);

  localparam logic [4:0] OP_ITER = 5'd19;
  localparam logic [4:0] OP_RACC = 5'd20;
  localparam logic [4:0] OP_LEAP = 5'd21;

  logic [15:0] count;
  logic        count_nonzero;
  logic        stepped;

  wire is_loop_op = (op == OP_ITER) || (op == OP_RACC) || (op == OP_LEAP);
  wire step = run && predicate && is_loop_op;

  assign wrap = !count_nonzero;
  assign first = !stepped;

  // Substitute alpha for an operand on the wrap
  assign alpha_for_a = (op == OP_LEAP) && wrap;
  assign alpha_for_b = (op == OP_RACC) && wrap;

  // Reload or count down on every executed loop-nest operation
  // A rho of 0 reloads 16'hffff, so it acts as 65,536.
  wire [15:0] count_next = wrap ? rho - 16'd1 : count - 16'd1;

  // Keep the wrap flag in its own register, since it steers the operand selects early in the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
      count_nonzero <= 1'b0;
      stepped <= 1'b0;
    end else if (start) begin
      count <= 16'd0;
      count_nonzero <= 1'b0;
      stepped <= 1'b0;
    end else if (step) begin
      count <= count_next;
      count_nonzero <= (count_next != 16'd0);
      stepped <= 1'b1;
    end
  end

endmodule
