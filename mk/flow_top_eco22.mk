# Release 2.2: table access through the core fence, a metal-only ECO on the release 2.1 layouts

# This file is read before flow.mk, so its paths are spelled from ROOT. Recipes use flow.mk's variables.
ECO22_TOP_BUILD := $(ROOT)/build/pleione_er/eco22
ECO22_TOP_SYNTH := $(ECO22_TOP_BUILD)/synth

.PHONY: eco22-synth-pleione_er

eco22-synth-pleione_er $(ECO22_TOP_SYNTH)/pleione_er.v: TOOL_THREADS := 4

eco22-synth-pleione_er: $(ECO22_TOP_SYNTH)/pleione_er.v

# Release 2.2 synthesized at 8 ns: the netlist that the patch is found from and sign-off's equivalence checks take
$(ECO22_TOP_SYNTH)/pleione_er.v: $(TOP_SOURCES_22) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(FLOW_PLATFORM)/memories.txt
	mkdir -p $(@D)
	SYNTH_TOP=pleione_er SYNTH_OUT=$(@D) SYNTH_SOURCES="$(TOP_SOURCES_22)" SYNTH_INCLUDE=$(RTL_22)/common \
	  SYNTH_BLACKBOXES=core_router SYNTH_LIBS="$(call slow_libs,$(TOP_MEMORIES))" SYNTH_LEF="$(TECH_LEFS)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_DONT_USE="$$(cat $(ROOT)/flow/common/dont_use.txt)" \
	  $(SYNTH_RUN) >$(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "^cells|^registers|^area|worst slack" $(@D)/synth.log
