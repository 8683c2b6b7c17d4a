# Memory and feeder unit test

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_memory
SEED ?= 1

VERILATOR_WARNINGS := -Wno-EOFNEWLINE -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND

.PHONY: sim clean

sim:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 8 $(VERILATOR_WARNINGS) \
	  -f tests/unit/memory/files.f --top-module tb_memory -Mdir $(BUILD)/verilator -o tb_memory
	cd $(ROOT) && $(BUILD)/verilator/tb_memory +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)/verilator
