tb/models/sg13g2_slgcp_1.sv
rtl/kieserite_clock_gate.sv
rtl/kieserite_sync2.sv
rtl/kieserite_sync3.sv
rtl/kieserite_reset_sync.sv
rtl/kieserite_core_reset_sync.sv
rtl/kieserite_async_fifo.sv
rtl/kieserite_stream_in.sv
rtl/kieserite_stream_out.sv
tests/unit/top/tb_stream.sv
