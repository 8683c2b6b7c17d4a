// Outgoing link selects, decoded one-hot

module kieserite_link_decode (
  input  wire [76:0] entry,
  output wire [14:0] select
);

  // decode one 2-bit link code per link
  // Bit 3k picks the ALU register, 3k + 1 the multiply register and 3k + 2 the
  // route register of link k (W, E, V, DW, DE); code 3 picks none, which drives zero.
  for (genvar link = 0; link < 5; link++) begin : g_link
    wire [1:0] code = entry[41 + 2 * link +: 2];

    assign select[3 * link]     = (code == 2'd0);
    assign select[3 * link + 1] = (code == 2'd1);
    assign select[3 * link + 2] = (code == 2'd2);
  end

endmodule
