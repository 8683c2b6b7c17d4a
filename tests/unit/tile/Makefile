# Tile unit test

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_tile
SEED ?= 1

VERILATOR_WARNINGS := -Wno-EOFNEWLINE -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL

.PHONY: sim sim-rows-2 sim-rows-1 clean

sim: sim-rows-2 sim-rows-1

sim-rows-2 sim-rows-1: sim-rows-%:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 8 $(VERILATOR_WARNINGS) -GPE_ROWS=$* -GSEED=$(SEED) \
	  -f tests/unit/tile/files.f --top-module tb_tile -Mdir $(BUILD)/verilator_rows_$* -o tb_tile
	cd $(ROOT) && $(BUILD)/verilator_rows_$*/tb_tile

clean:
	rm -rf $(BUILD)/verilator_rows_2 $(BUILD)/verilator_rows_1
