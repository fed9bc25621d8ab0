# Release 3.0: the cluster top laid out anew from the release 2.2 RTL, on the release 2.1 partition

# This file is read after flow.mk, flow_top.mk and the ECO files, and ahead of the hand-off and sign-off files.
# Release 3.0 takes both ECOs into synthesis, scan, placement and the clock tree. Its flow is the release 2.0
# top's (flow/pleione_er/config.mk) with four changes given here: the 2.2 netlist, the partition's release 2.1
# views and GDS, the spare groups laid by the floorplan (flow/pleione_er/post_pdn_30.tcl), and the clock nets
# routed on Metal5 and TopMetal1 (flow/pleione_er/pre_grt_30.tcl).
R30_TOP_BUILD := $(ROOT)/build/pleione_er/r30
R30_TOP_SYNTH := $(R30_TOP_BUILD)/synth
R30_TOP_FINAL := $(R30_TOP_BUILD)/final
R30_TOP_REPORTS := $(R30_TOP_BUILD)/reports
R30_FLOW_HOME := $(R30_TOP_BUILD)/flow
R30_TOP_RESULTS := $(R30_FLOW_HOME)/results/ihp-sg13g2/pleione_er/base
R30_TOP_LOGS := $(R30_FLOW_HOME)/logs/ihp-sg13g2/pleione_er/base
R30_TOP_THREADS := 4

# The partition as every configuration reads it: its release 2.1 layout and views, held to the 2.1 record
R30_CORE_VIEWS := $(ECO22_CORE_VIEWS)
R30_CORE_FINAL := $(ECO22_CORE_FINAL)

