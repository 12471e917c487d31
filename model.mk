PYTHON ?= python3
MODEL_BUILD := build/model
MODEL_THREADS := 3
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -O2 -mcx16 -pthread

.PHONY: model model-test model-vectors model-tools

model: model-test model-murphi

model-test:
	$(PYTHON) -m pytest model -q -p no:cacheprovider

model-vectors:
	$(PYTHON) model/gen_vectors.py
	$(PYTHON) model/gen_vectors.py --canonical-nan

model-tools:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(PYTHON) -c "import pytest, numpy" 2>/dev/null || $(PYTHON) -m pip install pytest numpy

# MURPHI RUNS
# Each run is a source model with some constants overridden. A run that expects to pass
# must end with no error, and a fault run must stop with its own error, so a model whose
# checks cannot fire is caught. Fault runs use one thread so that the first error found
# does not depend on thread timing.
#   $(1) run name, $(2) source, $(3) deadlock detection, $(4) overrides, $(5) pass or error text, $(6) threads

define murphi_run
MODEL_RUNS += model-$(1)
.PHONY: model-$(1)
model-$(1):
	@mkdir -p $(MODEL_BUILD)
	cp model/$(2).m $(MODEL_BUILD)/$(1).m
	for setting in $(4); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i -E "s/^  $$$$name: [0-9]+;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	done
	rumur --threads $(6) --deadlock-detection $(3) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	if [ "$(5)" = pass ]; then \
	  [ $$$$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(1).log; \
	else \
	  [ $$$$status -eq 1 ] && grep -qF "$(5)" $(MODEL_BUILD)/$(1).log; \
	fi || { tail -40 $(MODEL_BUILD)/$(1).log; echo "$(1): FAIL (exit $$$$status, expected $(5))"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log | sed "s/^\s*/$(1): /"
endef

# MESSAGE PROTOCOL
$(eval $(call murphi_run,messages,messages,stuck,RESET=0 LENGTH_FIRST=9,pass,$(MODEL_THREADS)))
$(eval $(call murphi_run,messages-reset,messages,stuck,,pass,$(MODEL_THREADS)))
$(eval $(call murphi_run,messages-fault-kept,messages,stuck,KEEP_NEWEST_GRANT=0,deadlock,1))
$(eval $(call murphi_run,messages-fault-kept-shared,messages,stuck,KEPT_PER_DESTINATION=0,deadlock,1))
$(eval $(call murphi_run,messages-fault-done,messages,stuck,DONE_AFTER_FORWARDS=0,message done with a forward or send still pending,1))
$(eval $(call murphi_run,messages-fault-message,messages,stuck,MESSAGE_CHECK=0,host word out of order,1))

# ISSUE PIPELINE
$(eval $(call murphi_run,issue,issue,stuttering,,pass,$(MODEL_THREADS)))
$(eval $(call murphi_run,issue-write-stalls,issue,stuttering,HOST_READ_STALLS=0 HOST_WRITE_STALLS=1,pass,$(MODEL_THREADS)))
$(eval $(call murphi_run,issue-fault-bypass,issue,stuttering,HOST_READ_STALLS=0 HOST_WRITE_STALLS=1 BYPASS_LATENCY=1,two flits for one transmit port cycle,1))
$(eval $(call murphi_run,issue-fault-bank,issue,stuttering,HOST_READ_STALLS=0 HOST_WRITE_STALLS=1 WRITE_READ_WAITS_FOR_BANK=0,two accesses to one bank in a cycle,1))
$(eval $(call murphi_run,issue-fault-credit,issue,stuttering,HOST_READ_STALLS=0 HOST_WRITE_STALLS=1 SUM_TAKES_CREDIT=0,flit beyond the destination's credits,1))

.PHONY: model-murphi
model-murphi:
	$(MAKE) -j1 -f model.mk $(MODEL_RUNS)
