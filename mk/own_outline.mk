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

# The check must fail on the release 1.0 GDS, whose rails, cells and strap ends reach past the outline, and on the
# present one against a south clearance above its nearest wire
own-outline-bad: $(TOP_RELEASE_10)/pleione_er.gds
	$(call expect_failure,outline,FAIL pleione_er with 16 faults in 38 layers,\
	  $(OUTLINE_CHECK) --gds $(TOP_RELEASE_10)/pleione_er.gds --top pleione_er --def $(TOP_RELEASE_10)/pleione_er.def)
	$(call expect_failure,outline_clearance,FAIL a shape on Metal2 (10/0) lies 0.275 um from the south edge,\
	  $(OUTLINE_CHECK) --gds $(OWN_TOP_FINAL)/pleione_er.gds --top pleione_er --def $(TOP_DEF) --clearance south=0.3)
