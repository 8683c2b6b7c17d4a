# Memory and feeder unit test

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_memory
SEED ?= 1

VERILATOR_WARNINGS := -Wno-EOFNEWLINE -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND

.PHONY: sim clean

# Run the bench with one page and with two
sim: sim-pages-1 sim-pages-2

sim-pages-%:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert -j 8 $(VERILATOR_WARNINGS) -GPAGES=$* \
	  -f tests/unit/memory/files.f --top-module tb_memory -Mdir $(BUILD)/verilator_pages_$* -o tb_memory
	cd $(ROOT) && $(BUILD)/verilator_pages_$*/tb_memory +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)/verilator_pages_1 $(BUILD)/verilator_pages_2
