# QNAN REVISION OF THE SLICE
# The frozen RTL and bench are never edited. The revision is a copy of the checkout under build/eco/qnan/tree
# with the patches of eco/qnan applied, and every run of the revision reads that copy.
QNAN_BUILD     := $(ROOT)/build/eco/qnan
QNAN_TREE      := $(QNAN_BUILD)/tree
QNAN_PATCHES   := $(sort $(wildcard $(ROOT)/eco/qnan/*.patch))
QNAN_VECTORS   := tests/cases/fp_vectors_qnan_directed.hex
QNAN_THREADS   := 2
QNAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
QNAN_SOURCES   := $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.sv $(ROOT)/designs/*.json \
                    $(ROOT)/signoff/*.toml $(ROOT)/signoff/pending $(ROOT)/tests/cases/*)
QNAN_BENCH_SOURCES := $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.sv) $(ROOT)/designs/slice.json
QNAN_VERILATOR := verilator --binary --timing -j $(QNAN_THREADS) -Wno-fatal --timescale 1ns/1ps
QNAN_TREE_BUILD := slice engine signoff

.PHONY: eco-qnan-tree eco-qnan-vectors eco-qnan-test eco-qnan-check-test eco-qnan-function

eco-qnan-vectors:
	cd $(ROOT) && $(PYTHON) model/gen_vectors.py --canonical-nan --directed

# PATCHED COPY
# The copy is remade when a patch or a copied source changes, so that its benches rebuild only then.
# Sign-off runs from the copy, which reaches the checkout's build folders and runs/signoff.csv by links.
# The links name the folders under build/ rather than build/ itself, which holds the copy.
$(QNAN_TREE)/.patched: $(QNAN_PATCHES) $(QNAN_SOURCES)
	@test -n "$(QNAN_PATCHES)" || { echo "no patches in eco/qnan"; false; }
	rm -rf $(QNAN_TREE)
	mkdir -p $(QNAN_TREE)
	cd $(ROOT) && git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(QNAN_TREE)
	for patch in $(QNAN_PATCHES); do patch -p1 --batch --fuzz=0 -s -d $(QNAN_TREE) -i $$patch || exit 1; done
	mkdir -p $(addprefix $(ROOT)/build/,$(QNAN_TREE_BUILD)) $(QNAN_TREE)/build
	ln -s $(addprefix $(ROOT)/build/,$(QNAN_TREE_BUILD)) $(QNAN_TREE)/build/
	ln -sf $(ROOT)/runs/signoff.csv $(QNAN_TREE)/runs/signoff.csv
	touch $@

eco-qnan-tree:
	rm -f $(QNAN_TREE)/.patched
	$(MAKE) -f $(ROOT)/Makefile $(QNAN_TREE)/.patched

# BENCHES
# Each revision gets the directed slice bench and the engine bench that the slice's sign-off runs.
#   $(1) revision, $(2) root of its sources, $(3) what the build waits for
define qnan_benches
$(QNAN_BUILD)/$(1)/slice/Vslice_vector_tb: $(ROOT)/eco/qnan/slice_vector_tb.sv $(3)
	@test -f $(QNAN_KIT_CELLS) || { echo "missing kit cell models $(QNAN_KIT_CELLS)"; false; }
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(QNAN_VERILATOR) -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module slice_vector_tb \
	  -Mdir $$(@D) $$< $$(addprefix $(2)/rtl/,clock_gate.sv fp_leading_zeros.sv fp_add_lane.sv fp_add_dual.sv \
	  sram_256x64.sv reduction_slice.sv) $(2)/tb/models/fakeram_256x64.sv $(QNAN_KIT_CELLS) \
	  > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; false; }

$(QNAN_BUILD)/$(1)/engine/engine_tb: $(3)
	@test -f $(QNAN_KIT_CELLS) || { echo "missing kit cell models $(QNAN_KIT_CELLS)"; false; }
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cd $(2) && $(QNAN_VERILATOR) --top-module allreduce_engine_tb -Mdir $$(@D) -o engine_tb \
	  $$$$($(PYTHON) -c 'import json; d = json.load(open("designs/slice.json")); print(*d["files"], *d["bench"]["files"])') \
	  tb/models/fakeram_256x64.sv $(QNAN_KIT_CELLS) > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; false; }
endef

$(eval $(call qnan_benches,base,$(ROOT),$(QNAN_BENCH_SOURCES)))
$(eval $(call qnan_benches,qnan,$(QNAN_TREE),$(QNAN_TREE)/.patched))

# DIRECTED VECTORS ON BOTH REVISIONS
# The vectors expect the canonical NaN, so the base must fail on its NaN payloads and the revision must pass. A run
# that ends without its verdict, or with a crash, fails the target.
eco-qnan-test: $(foreach revision,base qnan,$(QNAN_BUILD)/$(revision)/slice/Vslice_vector_tb \
                 $(QNAN_BUILD)/$(revision)/engine/engine_tb)
	cd $(ROOT) && $(PYTHON) model/gen_vectors.py --canonical-nan --directed --output $(QNAN_BUILD)/directed.hex
	cmp $(QNAN_BUILD)/directed.hex $(ROOT)/$(QNAN_VECTORS)
	cd $(ROOT) && $(PYTHON) model/gen_vectors.py --canonical-nan --check $(QNAN_VECTORS)
	for revision in base qnan; do \
	  timeout 60 $(QNAN_BUILD)/$$revision/slice/Vslice_vector_tb +vectors=$(ROOT)/$(QNAN_VECTORS) \
	    > $(QNAN_BUILD)/$$revision/slice_directed.log 2>&1 || { echo "$$revision: slice bench exit $$?"; exit 1; }; \
	  cd $(ROOT) && timeout 120 $(QNAN_BUILD)/$$revision/engine/engine_tb +test=special +canonical_nan \
	    +vectors=$(QNAN_VECTORS) +period_ns=0.943 > $(QNAN_BUILD)/$$revision/engine_special.log 2>&1 \
	    || { echo "$$revision: engine bench exit $$?"; exit 1; }; \
	done
	cd $(ROOT) && $(PYTHON) eco/qnan/check_directed.py --vectors $(QNAN_VECTORS) \
	  --base $(QNAN_BUILD)/base/slice_directed.log --revision $(QNAN_BUILD)/qnan/slice_directed.log \
	  --engine-base $(QNAN_BUILD)/base/engine_special.log --engine-revision $(QNAN_BUILD)/qnan/engine_special.log
	$(MAKE) -f $(ROOT)/Makefile eco-qnan-check-test

# The judge must fail when the two revisions' logs are swapped.
eco-qnan-check-test:
	cd $(ROOT) && ! $(PYTHON) eco/qnan/check_directed.py --vectors $(QNAN_VECTORS) \
	  --base $(QNAN_BUILD)/qnan/slice_directed.log --revision $(QNAN_BUILD)/base/slice_directed.log \
	  --engine-base $(QNAN_BUILD)/qnan/engine_special.log --engine-revision $(QNAN_BUILD)/base/engine_special.log \
	  > $(QNAN_BUILD)/check_test.log 2>&1
	grep -q "^eco-qnan: FAIL" $(QNAN_BUILD)/check_test.log
	@echo "eco-qnan-check-test: the judge fails on swapped logs"

# FUNCTION CHECKS OF THE REVISION
# Sign-off reads the copy as its project, so its bench and mutants see the patched RTL. The lock is judged from the
# checkout, whose limits files the copy shares.
eco-qnan-function: $(QNAN_TREE)/.patched
	cd $(ROOT) && $(SIGNOFF) run signoff/slice.toml -D variant=qnan --only lock -j $(QNAN_THREADS) \
	  --out $(QNAN_BUILD)/signoff-lock
	cd $(QNAN_TREE) && $(SIGNOFF) run signoff/slice.toml -D variant=qnan --only design,bench,coverage,mutants \
	  -j $(QNAN_THREADS) --out $(QNAN_BUILD)/signoff-function

# YIELD REVISION OF THE TOP
# The patches of eco/yield are applied to a copy of the checkout under build/eco/yield/tree, as for qnan.
YIELD_BUILD   := $(ROOT)/build/eco/yield
YIELD_TREE    := $(YIELD_BUILD)/tree
YIELD_PATCHES := $(sort $(wildcard $(ROOT)/eco/yield/*.patch))
YIELD_SOURCES := $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.sv $(ROOT)/designs/*.json \
                   $(ROOT)/signoff/*.toml $(ROOT)/signoff/pending $(ROOT)/tests/cases/* $(ROOT)/flow/engine/*)
YIELD_CELL_LIMIT := 48000

.PHONY: eco-yield-tree eco-yield-test eco-yield-synth

$(YIELD_TREE)/.patched: $(YIELD_PATCHES) $(YIELD_SOURCES)
	@test -n "$(YIELD_PATCHES)" || { echo "no patches in eco/yield"; false; }
	rm -rf $(YIELD_TREE)
	mkdir -p $(YIELD_TREE)
	cd $(ROOT) && git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(YIELD_TREE)
	for patch in $(YIELD_PATCHES); do patch -p1 --batch --fuzz=0 -s -d $(YIELD_TREE) -i $$patch || exit 1; done
	touch $@

eco-yield-tree:
	rm -f $(YIELD_TREE)/.patched
	$(MAKE) -f $(ROOT)/Makefile $(YIELD_TREE)/.patched

# Directed pick cases on both revisions (the base must fail every case against the revision's picks and pass
# against its own), then every run of the engine bench on the revision with the workload's ratio
eco-yield-test: $(YIELD_TREE)/.patched
	bash $(ROOT)/eco/yield/run.sh $(YIELD_TREE)

# Both revisions' tops through synthesis, for the size check and the pick loop's slack without wires
YIELD_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=1 DONT_USE_CELLS='$(ENGINE_DONT_USE)' \
  ENGINE_SLICE_VIEWS=$(ENGINE_SLICE_VIEWS)
YIELD_ORFS_BASE = $(YIELD_ORFS) DESIGN_CONFIG=$(ROOT)/flow/engine/config.mk WORK_HOME=$(YIELD_BUILD)/engine_base
YIELD_ORFS_REVISION = $(YIELD_ORFS) DESIGN_CONFIG=$(YIELD_TREE)/flow/engine/config.mk WORK_HOME=$(YIELD_BUILD)/engine
YIELD_REPORTS = reports/asap7/engine/base

eco-yield-synth: $(YIELD_TREE)/.patched
	$(YIELD_ORFS_BASE) synth > $(YIELD_BUILD)/synth_base.log 2>&1 & \
	  $(YIELD_ORFS_REVISION) synth > $(YIELD_BUILD)/synth_yield.log 2>&1; revision=$$?; \
	  wait $$!; base=$$?; test $$base -eq 0 && test $$revision -eq 0 || { echo "synthesis failed, see $(YIELD_BUILD)"; false; }
	$(YIELD_ORFS_BASE) run RUN_SCRIPT=$(ROOT)/flow/engine/report_synth.tcl RUN_LOG_NAME_STEM=engine_synth_report > /dev/null
	$(YIELD_ORFS_REVISION) run RUN_SCRIPT=$(ROOT)/flow/engine/report_synth.tcl RUN_LOG_NAME_STEM=engine_synth_report > /dev/null
	$(YIELD_ORFS_BASE) run RUN_SCRIPT=$(ROOT)/eco/yield/scheduler_slack.tcl RUN_LOG_NAME_STEM=scheduler_slack > /dev/null
	$(YIELD_ORFS_REVISION) run RUN_SCRIPT=$(ROOT)/eco/yield/scheduler_slack.tcl RUN_LOG_NAME_STEM=scheduler_slack > /dev/null
	@for name in engine_base engine; do \
	  echo "$$name: $$(tr '\n' ' ' < $(YIELD_BUILD)/$$name/$(YIELD_REPORTS)/engine_synth_cells.txt)"; \
	  sed 's/^/  slack ps /' $(YIELD_BUILD)/$$name/$(YIELD_REPORTS)/scheduler_slack.txt; \
	done
	@cells=$$(sed -n 's/^top_cells //p' $(YIELD_BUILD)/engine/$(YIELD_REPORTS)/engine_synth_cells.txt); \
	  echo "yield top: $$cells cells, limit $(YIELD_CELL_LIMIT)"; test -n "$$cells" && test $$cells -lt $(YIELD_CELL_LIMIT)

# QNAN SLICE AS A LAYOUT ECO
# The revision is synthesized from the patched copy with the slice flow's own settings, and eco_qnan.tcl
# patches its new stage 4 cones into the routed base as the qnan variant. Sign-off reads build/slice/qnan.
QNAN_SLICE_WORK    ?= $(QNAN_BUILD)/slice
QNAN_SLICE_FILES   ?= $(ROOT)/build/slice/qnan
QNAN_SLICE_THREADS ?= 4
QNAN_SLICE_PARASITICS ?=          # extraction of an earlier route of the same edit, for the repair
QNAN_SLICE_RESULTS  = $(QNAN_SLICE_WORK)/results/asap7/slice/qnan
QNAN_SLICE_RTL      = $(patsubst $(ROOT)/%,$(QNAN_TREE)/%,$(sort $(wildcard \
                        $(addprefix $(ROOT)/rtl/,reduction_slice.sv fp_*.sv sram_256x64.sv clock_gate.sv))))
QNAN_SLICE_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/slice/config.mk \
                        WORK_HOME=$(QNAN_SLICE_WORK) FLOW_VARIANT=qnan NUM_CORES=$(QNAN_SLICE_THREADS) \
                        DONT_USE_CELLS='$(SLICE_DONT_USE)' SLICE_RTL='$(QNAN_SLICE_RTL)'

.PHONY: eco-qnan-slice eco-qnan-slice-synth eco-qnan-slice-route eco-qnan-slice-abstract

eco-qnan-slice: eco-qnan-slice-route eco-qnan-slice-abstract

eco-qnan-slice-synth: $(QNAN_TREE)/.patched
	$(QNAN_SLICE_ORFS) synth
	mkdir -p $(QNAN_SLICE_FILES)
	cp $(QNAN_SLICE_RESULTS)/1_2_yosys.v $(QNAN_SLICE_FILES)/synth.v

# The repair must see the copies' wires, which only a route of the same edit has. Unless QNAN_SLICE_PARASITICS
# names one, a first pass routes the edit with its repair on the base's extraction, and the second pass repairs on
# the first pass's. With the base's extraction alone the repair saw no setup miss, and the routed edit missed setup.
QNAN_FIRST_PASS = $(QNAN_BUILD)/first_pass_routed.spef
QNAN_SLICE_ECO  = $(QNAN_SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/slice/eco_qnan.tcl SLICE_ECO_SOURCE=$(SLICE_RESULTS) \
                    SLICE_ECO_BASE_NETLIST=$(SLICE_BUILD)/base/synth.v SLICE_ECO_NETLIST=$(QNAN_SLICE_FILES)/synth.v

# ORFS copies 6_final.sdc from the route stage, which the variant does not have. The base's own final
# report is taken again in this work folder, for the figures before the ECO.
eco-qnan-slice-route: eco-qnan-slice-synth | $(SLICE_RESULTS)/6_final.odb
ifeq ($(strip $(QNAN_SLICE_PARASITICS)),)
	rm -f $(QNAN_SLICE_RESULTS)/6_*
	$(QNAN_SLICE_ECO) RUN_LOG_NAME_STEM=eco_qnan_first SLICE_ECO_PARASITICS=
	test -f $(QNAN_SLICE_RESULTS)/6_1_fill.odb
	cp $(QNAN_SLICE_RESULTS)/eco_qnan_routed.spef $(QNAN_FIRST_PASS)
endif
	rm -f $(QNAN_SLICE_RESULTS)/6_*
	$(QNAN_SLICE_ECO) RUN_LOG_NAME_STEM=eco_qnan \
	  SLICE_ECO_PARASITICS=$(or $(strip $(QNAN_SLICE_PARASITICS)),$(QNAN_FIRST_PASS))
	test -f $(QNAN_SLICE_RESULTS)/6_1_fill.odb
	$(QNAN_SLICE_ORFS) do-6_report do-gds
	cp $(QNAN_SLICE_RESULTS)/6_1_fill.sdc $(QNAN_SLICE_RESULTS)/6_final.sdc
	$(QNAN_SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/slice/report.tcl SLICE_REPORT_STAGE=final \
	  RUN_LOG_NAME_STEM=report_final
	$(QNAN_SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/slice/report.tcl SLICE_REPORT_STAGE=final \
	  RESULTS_DIR=$(SLICE_RESULTS) RUN_LOG_NAME_STEM=report_base
	cp $(QNAN_SLICE_RESULTS)/6_final.odb $(QNAN_SLICE_FILES)/final.odb
	cp $(QNAN_SLICE_RESULTS)/6_final.gds $(QNAN_SLICE_FILES)/final.gds

# One session a corner, as for the base
QNAN_SLICE_ABSTRACT = $(QNAN_SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/slice/abstract.tcl CORNERS= \
  SLICE_ABSTRACT_DIR=$(QNAN_SLICE_FILES)/abstract

eco-qnan-slice-abstract: eco-qnan-slice-route
	$(QNAN_SLICE_ABSTRACT) CORNER=WC SLICE_ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow
	$(QNAN_SLICE_ABSTRACT) CORNER=TC SLICE_ABSTRACT_CORNER=typical RUN_LOG_NAME_STEM=abstract_typical
	$(QNAN_SLICE_ABSTRACT) CORNER=BC SLICE_ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast

# The fast view is written last. The ECO runs again only when an RTL patch, its script or the routed base changes;
# bench.patch edits only the benches' lists, which the layout does not read.
QNAN_SLICE_DONE = $(QNAN_SLICE_FILES)/abstract/reduction_slice_fast.lib

$(QNAN_SLICE_DONE): $(filter-out %/bench.patch,$(QNAN_PATCHES)) $(ROOT)/flow/slice/eco_qnan.tcl $(SLICE_BUILD)/base/final.odb
	$(MAKE) -f $(ROOT)/Makefile eco-qnan-slice

# SIGN-OFF OF THE REVISION
# Its checks must read the patched RTL and bench, so sign-off runs from the copy. The copy has no lock folder
# beside it, and there the lock check has nothing to compare. The lock is therefore judged from the checkout,
# and the copy's limits files must equal the checkout's.
QNAN_SIGNOFF_THREADS ?= 4
QNAN_SIGNOFF_FLAGS   ?=                     # --record renews the revision's rows in runs/signoff.csv
QNAN_LIMITS          := $(notdir $(wildcard $(ROOT)/signoff/*.limits.toml))

# The lock run judges only the lock. In a checkout without the specification's lock beside it the
# command finds nothing to compare, says 'N/A lock', and calls the run FAIL since it judged nothing;
# the lock is then judged where the lock is. Any other lock line, or none, fails.
# $(1) log of the lock run
define lock_judged
	@grep -Eq '^PASS +lock ' $(1) || { grep -Eq '^N/A +lock ' $(1) && \
	  echo "lock: not applicable in this checkout (no lock to compare beside it); judge it where the lock is"; } || \
	  { cat $(1); echo "FAIL lock, see $(1)"; false; }
endef

# $(1) configuration and variables, $(2) log
define qnan_signoff
	cd $(ROOT) && $(SIGNOFF) run $(1) --only lock -j 1 --out $(QNAN_BUILD)/lock/$(notdir $(basename $(2))) \
	  > $(2) 2>&1 || true
	$(call lock_judged,$(2))
	for limits in $(QNAN_LIMITS); do cmp -s $(ROOT)/signoff/$$limits $(QNAN_TREE)/signoff/$$limits || \
	  { echo "FAIL signoff/$$limits of the copy differs from the checkout's"; exit 1; }; done
	cd $(QNAN_TREE) && $(SIGNOFF_LOCK) $(SIGNOFF) run $(1) -j $(QNAN_SIGNOFF_THREADS) $(QNAN_SIGNOFF_FLAGS) 2>&1 | tee -a $(2)
	$(if $(findstring --record,$(QNAN_SIGNOFF_FLAGS)),python3 $(ROOT)/scripts/merge_records.py $(QNAN_TREE)/runs/signoff.csv \
	  $(ROOT)/runs/signoff.csv $$(sed -n 's/^SIGNOFF [A-Z]* \([a-z-]*\):.*/\1/p' $(2) | tail -1))
endef

$(ROOT)/build/signoff/slice-qnan/report.json:
	$(MAKE) -f $(ROOT)/Makefile signoff-slice-qnan

# ENGINE WITH QNAN SLICES
# The top's database and netlist are the base's. Its GDS is the base top's with the qnan slice's in place of the
# base slice's, and the merge fails unless the slice in the result equals the qnan slice on every layer.
ENGINE_QNAN_SOURCE ?= $(ROOT)/build/engine/base
ENGINE_QNAN_FILES  ?= $(ROOT)/build/engine/qnan

.PHONY: eco-qnan-engine eco-qnan-merge-test scan-flush-slice-qnan flat-timing-qnan

eco-qnan-engine: $(addprefix $(ENGINE_QNAN_FILES)/,synth.v final.odb final.gds)

$(addprefix $(ENGINE_QNAN_FILES)/,synth.v final.odb): $(ENGINE_QNAN_FILES)/%: $(ENGINE_QNAN_SOURCE)/%
	mkdir -p $(@D)
	cp $< $@

$(ENGINE_QNAN_FILES)/final.gds: $(ENGINE_QNAN_SOURCE)/final.gds $(QNAN_SLICE_DONE) $(ROOT)/eco/qnan/merge_gds.py
	mkdir -p $(@D)
	python3 $(ROOT)/eco/qnan/merge_gds.py --top $< --block $(QNAN_SLICE_FILES)/final.gds --output $@

eco-qnan-merge-test:
	python3 $(ROOT)/eco/qnan/merge_gds_test.py --work $(QNAN_BUILD)/merge_test

# PROJECT CHECKS ON THE REVISION
scan-flush-slice-qnan: $(QNAN_SLICE_DONE)
	$(MAKE) -f $(ROOT)/Makefile scan-flush-slice CHECK_SLICE_REVISION=qnan CHECKS_BUILD=$(ROOT)/build/checks/qnan

# The top's layout is the base's, so flat timing reuses the base top's extraction with the qnan slice's.
QNAN_FLAT_SIGNOFF = $(ROOT)/build/signoff/slice-qnan-flat

$(QNAN_FLAT_SIGNOFF)/parasitics/SS.spef: $(QNAN_SLICE_DONE)
	cd $(ROOT) && $(SIGNOFF) run signoff/slice.toml -D variant=qnan --only lock,parasitics -j $(LEVELS_THREADS) \
	  --out $(QNAN_FLAT_SIGNOFF)

flat-timing-qnan: $(QNAN_FLAT_SIGNOFF)/parasitics/SS.spef
	$(MAKE) -f $(ROOT)/Makefile flat-timing LEVELS_SLICE_SIGNOFF=$(QNAN_FLAT_SIGNOFF) LEVELS_BUILD=$(ROOT)/build/levels/qnan

# YIELD TOP AS A LAYOUT ECO
# The revision is synthesized from the patched copy with the top flow's own settings, and
# eco_yield.tcl patches its changed cones and the four low-credit flags into the routed base as the
# yield variant. The routed base is the gate threshold-voltage stage's result (after the timing ECO
# and the slew stage) and its netlist the flow's synthesis netlist. YIELD_ENGINE_SOURCE names the folder that holds its 6_final.odb and
# 6_final.spef.
# Sign-off reads build/engine/yield.
YIELD_ENGINE_WORK         ?= $(YIELD_BUILD)/engine_eco
YIELD_ENGINE_FILES        ?= $(ROOT)/build/engine/yield
YIELD_ENGINE_SOURCE       ?= $(ENGINE_GATE_VT_RESULTS)
YIELD_ENGINE_BASE_NETLIST ?= $(ENGINE_RESULTS)/1_2_yosys.v
YIELD_ENGINE_THREADS      ?= 4
YIELD_ENGINE_MOVE_LIMIT   ?= 2
YIELD_ENGINE_SLEW_MARGIN  ?= 20
YIELD_ENGINE_ROUTE_MEMORY ?= 30000
YIELD_ENGINE_ROUTE_WAIT_FOR ?= FLOW_VARIANT=eco FLOW_VARIANT=slew
YIELD_ENGINE_RESULTS       = $(YIELD_ENGINE_WORK)/results/asap7/engine/yield
YIELD_ENGINE_RTL           = $(addprefix $(YIELD_TREE)/,$(shell python3 -c 'import json, sys; \
                               print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/designs/engine.json))
YIELD_ENGINE_ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                               DESIGN_CONFIG=$(ROOT)/flow/engine/config.mk WORK_HOME=$(YIELD_ENGINE_WORK) \
                               FLOW_VARIANT=yield NUM_CORES=$(YIELD_ENGINE_THREADS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' \
                               ENGINE_SLICE_VIEWS=$(ENGINE_SLICE_VIEWS) ENGINE_RTL='$(YIELD_ENGINE_RTL)'

.PHONY: eco-yield-engine eco-yield-engine-synth eco-yield-figures scan-flush-engine-yield eco-yield-signoff

# The synthesis and the ECO are file targets, remade when the patched copy, the ECO script or the
# routed base is newer, so that a finished ECO is not run again.
eco-yield-engine-synth: $(YIELD_ENGINE_FILES)/synth.v

# The copy is made again whenever a file of the checkout changes, its pending list too, so the
# synthesis depends on the patches and the top's RTL and settings alone.
$(YIELD_ENGINE_FILES)/synth.v: $(YIELD_PATCHES) $(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/designs/engine.json \
    $(ROOT)/flow/engine/config.mk | $(YIELD_TREE)/.patched
	$(YIELD_ENGINE_ORFS) synth
	mkdir -p $(YIELD_ENGINE_FILES)
	cp $(YIELD_ENGINE_RESULTS)/1_2_yosys.v $(YIELD_ENGINE_FILES)/synth.v

$(ENGINE_ECO_RESULTS)/6_final.odb:
	$(MAKE) -f $(ROOT)/Makefile engine-eco

$(ENGINE_SLEW_RESULTS)/6_final.odb: | $(ENGINE_ECO_RESULTS)/6_final.odb
	$(MAKE) -f $(ROOT)/Makefile engine-eco-slew

$(ENGINE_GATE_VT_RESULTS)/6_final.odb: | $(ENGINE_SLEW_RESULTS)/6_final.odb
	$(MAKE) -f $(ROOT)/Makefile engine-eco-gate-vt

# The ECO moves at most YIELD_ENGINE_MOVE_LIMIT percent of the base's placed cells, and its resizer works to
# YIELD_ENGINE_SLEW_MARGIN percent inside the slew and capacitance limits. It needs ABC (yosys-abc) for its
# proofs (eco_formal.tcl). Its detailed
# routing waits for YIELD_ENGINE_ROUTE_MEMORY MB of free memory and for the end of every process
# with an argument in YIELD_ENGINE_ROUTE_WAIT_FOR, by default the timing ECO's and the slew stage's. The run's log ends
# in an error when no patch is found, too many cells move or routing stops, and then there is no
# fill stage. The base's own final report is taken again in this work folder, for the figures
# before the ECO.
eco-yield-engine: $(YIELD_ENGINE_FILES)/final.odb

$(YIELD_ENGINE_RESULTS)/6_final.odb: $(YIELD_ENGINE_FILES)/synth.v $(ROOT)/flow/engine/eco_yield.tcl \
    $(ROOT)/flow/engine/eco_formal.tcl $(ROOT)/flow/engine/pin_split.tcl \
    $(YIELD_ENGINE_SOURCE)/6_final.odb
	rm -f $(YIELD_ENGINE_RESULTS)/6_*
	$(YIELD_ENGINE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/engine/eco_yield.tcl RUN_LOG_NAME_STEM=eco_yield \
	  ENGINE_YIELD_SOURCE=$(YIELD_ENGINE_SOURCE)/6_final.odb \
	  ENGINE_YIELD_BASE_NETLIST=$(YIELD_ENGINE_BASE_NETLIST) \
	  ENGINE_YIELD_NETLIST=$(YIELD_ENGINE_FILES)/synth.v \
	  ENGINE_YIELD_MOVE_LIMIT_PCT=$(YIELD_ENGINE_MOVE_LIMIT) ENGINE_YIELD_SLEW_MARGIN=$(YIELD_ENGINE_SLEW_MARGIN) \
	  ENGINE_YIELD_ROUTE_MEMORY_MB=$(YIELD_ENGINE_ROUTE_MEMORY) \
	  ENGINE_YIELD_ROUTE_WAIT_FOR='$(YIELD_ENGINE_ROUTE_WAIT_FOR)'
	test -f $(YIELD_ENGINE_RESULTS)/6_1_fill.odb
	$(YIELD_ENGINE_ORFS) do-6_report do-gds
	$(YIELD_ENGINE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/engine/report.tcl ENGINE_REPORT_STAGE=final \
	  RUN_LOG_NAME_STEM=report_final
	$(YIELD_ENGINE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/engine/report.tcl ENGINE_REPORT_STAGE=final \
	  RESULTS_DIR=$(YIELD_ENGINE_SOURCE) RUN_LOG_NAME_STEM=report_base

# Setup and the pick loop by threshold voltage on the routed revision (eco_yield_vt.tcl): swaps in
# place on the ECO's routed and filled database with its extraction, every wire kept, as the yield_vt
# variant. The loop is held within YIELD_LOOP_BUDGET ps at SS, the plan's 80% of the period. Sign-off
# reads its result.
YIELD_VT_MARGIN  ?= 10
YIELD_LOOP_BUDGET ?= 754
YIELD_VT_RESULTS  = $(YIELD_ENGINE_WORK)/results/asap7/engine/yield_vt
YIELD_VT_ORFS     = $(subst FLOW_VARIANT=yield ,FLOW_VARIANT=yield_vt ,$(YIELD_ENGINE_ORFS))

$(YIELD_VT_RESULTS)/6_final.odb: $(YIELD_ENGINE_RESULTS)/6_final.odb $(ROOT)/flow/engine/eco_yield_vt.tcl
	rm -f $(YIELD_VT_RESULTS)/6_*
	$(YIELD_VT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/engine/eco_yield_vt.tcl RUN_LOG_NAME_STEM=eco_yield_vt \
	  ENGINE_YIELD_VT_SOURCE=$(YIELD_ENGINE_RESULTS) ENGINE_YIELD_VT_MARGIN=$(YIELD_VT_MARGIN) \
	  ENGINE_YIELD_LOOP_BUDGET=$(YIELD_LOOP_BUDGET)
	test -f $(YIELD_VT_RESULTS)/6_1_fill.odb
	$(YIELD_VT_ORFS) do-6_report do-gds
	$(YIELD_VT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/engine/report.tcl ENGINE_REPORT_STAGE=final \
	  RUN_LOG_NAME_STEM=report_final

# Setup by sizing on the routed revision with its extraction (flow/engine/eco_yield_size.tcl), as the
# yield_size variant: the swap stage left -13.9 ps at SS with every cell on the worst paths SLVT. The
# stage also gives the slice outputs their hold by the slice-output hold stage's rule and settings,
# so that one detailed route serves both. Its routing waits for the end of other routes and of
# sign-off runs of the top, which need as much memory.
YIELD_SIZE_MARGIN  ?= 10
YIELD_SIZE_PASSES  ?= 4
YIELD_SIZE_WIRE_PCT ?= 5
YIELD_SIZE_STOP    ?=
YIELD_SIZE_RESULTS  = $(YIELD_ENGINE_WORK)/results/asap7/engine/yield_size
YIELD_SIZE_ORFS     = $(subst FLOW_VARIANT=yield ,FLOW_VARIANT=yield_size ,$(YIELD_ENGINE_ORFS))
YIELD_SIZE_RUN      = $(YIELD_SIZE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/engine/eco_yield_size.tcl \
  RUN_LOG_NAME_STEM=eco_yield_size ENGINE_YIELD_SIZE_SOURCE=$(YIELD_VT_RESULTS) \
  ENGINE_YIELD_SIZE_MARGIN=$(YIELD_SIZE_MARGIN) ENGINE_YIELD_SIZE_PASSES=$(YIELD_SIZE_PASSES) \
  ENGINE_YIELD_MOVE_LIMIT_PCT=$(YIELD_ENGINE_MOVE_LIMIT) $(ENGINE_SLICE_HOLD_SETTINGS) \
  ENGINE_YIELD_SIZE_BASE_SPEF=$(YIELD_ENGINE_SOURCE)/6_final.spef ENGINE_YIELD_SIZE_WIRE_PCT=$(YIELD_SIZE_WIRE_PCT) \
  ENGINE_YIELD_SIZE_ROUTE_MEMORY_MB=26000 ENGINE_YIELD_SIZE_STOP=$(YIELD_SIZE_STOP) \
  ENGINE_YIELD_SIZE_ROUTE_WAIT_FOR='FLOW_VARIANT=eco FLOW_VARIANT=slew FLOW_VARIANT=slice_hold signoff/engine.toml'

$(YIELD_SIZE_RESULTS)/6_final.odb: $(YIELD_VT_RESULTS)/6_final.odb $(ROOT)/flow/engine/eco_yield_size.tcl \
    $(ROOT)/flow/engine/pin_split.tcl
	rm -f $(YIELD_SIZE_RESULTS)/6_*
	$(YIELD_SIZE_RUN)
	test -f $(YIELD_SIZE_RESULTS)/6_1_fill.odb
	$(YIELD_SIZE_ORFS) do-6_report do-gds
	$(YIELD_SIZE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/engine/report.tcl ENGINE_REPORT_STAGE=final \
	  RUN_LOG_NAME_STEM=report_final

# The sizing stage without routing: its figures before the route, and nothing written.
.PHONY: eco-yield-size-trial
eco-yield-size-trial: | $(YIELD_VT_RESULTS)/6_final.odb
	$(YIELD_SIZE_RUN) ENGINE_YIELD_SIZE_STOP=place RUN_LOG_NAME_STEM=eco_yield_size_trial

# The placement check (FLW-0806) with one unsized cell moved: the run must stop on it.
.PHONY: eco-yield-size-test
eco-yield-size-test: | $(YIELD_VT_RESULTS)/6_final.odb
	! $(YIELD_SIZE_RUN) ENGINE_YIELD_SIZE_STOP=place ENGINE_YIELD_SIZE_INJECT=move RUN_LOG_NAME_STEM=eco_yield_size_test
	grep -q 'FLW-0806' $(YIELD_ENGINE_WORK)/logs/asap7/engine/yield_size/eco_yield_size_test.log
	@echo "eco-yield-size-test: the sizing stage stops when a cell it did not size moves (FLW-0806)"

# The slice-output hold stage (flow/engine/eco_slice_hold.tcl, as on the base top) on the sizing
# stage's result, as the yield_slice_hold variant, with the base's settings. It first runs up to its
# placement (ENGINE_SLICE_HOLD_STOP=place), which writes nothing: where it finds no endpoint under
# its margin (FLW-0904), the sizing stage's result stands and its detailed route is saved; otherwise
# it runs in full. Sign-off reads the result.
YIELD_HOLD_RESULTS = $(YIELD_ENGINE_WORK)/results/asap7/engine/yield_slice_hold
YIELD_HOLD_LOGS    = $(YIELD_ENGINE_WORK)/logs/asap7/engine/yield_slice_hold
YIELD_HOLD_ORFS    = $(subst FLOW_VARIANT=yield ,FLOW_VARIANT=yield_slice_hold ,$(YIELD_ENGINE_ORFS))
YIELD_HOLD_RUN     = $(YIELD_HOLD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/engine/eco_slice_hold.tcl \
  ENGINE_SLICE_HOLD_SOURCE=$(YIELD_SIZE_RESULTS) $(ENGINE_SLICE_HOLD_SETTINGS) \
  ENGINE_SLICE_HOLD_ROUTE_WAIT_FOR='FLOW_VARIANT=eco FLOW_VARIANT=slew FLOW_VARIANT=slice_hold signoff/engine.toml'

$(YIELD_ENGINE_FILES)/final.odb: $(YIELD_SIZE_RESULTS)/6_final.odb $(ROOT)/flow/engine/eco_slice_hold.tcl
	rm -f $(YIELD_HOLD_RESULTS)/6_*
	$(YIELD_HOLD_RUN) RUN_LOG_NAME_STEM=eco_slice_hold_check ENGINE_SLICE_HOLD_STOP=place
	grep -Eq 'FLW-0904\] Slice-output hold: [0-9]+ endpoints' $(YIELD_HOLD_LOGS)/eco_slice_hold_check.log || \
	  { echo "FAIL no FLW-0904 count in $(YIELD_HOLD_LOGS)/eco_slice_hold_check.log"; exit 1; }
	mkdir -p $(YIELD_ENGINE_FILES)
	if grep -q 'FLW-0904\] Slice-output hold: 0 endpoints' $(YIELD_HOLD_LOGS)/eco_slice_hold_check.log; then \
	  echo "yield_slice_hold: no slice-output endpoint under its margin; the sizing stage's result stands"; \
	  cp $(YIELD_SIZE_RESULTS)/6_final.odb $(YIELD_ENGINE_FILES)/final.odb; \
	  cp $(YIELD_SIZE_RESULTS)/6_final.gds $(YIELD_ENGINE_FILES)/final.gds; \
	  ln -sfn $(YIELD_SIZE_RESULTS) $(YIELD_ENGINE_FILES)/results; \
	else \
	  $(YIELD_HOLD_RUN) RUN_LOG_NAME_STEM=eco_slice_hold && test -f $(YIELD_HOLD_RESULTS)/6_1_fill.odb && \
	  $(YIELD_HOLD_ORFS) do-6_report do-gds && \
	  $(YIELD_HOLD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/engine/report.tcl ENGINE_REPORT_STAGE=final \
	    RUN_LOG_NAME_STEM=report_final && \
	  cp $(YIELD_HOLD_RESULTS)/6_final.odb $(YIELD_ENGINE_FILES)/final.odb && \
	  cp $(YIELD_HOLD_RESULTS)/6_final.gds $(YIELD_ENGINE_FILES)/final.gds && \
	  ln -sfn $(YIELD_HOLD_RESULTS) $(YIELD_ENGINE_FILES)/results; \
	fi


# FIGURES OF THE PICK LOOP AND THE NEW FLAGS
# The pick loop is timed at SS from the clock pin of a loop register to the next state of the
# loop, on the base and the revision. Each new flag's clock net is given with its driver and the
# clock net of the flop beside it.
define YIELD_FIGURES_SCRIPT
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef

# PICK LOOP
set loop {u_scheduler.interior_turn* u_scheduler.child_turn* u_scheduler.window_present* u_scheduler.window_picked*
          u_credits.live* u_credits.available* u_credits.low*}
foreach {from to} [list $loop $loop u_scheduler.interior_turn* u_scheduler.interior_turn* u_credits.low* $loop] {
  set starts [get_cells -quiet $from]
  if {[llength $starts] == 0} {
    puts "figure pick_loop_ps none from $from"
    continue
  }
  # A later arrival query drops the path, so its figures are read first
  set path [lindex [find_timing_paths -from $starts -to [get_cells $to] -path_delay max -corner slow -sort_by_slack] 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  set launch [get_property [sta::find_pin [file dirname $startpoint]/CLK] arrival_max_rise]
  puts [format "figure pick_loop_ps %.1f slack %.1f from %s to %s" [expr {$arrival - $launch}] $slack $startpoint $endpoint]
}

# NEW FLAGS
set block [ord::get_db_block]
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[$net getName] from [[[$iterm getInst] getMaster] getName]"
    }
  }
  return "[$net getName] from a port"
}
foreach inst [$block getInsts] {
  if {![string match {u_credits.low*} [$inst getName]]} {
    continue
  }
  set prefix [string map {low available} [regsub {\$.*$} [$inst getName] {}]]
  foreach other [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$other getName]]} {
      puts "figure low_flag [$inst getName] on [clock_of $inst], [$other getName] on [clock_of $other]"
    }
  }
}
endef

YIELD_FIGURES_LOGS = $(YIELD_ENGINE_WORK)/logs/asap7/engine/yield_vt

eco-yield-figures: | $(YIELD_ENGINE_FILES)/final.odb
	$(file >$(YIELD_BUILD)/figures.tcl,$(value YIELD_FIGURES_SCRIPT))
	$(YIELD_VT_ORFS) run RUN_SCRIPT=$(YIELD_BUILD)/figures.tcl RESULTS_DIR=$(YIELD_ENGINE_SOURCE) \
	  RUN_LOG_NAME_STEM=figures_base > /dev/null
	$(YIELD_VT_ORFS) run RUN_SCRIPT=$(YIELD_BUILD)/figures.tcl RESULTS_DIR=$(YIELD_ENGINE_FILES)/results \
	  RUN_LOG_NAME_STEM=figures > /dev/null
	@for name in figures_base figures; do grep -q '^figure pick_loop_ps [0-9]' $(YIELD_FIGURES_LOGS)/$$name.log || \
	  { echo "FAIL no pick loop figure in $(YIELD_FIGURES_LOGS)/$$name.log"; exit 1; }; \
	  grep '^figure' $(YIELD_FIGURES_LOGS)/$$name.log | sed "s/^/$$name: /"; done

# PROJECT CHECKS ON THE TOP REVISION
scan-flush-engine-yield: | $(YIELD_ENGINE_FILES)/final.odb
	$(MAKE) -f $(ROOT)/Makefile scan-flush-engine CHECK_ENGINE_DB=$(YIELD_ENGINE_FILES)/final.odb \
	  CHECK_ENGINE_NETLIST=$(YIELD_ENGINE_FILES)/final.v CHECKS_BUILD=$(ROOT)/build/checks/yield

# SIGN-OFF OF THE TOP REVISION
# As for qnan, the lock is judged from the checkout and every other check from the patched copy,
# which reaches the build folders by links. YIELD_SIGNOFF_CHECKS narrows the run to some checks.
YIELD_SIGNOFF_CHECKS  ?=
YIELD_SIGNOFF_OUT     ?= $(ROOT)/build/signoff/engine-yield
YIELD_SIGNOFF_THREADS ?= 4
YIELD_SIGNOFF_FLAGS   ?=                     # --release, --record
YIELD_SIGNOFF_LOG     ?= $(ROOT)/build/signoff-engine-yield.log

# The slice's sign-off tests it in the top's bench, so the revision needs a slice run on the yield RTL: the
# base slice is signed off again from the copy, into build/signoff/slice-yield, which engine-yield's levels check
# reads (slice_run). Without it levels fails: the base slice's run read the base top's RTL.
# YIELD_SIGNOFF_SLICE=0 reuses the slice run of an earlier call (make eco-yield-signoff-slice), which must
# have passed; the slice run does not read the top's layout, so it may run while the top is still in layout.
YIELD_SIGNOFF_SLICE ?= 1

.PHONY: eco-yield-signoff-slice
eco-yield-signoff-slice: $(YIELD_TREE)/.patched
	mkdir -p $(YIELD_TREE)/build
	ln -sfn $(addprefix $(ROOT)/build/,slice engine signoff) $(YIELD_TREE)/build/
	cd $(YIELD_TREE) && $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/slice.toml -j $(YIELD_SIGNOFF_THREADS) --out $(ROOT)/build/signoff/slice-yield \
	  2>&1 | tee $(ROOT)/build/signoff-slice-yield.log
	grep -q '^SIGNOFF PASS' $(ROOT)/build/signoff-slice-yield.log

eco-yield-signoff: $(YIELD_TREE)/.patched | $(YIELD_ENGINE_FILES)/final.odb
	$(if $(filter 0,$(YIELD_SIGNOFF_SLICE)),,$(MAKE) -f $(ROOT)/Makefile eco-yield-signoff-slice \
	  YIELD_SIGNOFF_THREADS=$(YIELD_SIGNOFF_THREADS))
	grep -q '^SIGNOFF PASS' $(ROOT)/build/signoff-slice-yield.log
	mkdir -p $(YIELD_TREE)/build
	ln -sfn $(addprefix $(ROOT)/build/,slice engine signoff) $(YIELD_TREE)/build/
	cd $(ROOT) && $(SIGNOFF) run signoff/engine.toml -D variant=yield --only lock -j 1 --out $(YIELD_SIGNOFF_OUT)-lock \
	  > $(YIELD_SIGNOFF_OUT)-lock.log 2>&1 || true
	$(call lock_judged,$(YIELD_SIGNOFF_OUT)-lock.log)
	for limits in $(QNAN_LIMITS); do cmp -s $(ROOT)/signoff/$$limits $(YIELD_TREE)/signoff/$$limits || \
	  { echo "FAIL signoff/$$limits of the copy differs from the checkout's"; exit 1; }; done
	cd $(YIELD_TREE) && $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/engine.toml -D variant=yield -D slice_run=yield \
	  $(if $(strip $(YIELD_SIGNOFF_CHECKS)),--only $(strip $(YIELD_SIGNOFF_CHECKS))) \
	  -j $(YIELD_SIGNOFF_THREADS) $(YIELD_SIGNOFF_FLAGS) --out $(YIELD_SIGNOFF_OUT) 2>&1 | tee $(YIELD_SIGNOFF_LOG)
	$(if $(findstring --record,$(YIELD_SIGNOFF_FLAGS)),python3 $(ROOT)/scripts/merge_records.py $(YIELD_TREE)/runs/signoff.csv \
	  $(ROOT)/runs/signoff.csv engine-yield)

# TEST OF THE THRESHOLD-VOLTAGE ROUND
# vt_round and vt_slew of flow/engine/eco_rounds.tcl on a copy of the routed slice, with bars that
# give them work; then with a bad repair injected, which speeds up the worst hold path, where
# FLW-0999 must undo it. tests/eco_vt/run.sh fails unless every change stays within its family and
# size.
.PHONY: eco-vt-test
eco-vt-test: $(ROOT)/build/slice/base/final.odb
	VT_TEST_WORK=$(ROOT)/build/tests/eco_vt $(ROOT)/tests/eco_vt/run.sh $(ROOT)/build/slice/results/asap7/slice/base 60 200
	VT_TEST_WORK=$(ROOT)/build/tests/eco_vt_inject VT_TEST_INJECT=hold \
	  $(ROOT)/tests/eco_vt/run.sh $(ROOT)/build/slice/results/asap7/slice/base 20 1000
	grep -q 'FLW-0999' $(ROOT)/build/tests/eco_vt_inject/vt_procs.log
	! VT_TEST_END=1 VT_TEST_WORK=$(ROOT)/build/tests/eco_vt_end \
	  $(ROOT)/tests/eco_vt/run.sh $(ROOT)/build/slice/results/asap7/slice/base 60 200
	grep -q 'VT TEST FAIL .* lost their wires' $(ROOT)/build/tests/eco_vt_end/vt_procs.log
	@echo "eco-vt-test: the round keeps every wire, undoes an injected hold loss, and the wire check fails once the global route is ended"
