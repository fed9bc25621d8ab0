# Physical flow of the cluster top: partition views, outline, floorplan, placement, reports

TOP_THREADS := 4
TOP_FLOW_HOME := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_FLOW_HOME)/results/ihp-sg13g2/pleione_er/base
TOP_VIEWS := $(TOP_BUILD)/partition
TOP_PLACED := $(TOP_BUILD)/placed
PARTITION_STAGE ?= 3_place
PARTITION_DB = $(CORE_RESULTS)/$(PARTITION_STAGE).odb
PARTITION_SDC := $(ROOT)/constraints/core_router_func.sdc

.PHONY: views-core_router outline-pleione_er floorplan-pleione_er place-pleione_er report-pleione_er \
  picture-pleione_er

# Every run of the top uses four threads
views-core_router outline-pleione_er floorplan-pleione_er place-pleione_er report-pleione_er \
  synth-pleione_er $(TOP_BUILD)/synth/pleione_er.v: TOOL_THREADS := $(TOP_THREADS)

# Partition views
# Each corner is written in a session of its own, from the partition's constraints less their drivers.
views-core_router: $(TOP_VIEWS)/core_router.lef

# The partition's database is copied first, since its own flow may rewrite it meanwhile.
$(TOP_VIEWS)/core_router.lef: $(ROOT)/flow/pleione_er/partition_views.tcl $(PARTITION_SDC) $(FLOW_PLATFORM)/memories.txt \
  $(wildcard $(PARTITION_DB))
	@test -f $(PARTITION_DB) || { echo "views: $(PARTITION_DB) is missing; run the partition's flow first"; exit 1; }
	mkdir -p $(@D)
	cp $(PARTITION_DB) $(@D)/core_router_source.odb
	grep -v set_driving_cell $(PARTITION_SDC) >$(@D)/core_router_views.sdc
	for corner in fast typ slow; do \
	  PLATFORM_DIR=$(FLOW_PLATFORM) VIEW_CORNER=$$corner VIEW_DIR=$(@D) PARTITION_DB=$(@D)/core_router_source.odb \
	    PARTITION_SDC=$(@D)/core_router_views.sdc $(ROUTER_RUN) $(ROOT)/flow/pleione_er/partition_views.tcl \
	    >$(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	echo "$(PARTITION_DB)" >$(@D)/source.txt
	grep -h "partition views:" $(@D)/views_*.log

# Outline
outline-pleione_er: $(TOP_BUILD)/outline.mk

$(TOP_BUILD)/outline.mk: $(TOP_VIEWS)/core_router.lef $(ROOT)/flow/pleione_er/outline.tcl
	tclsh $(ROOT)/flow/pleione_er/outline.tcl $< >$@
	cat $@

# Floorplan and placement
TOP_FLOW = $(MAKE) --no-print-directory -C $(TOP_FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pleione_er/config.mk FLOW_ROOT=$(ROOT) BUILD_ROOT=$(ROOT)/build \
  WORK_HOME=$(TOP_FLOW_HOME) YOSYS_EXE=$$(command -v yosys) $(ROUTER_FLOW_VARS)
TOP_FLOW_INPUTS := $(TOP_BUILD)/synth/pleione_er.v $(TOP_BUILD)/outline.mk $(TOP_SDC) \
  $(wildcard $(ROOT)/flow/common/*) $(wildcard $(ROOT)/flow/pleione_er/*)

floorplan-pleione_er: $(TOP_RESULTS)/2_floorplan.odb
place-pleione_er: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_FLOW_INPUTS)
	rm -rf $(TOP_FLOW_HOME)
	mkdir -p $(TOP_FLOW_HOME)
	$(TOP_FLOW) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) place

# Placed reports, DEF for the early sign-off run, and picture
report-pleione_er: $(TOP_PLACED)/pleione_er.def

$(TOP_PLACED)/pleione_er.def: $(TOP_RESULTS)/3_place.odb $(ROOT)/flow/pleione_er/report_place.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DB=$< PLACED_DIR=$(@D) SDC_FILE=$(TOP_SDC) VIEW_DIR=$(TOP_VIEWS) \
	  $(ROUTER_RUN) $(ROOT)/flow/pleione_er/report_place.tcl >$(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	grep -E "^placed:" $(@D)/report.log

picture-pleione_er: $(TOP_PLACED)/pleione_er.png

$(TOP_PLACED)/pleione_er.png: $(TOP_PLACED)/pleione_er.def $(ROOT)/flow/pleione_er/picture.tcl
	PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$< VIEW_DIR=$(TOP_VIEWS) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(ROOT)/flow/pleione_er/picture.tcl >$(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
