# Top ECO: the core fence patched into the release 2.0 database, with spare cells

# This file is read before flow.mk, so its paths are spelled from ROOT. Recipes use flow.mk's variables.
ECO_TOP_BUILD := $(ROOT)/build/pleione_er/eco
ECO_TOP_START := $(ECO_TOP_BUILD)/start
ECO_TOP_FINAL := $(ECO_TOP_BUILD)/final
ECO_TOP_SYNTH := $(ECO_TOP_BUILD)/synth
ECO_TOP_FLOW_HOME := $(ROOT)/build/pleione_er/flow
ECO_TOP_VARIANT := ihp-sg13g2/pleione_er/eco
ECO_TOP_RESULTS := $(ECO_TOP_FLOW_HOME)/results/$(ECO_TOP_VARIANT)
ECO_TOP_LOGS := $(ECO_TOP_FLOW_HOME)/logs/$(ECO_TOP_VARIANT)
ECO_TOP_SCRIPTS := $(ROOT)/flow/eco/patch.py $(ROOT)/flow/eco/patch.tcl $(ROOT)/flow/eco/spares.tcl \
  $(ROOT)/flow/eco/route.tcl $(ROOT)/flow/eco/repair.tcl $(ROOT)/flow/eco/keep_start.tcl $(ECO_REPAIR_HOOK)
ECO_TOP_CHAINS := $(foreach chain,16 17 18 19,scan_in[$(chain)]:scan_out[$(chain)])

# The top's ECO reads the partition's ECO views, and its GDS merge takes the partition's ECO GDS.
ECO_TOP_PARTITION_VIEWS ?= $(ECO_CORE_VIEWS)
ECO_TOP_PARTITION_GDS ?= $(ECO_CORE_FINAL)/core_router.gds
ECO_TOP_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco PARTITION_VIEWS=$(ECO_TOP_PARTITION_VIEWS) \
  ADDITIONAL_GDS="$(foreach memory,$(TOP_MEMORIES),$(FLOW_PLATFORM)/gds/$(memory).gds) $(ECO_TOP_PARTITION_GDS)"

# Spares in the top's channels and margins
# The top's cells lie in the 40 um channels between the partitions and around them, so the grid is finer than
# the partition's and the groups land wherever a row is free.
ECO_TOP_SPARES := SPARE_PITCH=100 SPARE_DISTANCE=150

# Sign-off's [frozen] except list of the top, committed
ECO_TOP_FROZEN := $(ROOT)/signoff/pleione_er.frozen.toml

# Setup margin of the patch's repair at placement, in ns
ECO_TOP_SETUP_MARGIN := 1.3
# Setup margin of the repair on the routed patch, timed as sign-off times it
# Nets that a repair changes are timed on estimates until they are routed again, which read up to 0.6 ns better
# than the route, so the repair and the route run twice.
ECO_TOP_REPAIR_MARGIN := 0.5

.PHONY: eco-pleione_er eco-synth-pleione_er eco-start-pleione_er eco-patch-pleione_er eco-final-pleione_er

eco-synth-pleione_er eco-start-pleione_er eco-patch-pleione_er eco-final-pleione_er eco-pleione_er \
  $(ECO_TOP_SYNTH)/pleione_er.v $(ECO_TOP_START)/pleione_er.odb $(ECO_TOP_RESULTS)/6_1_fill.odb \
  $(ECO_TOP_FINAL)/pleione_er.gds: TOOL_THREADS := 4

eco-synth-pleione_er: $(ECO_TOP_SYNTH)/pleione_er.v
eco-start-pleione_er: $(ECO_TOP_START)/pleione_er.odb
eco-patch-pleione_er: $(ECO_TOP_RESULTS)/6_1_fill.odb
eco-final-pleione_er: $(ECO_TOP_FINAL)/pleione_er.gds
eco-pleione_er: $(ECO_TOP_FINAL)/pleione_er.gds

