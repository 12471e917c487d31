CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks

# NETLISTS
CHECK_SLICE_REVISION ?= base
CHECK_SLICE_DB ?= $(CHECKS_ROOT)/build/slice/$(CHECK_SLICE_REVISION)/final.odb
CHECK_SLICE_NETLIST ?= $(CHECKS_ROOT)/build/slice/$(CHECK_SLICE_REVISION)/final.v
CHECK_ENGINE_DB ?= $(CHECKS_ROOT)/build/engine/base/final.odb
CHECK_ENGINE_NETLIST ?= $(CHECKS_ROOT)/build/engine/base/final.v

# The checker test of the reset simulation needs no final top, so it breaks the synthesized one
CHECK_TEST_ENGINE_NETLIST ?= $(CHECKS_ROOT)/build/engine/results/asap7/engine/base/1_2_yosys.v

# A netlist is written again when its database is newer. A missing database stops the rule.
$(CHECK_SLICE_NETLIST): $(wildcard $(CHECK_SLICE_DB))
	mkdir -p $(CHECKS_BUILD) $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECK_SLICE_DB) $@ > $(CHECKS_BUILD)/write_slice_netlist.tcl
	openroad -exit -no_splash -no_init $(CHECKS_BUILD)/write_slice_netlist.tcl

$(CHECK_ENGINE_NETLIST): $(wildcard $(CHECK_ENGINE_DB))
	mkdir -p $(CHECKS_BUILD) $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECK_ENGINE_DB) $@ > $(CHECKS_BUILD)/write_engine_netlist.tcl
	openroad -exit -no_splash -no_init $(CHECKS_BUILD)/write_engine_netlist.tcl

# CHECKS
.PHONY: scan-flush-slice reset-four-state-slice scan-flush-engine reset-four-state-engine \
	scan-flush-test reset-four-state-test

scan-flush-slice: $(CHECK_SLICE_NETLIST)
	python3 $(CHECKS_ROOT)/scripts/scan_flush.py $(CHECK_SLICE_NETLIST) --work $(CHECKS_BUILD)/scan_slice

reset-four-state-slice: $(CHECK_SLICE_NETLIST)
	python3 $(CHECKS_ROOT)/scripts/reset_four_state.py $(CHECK_SLICE_NETLIST) --work $(CHECKS_BUILD)/reset_slice

scan-flush-engine: $(CHECK_ENGINE_NETLIST) $(CHECK_SLICE_NETLIST)
	python3 $(CHECKS_ROOT)/scripts/scan_flush.py $(CHECK_ENGINE_NETLIST) $(CHECK_SLICE_NETLIST) \
		--work $(CHECKS_BUILD)/scan_engine

reset-four-state-engine: $(CHECK_ENGINE_NETLIST) $(CHECK_SLICE_NETLIST)
	python3 $(CHECKS_ROOT)/scripts/reset_four_state.py $(CHECK_ENGINE_NETLIST) $(CHECK_SLICE_NETLIST) \
		--work $(CHECKS_BUILD)/reset_engine

# CHECKER TESTS
scan-flush-test: $(CHECK_SLICE_NETLIST)
	bash $(CHECKS_ROOT)/tests/scan/run.sh $(CHECKS_BUILD)/scan_test $(CHECK_SLICE_NETLIST)

reset-four-state-test: $(CHECK_SLICE_NETLIST) $(CHECK_TEST_ENGINE_NETLIST)
	bash $(CHECKS_ROOT)/tests/reset/run.sh $(CHECKS_BUILD)/reset_test $(CHECK_SLICE_NETLIST) \
		$(CHECK_TEST_ENGINE_NETLIST)
