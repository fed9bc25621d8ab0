# Tools of the flow

# Programs
SYNTH_TOOL := gatesyn
ROUTER_TOOL := /usr/local/bin/laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck
TOOL_THREADS := 8

# Synthesis
# Each call takes the SYNTH_* variables from its recipe's environment; see tools/synth.tcl.
SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) $(ROOT)/tools/synth.tcl
SYNTH_REFERENCE = $(SYNTH_TOOL) ref --threads $(TOOL_THREADS)

# Place and route
ROUTER_RUN = $(ROUTER_TOOL) -exit -no_init -threads $(TOOL_THREADS)
ROUTER_FLOW_VARS = OPENROAD_EXE=$(ROUTER_TOOL) NUM_CORES=$(TOOL_THREADS)

# Clock tree
# The tree builder spends skew on timing unless -max_skew bounds it. CTS_ARGS replaces the flow's own tree
# options, so the leaf cluster size of 8, the Liberty fanout limit, is given again.
ROUTER_TREE_ARGS = -sink_clustering_size 8 -max_skew 0.3
ROUTER_TREE_VARS = CTS_ARGS="$(ROUTER_TREE_ARGS)"

# Equivalence
# Arguments: work folder, top, netlist, synthesis stages, include folder, "Liberty files", sources.
EQUIVALENCE_RUN = bash $(ROOT)/tools/equivalence.sh

# Gate-level simulation
# Arguments: file list, top, plusargs. GATE_SIM_THREADS and GATE_SIM_VCD come from the environment.
GATE_SIM_RUN = bash $(ROOT)/tools/gate_sim.sh

# ECO timing repair
# Sourced by the ECO's patch and repair steps for the router's own repair options.
ECO_REPAIR_HOOK := $(ROOT)/tools/eco_repair.tcl

# Metal-only ECO wiring check
# Sourced by the load step of release 2.2's ECO for the router's own check of the spliced wiring.
ECO_WIRING_HOOK := $(ROOT)/tools/eco_wiring.tcl
