# Top-level unit tests

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_top
SEED ?= 1

VERILATOR_FLAGS := --binary --timing -j 8 -Wno-fatal -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-WIDTH

TESTS := fifo:tb_async_fifo stream:tb_stream control:tb_control

.PHONY: sim lint clean

sim:
	@mkdir -p $(BUILD)
	@for test in $(TESTS); do \
	  list=$${test%%:*}; top=$${test##*:}; \
	  echo "== $$top"; \
	  (cd $(ROOT) && verilator $(VERILATOR_FLAGS) -f tests/unit/top/$$list.f --top-module $$top \
	    -Mdir $(BUILD)/$$list -o $$top > $(BUILD)/$$list.build.log 2>&1) || exit 1; \
	  (cd $(ROOT) && $(BUILD)/$$list/$$top +verilator+seed+$(SEED)) || exit 1; \
	done

lint:
	cd $(ROOT) && verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-EOFNEWLINE \
	  -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN --top-module kieserite -y rtl +libext+.sv +define+FUNCTIONAL \
	  rtl/kieserite.sv tb/models/sg13g2_slgcp_1.sv \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

clean:
	rm -rf $(BUILD)/fifo $(BUILD)/stream $(BUILD)/control
