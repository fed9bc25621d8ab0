# Physical flow of the cluster top: partition views, outline, floorplan, placement, reports

TOP_THREADS := 4
TOP_FLOW_HOME := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_FLOW_HOME)/results/ihp-sg13g2/pleione_er/base
TOP_LOGS := $(TOP_FLOW_HOME)/logs/ihp-sg13g2/pleione_er/base
TOP_PLACED := $(TOP_BUILD)/placed
TOP_FINAL_20 := $(TOP_BUILD)/final
TOP_FINAL_ODB := $(TOP_RESULTS)/6_final.odb
TOP_REPORTS := $(TOP_BUILD)/reports

.PHONY: views-core_router outline-pleione_er floorplan-pleione_er place-pleione_er report-pleione_er \
  picture-pleione_er cts-pleione_er grt-pleione_er route-pleione_er final-pleione_er stages-pleione_er \
  routed-picture-pleione_er runs-picture-pleione_er

# Every run of the top uses four threads
views-core_router outline-pleione_er floorplan-pleione_er place-pleione_er report-pleione_er \
  cts-pleione_er grt-pleione_er route-pleione_er final-pleione_er stages-pleione_er \
  synth-pleione_er $(TOP_BUILD)/synth/pleione_er.v: TOOL_THREADS := $(TOP_THREADS)

# Partition views
# The top takes the routed partition's abstract, its three timing views with their tree copies, and its GDS. The
# list of their checksums changes only when one of them does, so a rebuilt partition with the same views leaves the
# top alone.
TOP_PARTITION_FILES = $(CORE_VIEWS_20)/core_router.lef $(CORE_VIEWS_20)/core_router_slow.lib \
  $(CORE_VIEWS_20)/core_router_typ.lib $(CORE_VIEWS_20)/core_router_fast.lib \
  $(foreach corner,slow typ fast,$(CORE_VIEWS_20)/core_router_$(corner)_tree.lib) $(CORE_FINAL_20)/core_router.gds
TOP_PARTITION_SUMS := $(TOP_BUILD)/partition/core_router.sha256

views-core_router: $(TOP_PARTITION_SUMS)

$(TOP_PARTITION_SUMS): $(CORE_VIEWS_20)/core_router.lef $(CORE_FINAL_20)/core_router.gds FORCE
	mkdir -p $(@D)
	sha256sum $(TOP_PARTITION_FILES) >$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: the partition's views changed"; fi

.PHONY: FORCE
FORCE:

# Outline
outline-pleione_er: $(TOP_BUILD)/outline.mk

$(TOP_BUILD)/outline.mk: $(TOP_PARTITION_SUMS) $(ROOT)/flow/pleione_er/outline.tcl
	tclsh $(ROOT)/flow/pleione_er/outline.tcl $(CORE_VIEWS_20)/core_router.lef >$@
	cat $@

