ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/slice_unit
THREADS ?= 4
PYTHON  ?= python3
SEED    ?= 1

KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := \
  $(ROOT)/rtl/clock_gate.sv \
  $(ROOT)/rtl/fp_leading_zeros.sv \
  $(ROOT)/rtl/fp_add_lane.sv \
  $(ROOT)/rtl/fp_add_dual.sv \
  $(ROOT)/rtl/sram_256x64.sv \
  $(ROOT)/rtl/reduction_slice.sv \
  $(ROOT)/tb/models/fakeram_256x64.sv

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: all adder slice lint vectors clean

all: adder slice

vectors: $(BUILD)/adder_vectors.txt

$(BUILD)/adder_vectors.txt $(BUILD)/slice_vectors.txt &: make_vectors.py
	mkdir -p $(BUILD)
	$(PYTHON) make_vectors.py --out $(BUILD) --seed $(SEED)

$(BUILD)/adder/Vfp_add_dual_tb: fp_add_dual_tb.sv $(RTL)
	@test -f $(KIT_CELLS) || { echo "missing kit cell models $(KIT_CELLS)"; false; }
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module fp_add_dual_tb -Mdir $(BUILD)/adder \
	  fp_add_dual_tb.sv $(RTL) $(KIT_CELLS) > $(BUILD)/adder_build.log 2>&1 || (tail -20 $(BUILD)/adder_build.log; false)

$(BUILD)/slice/Vreduction_slice_tb: reduction_slice_tb.sv $(RTL)
	@test -f $(KIT_CELLS) || { echo "missing kit cell models $(KIT_CELLS)"; false; }
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module reduction_slice_tb -Mdir $(BUILD)/slice \
	  reduction_slice_tb.sv $(RTL) $(KIT_CELLS) > $(BUILD)/slice_build.log 2>&1 || (tail -20 $(BUILD)/slice_build.log; false)

# A run passes only when its last line, apart from the simulator's own "- " lines, is BENCH PASS.
adder: $(BUILD)/adder/Vfp_add_dual_tb $(BUILD)/adder_vectors.txt
	cd $(ROOT) && timeout 30 $(BUILD)/adder/Vfp_add_dual_tb +verilator+quiet \
	  +vectors=$(BUILD)/adder_vectors.txt > $(BUILD)/adder_run.log 2>&1; \
	  status=$$?; cat $(BUILD)/adder_run.log; test $$status -eq 0 && test "$$(grep -v '^- ' $(BUILD)/adder_run.log | tail -1)" = "BENCH PASS"

slice: $(BUILD)/slice/Vreduction_slice_tb $(BUILD)/slice_vectors.txt
	cd $(ROOT) && timeout 30 $(BUILD)/slice/Vreduction_slice_tb +verilator+quiet \
	  +vectors=$(BUILD)/slice_vectors.txt > $(BUILD)/slice_run.log 2>&1; \
	  status=$$?; cat $(BUILD)/slice_run.log; test $$status -eq 0 && test "$$(grep -v '^- ' $(BUILD)/slice_run.log | tail -1)" = "BENCH PASS"

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module reduction_slice $(RTL) $(KIT_CELLS)

clean:
	rm -rf $(BUILD)
