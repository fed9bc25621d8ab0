# Layout outline of both levels
# Every shape of the merged cluster GDS, partitions and memories included, and of the partition's own GDS, lies
# inside its level's outline.

# Read before signoff.mk, so the check joins the list only for the targets that read it (see own_gate_closing.mk).
own-checks own-checks-bad: OWN_CHECKS += outline
OUTLINE_CHECK = $${PYTHON_EXE:-python3} $(ROOT)/scripts/handoff/check_outline.py
# The arrays abut the north and south edges, so every shape there that is no pin keeps the metal spacing.
OUTLINE_CLEARANCE := --clearance north=0.21 south=0.21
.PHONY: own-outline own-outline-bad

own-outline:
	$(OUTLINE_CHECK) --gds $(OWN_CORE_FINAL)/core_router.gds --top core_router --def $(PARTITION_DEF) \
	  --lef $(OWN_CORE_VIEWS)/core_router.lef
	$(OUTLINE_CHECK) --gds $(OWN_TOP_FINAL)/pleione_er.gds --top pleione_er --def $(TOP_DEF) $(OUTLINE_CLEARANCE)

# Bad inputs of the outline check
# A copy of the top's GDS gets shapes past the north, south and west edges on four layers, one in the partition
# cell that its mirrored copies also carry past the east edge, and one Metal3 shape 0.1 um inside the north edge.
OUTLINE_CASES := $(ROOT)/build/outline_cases
OUTLINE_FAULTS = $${PYTHON_EXE:-python3} $(ROOT)/tests/cases/check_outline/add_faults.py --top pleione_er \
  --partition core_router
OUTLINE_FAULT_LINES := "Metal1 (8/0) .* west 0.200$$" "Metal2 (10/0) .* north 0.500$$" "Metal4 (50/0) .* south 0.300$$" \
  "Metal5 (67/0) .* east 1.000, west 1.000$$" "TopMetal1 (126/0) .* west 1.000$$" \
  "FAIL a shape on Metal3 (30/0) lies 0.100 um from the north edge, under 0.21 um"

# Arguments: case name, further lines that the log must hold, check command
define outline_expect_failure
	mkdir -p $(OUTLINE_CASES)
	$(3) >$(OUTLINE_CASES)/$(1).log 2>&1; status=$$?; grep -v " 0.000  inside$$" $(OUTLINE_CASES)/$(1).log; \
	  missing=0; \
	  for line in $(OUTLINE_FAULT_LINES) $(2); do \
	    grep -q "$$line" $(OUTLINE_CASES)/$(1).log || { echo "$(1)-bad: no line matches \"$$line\""; missing=1; }; \
	  done; \
	  if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then \
	    echo "$(1)-bad: the check failed on every fault, as it must"; \
	  else \
	    echo "$(1)-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi
endef

# The check must fail on the faults, and on the present GDS against a south clearance above its nearest wire
own-outline-bad:
	mkdir -p $(OUTLINE_CASES)
	$(OUTLINE_FAULTS) --input $(OWN_TOP_FINAL)/pleione_er.gds --def $(TOP_DEF) --output $(OUTLINE_CASES)/own_faults.gds
	$(call outline_expect_failure,outline,"FAIL pleione_er with 6 faults in 38 layers",\
	  $(OUTLINE_CHECK) --gds $(OUTLINE_CASES)/own_faults.gds --top pleione_er --def $(TOP_DEF) $(OUTLINE_CLEARANCE))
	$(call expect_failure,outline_clearance,FAIL a shape on Metal2 (10/0) lies 0.320 um from the south edge,\
	  $(OUTLINE_CHECK) --gds $(OWN_TOP_FINAL)/pleione_er.gds --top pleione_er --def $(TOP_DEF) --clearance south=0.33)
