# Loader and resident slot unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_loader
FILES ?= tests/unit/loader/files.f
SEED ?= 1

VERILATOR_WARNINGS := -Wno-EOFNEWLINE -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND

# Keep the bench's loops rolled, which halves the build time.
VERILATOR_FLAGS := --binary --timing -j 4 --unroll-count 4 $(VERILATOR_WARNINGS)

.PHONY: sim faults clean

sim:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) \
	  -f $(FILES) --top-module tb_loader -Mdir $(BUILD)/verilator -o tb_loader
	cd $(ROOT) && $(BUILD)/verilator/tb_loader +verilator+seed+$(SEED)

# Broken copies of the RTL, each of which the bench must fail
# a: the resident update ignores whether the other slot is still loaded
# b: the loader keeps the match while the other slot is not loaded
# c: the loader ignores a comparison read that yielded
# d: an accepted CTX_WRITE header leaves its slot's resident bit
# e: the comparison read is issued beside a write and reports no loss
# f: word 2 of the pair is released by beat 2 instead of beat 3
FAULTS := a b c d e f

FAULT_FILE_a := kieserite_kernel_ctrl.sv
FAULT_EDIT_a := -e 's/(load_other_match && slot_loaded\[s\])/load_other_match/'
FAULT_FILE_b := kieserite_loader.sv
FAULT_EDIT_b := -e 's/if (!other_loaded || (fetch && compare_lost))/if ((fetch \&\& compare_lost))/'
FAULT_FILE_c := kieserite_loader.sv
FAULT_EDIT_c := -e 's/if (!other_loaded || (fetch && compare_lost))/if (!other_loaded)/'
FAULT_FILE_d := kieserite_kernel_ctrl.sv
FAULT_EDIT_d := -e 's/if (slot_written\[s\]) begin/if (load_start) begin/'
FAULT_FILE_e := kieserite_context_banks.sv
FAULT_EDIT_e := -e 's/ && !(write_en && write_bank == 2.(bank));/;/' \
  -e 's/assign compare_lost = read_en && write_en && write_bank == compare_bank;/assign compare_lost = 1\x27b0;/'
FAULT_FILE_f := kieserite_loader.sv
FAULT_EDIT_f := -e 's/3.d2: word_needed = 5.b00100;/3\x27d2: {word_needed, word_released} = {2{5\x27b00100}};/' \
  -e '/word_needed   = 5.b01100;/{n;s/5.b00100/5\x27b00000/}'

faults: $(FAULTS:%=fault-%)

# Build each copy, require the edit to have applied and the bench to fail
fault-%:
	mkdir -p $(BUILD)/fault_$*
	sed $(FAULT_EDIT_$*) $(ROOT)/rtl/$(FAULT_FILE_$*) > $(BUILD)/fault_$*/$(FAULT_FILE_$*)
	test $$(diff $(ROOT)/rtl/$(FAULT_FILE_$*) $(BUILD)/fault_$*/$(FAULT_FILE_$*) | grep -c '^>') -ge 1
	sed 's#^rtl/$(FAULT_FILE_$*)$$#$(BUILD)/fault_$*/$(FAULT_FILE_$*)#' $(ROOT)/$(FILES) > $(BUILD)/fault_$*/files.f
	grep -q '^$(BUILD)/fault_$*/' $(BUILD)/fault_$*/files.f
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) \
	  -f $(BUILD)/fault_$*/files.f --top-module tb_loader -Mdir $(BUILD)/fault_$*/verilator -o tb_loader \
	  > $(BUILD)/fault_$*/build.log 2>&1
	cd $(ROOT) && if $(BUILD)/fault_$*/verilator/tb_loader +verilator+seed+$(SEED) > $(BUILD)/fault_$*/sim.log 2>&1; \
	  then echo "fault $*: bench passed a broken copy"; exit 1; fi
	@grep -m 1 '^ERROR' $(BUILD)/fault_$*/sim.log | sed 's/^/fault $*: /'

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/fault_*
