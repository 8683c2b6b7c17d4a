+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/kieserite_sram.sv
rtl/kieserite_adder.sv
rtl/kieserite_agu.sv
rtl/kieserite_memory.sv
rtl/kieserite_feeder_in.sv
rtl/kieserite_feeder_out.sv
tests/unit/memory/tb_memory.sv
