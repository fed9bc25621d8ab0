# Release 2.2: table access through the core fence, a metal-only ECO on the release 2.1 layouts

# This file is read after flow.mk and flow_top_eco.mk. Recipes use their variables.
ECO22_TOP_BUILD := $(ROOT)/build/pleione_er/eco22
ECO22_TOP_SYNTH := $(ECO22_TOP_BUILD)/synth
ECO22_TOP_START := $(ECO22_TOP_BUILD)/start
ECO22_TOP_PATCH := $(ECO22_TOP_BUILD)/patch
ECO22_TOP_FINAL := $(ECO22_TOP_BUILD)/final
ECO22_TOP_VARIANT := ihp-sg13g2/pleione_er/eco22
ECO22_TOP_RESULTS := $(ECO_TOP_FLOW_HOME)/results/$(ECO22_TOP_VARIANT)
ECO22_TOP_LOGS := $(ECO_TOP_FLOW_HOME)/logs/$(ECO22_TOP_VARIANT)
ECO22_TOP_REPORTS := $(ECO_TOP_FLOW_HOME)/reports/$(ECO22_TOP_VARIANT)
ECO22_CORE_BUILD := $(ROOT)/build/core_router/eco22
ECO22_CORE_FINAL := $(ECO22_CORE_BUILD)/final
ECO22_CORE_VIEWS := $(ECO22_CORE_BUILD)/views
ECO22_SCRIPTS := $(addprefix $(ROOT)/flow/eco/,metal_patch.py metal_route.py metal_route.tcl metal_load.tcl patch.py) \
  $(ECO_WIRING_HOOK)
RELEASE_RECORD = $${PYTHON_EXE:-python3} $(ROOT)/scripts/eco/release_record.py

# The partition is unchanged, so the top's flow reads its release 2.1 views and GDS
ECO22_TOP_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco22 PARTITION_VIEWS=$(ECO22_CORE_VIEWS) \
  ADDITIONAL_GDS="$(foreach memory,$(TOP_MEMORIES),$(FLOW_PLATFORM)/gds/$(memory).gds) $(ECO22_CORE_FINAL)/core_router.gds"
ECO22_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach memory,$(TOP_MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef) \
  $(ECO22_CORE_VIEWS)/core_router.lef
ECO22_TECH_LEF := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef

.PHONY: eco22 eco22-synth-pleione_er eco22-core_router eco22-start-pleione_er eco22-patch-pleione_er \
  eco22-pleione_er

eco22 eco22-synth-pleione_er eco22-core_router eco22-start-pleione_er eco22-patch-pleione_er eco22-pleione_er \
  $(ECO22_TOP_SYNTH)/pleione_er.v $(ECO22_TOP_START)/pleione_er.def $(ECO22_TOP_PATCH)/edits.json \
  $(ECO22_TOP_PATCH)/start_timing.tsv \
  $(ECO22_TOP_RESULTS)/6_1_fill.odb $(ECO22_TOP_FINAL)/pleione_er.gds $(ECO22_CORE_VIEWS)/core_router.lef: \
  TOOL_THREADS := 4

eco22: eco22-core_router eco22-pleione_er
eco22-synth-pleione_er: $(ECO22_TOP_SYNTH)/pleione_er.v
eco22-core_router: $(ECO22_CORE_VIEWS)/core_router.lef
eco22-start-pleione_er: $(ECO22_TOP_START)/pleione_er.def
eco22-patch-pleione_er: $(ECO22_TOP_PATCH)/edits.json
eco22-pleione_er: $(ECO22_TOP_FINAL)/pleione_er.gds

# Release 2.2 synthesized at 8 ns: the netlist that the patch is found from and sign-off's equivalence checks take
$(ECO22_TOP_SYNTH)/pleione_er.v: $(TOP_SOURCES_30) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(FLOW_PLATFORM)/memories.txt
	mkdir -p $(@D)
	SYNTH_TOP=pleione_er SYNTH_OUT=$(@D) SYNTH_SOURCES="$(TOP_SOURCES_30)" SYNTH_INCLUDE=$(RTL_30)/common \
	  SYNTH_BLACKBOXES=core_router SYNTH_LIBS="$(call slow_libs,$(TOP_MEMORIES))" SYNTH_LEF="$(TECH_LEFS)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_DONT_USE="$$(cat $(ROOT)/flow/common/dont_use.txt)" \
	  $(SYNTH_RUN) >$(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "^cells|^registers|^area|worst slack" $(@D)/synth.log

