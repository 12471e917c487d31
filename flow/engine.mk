ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
ENGINE_WORK ?= $(ENGINE_ROOT)/build/engine
ENGINE_THREADS ?= 4
# Detailed routing runs alone, so it may take more threads than the other stages. The count is part
# of the route stage's key, so a run at another count routes again.
ENGINE_ROUTE_THREADS ?= $(ENGINE_THREADS)
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/engine/base

# DFFHQx4 has no scan twin, so it may not be mapped. The platform sets DONT_USE_CELLS itself,
# which only the command line overrides.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# The slice flow's own abstract when it is there, else the provisional one below
ENGINE_SLICE_HANDOFF = $(ENGINE_ROOT)/build/slice/base/abstract
ENGINE_SLICE_VIEWS ?= $(if $(wildcard $(ENGINE_SLICE_HANDOFF)/reduction_slice.lef),$(ENGINE_SLICE_HANDOFF),$(ENGINE_WORK)/slice_abstract)

ENGINE_ORFS_VARIABLES = DESIGN_CONFIG=$(ENGINE_ROOT)/flow/engine/config.mk WORK_HOME=$(ENGINE_WORK) \
  NUM_CORES=$(ENGINE_THREADS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' ENGINE_SLICE_VIEWS=$(ENGINE_SLICE_VIEWS)
ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ENGINE_ORFS_VARIABLES)

# STAGE KEYS
# A stage runs only when the digest of its inputs differs from the one kept with its results.
# Otherwise its results are touched in stage order, so ORFS's own date checks find them current.
# The steps of one stage run as one target, and reports and checks rerun only with their stage.
ENGINE_STAGE = python3 $(ENGINE_ROOT)/flow/lib/stage_key.py --level engine --flow-home $(FLOW_HOME) \
  $(ENGINE_ORFS_VARIABLES)
ENGINE_STEPS = $(MAKE) --no-print-directory -f $(ENGINE_ROOT)/flow/engine.mk

# A copy keeps its date while its content stays the same, so date rules that read it stay quiet
engine_copy = cmp -s $(1) $(2) || cp $(1) $(2)

ENGINE_CHECK = ENGINE_CONFIG=$(ENGINE_ROOT)/flow/engine/config.mk \
  openroad -exit -no_splash -threads $(ENGINE_THREADS) $(ENGINE_ROOT)/scripts/engine_check_floorplan.tcl

# STAGES
.PHONY: engine-synth engine-floorplan engine-place engine-synth-steps engine-floorplan-steps engine-place-steps
engine-synth: $(ENGINE_SLICE_VIEWS)/reduction_slice.lef
	$(ENGINE_STAGE) synth -- $(ENGINE_STEPS) engine-synth-steps

