ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include $(ROOT)/model.mk
include $(ROOT)/flow/slice.mk
include $(ROOT)/flow/engine.mk
include $(ROOT)/checks.mk

.PHONY: ci unit function early

# CI
ci: model-test unit function slice-place slice-floorplan-test engine-synth early

unit:
	$(MAKE) -C tests/slice
	bash tests/control/run.sh

function:
	$(SIGNOFF) run signoff/engine.toml --only lock,design,bench,mutants -j 6
	$(SIGNOFF) run signoff/slice.toml --only lock,design,bench -j 6

early:
	$(SIGNOFF) run signoff/slice.toml --early $(SLICE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/engine.toml --early $(ENGINE_RESULTS)/1_2_yosys.v