# Partition: its release 2.1 layout and views, held to the record of 2.1 as delivered
# The DEF is read and written again by the router, so that sign-off's frozen check compares two files.
$(ECO22_CORE_VIEWS)/core_router.lef: $(ECO_CORE_VIEWS)/core_router.lef $(ECO_CORE_FINAL)/core_router.gds \
  $(ROOT)/eco/release_2.1/core_router.json $(ROOT)/scripts/eco/release_record.py $(ROOT)/flow/eco/carry.tcl
	$(RELEASE_RECORD) --def $(ECO_CORE_FINAL)/core_router.def --gds $(ECO_CORE_FINAL)/core_router.gds \
	  --record $(ROOT)/eco/release_2.1/core_router.json
	mkdir -p $(ECO22_CORE_FINAL) $(@D)
	CARRY_LEFS="$(TECH_LEFS) $(foreach memory,$(CORE_MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef)" \
	  CARRY_DEF=$(ECO_CORE_FINAL)/core_router.def CARRY_OUTPUT=$(ECO22_CORE_FINAL)/core_router \
	  $(ROUTER_RUN) $(ROOT)/flow/eco/carry.tcl >$(ECO22_CORE_FINAL)/carry.log 2>&1 \
	  || { tail -20 $(ECO22_CORE_FINAL)/carry.log; exit 1; }
	grep "^carry:" $(ECO22_CORE_FINAL)/carry.log
	for suffix in gds v spef sdc; do cp $(ECO_CORE_FINAL)/core_router.$$suffix $(ECO22_CORE_FINAL)/; done
	cp $(ECO_CORE_VIEWS)/core_router* $(@D)/
	echo "release 2.2: the partition is its release 2.1 layout"

# Top start: the release 2.1 layout, held to the record of 2.1 as delivered on every record, layers included
$(ECO22_TOP_START)/pleione_er.def: $(ECO_TOP_FINAL)/pleione_er.gds $(ROOT)/eco/release_2.1/pleione_er.json \
  $(ROOT)/scripts/eco/release_record.py
	$(RELEASE_RECORD) --def $(ECO_TOP_FINAL)/pleione_er.def --gds $(ECO_TOP_FINAL)/pleione_er.gds \
	  --record $(ROOT)/eco/release_2.1/pleione_er.json
	mkdir -p $(@D)
	cp $(ECO_TOP_FINAL)/pleione_er.sdc $(@D)/pleione_er.sdc
	cp $(ECO_TOP_FINAL)/pleione_er.def $@

# Start timing: the 2.1 layout at the slow corner, at 8 ns, with the parasitics of its final report
$(ECO22_TOP_PATCH)/start_timing.tsv: $(ECO22_TOP_START)/pleione_er.def $(ROOT)/flow/eco/start_timing.tcl $(TOP_SDC)
	mkdir -p $(@D)
	TIMING_LIBS="$(call slow_libs,$(TOP_MEMORIES)) $(ECO22_CORE_VIEWS)/core_router_slow.lib" \
	  TIMING_ODB=$(ECO_TOP_FINAL_ODB) TIMING_SPEF=$(ECO_TOP_FINAL)/pleione_er.spef TIMING_SDC=$(TOP_SDC) \
	  TIMING_TABLE=$@.partial $(ROUTER_RUN) $(ROOT)/flow/eco/start_timing.tcl >$(@D)/start_timing.log 2>&1 \
	  || { tail -20 $(@D)/start_timing.log; exit 1; }
	grep "^start timing:" $(@D)/start_timing.log
	mv $@.partial $@