# Release 2.1 synthesized at 8 ns, the netlist that sign-off's equivalence checks take
$(ECO_TOP_SYNTH)/pleione_er.v: $(TOP_SOURCES_21) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(FLOW_PLATFORM)/memories.txt
	mkdir -p $(@D)
	SYNTH_TOP=pleione_er SYNTH_OUT=$(@D) SYNTH_SOURCES="$(TOP_SOURCES_21)" SYNTH_INCLUDE=$(RTL_21)/common \
	  SYNTH_BLACKBOXES=core_router SYNTH_LIBS="$(call slow_libs,$(TOP_MEMORIES))" SYNTH_LEF="$(TECH_LEFS)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_DONT_USE="$$(cat $(ROOT)/flow/common/dont_use.txt)" \
	  $(SYNTH_RUN) >$(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "^cells|^registers|^area|worst slack" $(@D)/synth.log

# Start: the release 2.0 database, held to the release's record
$(ECO_TOP_START)/pleione_er.odb: $(TOP_FINAL_20)/pleione_er.gds $(ROOT)/eco/release_2.0/pleione_er.json \
  $(ROOT)/scripts/eco/start_record.py
	mkdir -p $(@D)
	$(PYTHON) $(ROOT)/scripts/eco/start_record.py --def $(TOP_RESULTS)/6_final.def \
	  --record $(ROOT)/eco/release_2.0/pleione_er.json --label "eco start"
	cp $(TOP_RESULTS)/6_final.sdc $(@D)/pleione_er.sdc
	cp $(TOP_RESULTS)/6_final.def $(@D)/pleione_er.def
	cp $(TOP_RESULTS)/6_final.odb $@.partial
	mv $@.partial $@

