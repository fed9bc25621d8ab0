# Clock trace of two builds

# A build is its top folder (pleione_er.def), its partition folder (core_router.def) and the partition's views
# (core_router.lef). Each DEF is extracted and written out as a netlist the way sign-off does it, both levels
# are timed flat at the slow corner in func, and the two trees are compared stage by stage. To compare release
# 2.1 with 2.2, for example:
#   make clock-trace CLOCK_TRACE_BEFORE=2.1 CLOCK_TRACE_BEFORE_TOP=build/pleione_er/eco/final \
#     CLOCK_TRACE_BEFORE_PARTITION=build/core_router/eco/final CLOCK_TRACE_BEFORE_VIEWS=build/core_router/eco/views \
#     CLOCK_TRACE_AFTER=2.2 CLOCK_TRACE_AFTER_TOP=build/pleione_er/eco22/final ...
CLOCK_TRACE_BEFORE ?= 2.0
CLOCK_TRACE_BEFORE_TOP ?= build/pleione_er/final
CLOCK_TRACE_BEFORE_PARTITION ?= build/core_router/final
CLOCK_TRACE_BEFORE_VIEWS ?= build/core_router/views
CLOCK_TRACE_AFTER ?= 2.1
CLOCK_TRACE_AFTER_TOP ?= build/pleione_er/eco/final
CLOCK_TRACE_AFTER_PARTITION ?= build/core_router/eco/final
CLOCK_TRACE_AFTER_VIEWS ?= build/core_router/eco/views
CLOCK_TRACE_SAMPLES ?= 8
# Top nets whose wires the after build takes from the before build in a what-if timing run, none by default
CLOCK_TRACE_SWAP_NETS ?=

