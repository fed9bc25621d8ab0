# Clock-gate closing at the cluster's ports
# Every bench run on the RTL and on the synthesized and final netlists, with a monitor bound beside the bench.

# This file is read before signoff.mk, whose OWN_CHECKS := would drop a plain append, so the check joins the list
# only for the targets that read it. Variables of signoff.mk are taken at recipe time.
own-checks own-checks-bad: OWN_CHECKS += gate-closing
GATE_CLOSING_BUILD = $(OWN_BUILD)/gate_closing
GATE_CLOSING_CASES = $(ROOT)/tests/cases/gate_closing
GATE_CLOSING_THREADS := 4
GATE_CLOSING = $(PYTHON) $(OWN_SCRIPTS)/gate_closing.py --design $(ROOT)/design.json --macros $(ALL_MEMORIES) \
  --simulator "env GATE_SIM_THREADS=$(GATE_CLOSING_THREADS) $(GATE_SIM_RUN)" --jobs 2
.PHONY: own-gate-closing own-gate-closing-bad

own-gate-closing:
	$(GATE_CLOSING) --rtl --netlist-form synth $(CORE_BUILD)/synth/core_router.v $(TOP_SYNTH) \
	  --netlist-form final $(PARTITION_NETLIST) $(TOP_NETLIST) --work $(GATE_CLOSING_BUILD)

# The check must fail at the named gate on each sign-off survivor that leaves a gate open, in the workload run.
# That run resets both domains together only, so only that kind of reset is required there.
own-gate-closing-bad:
	$(PYTHON) $(GATE_CLOSING_CASES)/run_mutants.py --cases $(GATE_CLOSING_CASES)/mutants.toml \
	  --check '$(GATE_CLOSING) --rtl --runs workload --reset-kinds both' --work $(GATE_CLOSING_BUILD)/bad

# Unmutated RTL on too few runs must fail for the resets and the idle window that those runs leave out
	mkdir -p $(GATE_CLOSING_BUILD)/bad
	$(GATE_CLOSING) --rtl --runs workload --work $(GATE_CLOSING_BUILD)/bad/workload_only \
	  > $(GATE_CLOSING_BUILD)/bad/workload_only.log; test $$? -eq 1
	grep "FAIL rtl: the rule was not exercised after any reset of rst_n$$" $(GATE_CLOSING_BUILD)/bad/workload_only.log
	grep "FAIL rtl: the rule was not exercised after any reset of reg_rst_n$$" $(GATE_CLOSING_BUILD)/bad/workload_only.log
	$(GATE_CLOSING) --rtl --runs resets --work $(GATE_CLOSING_BUILD)/bad/resets_only \
	  > $(GATE_CLOSING_BUILD)/bad/resets_only.log; test $$? -eq 1
	grep "FAIL rtl: no run gave the workload's idle window" $(GATE_CLOSING_BUILD)/bad/resets_only.log