engine-synth-steps:
	$(ENGINE_ORFS) synth
	$(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/report_synth.tcl RUN_LOG_NAME_STEM=engine_synth_report

engine-floorplan: engine-synth
	$(ENGINE_STAGE) floorplan -- $(ENGINE_STEPS) engine-floorplan-steps

engine-floorplan-steps:
	$(ENGINE_ORFS) floorplan
	ENGINE_CHECK_DB=$(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_CHECK)

# FEED POINTS
# Sign-off's static drop analysis reads a committed copy of power_sources.toml, so the top stops
# here when the floorplan's feed points no longer match that copy. They are written on every run,
# since the script is not part of the floorplan's key.
.PHONY: engine-power-sources
ENGINE_SOURCES_COPY = $(ENGINE_ROOT)/signoff/engine-power-sources.toml

engine-power-sources: engine-floorplan
	$(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/power_sources.tcl RUN_LOG_NAME_STEM=engine_power_sources
	grep -v '^#' $(ENGINE_RESULTS)/power_sources.toml > $(ENGINE_RESULTS)/power_sources.points
	grep -v '^#' $(ENGINE_SOURCES_COPY) | cmp -s - $(ENGINE_RESULTS)/power_sources.points || \
	  { echo "feed points differ from $(ENGINE_SOURCES_COPY): copy $(ENGINE_RESULTS)/power_sources.toml there"; false; }

engine-place: engine-floorplan
	$(ENGINE_STAGE) place -- $(ENGINE_STEPS) engine-place-steps

engine-place-steps:
	$(ENGINE_ORFS) place
	$(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/check_place.tcl RUN_LOG_NAME_STEM=engine_check_place \
	  ENGINE_CHECK_DB=$(ENGINE_RESULTS)/3_place.odb
	ENGINE_CHECK_DB=$(ENGINE_RESULTS)/3_place.odb $(ENGINE_CHECK)
	$(ENGINE_REPORT) ENGINE_REPORT_STAGE=place RUN_LOG_NAME_STEM=report_place

# CLOCK TREE TO ROUTED TOP
.PHONY: engine-cts engine-route engine-final engine-cts-steps engine-grt-steps engine-finish-steps
ENGINE_REPORT = $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/report.tcl

engine-cts: engine-place
	$(ENGINE_STAGE) cts -- $(ENGINE_STEPS) engine-cts-steps

engine-cts-steps:
	$(ENGINE_ORFS) cts
	$(ENGINE_REPORT) ENGINE_REPORT_STAGE=cts RUN_LOG_NAME_STEM=report_cts

# Global routing stops on overflow. Its timing is reported before detailed routing starts.
engine-route: engine-cts
	$(ENGINE_STAGE) grt -- $(ENGINE_STEPS) engine-grt-steps
	$(ENGINE_STAGE) route NUM_CORES=$(ENGINE_ROUTE_THREADS) -- $(ENGINE_ORFS) route NUM_CORES=$(ENGINE_ROUTE_THREADS)

engine-grt-steps:
	$(ENGINE_ORFS) grt
	$(ENGINE_REPORT) ENGINE_REPORT_STAGE=grt RUN_LOG_NAME_STEM=report_grt

# Sign-off reads the synthesized netlist, the final database and the GDS under build/engine/base.
engine-final: engine-route engine-power-sources
	$(ENGINE_STAGE) finish -- $(ENGINE_STEPS) engine-finish-steps
	mkdir -p $(ENGINE_WORK)/base
	$(call engine_copy,$(ENGINE_RESULTS)/1_2_yosys.v,$(ENGINE_WORK)/base/synth.v)
	$(call engine_copy,$(ENGINE_RESULTS)/6_final.odb,$(ENGINE_WORK)/base/final.odb)
	$(call engine_copy,$(ENGINE_RESULTS)/6_final.gds,$(ENGINE_WORK)/base/final.gds)

engine-finish-steps:
	$(ENGINE_ORFS) finish
	$(ENGINE_REPORT) ENGINE_REPORT_STAGE=final RUN_LOG_NAME_STEM=report_final

# TIMING ECO
# The routed top's last misses are repaired into the eco variant, which then gets its own final
# report and GDS, copied to build/engine/base for sign-off. eco_rounds.tcl repairs in two rounds,
# each on its own extraction, and routes round 1 in full. On engine route 10 (ECO attempt 10) it
# took setup at SS from -71.8 to -13.3 ps and slew from 454 pins to 18 with hold met, and both
# rounds routed clean. A third round swaps threshold voltages alone on round 2's extraction, so no
# wire changes. eco.tcl, attempt 5's single round, stopped on DRT-1231 on route 10, so make
# signoff runs eco_rounds.tcl.
ENGINE_ECO_RESULTS = $(ENGINE_WORK)/results/asap7/engine/eco
ENGINE_ECO = $(ENGINE_ORFS) FLOW_VARIANT=eco
ENGINE_ECO_SCRIPT ?= eco_rounds.tcl
# A folder with the database and extraction saved after round ENGINE_ECO_RESUME_ROUND (1 or 2), to run
# the rounds after it alone (empty: every round)
ENGINE_ECO_RESUME ?=
ENGINE_ECO_RESUME_ROUND ?= 2

ENGINE_ECO_VARIABLES = RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/$(ENGINE_ECO_SCRIPT) RUN_LOG_NAME_STEM=eco \
  ENGINE_ECO_SOURCE=$(ENGINE_RESULTS) ENGINE_ECO_HOLD_MARGIN=2 ENGINE_ECO_INPUT_HOLD_MARGIN=12 \
  ENGINE_ECO_SLEW_TARGET=290 ENGINE_ECO_PORT_EARLY_PS=40 ENGINE_ECO_FULL_ROUTE_ROUND=1 \
  ENGINE_ECO_VT_MARGIN=8 ENGINE_ECO_RESUME=$(ENGINE_ECO_RESUME) \
  $(if $(ENGINE_ECO_RESUME),ENGINE_ECO_RESUME_ROUND=$(ENGINE_ECO_RESUME_ROUND))

# The ECO and its reports rerun only when the key over the script, the files it sources, the
# variables above, the slice views and the routed top changes. A resumed run also keys the saved
# database it starts from. The copies for sign-off are checked on every call.
ENGINE_ECO_KEY = python3 $(ENGINE_ROOT)/flow/lib/step_key.py eco --level engine --flow-home $(FLOW_HOME) \
  --key $(ENGINE_ECO_RESULTS)/keys/eco.json --tool openroad \
  --input $(ENGINE_ROOT)/flow/engine/$(ENGINE_ECO_SCRIPT) \
  --input '$(ENGINE_SLICE_VIEWS)/*.lib' --input '$(ENGINE_SLICE_VIEWS)/*.lef' \
  --upstream $(ENGINE_RESULTS)/6_final.odb --upstream $(ENGINE_RESULTS)/6_final.spef \
  $(if $(ENGINE_ECO_RESUME),--upstream $(ENGINE_ECO_RESUME)/eco_round_$(ENGINE_ECO_RESUME_ROUND).odb \
    --upstream $(ENGINE_ECO_RESUME)/eco_round_$(ENGINE_ECO_RESUME_ROUND).spef) \
  --output $(ENGINE_ECO_RESULTS)/6_final.odb --output $(ENGINE_ECO_RESULTS)/6_final.gds \
  --output $(ENGINE_ECO_RESULTS)/6_final.spef \
  $(ENGINE_ORFS_VARIABLES) FLOW_VARIANT=eco $(ENGINE_ECO_VARIABLES)

.PHONY: engine-eco engine-eco-steps
engine-eco: | $(ENGINE_RESULTS)/6_final.odb
	$(ENGINE_ECO_KEY) -- $(ENGINE_STEPS) engine-eco-steps
	mkdir -p $(ENGINE_WORK)/base
	$(call engine_copy,$(ENGINE_RESULTS)/1_2_yosys.v,$(ENGINE_WORK)/base/synth.v)
	$(call engine_copy,$(ENGINE_ECO_RESULTS)/6_final.odb,$(ENGINE_WORK)/base/final.odb)
	$(call engine_copy,$(ENGINE_ECO_RESULTS)/6_final.gds,$(ENGINE_WORK)/base/final.gds)

engine-eco-steps:
	mkdir -p $(ENGINE_ECO_RESULTS)
	rm -f $(ENGINE_ECO_RESULTS)/6_*
	$(ENGINE_ECO) run $(ENGINE_ECO_VARIABLES)
	$(ENGINE_ECO) do-6_report do-gds
	$(ENGINE_ECO) run RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/report.tcl ENGINE_REPORT_STAGE=final \
	  RUN_LOG_NAME_STEM=report_eco

# SLEW ECO
# The slew misses that the timing ECO leaves, split by location on the routed result of that ECO
# (flow/engine/eco_slew.tcl), in the slew variant. It is a stage of its own, keyed to its script,
# its variables and the timing ECO's database, so that a change here does not rerun the timing ECO.
# ENGINE_SLEW_SOURCE may name another folder holding a 6_final.odb and 6_final.spef. Its result is
# the base top: it is copied to build/engine/base for sign-off, after the timing ECO's. Attempt 15
# (runs/engine_slew_eco.rst) routed it incrementally, clean, in 39 minutes.
ENGINE_SLEW_RESULTS = $(ENGINE_WORK)/results/asap7/engine/slew
ENGINE_SLEW_SOURCE ?= $(ENGINE_ECO_RESULTS)
ENGINE_SLEW_STOP ?=
ENGINE_SLEW_ROUTE_WAIT_FOR ?= FLOW_VARIANT=eco FLOW_VARIANT=yield
ENGINE_SLEW = $(ENGINE_ORFS) FLOW_VARIANT=slew
ENGINE_SLEW_VARIABLES = RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew \
  ENGINE_SLEW_SOURCE=$(ENGINE_SLEW_SOURCE) ENGINE_SLEW_TARGET=310 ENGINE_SLEW_MIN_LOADS=8 ENGINE_SLEW_SETUP_ROOM=80 \
  ENGINE_SLEW_BUFFER=BUFx4_ASAP7_75t_R ENGINE_SLEW_CLONE=1 ENGINE_SLEW_ROUTE_MEMORY_MB=26000 \
  ENGINE_SLEW_ROUTE_WAIT_FOR='$(ENGINE_SLEW_ROUTE_WAIT_FOR)' ENGINE_SLEW_STOP=$(ENGINE_SLEW_STOP)
ENGINE_SLEW_KEY = python3 $(ENGINE_ROOT)/flow/lib/step_key.py slew --level engine --flow-home $(FLOW_HOME) \
  --key $(ENGINE_SLEW_RESULTS)/keys/slew.json --tool openroad \
  --input $(ENGINE_ROOT)/flow/engine/eco_slew.tcl --input $(ENGINE_ROOT)/flow/engine/slew_split.tcl \
  --input $(ENGINE_ROOT)/flow/engine/pin_split.tcl \
  --input '$(ENGINE_SLICE_VIEWS)/*.lib' --input '$(ENGINE_SLICE_VIEWS)/*.lef' \
  --upstream $(ENGINE_SLEW_SOURCE)/6_final.odb --upstream $(ENGINE_SLEW_SOURCE)/6_final.spef \
  --output $(ENGINE_SLEW_RESULTS)/6_final.odb --output $(ENGINE_SLEW_RESULTS)/6_final.gds \
  --output $(ENGINE_SLEW_RESULTS)/6_final.spef \
  $(ENGINE_ORFS_VARIABLES) FLOW_VARIANT=slew $(ENGINE_SLEW_VARIABLES)

.PHONY: engine-eco-slew engine-eco-slew-steps engine-eco-slew-place
engine-eco-slew: | $(ENGINE_SLEW_SOURCE)/6_final.odb
	$(ENGINE_SLEW_KEY) -- $(ENGINE_STEPS) engine-eco-slew-steps
	mkdir -p $(ENGINE_WORK)/base
	$(call engine_copy,$(ENGINE_SLEW_RESULTS)/6_final.odb,$(ENGINE_WORK)/base/final.odb)
	$(call engine_copy,$(ENGINE_SLEW_RESULTS)/6_final.gds,$(ENGINE_WORK)/base/final.gds)

engine-eco-slew-steps:
	mkdir -p $(ENGINE_SLEW_RESULTS)
	rm -f $(ENGINE_SLEW_RESULTS)/6_*
	$(ENGINE_SLEW) run $(ENGINE_SLEW_VARIABLES)
	$(ENGINE_SLEW) do-6_report do-gds
	$(ENGINE_SLEW) run RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/report.tcl ENGINE_REPORT_STAGE=final \
	  RUN_LOG_NAME_STEM=report_slew

# The split and the placement alone, with nothing written: a look before a run
.PHONY: engine-eco-slew-test
engine-eco-slew-place:
	mkdir -p $(ENGINE_SLEW_RESULTS)
	$(ENGINE_SLEW) run $(ENGINE_SLEW_VARIABLES) ENGINE_SLEW_STOP=place RUN_LOG_NAME_STEM=eco_slew_place

# The check that no base cell moves must fail once when one is moved
engine-eco-slew-test:
	mkdir -p $(ENGINE_SLEW_RESULTS)
	! $(ENGINE_SLEW) run $(ENGINE_SLEW_VARIABLES) ENGINE_SLEW_STOP=place ENGINE_SLEW_INJECT=move \
	  RUN_LOG_NAME_STEM=eco_slew_test
	grep -q 'FLW-0971' $(ENGINE_WORK)/logs/asap7/engine/slew/eco_slew_test.log
	@echo "engine-eco-slew-test: FLW-0971 fails the stage when a base cell moves"

# GATE THRESHOLD-VOLTAGE STAGE
# The setup misses that the timing ECO and the slew stage leave at clock-gate enables, swapped in
# place at the launching registers and the gates (flow/engine/eco_gate_vt.tcl), in the gate_vt
# variant, with no cell added or moved and every wire kept. On make signoff 3 the timing ECO left
# 34 gating checks at up to -19.1 ps that its own round, which swaps only combinational cells,
# could not reach. A stage of its own, keyed to its script, its variables and the slew stage's
# database. The slice-output hold stage runs on its result, and the yield ECO starts from it.
ENGINE_GATE_VT_RESULTS = $(ENGINE_WORK)/results/asap7/engine/gate_vt
ENGINE_GATE_VT_SOURCE ?= $(ENGINE_SLEW_RESULTS)
ENGINE_GATE_VT = $(ENGINE_ORFS) FLOW_VARIANT=gate_vt
ENGINE_GATE_VT_VARIABLES = RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/eco_gate_vt.tcl RUN_LOG_NAME_STEM=eco_gate_vt \
  ENGINE_GATE_VT_SOURCE=$(ENGINE_GATE_VT_SOURCE) ENGINE_GATE_VT_MARGIN=5 ENGINE_GATE_VT_CLOCK_SLEW=78 \
  ENGINE_GATE_VT_DATA_SLEW=317
ENGINE_GATE_VT_KEY = python3 $(ENGINE_ROOT)/flow/lib/step_key.py gate_vt --level engine \
  --flow-home $(FLOW_HOME) --key $(ENGINE_GATE_VT_RESULTS)/keys/gate_vt.json --tool openroad \
  --input $(ENGINE_ROOT)/flow/engine/eco_gate_vt.tcl \
  --input '$(ENGINE_SLICE_VIEWS)/*.lib' --input '$(ENGINE_SLICE_VIEWS)/*.lef' \
  --upstream $(ENGINE_GATE_VT_SOURCE)/6_final.odb --upstream $(ENGINE_GATE_VT_SOURCE)/6_final.spef \
  --output $(ENGINE_GATE_VT_RESULTS)/6_final.odb --output $(ENGINE_GATE_VT_RESULTS)/6_final.gds \
  --output $(ENGINE_GATE_VT_RESULTS)/6_final.spef \
  $(ENGINE_ORFS_VARIABLES) FLOW_VARIANT=gate_vt $(ENGINE_GATE_VT_VARIABLES)

.PHONY: engine-eco-gate-vt engine-eco-gate-vt-steps engine-eco-gate-vt-test
engine-eco-gate-vt: | $(ENGINE_GATE_VT_SOURCE)/6_final.odb
	$(ENGINE_GATE_VT_KEY) -- $(ENGINE_STEPS) engine-eco-gate-vt-steps

engine-eco-gate-vt-steps:
	mkdir -p $(ENGINE_GATE_VT_RESULTS)
	rm -f $(ENGINE_GATE_VT_RESULTS)/6_*
	$(ENGINE_GATE_VT) run $(ENGINE_GATE_VT_VARIABLES)
	test -f $(ENGINE_GATE_VT_RESULTS)/6_1_fill.odb
	$(ENGINE_GATE_VT) do-6_report do-gds
	$(ENGINE_GATE_VT) run RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/report.tcl ENGINE_REPORT_STAGE=final \
	  RUN_LOG_NAME_STEM=report_gate_vt

# Each of the stage's own checks must fail once on a fault injected after the swaps. The test writes
# nothing but its logs, in a folder of its own. ENGINE_GATE_VT_TEST_SOURCE names a routed database.
ENGINE_GATE_VT_TEST_SOURCE ?= $(ENGINE_GATE_VT_SOURCE)
ENGINE_GATE_VT_TEST = $(ENGINE_ORFS) FLOW_VARIANT=gate_vt_test $(ENGINE_GATE_VT_VARIABLES) \
  ENGINE_GATE_VT_SOURCE=$(ENGINE_GATE_VT_TEST_SOURCE)
engine-eco-gate-vt-test:
	mkdir -p $(ENGINE_WORK)/results/asap7/engine/gate_vt_test
	for fault in move:FLW-0951 family:FLW-0952 wire:FLW-0953; do \
	  ! $(ENGINE_GATE_VT_TEST) run ENGINE_GATE_VT_INJECT=$${fault%%:*} \
	    RUN_LOG_NAME_STEM=eco_gate_vt_test_$${fault%%:*} > /dev/null 2>&1 || exit 1; \
	  grep -q "$${fault#*:}" $(ENGINE_WORK)/logs/asap7/engine/gate_vt_test/eco_gate_vt_test_$${fault%%:*}.log || \
	    { echo "FAIL engine-eco-gate-vt-test: $${fault%%:*} did not give $${fault#*:}"; exit 1; }; \
	  echo "engine-eco-gate-vt-test: the injected $${fault%%:*} fault gives $${fault#*:}"; \
	done
	test ! -e $(ENGINE_WORK)/results/asap7/engine/gate_vt_test/6_1_fill.odb

# SLICE-OUTPUT HOLD STAGE
# Every path from a slice output gets ENGINE_SLICE_HOLD_MARGIN ps of hold at the fast corner in the
# slice's view, by delay at the capturing register (flow/engine/eco_slice_hold.tcl), since the
# view's single arc reads about 10 ps later than the slice's own cells give at the top. It runs on
# the gate threshold-voltage stage's result, as the slice_hold variant, and its result becomes
# build/engine/base. The yield ECO starts from the gate stage's result and runs this stage on its
# own result (eco.mk). Only the new cells move and only their nets are routed again.
ENGINE_SLICE_HOLD_RESULTS = $(ENGINE_WORK)/results/asap7/engine/slice_hold
ENGINE_SLICE_HOLD_SOURCE ?= $(ENGINE_GATE_VT_RESULTS)
ENGINE_SLICE_HOLD_STOP ?=
ENGINE_SLICE_HOLD_ROUTE_WAIT_FOR ?= FLOW_VARIANT=eco FLOW_VARIANT=slew FLOW_VARIANT=yield
ENGINE_SLICE_HOLD = $(ENGINE_ORFS) FLOW_VARIANT=slice_hold
ENGINE_SLICE_HOLD_SETTINGS = ENGINE_SLICE_HOLD_MARGIN=15 ENGINE_SLICE_HOLD_SETUP_ROOM=5 \
  ENGINE_SLICE_HOLD_DELAY_CELL=HB4xp67_ASAP7_75t_SL ENGINE_SLICE_HOLD_BUFFER=BUFx2_ASAP7_75t_SL \
  ENGINE_SLICE_HOLD_ROUTE_MEMORY_MB=26000
ENGINE_SLICE_HOLD_VARIABLES = RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/eco_slice_hold.tcl \
  RUN_LOG_NAME_STEM=eco_slice_hold ENGINE_SLICE_HOLD_SOURCE=$(ENGINE_SLICE_HOLD_SOURCE) \
  $(ENGINE_SLICE_HOLD_SETTINGS) ENGINE_SLICE_HOLD_ROUTE_WAIT_FOR='$(ENGINE_SLICE_HOLD_ROUTE_WAIT_FOR)' \
  ENGINE_SLICE_HOLD_STOP=$(ENGINE_SLICE_HOLD_STOP)
ENGINE_SLICE_HOLD_KEY = python3 $(ENGINE_ROOT)/flow/lib/step_key.py slice_hold --level engine \
  --flow-home $(FLOW_HOME) --key $(ENGINE_SLICE_HOLD_RESULTS)/keys/slice_hold.json --tool openroad \
  --input $(ENGINE_ROOT)/flow/engine/eco_slice_hold.tcl --input $(ENGINE_ROOT)/flow/engine/pin_split.tcl \
  --input '$(ENGINE_SLICE_VIEWS)/*.lib' --input '$(ENGINE_SLICE_VIEWS)/*.lef' \
  --upstream $(ENGINE_SLICE_HOLD_SOURCE)/6_final.odb --upstream $(ENGINE_SLICE_HOLD_SOURCE)/6_final.spef \
  --output $(ENGINE_SLICE_HOLD_RESULTS)/6_final.odb --output $(ENGINE_SLICE_HOLD_RESULTS)/6_final.gds \
  --output $(ENGINE_SLICE_HOLD_RESULTS)/6_final.spef \
  $(ENGINE_ORFS_VARIABLES) FLOW_VARIANT=slice_hold $(ENGINE_SLICE_HOLD_VARIABLES)

.PHONY: engine-eco-slice-hold engine-eco-slice-hold-steps engine-eco-slice-hold-test
engine-eco-slice-hold: | $(ENGINE_SLICE_HOLD_SOURCE)/6_final.odb
	$(ENGINE_SLICE_HOLD_KEY) -- $(ENGINE_STEPS) engine-eco-slice-hold-steps
	mkdir -p $(ENGINE_WORK)/base
	$(call engine_copy,$(ENGINE_SLICE_HOLD_RESULTS)/6_final.odb,$(ENGINE_WORK)/base/final.odb)
	$(call engine_copy,$(ENGINE_SLICE_HOLD_RESULTS)/6_final.gds,$(ENGINE_WORK)/base/final.gds)

engine-eco-slice-hold-steps:
	mkdir -p $(ENGINE_SLICE_HOLD_RESULTS)
	rm -f $(ENGINE_SLICE_HOLD_RESULTS)/6_*
	$(ENGINE_SLICE_HOLD) run $(ENGINE_SLICE_HOLD_VARIABLES)
	test -f $(ENGINE_SLICE_HOLD_RESULTS)/6_1_fill.odb
	$(ENGINE_SLICE_HOLD) do-6_report do-gds
	$(ENGINE_SLICE_HOLD) run RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/report.tcl ENGINE_REPORT_STAGE=final \
	  RUN_LOG_NAME_STEM=report_slice_hold

# The check that no base cell moves must fail once when one is moved; nothing is written.
engine-eco-slice-hold-test:
	mkdir -p $(ENGINE_WORK)/results/asap7/engine/slice_hold_test
	! $(ENGINE_ORFS) FLOW_VARIANT=slice_hold_test run $(ENGINE_SLICE_HOLD_VARIABLES) ENGINE_SLICE_HOLD_STOP=place \
	  ENGINE_SLICE_HOLD_INJECT=move RUN_LOG_NAME_STEM=eco_slice_hold_test
	grep -q 'FLW-0905' $(ENGINE_WORK)/logs/asap7/engine/slice_hold_test/eco_slice_hold_test.log
	@echo "engine-eco-slice-hold-test: FLW-0905 fails the stage when a base cell moves"

$(ENGINE_RESULTS)/6_final.odb:
	$(MAKE) -f $(ENGINE_ROOT)/flow/engine.mk engine-final

$(ENGINE_RESULTS)/3_place.odb:
	$(MAKE) -f $(ENGINE_ROOT)/flow/engine.mk engine-place

# PROVISIONAL SLICE VIEWS
# Written from the placed slice until the slice flow hands over its abstract: a LEF and a
# Liberty view for each corner, each corner in a session of its own.
ENGINE_SLICE_DB ?= $(ENGINE_ROOT)/build/slice/base/placed.odb
ENGINE_PROVISIONAL_VIEWS = $(ENGINE_WORK)/slice_abstract
ENGINE_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ENGINE_ROOT)/flow/slice/config.mk WORK_HOME=$(ENGINE_WORK)/slice_views \
  NUM_CORES=$(ENGINE_THREADS) RUN_SCRIPT=$(ENGINE_ROOT)/flow/engine/slice_abstract.tcl \
  ENGINE_SLICE_DB=$(ENGINE_SLICE_DB) ENGINE_SLICE_VIEWS=$(ENGINE_PROVISIONAL_VIEWS) \
  ENGINE_SLICE_SDC=$(ENGINE_ROOT)/flow/slice/slice.sdc

.PHONY: engine-slice-abstract
engine-slice-abstract: $(ENGINE_PROVISIONAL_VIEWS)/reduction_slice.lef

$(ENGINE_PROVISIONAL_VIEWS)/reduction_slice.lef: $(ENGINE_SLICE_DB)
	$(ENGINE_SLICE_ORFS) run CORNER=WC ENGINE_SLICE_CORNER=slow RUN_LOG_NAME_STEM=slice_view_slow
	$(ENGINE_SLICE_ORFS) run CORNER=BC ENGINE_SLICE_CORNER=fast RUN_LOG_NAME_STEM=slice_view_fast
	$(ENGINE_SLICE_ORFS) run CORNER=TC ENGINE_SLICE_CORNER=typ RUN_LOG_NAME_STEM=slice_view_typ

# PICTURE
ENGINE_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_PIXELS=800 openroad -exit -no_splash \
  -threads $(ENGINE_THREADS) flow/lib/picture.tcl

.PHONY: engine-picture engine-routed-picture
engine-picture: | $(ENGINE_RESULTS)/3_place.odb
	mkdir -p $(ENGINE_ROOT)/runs/pictures
	cd $(ENGINE_ROOT) && PICTURE_DB=$(ENGINE_RESULTS)/3_place.odb \
	  PICTURE=runs/pictures/engine_placed.png $(ENGINE_PICTURE)
	@test $$(stat -c %s $(ENGINE_ROOT)/runs/pictures/engine_placed.png) -lt 153600 || \
	  { echo "FAIL engine_placed.png is over 150 KB"; exit 1; }

engine-routed-picture: | $(ENGINE_RESULTS)/6_final.odb
	cd $(ENGINE_ROOT) && PICTURE_DB=$(ENGINE_WORK)/base/final.odb \
	  PICTURE=runs/pictures/engine_routed.png $(ENGINE_PICTURE)
	@test $$(stat -c %s $(ENGINE_ROOT)/runs/pictures/engine_routed.png) -lt 153600 || \
	  { echo "FAIL engine_routed.png is over 150 KB"; exit 1; }
