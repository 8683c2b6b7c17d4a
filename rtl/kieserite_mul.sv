// PE two-stage multiplier

module kieserite_mul (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        run,
  input  wire [1:0]  op,
  input  wire        predicate,
  input  wire [15:0] a,
  input  wire [15:0] b,
  output wire [16:0] product
);

  localparam logic [1:0] OP_Q15 = 2'd1;
  localparam logic [1:0] OP_LOW = 2'd2;

  // Offset that replaces the sign extension of the eight Booth rows
  localparam logic [31:0] SIGN_OFFSET = 32'haaab0000;

  localparam logic [15:0] MOST_POSITIVE = 16'h7fff;
  localparam logic [15:0] MOST_NEGATIVE = 16'h8000;

  wire issue = run && predicate && ((op == OP_Q15) || (op == OP_LOW));
  wire q15 = (op == OP_Q15);

  function automatic logic [31:0] majority(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    majority = (x & y) | (x & z) | (y & z);
  endfunction

  // Recode b into radix-4 Booth digits and form the rows
  // The Q15 rounding half (0x4000) rides in bits that the shifted rows leave empty, as 0x3fff in
  // row 7 and 1 in row 1, so that the second stage is a plain two-row add.
  logic [16:0] b_padded;
  logic [16:0] digit_row;
  logic        digit_one;
  logic        digit_two;
  logic        digit_negative;
  logic [31:0] negative_bits;
  logic [31:0] rows [9];

  always_comb begin
    b_padded = {b, 1'b0};
    negative_bits = 32'b0;
    for (int i = 0; i < 8; i++) begin
      digit_one = b_padded[2 * i + 1] ^ b_padded[2 * i];
      digit_two = (b_padded[2 * i + 2] & !b_padded[2 * i + 1] & !b_padded[2 * i])
                | (!b_padded[2 * i + 2] & b_padded[2 * i + 1] & b_padded[2 * i]);
      digit_negative = b_padded[2 * i + 2];
      digit_row = ({17{digit_one}} & {a[15], a}) | ({17{digit_two}} & {a, 1'b0});
      digit_row = digit_row ^ {17{digit_negative}};
      rows[i] = {15'b0, !digit_row[16], digit_row[15:0]} << (2 * i);
      negative_bits[2 * i] = digit_negative;
    end
    rows[7][13:0] = {14{q15}};
    rows[1][0] = q15;
    rows[8] = SIGN_OFFSET | negative_bits;
  end

  // Compress nine rows to two with carry-save adders
  logic [31:0] level_1 [6];
  logic [31:0] level_2 [4];
  logic [31:0] level_3 [3];
  logic [31:0] level_4 [2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level_1[2 * k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      level_1[2 * k + 1] = majority(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]) << 1;
    end
    for (int k = 0; k < 2; k++) begin
      level_2[2 * k] = level_1[3 * k] ^ level_1[3 * k + 1] ^ level_1[3 * k + 2];
      level_2[2 * k + 1] = majority(level_1[3 * k], level_1[3 * k + 1], level_1[3 * k + 2]) << 1;
    end
    level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
    level_3[1] = majority(level_2[0], level_2[1], level_2[2]) << 1;
    level_3[2] = level_2[3];
    level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    level_4[1] = majority(level_3[0], level_3[1], level_3[2]) << 1;
  end

  // Stage register
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic        stage_valid;
  logic        stage_q15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= 32'b0;
      partial_carry <= 32'b0;
      stage_valid <= 1'b0;
      stage_q15 <= 1'b0;
    end else if (start) begin
      partial_sum <= 32'b0;
      partial_carry <= 32'b0;
      stage_valid <= 1'b0;
      stage_q15 <= 1'b0;
    end else begin
      partial_sum <= level_4[0];
      partial_carry <= level_4[1];
      stage_valid <= issue;
      stage_q15 <= q15;
    end
  end

  // Add the two rows
  wire [31:0] total;

  kieserite_adder #(.WIDTH(32)) u_add (
    .a         (partial_sum),
    .b         (partial_carry),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (),
    .overflow  ()
  );

  // Saturate the Q15 result from the top two bits
  wire q15_overflow = total[31] ^ total[30];
  wire [15:0] q15_word = q15_overflow ? (total[31] ? MOST_NEGATIVE : MOST_POSITIVE) : total[30:15];
  wire [15:0] result_word = stage_q15 ? q15_word : total[15:0];

  // Flag a nonzero result beside the saturation, since a saturated word is never zero
  wire result_nonzero = stage_q15 ? (q15_overflow || (|total[30:15])) : (|total[15:0]);

  // Multiply register
  logic [16:0] product_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_reg <= 17'b0;
    end else if (start) begin
      product_reg <= 17'b0;
    end else if (stage_valid) begin
      product_reg <= {result_nonzero, result_word};
    end
  end

  assign product = product_reg;

endmodule
