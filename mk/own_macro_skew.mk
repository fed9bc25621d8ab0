# Memory-read clock skew
# The registers that capture a memory's output are clocked later than the memory by delay cells that the clock
# tree stage inserts. The check finds each group again on the final layouts, flat, at the 125 MHz grade.

# Read before signoff.mk, so the check joins the list only for the targets that read it (see own_gate_closing.mk).
# For the same reason the top's parasitics come through own-spef, since OWN_SPEF_READY is still unset here.
own-checks own-checks-bad: OWN_CHECKS += macro-skew
MACRO_SKEW_CASES = $(ROOT)/tests/cases/macro_skew
MACRO_SKEW_GRADE := 125
# Target delay of each memory's capture registers behind its clock pin, in ns (none for the source table)
MACRO_SKEW_TARGETS := RM_IHPSG13_1P_1024x32_c2_bm_bist 0.7 RM_IHPSG13_1P_512x64_c2_bm_bist 0.3 \
  RM_IHPSG13_1P_256x64_c2_bm_bist 0
.PHONY: own-macro-skew own-macro-skew-bad

# Arguments: targets, log name, further settings
# The built skew must reach 80% of its target. Skew and setup out of the groups are judged at the slow corner in
# func, hold into them at the fast corner in both modes. The insertion delay of the whole tree is held to its
# caps, flat, with each partition's share split at its clock pin.
macro_skew_run = mkdir -p $(OWN_BUILD)/macro_skew; status=0; \
  for session in slow:func fast:func fast:shift; do \
    corner=$${session%%:*}; mode=$${session\#\#*:}; log=$(OWN_BUILD)/macro_skew/$(2)_$${mode}_$$corner.log; \
    $(call flat_env,$(MACRO_SKEW_GRADE)) $(3) FLAT_CORNER=$$corner FLAT_MODE=$$mode MACRO_SKEW_TARGETS="$(1)" \
      $(OWN_ROUTER) $(OWN_SCRIPTS)/macro_skew.tcl >$$log 2>&1 || status=1; \
    grep "^macro_skew\|^flat: clk period\|^flat: FAIL" $$log || status=1; \
  done; \
  log=$(OWN_BUILD)/macro_skew/$(2)_insertion.log; \
  $(call flat_env,$(MACRO_SKEW_GRADE)) $(3) INSERTION_LIMIT_NS=5.1 INSERTION_PIN_LIMIT_NS=2.0 \
    INSERTION_INSIDE_LIMIT_NS=3.1 $(OWN_ROUTER) $(OWN_SCRIPTS)/insertion_delay.tcl >$$log 2>&1 || status=1; \
  grep "^insertion_delay\|^flat: FAIL" $$log || status=1; \
  if [ $$status -ne 0 ]; then echo "macro_skew: FAIL"; exit 1; fi; \
  echo "macro_skew: PASS"

own-macro-skew: own-spef
	($(call macro_skew_run,$(MACRO_SKEW_TARGETS),check))

# The check must fail where the targets ask for more than was built, and on a top whose ingress-table delay
# cells are buffers
own-macro-skew-bad: own-spef
	$(call expect_failure,macro_skew,skew .* ns is below 80% of its 1.000 ns target,\
	  ($(call macro_skew_run,$$(grep -v '^#' $(MACRO_SKEW_CASES)/high_bank_target.txt),bad_target)))
	$(PYTHON) $(OWN_CASES)/break_netlist.py --input $(FLAT_TOP_NETLIST) --output $(OWN_BUILD)/bad/no_skew.v \
	  --top pleione_er --bypass-skew u_ingress_lookup.u_table.u_macro --liberty $(OWN_LIBS_slow) --work $(OWN_BUILD)/bad
	$(call expect_failure,macro_skew_cells,32 of 32 registers have no delay cell ahead,\
	  ($(call macro_skew_run,$(MACRO_SKEW_TARGETS),bad_cells,\
	  FLAT_NETLISTS="$(FLAT_PARTITION_NETLIST) $(OWN_BUILD)/bad/no_skew.v")))