# Patch, spares and incremental routing, as the flow's eco variant
$(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_TOP_START)/pleione_er.odb $(ECO_TOP_SYNTH)/pleione_er.v $(ECO_TOP_SCRIPTS) \
  $(ECO_TOP_PARTITION_VIEWS)/core_router.lef $(ECO_TOP_PARTITION_GDS)
	rm -rf $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS) $(ECO_TOP_FLOW_HOME)/reports/$(ECO_TOP_VARIANT) \
	  $(ECO_TOP_FLOW_HOME)/objects/$(ECO_TOP_VARIANT)
	mkdir -p $(@D)
	cp $< $(@D)/6_0_start.odb
	cp $(ECO_TOP_START)/pleione_er.sdc $(@D)/6_0_start.sdc
	$(PYTHON) $(ROOT)/flow/eco/patch.py --new $(ECO_TOP_SYNTH)/pleione_er.v --def $(ECO_TOP_START)/pleione_er.def \
	  --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(foreach memory,$(TOP_MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef) $(ECO_TOP_PARTITION_VIEWS)/core_router.lef \
	  --chains $(ECO_TOP_CHAINS) --tcl $(@D)/patch_edits.tcl --report $(@D)/patch.json >$(@D)/patch.log 2>&1 \
	  || { tail -20 $(@D)/patch.log; exit 1; }
	grep -E "^patch: [0-9]+ (endpoints|cells)|^patch: .*appended" $(@D)/patch.log
	$(PYTHON) $(ROOT)/scripts/eco/frozen_list.py --report $(@D)/patch.json --output $(ECO_TOP_FROZEN) --check
	$(ECO_TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/patch.tcl RUN_LOG_NAME_STEM=6_0_patch ECO_EDITS=$(@D)/patch_edits.tcl \
	  ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
	  run >$(@D)/patch_run.log 2>&1 || { tail -30 $(@D)/patch_run.log; exit 1; }
	grep -E "^eco patch:" $(@D)/patch_run.log
	$(ECO_TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/spares.tcl RUN_LOG_NAME_STEM=6_0_spares $(ECO_TOP_SPARES) \
	  SPARE_INPUT=6_0_patched.odb SPARE_SDC=6_0_patched.sdc run >$(@D)/spares.log 2>&1 \
	  || { tail -30 $(@D)/spares.log; exit 1; }
	grep -E "^spares:" $(@D)/spares.log
	$(ECO_TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/route.tcl RUN_LOG_NAME_STEM=6_0_route \
	  ECO_START=$(@D)/6_0_start.odb run >$(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	grep -E "^eco route:" $(@D)/route.log
	for round in 1 2; do \
	  $(ECO_TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/repair.tcl RUN_LOG_NAME_STEM=6_$${round}_repair \
	    ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) ECO_REPAIR_MARGIN=$(ECO_TOP_REPAIR_MARGIN) ECO_PYTHON=$(PYTHON) \
	    run >$(@D)/repair_$$round.log 2>&1 || { tail -30 $(@D)/repair_$$round.log; exit 1; }; \
	  grep -E "^eco repair:" $(@D)/repair_$$round.log; \
	  $(ECO_TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/route.tcl RUN_LOG_NAME_STEM=6_$${round}_route \
	    ECO_START=$(@D)/6_0_start.odb ECO_ROUTE_INPUT=6_1_repaired.odb run >$(@D)/route_repaired_$$round.log 2>&1 \
	    || { tail -30 $(@D)/route_repaired_$$round.log; exit 1; }; \
	  grep -E "^eco route:" $(@D)/route_repaired_$$round.log; \
	done

# Final database, netlist, parasitics and GDS
$(ECO_TOP_FINAL)/pleione_er.gds: $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(ECO_TOP_FLOW) do-6_report do-gds >$(ECO_TOP_RESULTS)/finish.log 2>&1 \
	  || { tail -30 $(ECO_TOP_RESULTS)/finish.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	cp $(ECO_TOP_RESULTS)/6_final.def $(@D)/pleione_er.def
	cp $(ECO_TOP_RESULTS)/6_final.v $(@D)/pleione_er.v
	cp $(ECO_TOP_RESULTS)/6_final.spef $(@D)/pleione_er.spef
	cp $(ECO_TOP_RESULTS)/6_final.sdc $(@D)/pleione_er.sdc
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

# Release 2.1's final database, which release 2.2 starts from
ECO_TOP_FINAL_ODB := $(ECO_TOP_RESULTS)/6_final.odb

# Release 2.1's change to the RTL, from release 2.0 (d01cb5d) to release 2.1 (fc06b1e), for the release 2.0 build to
# take back out
.PHONY: eco-fence-patch
eco-fence-patch:
	{ echo "Release 2.1's change to the RTL of release 2.0 (commit d01cb5d), generated by make eco-fence-patch"; \
	  echo; git -C $(ROOT) diff --no-color d01cb5d fc06b1e -- rtl/; } >$(ROOT)/eco/fence.patch

# Write the except list again from the last patch, after a change that moves it
.PHONY: eco-frozen-list
eco-frozen-list:
	$(PYTHON) $(ROOT)/scripts/eco/frozen_list.py --report $(ECO_TOP_RESULTS)/patch.json --output $(ECO_TOP_FROZEN)

# Picture of release 2.1 with the patch's cells and the spares highlighted, reduced for the run records
.PHONY: routed-picture-pleione_er-eco runs-picture-pleione_er-eco
routed-picture-pleione_er-eco: $(ECO_TOP_BUILD)/routed.png

$(ECO_TOP_BUILD)/routed.png: $(ECO_TOP_FINAL)/pleione_er.gds $(ROOT)/flow/pleione_er/picture.tcl
	PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$(ECO_TOP_FINAL)/pleione_er.def VIEW_DIR=$(ECO_CORE_VIEWS) PICTURE=$@ \
	  PICTURE_HIGHLIGHT="eco_* spare_*" QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_THREADS) \
	  -exit $(ROOT)/flow/pleione_er/picture.tcl >$(ECO_TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP_BUILD)/picture.log; exit 1; }

runs-picture-pleione_er-eco: $(ECO_TOP_BUILD)/routed.png
	convert $< -resize 800x800 -colors 64 $(ROOT)/runs/pleione_er_routed_2.1.png

# The start check must fail on a database that already holds the fence: the top's ECO result
.PHONY: eco-start-check-bad
eco-start-check-bad: $(ECO_TOP_FINAL)/pleione_er.gds
	$(PYTHON) $(ROOT)/scripts/eco/start_record.py --def $(ECO_TOP_FINAL)/pleione_er.def \
	  --record $(ROOT)/eco/release_2.0/pleione_er.json --label "eco start (bad)" \
	  >$(ECO_TOP_BUILD)/start_check_bad.log 2>&1; status=$$?; cat $(ECO_TOP_BUILD)/start_check_bad.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL the start holds 60 fence registers" $(ECO_TOP_BUILD)/start_check_bad.log; then \
	    echo "eco-start-check-bad: the check failed on the patched top, as it must"; \
	  else \
	    echo "eco-start-check-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi
