# Dropped-request count unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_memory_count
FILES ?= tests/unit/memory_count/files.f
SEED ?= 1

VERILATOR_WARNINGS := -Wno-EOFNEWLINE -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND

.PHONY: sim clean

sim:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 4 $(VERILATOR_WARNINGS) \
	  -f $(FILES) --top-module tb_memory_count -Mdir $(BUILD)/verilator -o tb_memory_count
	cd $(ROOT) && $(BUILD)/verilator/tb_memory_count +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)/verilator
