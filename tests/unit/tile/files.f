tb/models/sg13g2_slgcp_1.sv
rtl/kieserite_clock_gate.sv
rtl/kieserite_agu.sv
rtl/kieserite_lsu.sv
rtl/kieserite_tile_params.sv
rtl/kieserite_context_store.sv
rtl/kieserite_chain_stage.sv
rtl/kieserite_tile.sv
-y rtl
+libext+.sv
tests/unit/tile/tb_tile.sv
