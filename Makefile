ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
SIGNOFF_LOCK = flock $(ROOT)/build/.signoff.lock
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include $(ROOT)/model.mk
include $(ROOT)/flow/slice.mk
include $(ROOT)/flow/engine.mk
include $(ROOT)/checks.mk
include $(ROOT)/levels.mk
include $(ROOT)/eco.mk
include $(ROOT)/views.mk

.PHONY: ci unit function early release signoff signoff-slice signoff-engine signoff-slice-qnan signoff-engine-qnan

# CI
ci: model-test unit function slice-place slice-floorplan-test engine-synth early

unit:
	$(MAKE) -C tests/slice
	bash tests/control/run.sh
	bash tests/stage_key/run.sh
	bash tests/slew_split/run.sh

function:
	$(SIGNOFF) run signoff/engine.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/engine-function
	$(SIGNOFF) run signoff/slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/slice-function

early:
	$(SIGNOFF) run signoff/slice.toml --early $(SLICE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/engine.toml --early $(ENGINE_RESULTS)/1_2_yosys.v

# SIGN-OFF
# Every level from RTL to GDS, the command on each, then the project's own checks and the hand-off
# views. The top's run reads the slice's report, so the slice goes first. The qnan revision follows
# the base, since its slice is an ECO on the routed base slice and its top is the base top.
# Outside CI: it takes hours. SIGNOFF_FLAGS=--record writes each configuration's figures to
# runs/signoff.csv, and SIGNOFF_FLAGS=--release (make release) applies the release bars to every
# configuration. The command refuses the two together ("write it in a run of your own"), so the
# release verdicts come from a run of their own over the same build.
#
# Two lanes run side by side, each pinned to its thread count, so that 14 of the 15 cores work:
#   1. the top's flow and timing ECO (8 threads) | the qnan slice's sign-off (6) and the slice checks
#   2. the top's sign-off (6)                    | the yield ECO (8)
#   3. the qnan top's sign-off, then the yield   | the project's checks on the tops and the views
#      top's (10 each)                           |   (sessions of 2 threads)
# A side lane writes build/signoff-lane-N.log. The top's sign-off holds about 16 GB in its main
# process and more in its checks, and one was killed for want of memory beside a slice sign-off
# (runs/make_signoff_2.rst). Every sign-off run therefore takes SIGNOFF_LOCK: two never run at once.
# Each phase is a target of its own, so that a chain stopped after a phase resumes at the next
# (make signoff-phase-3 signoff-verdicts). A sign-off verdict does not stop the chain (the verdicts
# target judges the five logs); a build step or a project check that fails does, once both lanes of
# its phase have ended.
SIGNOFF_FLAGS ?=

# $(1) main lane, $(2) side lane, $(3) phase number
define signoff_lanes
	$(MAKE) $(2) > build/signoff-lane-$(3).log 2>&1 & side=$$!; \
	  $(MAKE) $(1); main=$$?; wait $$side; side_rc=$$?; \
	  echo "phase $(3): main lane exit $$main, side lane exit $$side_rc (build/signoff-lane-$(3).log)"; \
	  test $$side_rc = 0 || tail -n 30 build/signoff-lane-$(3).log; \
	  test $$main = 0 && test $$side_rc = 0
endef

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

signoff: signoff-slice
	$(MAKE) signoff-phase-1
	$(MAKE) signoff-phase-2
	$(MAKE) signoff-phase-3
	$(MAKE) signoff-verdicts

signoff-phase-1:
	$(call signoff_lanes,engine-build,signoff-side-slice,1)

signoff-phase-2:
	$(call signoff_lanes,signoff-engine-run SIGNOFF_THREADS=6,eco-yield-engine YIELD_ENGINE_THREADS=8,2)

# The qnan top's files are made ahead of the lanes, since both read them.
signoff-phase-3:
	$(MAKE) eco-qnan-engine
	$(call signoff_lanes,signoff-revision-tops,signoff-top-checks,3)

signoff-revision-tops:
	$(MAKE) -k signoff-engine-qnan eco-yield-signoff QNAN_SIGNOFF_THREADS=10 YIELD_SIGNOFF_THREADS=10 \
	  QNAN_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' YIELD_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

signoff-top-checks:
	$(MAKE) -k scan-flush-engine reset-four-state-engine flat-timing level-figures views flat-timing-qnan \
		scan-flush-engine-yield eco-yield-figures

signoff-verdicts:
	grep -q '^SIGNOFF PASS' build/signoff-slice.log
	grep -q '^SIGNOFF PASS' build/signoff-engine.log
	grep -q '^SIGNOFF PASS' build/signoff-slice-qnan.log
	grep -q '^SIGNOFF PASS' build/signoff-engine-qnan.log
	grep -q '^SIGNOFF PASS' build/signoff-engine-yield.log

.PHONY: engine-build signoff-engine-run signoff-side-slice signoff-phase-1 signoff-phase-2 signoff-phase-3 \
	signoff-revision-tops signoff-top-checks signoff-verdicts
SIGNOFF_THREADS ?= 8

signoff-side-slice:
	$(MAKE) signoff-slice-qnan QNAN_SIGNOFF_THREADS=6 QNAN_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
	$(MAKE) -k scan-flush-slice reset-four-state-slice scan-flush-slice-qnan

signoff-slice:
	$(MAKE) slice-final SLICE_THREADS=8
	$(MAKE) slice-abstract slice-picture
	$(SIGNOFF_LOCK) $(SIGNOFF) run signoff/slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-slice.log

# Detailed routing and the ECO stages, each of which routes, take 14 threads: only the side lane's
# last hour overlaps the top's detailed routing in phase 1. The thread counts are part of the keys.
engine-build:
	$(MAKE) engine-final ENGINE_THREADS=8 ENGINE_ROUTE_THREADS=14
	$(MAKE) engine-eco ENGINE_THREADS=14
	$(MAKE) engine-eco-slew ENGINE_THREADS=14
	$(MAKE) engine-eco-gate-vt ENGINE_THREADS=14
	$(MAKE) engine-eco-slice-hold ENGINE_THREADS=14
	$(MAKE) engine-picture engine-routed-picture

signoff-engine-run:
	$(SIGNOFF_LOCK) $(SIGNOFF) run signoff/engine.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-engine.log

signoff-engine: signoff-slice
	$(MAKE) engine-build
	$(MAKE) signoff-engine-run

signoff-slice-qnan: $(QNAN_SLICE_DONE) $(QNAN_TREE)/.patched
	$(call qnan_signoff,signoff/slice.toml -D variant=qnan,$(ROOT)/build/signoff-slice-qnan.log)

signoff-engine-qnan: eco-qnan-engine $(ROOT)/build/signoff/slice-qnan/report.json $(QNAN_TREE)/.patched
	$(call qnan_signoff,signoff/engine.toml -D variant=qnan -D slice=qnan -D slice_run=qnan,$(ROOT)/build/signoff-engine-qnan.log)
