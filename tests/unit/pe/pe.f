rtl/kieserite_adder.sv
rtl/kieserite_alu.sv
rtl/kieserite_link_mux.sv
rtl/kieserite_link_decode.sv
rtl/kieserite_loop_unit.sv
rtl/kieserite_mul.sv
rtl/kieserite_operand_select.sv
rtl/kieserite_predicate_select.sv
rtl/kieserite_pe.sv
tests/unit/pe/pe_tb.sv