CLOCK_TRACE_BUILD := $(ROOT)/build/clock_trace
CLOCK_TRACE_SCRIPT := $(ROOT)/scripts/runs/clock_trace.tcl
CLOCK_TRACE_THREADS := 2
CLOCK_TRACE_LEFS = $(TECH_LEFS) $(foreach memory,$(ALL_MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef)
CLOCK_TRACE_INSTANCES := u_core0 u_core1 u_core2 u_core3
# Sign-off's slow corner takes the extracted capacitance times 1.12
CLOCK_TRACE_SLOW_FACTOR := 1.12

# Flat design of one build, as the own insertion-delay check loads it
# Argument: label
clock_trace_flat_env = FLAT_TOP=pleione_er \
  FLAT_NETLISTS="$(CLOCK_TRACE_BUILD)/$(1)/core_router.v $(CLOCK_TRACE_BUILD)/$(1)/pleione_er.v" \
  FLAT_SDC_func=$(ROOT)/constraints/pleione_er_func.sdc FLAT_LIBS_slow="$(OWN_LIBS_slow)" \
  FLAT_SPEF_slow="$(CLOCK_TRACE_BUILD)/$(1)/pleione_er.spef \
  $(foreach instance,$(CLOCK_TRACE_INSTANCES),$(instance)=$(CLOCK_TRACE_BUILD)/$(1)/core_router.spef)"

# Arguments: label, level, further LEF files
define clock_trace_extract
	CLOCK_TRACE_STEP=extract CLOCK_TRACE_LEFS="$(CLOCK_TRACE_LEFS) $(3)" \
	  CLOCK_TRACE_DEF=$(CLOCK_TRACE_BUILD)/$(1)/$(2).def CLOCK_TRACE_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	  CLOCK_TRACE_SPEF=$(CLOCK_TRACE_BUILD)/$(1)/$(2)_nominal.spef CLOCK_TRACE_NETLIST=$(CLOCK_TRACE_BUILD)/$(1)/$(2).v \
	  openroad -no_splash -no_init -threads $(CLOCK_TRACE_THREADS) -exit $(CLOCK_TRACE_SCRIPT) \
	  >$(CLOCK_TRACE_BUILD)/$(1)/extract_$(2).log 2>&1 || { tail -5 $(CLOCK_TRACE_BUILD)/$(1)/extract_$(2).log; exit 1; }
	$(PYTHON) $(ROOT)/flow/common/scale_spef.py --input $(CLOCK_TRACE_BUILD)/$(1)/$(2)_nominal.spef \
	  --output $(CLOCK_TRACE_BUILD)/$(1)/$(2).spef --factor $(CLOCK_TRACE_SLOW_FACTOR)
endef

# Arguments: label, top folder, partition folder, views folder
# Each level is extracted alone, and the partition's parasitics go under each of its instances. The own
# insertion-delay check runs on the same files, so that its figures can be set beside the trace's.
define clock_trace_build
	@echo "clock_trace: build $(1) from $(abspath $(2)) and $(abspath $(3))"
	for file in $(abspath $(2))/pleione_er.def $(abspath $(3))/core_router.def $(abspath $(4))/core_router.lef; do \
	  test -f $$file || { echo "clock_trace: FAIL cannot run, $$file is missing"; exit 1; }; \
	done
	mkdir -p $(CLOCK_TRACE_BUILD)/$(1)
	ls -l --time-style=full-iso $(abspath $(2))/pleione_er.def $(abspath $(3))/core_router.def \
	  $(abspath $(4))/core_router.lef | tee $(CLOCK_TRACE_BUILD)/$(1)/sources.txt
	cp $(abspath $(2))/pleione_er.def $(abspath $(3))/core_router.def $(abspath $(4))/core_router.lef \
	  $(CLOCK_TRACE_BUILD)/$(1)
	$(call clock_trace_extract,$(1),core_router)
	$(call clock_trace_extract,$(1),pleione_er,$(CLOCK_TRACE_BUILD)/$(1)/core_router.lef)
	CLOCK_TRACE_STEP=trace CLOCK_TRACE_OUTPUT=$(CLOCK_TRACE_BUILD)/$(1)/tree.tsv $(call clock_trace_flat_env,$(1)) \
	  $(ROUTER_TOOL) -exit -no_init -threads $(CLOCK_TRACE_THREADS) $(CLOCK_TRACE_SCRIPT) \
	  >$(CLOCK_TRACE_BUILD)/$(1)/trace.log 2>&1; status=$$?; \
	  grep "^clock_trace\|^flat: FAIL" $(CLOCK_TRACE_BUILD)/$(1)/trace.log; exit $$status
	$(call clock_trace_flat_env,$(1)) INSERTION_LIMIT_NS=5.1 \
	  $(ROUTER_TOOL) -exit -no_init -threads $(CLOCK_TRACE_THREADS) $(ROOT)/scripts/signoff/insertion_delay.tcl \
	  >$(CLOCK_TRACE_BUILD)/$(1)/insertion.log 2>&1; status=$$?; \
	  grep "^insertion_delay\|^flat: FAIL" $(CLOCK_TRACE_BUILD)/$(1)/insertion.log; test $$status -le 1
endef

.PHONY: clock-trace
clock-trace:
	$(call clock_trace_build,$(CLOCK_TRACE_BEFORE),$(CLOCK_TRACE_BEFORE_TOP),$(CLOCK_TRACE_BEFORE_PARTITION),$(CLOCK_TRACE_BEFORE_VIEWS))
	$(call clock_trace_build,$(CLOCK_TRACE_AFTER),$(CLOCK_TRACE_AFTER_TOP),$(CLOCK_TRACE_AFTER_PARTITION),$(CLOCK_TRACE_AFTER_VIEWS))
	$(PYTHON) $(ROOT)/scripts/runs/clock_trace.py --samples $(CLOCK_TRACE_SAMPLES) \
	  --build $(CLOCK_TRACE_BEFORE) $(CLOCK_TRACE_BUILD)/$(CLOCK_TRACE_BEFORE) \
	  --build $(CLOCK_TRACE_AFTER) $(CLOCK_TRACE_BUILD)/$(CLOCK_TRACE_AFTER) \
	  | tee $(CLOCK_TRACE_BUILD)/$(CLOCK_TRACE_BEFORE)_$(CLOCK_TRACE_AFTER).txt; exit $${PIPESTATUS[0]}
	$(if $(strip $(CLOCK_TRACE_SWAP_NETS)),$(call clock_trace_swap,$(CLOCK_TRACE_AFTER)_swap))

# Time the after build with the before build's wires on the swapped nets
# Argument: label of the what-if
define clock_trace_swap
	mkdir -p $(CLOCK_TRACE_BUILD)/$(1)
	for file in core_router.v pleione_er.v core_router.spef; do \
	  ln -sf $(CLOCK_TRACE_BUILD)/$(CLOCK_TRACE_AFTER)/$$file $(CLOCK_TRACE_BUILD)/$(1)/$$file; \
	done
	$(PYTHON) $(ROOT)/scripts/runs/clock_trace.py --swap $(CLOCK_TRACE_BUILD)/$(CLOCK_TRACE_BEFORE)/pleione_er.spef \
	  $(CLOCK_TRACE_BUILD)/$(CLOCK_TRACE_AFTER)/pleione_er.spef --nets $(CLOCK_TRACE_SWAP_NETS) \
	  --output $(CLOCK_TRACE_BUILD)/$(1)/pleione_er.spef
	$(call clock_trace_flat_env,$(1)) INSERTION_LIMIT_NS=5.1 \
	  $(ROUTER_TOOL) -exit -no_init -threads $(CLOCK_TRACE_THREADS) $(ROOT)/scripts/signoff/insertion_delay.tcl \
	  >$(CLOCK_TRACE_BUILD)/$(1)/insertion.log 2>&1; status=$$?; \
	  sed -n "s/^insertion_delay/$(1): insertion_delay/p; /^flat: FAIL/p" $(CLOCK_TRACE_BUILD)/$(1)/insertion.log; \
	  test $$status -le 1
endef
