// PE predicate select

module kieserite_predicate_select (
  input  wire [2:0] code,
  input  wire       invert,
  input  wire [4:0] link_pred,
  input  wire       alu_pred,
  input  wire       route_pred,
  output wire       predicate
);

  logic [7:0] choose;
  logic [4:0] take_link;
  logic [4:0] take_link_inverted;
  logic       local_value;
  logic       link_value;

  // Decode the source code into one-hot terms
  always_comb begin
    choose = 8'b0;
    choose[code] = 1'b1;
  end

  // Fold the invert bit into the link terms
  assign take_link = choose[5:1] & {5{!invert}};
  assign take_link_inverted = choose[5:1] & {5{invert}};

  // Merge the sources inside the PE first
  assign local_value = (choose[0] & !invert)
                     | (choose[6] & (alu_pred ^ invert))
                     | (choose[7] & (route_pred ^ invert));

  // Add the link predicates at the last level
  assign link_value = |(take_link & link_pred) | |(take_link_inverted & ~link_pred);

  assign predicate = local_value | link_value;

endmodule
