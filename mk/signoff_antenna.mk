# Strict antenna check of the cluster's GDS
# It runs the kit's antenna deck, edited to count only diodes that join on the checked layer, flat over the
# top and its partitions. It is read after signoff.mk, which sets OWN_CHECKS.

ANTENNA_STRICT = $(PYTHON) $(OWN_SCRIPTS)/antenna_strict.py
OWN_CHECKS += antenna-strict
.PHONY: own-antenna-strict own-antenna-strict-bad

own-antenna-strict:
	$(ANTENNA_STRICT) --gds $(OWN_TOP_FINAL)/pleione_er.gds --top pleione_er --work $(OWN_BUILD)/antenna

# The check must fail on one gate joined to a large Metal1 plate with no diode
own-antenna-strict-bad:
	mkdir -p $(OWN_BUILD)/bad
	$(PYTHON) $(OWN_CASES)/antenna_gate.py $(OWN_BUILD)/bad/antenna_gate.gds
	$(call expect_failure,antenna_strict,FAIL 7 antenna markers in antenna_gate,\
	  $(ANTENNA_STRICT) --gds $(OWN_BUILD)/bad/antenna_gate.gds --top antenna_gate --work $(OWN_BUILD)/bad/antenna)
