+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.sv
rtl/kieserite_clock_gate.sv
rtl/kieserite_sram.sv
rtl/kieserite_config.sv
rtl/kieserite_context_banks.sv
rtl/kieserite_loader.sv
rtl/kieserite_kernel_ctrl.sv
tests/unit/loader/tb_loader.sv