# Patch: the spare gates and connections that give the 2.2 function
# The single multiplexers that the search finds take the selected core's term from the one net that holds it,
# which the 2.1 patch builds late; they missed setup by 2.8 ns at 8 ns and 0.8 ns at 10 ns. The fix is therefore
# the selection tree at the latest cut point, built from each core's own term (release 2.2's run record gives
# the attempts and their slack).
# Groups g008 and g027 are left out: their multiplexers' pins lie under other nets' Metal2 and Metal3, which the
# router could not keep clear of (three routes through g008 and one through g027). Of the placements that routed,
# the one that keeps the first multiplexers beside their small drivers timed best at sign-off (-0.075 ns at 8 ns,
# +1.92 ns at 10 ns, against -0.26 and -0.28 ns for the estimate's own choices), so it is given.
ECO22_PATCH_CHOICE := --cut eco_84_net --timing $(ECO22_TOP_PATCH)/start_timing.tsv --avoid g008,g027 \
  --place pair01=g028,pair23=g019,selected=g011,out=g018 \
  --select-terms u_reg_port.acknowledge_owed,u_reg_port.cfg_ack_in \
  --select-index "u_reg_port.capture_address[13],u_reg_port.capture_address[12]"
$(ECO22_TOP_PATCH)/edits.json: $(ECO22_TOP_START)/pleione_er.def $(ECO22_TOP_SYNTH)/pleione_er.v $(ECO22_SCRIPTS) \
  $(ECO22_CORE_VIEWS)/core_router.lef $(ECO22_TOP_PATCH)/start_timing.tsv
	mkdir -p $(@D)
	$(PYTHON) $(ROOT)/flow/eco/metal_patch.py --new $(ECO22_TOP_SYNTH)/pleione_er.v --def $< \
	  --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(foreach memory,$(TOP_MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef) $(ECO22_CORE_VIEWS)/core_router.lef \
	  $(ECO22_PATCH_CHOICE) --edits $@.partial --report $(@D)/patch.json >$(@D)/patch.log 2>&1 \
	  || { tail -20 $(@D)/patch.log; exit 1; }
	grep -E "^metal patch: (chose|spare|all|[0-9]+ (endpoints|connections))|every endpoint" $(@D)/patch.log
	mv $@.partial $@

# Route: trim the wires that the moved pins leave, route the branches alone on Metal1 to Metal4 with every other
# wire as a blockage, splice them in, and check that only the patch's nets changed and only on those layers
$(ECO22_TOP_RESULTS)/6_1_fill.odb: $(ECO22_TOP_PATCH)/edits.json
	rm -rf $(ECO22_TOP_RESULTS) $(ECO22_TOP_LOGS) $(ECO22_TOP_REPORTS) $(ECO_TOP_FLOW_HOME)/objects/$(ECO22_TOP_VARIANT)
	mkdir -p $(@D) $(ECO22_TOP_REPORTS)
	rm -f $(ECO22_TOP_PATCH)/apart.txt
	for round in 1 2 3; do \
	  apart=$$(paste -sd, $(ECO22_TOP_PATCH)/apart.txt 2>/dev/null); \
	  $(PYTHON) $(ROOT)/flow/eco/metal_route.py edit --tech-lef $(ECO22_TECH_LEF) --lef $(ECO22_LEFS) \
	    --def $(ECO22_TOP_START)/pleione_er.def --edits $< --patched $(@D)/6_0_patched.def --apart "$$apart" \
	    --scratch $(@D)/6_0_scratch.def --report $(ECO22_TOP_PATCH)/route.json || exit 1; \
	  $(ECO22_TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/metal_route.tcl RUN_LOG_NAME_STEM=6_0_metal_route \
	    METAL_SCRATCH_DEF=$(@D)/6_0_scratch.def METAL_ROUTED_DEF=$(@D)/6_0_branches.def \
	    METAL_REPORTS=$(ECO22_TOP_REPORTS) run >$(ECO22_TOP_PATCH)/route_$$round.log 2>&1 \
	    || { tail -30 $(ECO22_TOP_PATCH)/route_$$round.log; exit 1; }; \
	  grep -E "^metal route:" $(ECO22_TOP_PATCH)/route_$$round.log; \
	  status=0; $(PYTHON) $(ROOT)/flow/eco/metal_route.py splice --tech-lef $(ECO22_TECH_LEF) --lef $(ECO22_LEFS) \
	    --patched $(@D)/6_0_patched.def --routed $(@D)/6_0_branches.def --output $(@D)/6_0_spliced.def \
	    --report $(ECO22_TOP_PATCH)/route.json --apart-list $(ECO22_TOP_PATCH)/apart.txt || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -eq 3 ]; then echo "metal route: FAIL the branches could not be spliced"; exit 1; fi; \
	done
	$(PYTHON) $(ROOT)/flow/eco/metal_route.py compare --tech-lef $(ECO22_TECH_LEF) --lef $(ECO22_LEFS) \
	  --start $(ECO22_TOP_START)/pleione_er.def --final $(@D)/6_0_spliced.def --expect $(ECO22_TOP_PATCH)/route.json
	$(ECO22_TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/metal_load.tcl RUN_LOG_NAME_STEM=6_0_metal_load \
	  METAL_FINAL_DEF=$(@D)/6_0_spliced.def ECO_WIRING_HOOK=$(ECO_WIRING_HOOK) run >$(ECO22_TOP_PATCH)/load.log 2>&1 \
	  || { tail -30 $(ECO22_TOP_PATCH)/load.log; exit 1; }
	grep -E "^metal load:" $(ECO22_TOP_PATCH)/load.log
	cp $(ECO22_TOP_START)/pleione_er.sdc $(@D)/6_1_fill.sdc

# Final database, netlist, parasitics and GDS, checked against the start once more as the flow wrote them
$(ECO22_TOP_FINAL)/pleione_er.gds: $(ECO22_TOP_RESULTS)/6_1_fill.odb
	$(ECO22_TOP_FLOW) do-6_report do-gds >$(ECO22_TOP_RESULTS)/finish.log 2>&1 \
	  || { tail -30 $(ECO22_TOP_RESULTS)/finish.log; exit 1; }
	cp $(ECO22_TOP_RESULTS)/6_1_fill.sdc $(ECO22_TOP_RESULTS)/6_final.sdc
	$(PYTHON) $(ROOT)/flow/eco/metal_route.py compare --tech-lef $(ECO22_TECH_LEF) --lef $(ECO22_LEFS) \
	  --start $(ECO22_TOP_START)/pleione_er.def --final $(ECO22_TOP_RESULTS)/6_final.def \
	  --expect $(ECO22_TOP_PATCH)/route.json
	mkdir -p $(@D)
	cp $(ECO22_TOP_RESULTS)/6_final.def $(@D)/pleione_er.def
	cp $(ECO22_TOP_RESULTS)/6_final.v $(@D)/pleione_er.v
	cp $(ECO22_TOP_RESULTS)/6_final.spef $(@D)/pleione_er.spef
	cp $(ECO22_TOP_RESULTS)/6_final.sdc $(@D)/pleione_er.sdc
	cp $(ECO22_TOP_RESULTS)/6_final.gds $@

# Shipped layouts
# Release 2.2 is the metal-only ECO of the top on the 2.1 layouts, whose partition it keeps. Sign-off, the own
# checks and the hand-off read these; the older releases keep their own folders.
CORE_FINAL := $(ECO22_CORE_FINAL)
CORE_VIEWS := $(ECO22_CORE_VIEWS)
TOP_FINAL := $(ECO22_TOP_FINAL)
TOP_FINAL_ODB := $(ECO22_TOP_RESULTS)/6_final.odb
TOP_SYNTH := $(ECO22_TOP_SYNTH)/pleione_er.v

# Release 2.2's change to the RTL, from release 2.1 (fc06b1e), for the release 2.1 build to take back out
.PHONY: eco-access-patch
eco-access-patch:
	{ echo "Release 2.2's change to the RTL of release 2.1 (commit fc06b1e), generated by make eco-access-patch"; \
	  echo; git -C $(ROOT) diff --no-color fc06b1e -- rtl/; } >$(ROOT)/eco/access.patch

# The start check must fail on a layout that already holds the change: the 2.2 top has every cell and place of
# 2.1, so only its connectivity and the layers that the patch rerouted differ
.PHONY: eco22-start-check-bad
eco22-start-check-bad: $(ECO22_TOP_FINAL)/pleione_er.gds
	$(RELEASE_RECORD) --def $(ECO22_TOP_FINAL)/pleione_er.def --gds $(ECO22_TOP_FINAL)/pleione_er.gds \
	  --record $(ROOT)/eco/release_2.1/pleione_er.json --label "eco22 start (bad)" \
	  >$(ECO22_TOP_BUILD)/start_check_bad.log 2>&1; status=$$?; cat $(ECO22_TOP_BUILD)/start_check_bad.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL connectivity_sha256" $(ECO22_TOP_BUILD)/start_check_bad.log \
	    && grep -q "PASS placement_sha256" $(ECO22_TOP_BUILD)/start_check_bad.log; then \
	    echo "eco22-start-check-bad: the check failed on the patched top, on its connectivity, as it must"; \
	  else \
	    echo "eco22-start-check-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

# Sign-off's frozen check must fail on the 2.2 top with one spare resized
.PHONY: eco22-frozen-bad
eco22-frozen-bad: $(ECO22_TOP_FINAL)/pleione_er.gds
	mkdir -p $(ECO22_TOP_BUILD)/frozen_bad
	sed 's/^\(    - spare_g026_inv_0\) sg13g2_inv_2 /\1 sg13g2_inv_1 /' $(ECO22_TOP_FINAL)/pleione_er.def \
	  >$(ECO22_TOP_BUILD)/frozen_bad/pleione_er.def
	! cmp -s $(ECO22_TOP_FINAL)/pleione_er.def $(ECO22_TOP_BUILD)/frozen_bad/pleione_er.def
	cd $(ROOT) && signoff run signoff/pleione_er.toml --only frozen -j 2 --out build/pleione_er/eco22/frozen_bad/signoff \
	  -D top_def=build/pleione_er/eco22/frozen_bad/pleione_er.def >$(ECO22_TOP_BUILD)/frozen_bad/signoff.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|fail |SIGNOFF" $(ECO22_TOP_BUILD)/frozen_bad/signoff.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  frozen" $(ECO22_TOP_BUILD)/frozen_bad/signoff.log \
	    && grep -q "spare_g026_inv_0" $(ECO22_TOP_BUILD)/frozen_bad/signoff.log; then \
	    echo "eco22-frozen-bad: frozen failed on the resized spare, as it must"; \
	  else \
	    echo "eco22-frozen-bad: FAIL frozen passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

# Close-up of the register port's patch, with the used spares and the rerouted nets marked, for the run record
.PHONY: runs-picture-eco22-closeup
runs-picture-eco22-closeup: $(ECO22_TOP_FINAL)/pleione_er.gds
	cells=$$(python3 -c "import json; print(' '.join(s['instance'] for s in json.load(open('$(ECO22_TOP_PATCH)/patch.json'))['spares']))"); \
	nets=$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO22_TOP_PATCH)/route.json'))['touched']))"); \
	area=$$(python3 -c "import json; w=json.load(open('$(ECO22_TOP_PATCH)/route.json'))['window']; print(' '.join(str(v / 1000) for v in w))"); \
	PLATFORM_DIR=$(FLOW_PLATFORM) VIEW_DIR=$(ECO22_CORE_VIEWS) CLOSEUP_DEF=$(ECO22_TOP_FINAL)/pleione_er.def \
	  CLOSEUP_CELLS="$$cells" CLOSEUP_NETS="$$nets" CLOSEUP_AREA="$$area" CLOSEUP_PICTURE=$(ECO22_TOP_BUILD)/closeup.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 4 $(ROOT)/flow/eco/closeup.tcl \
	  >$(ECO22_TOP_BUILD)/closeup.log 2>&1 || { tail -20 $(ECO22_TOP_BUILD)/closeup.log; exit 1; }
	convert $(ECO22_TOP_BUILD)/closeup.png -resize 1200x1200 -colors 64 $(ROOT)/runs/pleione_er_eco22_closeup.png