R30_TOP_FLOW = $(MAKE) --no-print-directory -C $(R30_FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pleione_er/config.mk FLOW_ROOT=$(ROOT) BUILD_ROOT=$(ROOT)/build \
  WORK_HOME=$(R30_FLOW_HOME) YOSYS_EXE=$$(command -v yosys) $(ROUTER_FLOW_VARS) $(ROUTER_TREE_VARS) \
  SYNTH_NETLIST_FILES=$(R30_TOP_SYNTH)/pleione_er.v PARTITION_VIEWS=$(R30_CORE_VIEWS) \
  ADDITIONAL_GDS="$(foreach memory,$(TOP_MEMORIES),$(FLOW_PLATFORM)/gds/$(memory).gds) $(R30_CORE_FINAL)/core_router.gds" \
  POST_PDN_TCL=$(ROOT)/flow/pleione_er/post_pdn_30.tcl PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/pleione_er/pre_grt_30.tcl \
  $(R30_FLOW_ARGS)
R30_LATE_SCRIPTS := $(addprefix $(ROOT)/flow/pleione_er/,post_cts.tcl antennas.tcl pre_grt_30.tcl report_stage.tcl \
  report_place.tcl picture.tcl picture_marked.tcl)
R30_FLOW_INPUTS := $(R30_TOP_SYNTH)/pleione_er.v $(TOP_BUILD)/outline.mk $(TOP_SDC) $(R30_CORE_VIEWS)/core_router.lef \
  $(wildcard $(ROOT)/flow/common/*) $(filter-out $(R30_LATE_SCRIPTS),$(wildcard $(ROOT)/flow/pleione_er/*))

.PHONY: r30-synth r30-floorplan r30-place r30-report r30-cts r30-grt r30-route r30-final r30-stages r30-picture \
  runs-picture-r30

r30-synth r30-floorplan r30-place r30-report r30-cts r30-grt r30-route r30-final r30-stages \
  $(R30_TOP_BUILD)/placed/pleione_er.def $(R30_TOP_SYNTH)/pleione_er.v $(R30_TOP_RESULTS)/2_floorplan.odb $(R30_TOP_RESULTS)/3_place.odb \
  $(R30_TOP_RESULTS)/4_cts.odb $(R30_TOP_RESULTS)/5_1_grt.odb $(R30_TOP_RESULTS)/5_route.odb \
  $(R30_TOP_FINAL)/pleione_er.gds: TOOL_THREADS := $(R30_TOP_THREADS)

r30-synth: $(R30_TOP_SYNTH)/pleione_er.v
r30-floorplan: $(R30_TOP_RESULTS)/2_floorplan.odb
r30-place: $(R30_TOP_RESULTS)/3_place.odb
r30-cts: $(R30_TOP_RESULTS)/4_cts.odb
r30-grt: $(R30_TOP_RESULTS)/5_1_grt.odb
r30-route: $(R30_TOP_RESULTS)/5_route.odb
r30-final: $(R30_TOP_FINAL)/pleione_er.gds

# Release 2.2's RTL synthesized at 8 ns: the netlist that the flow starts from and sign-off's equivalence takes
$(R30_TOP_SYNTH)/pleione_er.v: $(TOP_SOURCES_30) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(FLOW_PLATFORM)/memories.txt
	mkdir -p $(@D)
	SYNTH_TOP=pleione_er SYNTH_OUT=$(@D) SYNTH_SOURCES="$(TOP_SOURCES_30)" SYNTH_INCLUDE=$(RTL_30)/common \
	  SYNTH_BLACKBOXES=core_router SYNTH_LIBS="$(call slow_libs,$(TOP_MEMORIES))" SYNTH_LEF="$(TECH_LEFS)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_DONT_USE="$$(cat $(ROOT)/flow/common/dont_use.txt)" \
	  $(SYNTH_RUN) >$(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "^cells|^registers|^area|worst slack" $(@D)/synth.log

# Floorplan with the spare groups, and placement
$(R30_TOP_RESULTS)/2_floorplan.odb: $(R30_FLOW_INPUTS)
	rm -rf $(R30_FLOW_HOME)
	mkdir -p $(R30_FLOW_HOME)
	$(R30_TOP_FLOW) floorplan
	grep -hE "^spares:" $(R30_TOP_LOGS)/2_4_floorplan_pdn.log

$(R30_TOP_RESULTS)/3_place.odb: $(R30_TOP_RESULTS)/2_floorplan.odb
	$(R30_TOP_FLOW) -o $(R30_TOP_RESULTS)/1_2_yosys.v -o $(R30_TOP_RESULTS)/1_2_yosys.sdc place

# Placed reports, DEF and picture
r30-report: $(R30_TOP_BUILD)/placed/pleione_er.def

$(R30_TOP_BUILD)/placed/pleione_er.def: $(R30_TOP_RESULTS)/3_place.odb $(ROOT)/flow/pleione_er/report_place.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DB=$< PLACED_DIR=$(@D) SDC_FILE=$(TOP_SDC) VIEW_DIR=$(R30_CORE_VIEWS) \
	  $(ROUTER_RUN) $(ROOT)/flow/pleione_er/report_place.tcl >$(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	grep -E "^placed:" $(@D)/report.log

$(R30_TOP_BUILD)/placed/pleione_er.png: $(R30_TOP_BUILD)/placed/pleione_er.def $(ROOT)/flow/pleione_er/picture.tcl
	PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$< VIEW_DIR=$(R30_CORE_VIEWS) PICTURE=$@ PICTURE_HIGHLIGHT="spare_* u_reg_port*" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(R30_TOP_THREADS) -exit $(ROOT)/flow/pleione_er/picture.tcl \
	  >$(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# Clock tree, routing and fill
$(R30_TOP_RESULTS)/4_cts.odb: $(R30_TOP_RESULTS)/3_place.odb $(ROOT)/flow/pleione_er/post_cts.tcl
	$(R30_TOP_FLOW) do-cts
	grep -E "^post cts:" $(R30_TOP_LOGS)/4_1_cts.log

$(R30_TOP_RESULTS)/5_1_grt.odb: $(R30_TOP_RESULTS)/4_cts.odb $(ROOT)/flow/pleione_er/antennas.tcl \
  $(ROOT)/flow/pleione_er/pre_grt_30.tcl
	$(R30_TOP_FLOW) do-5_1_grt
	grep -E "^antennas:|Total.*Overflow|GRT-0096|worst slack" $(R30_TOP_LOGS)/5_1_grt.log | tail -8

$(R30_TOP_RESULTS)/5_route.odb: $(R30_TOP_RESULTS)/5_1_grt.odb
	$(R30_TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E "DRT-0199|violations|antenna" $(R30_TOP_LOGS)/5_2_route.log | tail -6

# Final database, netlist, parasitics and GDS; the merge takes the partition's release 2.1 GDS
$(R30_TOP_FINAL)/pleione_er.gds: $(R30_TOP_RESULTS)/5_route.odb
	$(R30_TOP_FLOW) do-finish do-gds
	mkdir -p $(@D)
	for suffix in def v spef sdc gds; do cp $(R30_TOP_RESULTS)/6_final.$$suffix $(@D)/pleione_er.$$suffix; done

# Stage figures at 8 ns, each corner in a session of its own: tree, global route and routed; the placed figures,
# with ideal clocks, come from the placed report
R30_STAGE_REPORT = PLATFORM_DIR=$(FLOW_PLATFORM) VIEW_DIR=$(R30_CORE_VIEWS) STAGE_SDC=$(TOP_SDC) \
  $(ROUTER_RUN) $(ROOT)/flow/pleione_er/report_stage.tcl

r30-stages: $(R30_TOP_FINAL)/pleione_er.gds $(ROOT)/flow/pleione_er/report_stage.tcl
	mkdir -p $(R30_TOP_REPORTS)
	for corner in slow fast; do \
	  for stage in 4_cts:placement 5_1_grt:global_routing 6_final:$(R30_TOP_FINAL)/pleione_er.spef; do \
	    name=$${stage%%:*}; odb=$(R30_TOP_RESULTS)/$$name.odb; \
	    report=$(R30_TOP_REPORTS)/stage_$${name}_$$corner.txt; \
	    STAGE_CORNER=$$corner STAGE_ODB=$$odb STAGE_PARASITICS=$${stage#*:} \
	      $(R30_STAGE_REPORT) >$$report 2>&1 || { tail -20 $$report; exit 1; }; \
	    grep -E "^stage:" $$report; \
	  done; \
	done

# Routed pictures with the spare groups (first color) and the register port's registers (second color) marked,
# the whole top and the band, reduced for the run records
R30_PICTURE = PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$(R30_TOP_FINAL)/pleione_er.def VIEW_DIR=$(R30_CORE_VIEWS) \
  PICTURE_HIGHLIGHT="spare_* u_reg_port*" QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(R30_TOP_THREADS) \
  $(ROOT)/flow/pleione_er/picture_marked.tcl
r30-picture: $(R30_TOP_BUILD)/routed.png

$(R30_TOP_BUILD)/routed.png: $(R30_TOP_FINAL)/pleione_er.gds $(ROOT)/flow/pleione_er/picture_marked.tcl
	PICTURE=$(R30_TOP_BUILD)/band.png PICTURE_AREA="0 1100 2699.44 1600" $(R30_PICTURE) >$(R30_TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(R30_TOP_BUILD)/picture.log; exit 1; }
	PICTURE=$@ $(R30_PICTURE) >>$(R30_TOP_BUILD)/picture.log 2>&1 || { tail -20 $(R30_TOP_BUILD)/picture.log; exit 1; }

runs-picture-r30: $(R30_TOP_BUILD)/routed.png
	convert $< -resize 800x800 -colors 64 $(ROOT)/runs/pleione_er_routed_3.0.png
	convert $(R30_TOP_BUILD)/band.png -resize 1600x -colors 64 $(ROOT)/runs/pleione_er_band_3.0.png
