// PE arithmetic and logic unit

module kieserite_alu (
  input  wire [4:0]  op,
  input  wire [16:0] a,
  input  wire [16:0] b,
  input  wire        predicate,
  input  wire [15:0] alpha,
  input  wire [15:0] omega,
  input  wire        wrap,
  input  wire        first,
  output wire [16:0] result,
  output wire        write_always,
  output wire        write_on_predicate
);

  localparam logic [4:0] OP_NOP  = 5'd0;
  localparam logic [4:0] OP_ADD  = 5'd1;
  localparam logic [4:0] OP_SUB  = 5'd2;
  localparam logic [4:0] OP_AND  = 5'd3;
  localparam logic [4:0] OP_OR   = 5'd4;
  localparam logic [4:0] OP_XOR  = 5'd5;
  localparam logic [4:0] OP_SHL  = 5'd6;
  localparam logic [4:0] OP_SHR  = 5'd7;
  localparam logic [4:0] OP_SRA  = 5'd8;
  localparam logic [4:0] OP_MIN  = 5'd9;
  localparam logic [4:0] OP_MAX  = 5'd10;
  localparam logic [4:0] OP_MOV  = 5'd11;
  localparam logic [4:0] OP_SEL  = 5'd12;
  localparam logic [4:0] OP_CEQ  = 5'd13;
  localparam logic [4:0] OP_CNE  = 5'd14;
  localparam logic [4:0] OP_CLT  = 5'd15;
  localparam logic [4:0] OP_CLE  = 5'd16;
  localparam logic [4:0] OP_CLTU = 5'd17;
  localparam logic [4:0] OP_CLEU = 5'd18;
  localparam logic [4:0] OP_ITER = 5'd19;
  localparam logic [4:0] OP_RACC = 5'd20;
  localparam logic [4:0] OP_LEAP = 5'd21;

  localparam logic [15:0] MOST_POSITIVE = 16'h7fff;
  localparam logic [15:0] MOST_NEGATIVE = 16'h8000;

  wire [15:0] a_word = a[15:0];
  wire [15:0] b_word = b[15:0];

  // Decode the operation
  wire is_add = (op == OP_ADD) || (op == OP_RACC) || (op == OP_LEAP);
  wire is_sub = (op == OP_SUB);
  wire is_and = (op == OP_AND);
  wire is_or = (op == OP_OR);
  wire is_xor = (op == OP_XOR);
  wire is_shl = (op == OP_SHL);
  wire is_shr = (op == OP_SHR);
  wire is_sra = (op == OP_SRA);
  wire is_min = (op == OP_MIN);
  wire is_max = (op == OP_MAX);
  wire is_mov = (op == OP_MOV);
  wire is_sel = (op == OP_SEL);
  wire is_ceq = (op == OP_CEQ);
  wire is_cne = (op == OP_CNE);
  wire is_lt = (op == OP_CLT) || (op == OP_CLTU);
  wire is_le = (op == OP_CLE) || (op == OP_CLEU);
  wire is_iter = (op == OP_ITER);
  wire is_unsigned = (op == OP_CLTU) || (op == OP_CLEU);

  assign write_always = is_sel;
  assign write_on_predicate = (op != OP_NOP) && (op <= OP_LEAP) && !is_sel;

  // Flag nonzero operands and the clamp value ahead of the adders
  wire a_nonzero = |a_word;
  wire b_nonzero = |b_word;
  wire alpha_nonzero = |alpha;
  wire [15:0] clamp = a_word[15] ? MOST_NEGATIVE : MOST_POSITIVE;

  // Add with saturation
  // The zero test of the sum needs no carry: a + b is zero exactly when a ^ b equals (a | b) << 1.
  wire [15:0] sum;
  wire        sum_overflow;

  kieserite_adder u_add (
    .a         (a_word),
    .b         (b_word),
    .carry_in  (1'b0),
    .sum       (sum),
    .carry_out (),
    .overflow  (sum_overflow)
  );

  wire sum_zero = (a_word ^ b_word) == {a_word[14:0] | b_word[14:0], 1'b0};
  wire [15:0] add_word = sum_overflow ? clamp : sum;
  wire add_pred = sum_overflow || !sum_zero;

  // Subtract with saturation and compare
  // A carry out of a + ~b + 1 means no borrow, so a >= b unsigned; signs that differ decide a signed compare.
  wire [15:0] difference;
  wire        difference_carry;
  wire        difference_overflow;

  kieserite_adder u_sub (
    .a         (a_word),
    .b         (~b_word),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (difference_carry),
    .overflow  (difference_overflow)
  );

  wire signs_differ = (a_word[15] ^ b_word[15]) && !is_unsigned;
  wire less = signs_differ ? a_word[15] : !difference_carry;
  wire [15:0] sub_word = difference_overflow ? clamp : difference;
  wire equal = (a_word == b_word);

  // Logic operations
  wire [15:0] logic_word = ({16{is_and}} & (a_word & b_word))
                         | ({16{is_or}} & (a_word | b_word))
                         | ({16{is_xor}} & (a_word ^ b_word));

  // Shifts by b[3:0]
  wire [3:0] distance = b_word[3:0];
  wire [15:0] shift_word = ({16{is_shl}} & (a_word << distance))
                         | ({16{is_shr}} & (a_word >> distance))
                         | ({16{is_sra}} & 16'($signed(a_word) >>> distance));
  wire [15:0] bitwise_word = logic_word | shift_word;

  // Minimum and maximum
  wire [15:0] min_word = less ? a_word : b_word;
  wire [15:0] max_word = less ? b_word : a_word;
  wire min_pred = less ? a_nonzero : b_nonzero;
  wire max_pred = less ? b_nonzero : a_nonzero;

  // Compares
  wire compare = (is_ceq & equal) | (is_cne & !equal) | (is_lt & less) | (is_le & (less | equal));
  wire is_compare = is_ceq | is_cne | is_lt | is_le;

  // Nested iterator
  wire take_alpha = first || (wrap && (b_word == omega));
  wire [15:0] iter_word = take_alpha ? alpha : (wrap ? add_word : b_word);
  wire iter_pred = take_alpha ? alpha_nonzero : (wrap ? add_pred : b_nonzero);

  // Merge the results of every operation except sel
  wire [16:0] merged = ({17{is_add}} & {add_pred, add_word})
                     | ({17{is_sub}} & {!equal, sub_word})
                     | ({17{is_and | is_or | is_xor | is_shl | is_shr | is_sra}} & {|bitwise_word, bitwise_word})
                     | ({17{is_min}} & {min_pred, min_word})
                     | ({17{is_max}} & {max_pred, max_word})
                     | ({17{is_mov}} & a)
                     | ({17{is_compare}} & {compare, 15'b0, compare})
                     | ({17{is_iter}} & {iter_pred, iter_word});

  // Merge sel last, since its predicate arrives late
  wire take_a = is_sel & predicate;
  wire take_b = is_sel & !predicate;
  assign result = merged | ({17{take_a}} & a) | ({17{take_b}} & b);

endmodule