# Floorplan and placement
# Scripts of later stages are left out of the floorplan's inputs, so a change to one reruns only its own stage on.
TOP_FLOW = $(MAKE) --no-print-directory -C $(TOP_FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pleione_er/config.mk FLOW_ROOT=$(ROOT) BUILD_ROOT=$(ROOT)/build \
  WORK_HOME=$(TOP_FLOW_HOME) YOSYS_EXE=$$(command -v yosys) $(ROUTER_FLOW_VARS) $(ROUTER_TREE_VARS)
TOP_LATE_SCRIPTS := $(addprefix $(ROOT)/flow/pleione_er/,post_cts.tcl antennas.tcl report_stage.tcl \
  report_place.tcl picture.tcl)
TOP_FLOW_INPUTS := $(TOP_BUILD)/synth/pleione_er.v $(TOP_BUILD)/outline.mk $(TOP_SDC) $(TOP_PARTITION_SUMS) \
  $(wildcard $(ROOT)/flow/common/*) $(filter-out $(TOP_LATE_SCRIPTS),$(wildcard $(ROOT)/flow/pleione_er/*))

floorplan-pleione_er: $(TOP_RESULTS)/2_floorplan.odb
place-pleione_er: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_FLOW_INPUTS)
	rm -rf $(TOP_FLOW_HOME)
	mkdir -p $(TOP_FLOW_HOME)
	$(TOP_FLOW) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place

# Placed reports, DEF for the early sign-off run, and picture
report-pleione_er: $(TOP_PLACED)/pleione_er.def

$(TOP_PLACED)/pleione_er.def: $(TOP_RESULTS)/3_place.odb $(ROOT)/flow/pleione_er/report_place.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DB=$< PLACED_DIR=$(@D) SDC_FILE=$(TOP_SDC) VIEW_DIR=$(CORE_VIEWS_20) \
	  $(ROUTER_RUN) $(ROOT)/flow/pleione_er/report_place.tcl >$(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	grep -E "^placed:" $(@D)/report.log

picture-pleione_er: $(TOP_PLACED)/pleione_er.png

$(TOP_PLACED)/pleione_er.png: $(TOP_PLACED)/pleione_er.def $(ROOT)/flow/pleione_er/picture.tcl
	PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$< VIEW_DIR=$(CORE_VIEWS_20) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(ROOT)/flow/pleione_er/picture.tcl >$(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# Clock tree, routing and fill
cts-pleione_er: $(TOP_RESULTS)/4_cts.odb
grt-pleione_er: $(TOP_RESULTS)/5_1_grt.odb
route-pleione_er: $(TOP_RESULTS)/5_route.odb
final-pleione_er: $(TOP_FINAL_20)/pleione_er.gds

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(ROOT)/flow/pleione_er/post_cts.tcl
	$(TOP_FLOW) do-cts
	grep -E "^post cts:" $(TOP_LOGS)/4_1_cts.log

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(ROOT)/flow/pleione_er/antennas.tcl
	$(TOP_FLOW) do-5_1_grt
	grep -E "^antennas:|Total.*Overflow|GRT-0096|worst slack" $(TOP_LOGS)/5_1_grt.log | tail -8

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E "DRT-0199|violations|antenna" $(TOP_LOGS)/5_2_route.log | tail -6

# Final database, netlist, parasitics and GDS
# The floorplan keeps the specification's edges, so the routed database is the release. The GDS merge takes the
# partition's GDS and the ingress table's beside the cells'.
$(TOP_FINAL_20)/pleione_er.gds: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-finish do-gds
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(@D)/pleione_er.def
	cp $(TOP_RESULTS)/6_final.v $(@D)/pleione_er.v
	cp $(TOP_RESULTS)/6_final.spef $(@D)/pleione_er.spef
	cp $(TOP_RESULTS)/6_final.sdc $(@D)/pleione_er.sdc
	cp $(TOP_RESULTS)/6_final.gds $@

# Stage figures: slack, latency at the partition clock pins, scan enable and register clock trees
# Each corner is timed in a session of its own, as sign-off does.
TOP_STAGE_REPORT = PLATFORM_DIR=$(FLOW_PLATFORM) VIEW_DIR=$(CORE_VIEWS_20) STAGE_SDC=$(TOP_SDC) \
  $(ROUTER_RUN) $(ROOT)/flow/pleione_er/report_stage.tcl

stages-pleione_er: $(TOP_FINAL_20)/pleione_er.gds $(ROOT)/flow/pleione_er/report_stage.tcl
	mkdir -p $(TOP_REPORTS)
	for corner in slow fast; do \
	  for stage in 4_cts:placement 5_1_grt:global_routing 6_final:$(TOP_FINAL_20)/pleione_er.spef; do \
	    name=$${stage%%:*}; odb=$(TOP_RESULTS)/$$name.odb; \
	    report=$(TOP_REPORTS)/stage_$${name}_$$corner.txt; \
	    STAGE_CORNER=$$corner STAGE_ODB=$$odb STAGE_PARASITICS=$${stage#*:} \
	      $(TOP_STAGE_REPORT) >$$report 2>&1 || { tail -20 $$report; exit 1; }; \
	    grep -E "^stage:" $$report; \
	  done; \
	done

# Routed picture, reduced for the run records
routed-picture-pleione_er: $(TOP_BUILD)/routed.png

$(TOP_BUILD)/routed.png: $(TOP_FINAL_20)/pleione_er.gds $(ROOT)/flow/pleione_er/picture.tcl
	PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$(TOP_FINAL_20)/pleione_er.def VIEW_DIR=$(CORE_VIEWS_20) PICTURE=$@ \
	  PICTURE_SIGNALS=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_THREADS) \
	  -exit $(ROOT)/flow/pleione_er/picture.tcl >$(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

runs-picture-pleione_er: $(TOP_BUILD)/routed.png
	convert $< -resize 800x800 -colors 64 $(ROOT)/runs/pleione_er_routed.png
