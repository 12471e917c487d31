LEVELS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVELS_BUILD ?= $(LEVELS_ROOT)/build/levels
LEVELS_THREADS ?= 4

# INPUTS
# Sign-off's netlists and parasitics of both levels, and the final databases. A whole sign-off run
# does not keep its SPEF, so a run of its parasitics check alone writes them for flat timing.
LEVELS_TOP_SIGNOFF ?= $(LEVELS_ROOT)/build/signoff/engine-flat
LEVELS_SLICE_SIGNOFF ?= $(LEVELS_ROOT)/build/signoff/slice-flat
LEVELS_TOP_DB ?= $(LEVELS_ROOT)/build/engine/base/final.odb
LEVELS_SLICE_DB ?= $(LEVELS_ROOT)/build/slice/base/final.odb

# The checker tests need only a top whose slices and cells are placed
LEVELS_TEST_TOP_DB ?= $(LEVELS_ROOT)/build/engine/results/asap7/engine/base/3_place.odb

.PHONY: flat-timing level-figures levels-test

$(LEVELS_ROOT)/build/signoff/engine-flat/parasitics/SS.spef: $(LEVELS_TOP_DB)
	cd $(LEVELS_ROOT) && signoff run signoff/engine.toml --only lock,parasitics -j $(LEVELS_THREADS) \
		--out build/signoff/engine-flat

$(LEVELS_ROOT)/build/signoff/slice-flat/parasitics/SS.spef: $(LEVELS_SLICE_DB)
	cd $(LEVELS_ROOT) && signoff run signoff/slice.toml --only lock,parasitics -j $(LEVELS_THREADS) \
		--out build/signoff/slice-flat

flat-timing: $(LEVELS_TOP_SIGNOFF)/parasitics/SS.spef $(LEVELS_SLICE_SIGNOFF)/parasitics/SS.spef
	cd $(LEVELS_ROOT) && python3 scripts/flat_timing.py --jobs $(LEVELS_THREADS) --work $(LEVELS_BUILD)/flat \
		--top-netlist $(LEVELS_TOP_SIGNOFF)/layout/final.v \
		--top-spef-slow $(LEVELS_TOP_SIGNOFF)/parasitics/SS.spef \
		--top-spef-fast $(LEVELS_TOP_SIGNOFF)/parasitics/FF.spef \
		--slice-netlist $(LEVELS_SLICE_SIGNOFF)/layout/final.v \
		--slice-spef-slow $(LEVELS_SLICE_SIGNOFF)/parasitics/SS.spef \
		--slice-spef-fast $(LEVELS_SLICE_SIGNOFF)/parasitics/FF.spef

level-figures:
	mkdir -p $(LEVELS_BUILD)
	cd $(LEVELS_ROOT) && openroad -python -exit scripts/level_figures.py \
		--slice-db $(LEVELS_SLICE_DB) --top-db $(LEVELS_TOP_DB) 2>&1 | tee $(LEVELS_BUILD)/level_figures.log
	@tail -n 1 $(LEVELS_BUILD)/level_figures.log | grep -q "^PASS"

# Every check above must fail once on a bad input
levels-test:
	bash $(LEVELS_ROOT)/tests/levels/run.sh $(LEVELS_BUILD)/tests $(LEVELS_SLICE_DB) $(LEVELS_TEST_TOP_DB) \
		$(LEVELS_SLICE_SIGNOFF)
