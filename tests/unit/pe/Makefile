# PE unit test

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_pe
SEED ?= 1

VERILATOR_WARNINGS := -Wno-EOFNEWLINE -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY

.PHONY: sim clean

sim:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 8 $(VERILATOR_WARNINGS) \
	  -f tests/unit/pe/pe.f --top-module pe_tb -Mdir $(BUILD)/verilator -o pe_tb
	cd $(ROOT) && $(BUILD)/verilator/pe_tb +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)/verilator
