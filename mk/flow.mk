# Physical flow: platform, synthesis, core router through placement, checks

include $(ROOT)/tools/tools.mk

PYTHON ?= python3
FLOW_PLATFORM := $(ROOT)/build/platform/ihp-sg13g2
CORE_BUILD := $(ROOT)/build/core_router
TOP_BUILD := $(ROOT)/build/pleione_er
TEST_BUILD := $(ROOT)/build/core_router/tests

# Sources
# rtl/ holds release 5.0, from which both levels are laid out. The older releases' sources are rebuilt from it by
# taking each release's change back out, newest first, and each set is checked against its release's sums:
# release 4.0's without eco/tag_wait.patch, 3.0's without eco/source_wait.patch as well, 2.1's without
# eco/access.patch as well, and 2.0's without eco/fence.patch as well. Only the flows of those releases read them, and make signoff runs none of those.
# A file is rewritten only when its content changes.
rtl_files = $(1)/common/er_pkg.sv $(filter-out $(1)/common/er_pkg.sv,$(sort $(wildcard $(1)/common/*.sv))) \
  $(sort $(wildcard $(1)/core/*.sv))
RTL_50 := $(ROOT)/rtl
RTL_40 := $(ROOT)/build/release_4.0/rtl
RTL_40_CHECK := $(ROOT)/build/release_4.0/sources.ok
RTL_30 := $(ROOT)/build/release_3.0/rtl
RTL_30_CHECK := $(ROOT)/build/release_3.0/sources.ok
RTL_21 := $(ROOT)/build/release_2.1/rtl
RTL_21_CHECK := $(ROOT)/build/release_2.1/sources.ok
RTL_20 := $(ROOT)/build/release_2.0/rtl
RTL_20_CHECK := $(ROOT)/build/release_2.0/sources.ok
RTL_PACKAGE := $(RTL_20)/common/er_pkg.sv
RTL_COMMON := $(filter $(RTL_20)/common/%,$(call rtl_files,$(RTL_20)))
CORE_SOURCES := $(call rtl_files,$(RTL_50))
TOP_SOURCES_50 := $(CORE_SOURCES) $(sort $(wildcard $(RTL_50)/top/*.sv))
TOP_SOURCES := $(patsubst $(RTL_50)/%,$(RTL_20)/%,$(TOP_SOURCES_50))
TOP_SOURCES_21 := $(patsubst $(RTL_50)/%,$(RTL_21)/%,$(TOP_SOURCES_50))
TOP_SOURCES_30 := $(patsubst $(RTL_50)/%,$(RTL_30)/%,$(TOP_SOURCES_50))
TOP_SOURCES_40 := $(patsubst $(RTL_50)/%,$(RTL_40)/%,$(TOP_SOURCES_50))

# rebuild_sources TARGET_RTL,FROM_RTL,PATCH,SUMS,RELEASE: take PATCH back out of a copy of FROM_RTL, check the copy
# against SUMS, and write the files that differ into TARGET_RTL
define rebuild_sources
rm -rf $(@D)/copy
mkdir -p $(@D)/copy $(1)
cp -r $(2) $(@D)/copy/rtl
patch -s -R -p1 -d $(@D)/copy <$(3)
cd $(@D)/copy && sha256sum --quiet -c $(4)
cd $(@D)/copy && find rtl -name '*.sv' | sort | diff - <(cut -c67- $(4))
cd $(@D)/copy/rtl && for file in */*.sv; do \
  mkdir -p $(1)/$$(dirname $$file); cmp -s $$file $(1)/$$file || cp $$file $(1)/$$file; \
done
echo "release $(5): sources rebuilt from $(notdir $(2))/ and $(notdir $(3)), equal to the release's sums"
touch $@
endef

$(RTL_40_CHECK): $(TOP_SOURCES_50) $(ROOT)/eco/tag_wait.patch $(ROOT)/eco/release_4.0/sources.sha256
	$(call rebuild_sources,$(RTL_40),$(RTL_50),$(ROOT)/eco/tag_wait.patch,$(ROOT)/eco/release_4.0/sources.sha256,4.0)

$(RTL_40)/%.sv: $(RTL_40_CHECK) ;

$(RTL_30_CHECK): $(TOP_SOURCES_40) $(ROOT)/eco/source_wait.patch $(ROOT)/eco/release_3.0/sources.sha256
	$(call rebuild_sources,$(RTL_30),$(RTL_40),$(ROOT)/eco/source_wait.patch,$(ROOT)/eco/release_3.0/sources.sha256,3.0)

$(RTL_30)/%.sv: $(RTL_30_CHECK) ;

$(RTL_21_CHECK): $(TOP_SOURCES_30) $(ROOT)/eco/access.patch $(ROOT)/eco/release_2.1/sources.sha256
	$(call rebuild_sources,$(RTL_21),$(RTL_30),$(ROOT)/eco/access.patch,$(ROOT)/eco/release_2.1/sources.sha256,2.1)

$(RTL_21)/%.sv: $(RTL_21_CHECK) ;

$(RTL_20_CHECK): $(TOP_SOURCES_21) $(ROOT)/eco/fence.patch $(ROOT)/eco/release_2.0/sources.sha256
	$(call rebuild_sources,$(RTL_20),$(RTL_21),$(ROOT)/eco/fence.patch,$(ROOT)/eco/release_2.0/sources.sha256,2.0)

$(RTL_20)/%.sv: $(RTL_20_CHECK) ;
# Speed grade of the layout
# Release 2.0 closes both levels at 8 ns (125 MHz). Synthesis and the flow read the grade file and a level's
# functional constraints as one file, joined here; sign-off reads the two files in that order. The level's file
# alone gives the 100 MHz grade.
GRADE_SDC := $(ROOT)/constraints/grade_125.sdc
FLOW_SDC_DIR := $(ROOT)/build/constraints
CORE_SDC := $(FLOW_SDC_DIR)/core_router_func.sdc
TOP_SDC := $(FLOW_SDC_DIR)/pleione_er_func.sdc

# Libraries
CORE_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MEMORIES := RM_IHPSG13_1P_1024x32_c2_bm_bist
slow_libs = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,$(1),$(FLOW_PLATFORM)/lib/$(memory)_slow_1p08V_125C.lib)
TECH_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LEFS = $(TECH_LEFS) $(foreach memory,$(CORE_MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef)

.PHONY: platform synth synth-core_router synth-pleione_er outline-core_router floorplan-core_router \
  place-core_router check-core_router check-core_router-bad picture-core_router check-withdrawn-macro \
  check-withdrawn-macro-bad check-floorplan check-floorplan-core_router check-floorplan-bad \
  equivalence-core_router ci-core_router place

# Constraints of the layout's grade
$(FLOW_SDC_DIR)/%.sdc: $(GRADE_SDC) $(ROOT)/constraints/%.sdc
	mkdir -p $(@D)
	cat $^ >$@.partial
	if cmp -s $@.partial $@; then rm $@.partial; else mv $@.partial $@; fi

# Platform copy
platform: $(FLOW_PLATFORM)/memories.txt

$(FLOW_PLATFORM)/memories.txt: $(ROOT)/flow/common/make_platform.sh
	bash $< $(FLOW_PLATFORM)

# Synthesis
synth: synth-core_router synth-pleione_er

synth-core_router: $(CORE_BUILD)/synth_cells.txt

$(CORE_BUILD)/synth/core_router.v: $(CORE_SOURCES) $(CORE_SDC) $(ROOT)/tools/synth.tcl $(FLOW_PLATFORM)/memories.txt
	mkdir -p $(@D)
	SYNTH_TOP=core_router SYNTH_OUT=$(@D) SYNTH_SOURCES="$(CORE_SOURCES)" SYNTH_INCLUDE=$(ROOT)/rtl/common \
	  SYNTH_LIBS="$(call slow_libs,$(CORE_MEMORIES))" SYNTH_LEF="$(TECH_LEFS)" SYNTH_SDC=$(CORE_SDC) \
	  SYNTH_DONT_USE="$$(cat $(ROOT)/flow/common/dont_use.txt)" \
	  $(SYNTH_RUN) >$(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(@D)/synth.log

$(CORE_BUILD)/synth_cells.txt: $(CORE_BUILD)/synth/core_router.v $(ROOT)/flow/common/count_cells.py
	$(PYTHON) $(ROOT)/flow/common/count_cells.py --netlist $< --top core_router \
	  --liberty $(call slow_libs,$(CORE_MEMORIES)) --output $@

# The top is counted with the core routers as boxes, so its own logic stands alone.
synth-pleione_er: $(TOP_BUILD)/synth_cells.txt

$(TOP_BUILD)/synth/pleione_er.v: $(TOP_SOURCES) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(FLOW_PLATFORM)/memories.txt
	mkdir -p $(@D)
	SYNTH_TOP=pleione_er SYNTH_OUT=$(@D) SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_INCLUDE=$(ROOT)/rtl/common \
	  SYNTH_BLACKBOXES=core_router SYNTH_LIBS="$(call slow_libs,$(TOP_MEMORIES))" SYNTH_LEF="$(TECH_LEFS)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_DONT_USE="$$(cat $(ROOT)/flow/common/dont_use.txt)" \
	  $(SYNTH_RUN) >$(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(@D)/synth.log

$(TOP_BUILD)/synth_cells.txt: $(TOP_BUILD)/synth/pleione_er.v $(ROOT)/flow/common/count_cells.py
	$(PYTHON) $(ROOT)/flow/common/count_cells.py --netlist $< --top pleione_er --box core_router \
	  --liberty $(call slow_libs,$(TOP_MEMORIES)) --output $@

# Frozen outline
# The core is sized from the routed cell area of the first full pass (fill cells left out), 361,418 um2 in
# make own-floorplan-figures on that run's routed partition, for 52% utilization with W = H + 190 um. The macro
# area comes from the synthesized netlist. The trial outline took the synthesized area with scan flops plus 8%
# (OUTLINE_ARGS = --growth 1.08).
FROZEN_CELL_AREA_UM2 := 361418
OUTLINE_ARGS ?= --cell-area $(FROZEN_CELL_AREA_UM2)
outline-core_router: $(CORE_BUILD)/outline.mk

$(CORE_BUILD)/outline.mk: $(CORE_BUILD)/synth_cells.txt $(ROOT)/flow/common/outline.py $(ROOT)/mk/flow.mk
	$(PYTHON) $(ROOT)/flow/common/outline.py --cells $< --utilization 0.52 $(OUTLINE_ARGS) --width-excess 190 \
	  --margin-x 4.80 --margin-y 3.78 --text $(CORE_BUILD)/outline.txt --make $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Core router through placement
CORE_FLOW_HOME := $(CORE_BUILD)/flow
CORE_RESULTS := $(CORE_FLOW_HOME)/results/ihp-sg13g2/core_router/base
CORE_LOGS := $(CORE_FLOW_HOME)/logs/ihp-sg13g2/core_router/base
CORE_FLOW = $(MAKE) --no-print-directory -C $(CORE_FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/core_router/config.mk FLOW_ROOT=$(ROOT) BUILD_ROOT=$(ROOT)/build \
  WORK_HOME=$(CORE_FLOW_HOME) YOSYS_EXE=$$(command -v yosys) $(ROUTER_FLOW_VARS) $(ROUTER_TREE_VARS)
CORE_FLOW_INPUTS := $(CORE_BUILD)/synth/core_router.v $(CORE_BUILD)/outline.mk $(CORE_SDC) \
  $(addprefix $(ROOT)/flow/common/,ihp-sg13g2.mk dont_use.txt make_tracks.tcl fastroute.tcl scan_replace.tcl scan_stitch.tcl) \
  $(wildcard $(ROOT)/flow/core_router/*)

floorplan-core_router: $(CORE_RESULTS)/2_floorplan.odb
place-core_router: $(CORE_RESULTS)/3_place.odb
place: place-core_router

$(CORE_RESULTS)/2_floorplan.odb: $(CORE_FLOW_INPUTS)
	rm -rf $(CORE_FLOW_HOME)
	mkdir -p $(CORE_FLOW_HOME)
	$(CORE_FLOW) floorplan

$(CORE_RESULTS)/3_place.odb: $(CORE_RESULTS)/2_floorplan.odb
	$(CORE_FLOW) -o $(CORE_RESULTS)/1_2_yosys.v -o $(CORE_RESULTS)/1_2_yosys.sdc place

# Placement checks, timing, DEF and netlist
CORE_SLOW_LIBS = $(call slow_libs,$(CORE_MEMORIES))
CORE_FAST_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach memory,$(CORE_MEMORIES),$(FLOW_PLATFORM)/lib/$(memory)_fast_1p32V_m55C.lib)
CORE_REPORTS := $(CORE_BUILD)/reports
UNMATCHED_NAMES := STA-[0-9]+\].*(not found|does nothing|matched nothing)|SDC-002

# Arguments: constraints, reports folder, DEF, netlist
define place_check
	mkdir -p $(2)
	( CHECK_ODB=$(CORE_RESULTS)/3_place.odb CHECK_SDC=$(1) CHECK_REPORTS=$(2) CHECK_DEF=$(3) CHECK_NETLIST=$(4) \
	  PLATFORM_DIR=$(FLOW_PLATFORM) SLOW_LIB_FILES="$(CORE_SLOW_LIBS)" FAST_LIB_FILES="$(CORE_FAST_LIBS)" \
	  $(ROUTER_RUN) $(ROOT)/flow/common/check_place.tcl >$(2)/check_place.log 2>&1; status=$$?; \
	  cat $(2)/check_place.log; \
	  if grep -HE "$(UNMATCHED_NAMES)" $(CORE_BUILD)/synth/synth.log $(CORE_LOGS)/*.log $(2)/check_place.log; then \
	    echo "check: FAIL constraints name objects that do not exist"; status=1; \
	  else \
	    echo "check: every constraint matches, in synthesis, the flow's logs and the check"; \
	  fi; \
	  exit $$status )
endef

check-core_router: $(CORE_BUILD)/placed.def

$(CORE_BUILD)/placed.def: $(CORE_RESULTS)/3_place.odb $(ROOT)/flow/common/check_place.tcl
	$(call place_check,$(CORE_SDC),$(CORE_REPORTS),$@.partial,$(CORE_BUILD)/placed.v)
	mv $@.partial $@

# The check must fail on constraints with gaps and a name that matches nothing
check-core_router-bad: $(CORE_RESULTS)/3_place.odb
	$(call place_check,$(ROOT)/tests/cases/check_place/incomplete.sdc,$(TEST_BUILD)/check_place,$(TEST_BUILD)/check_place/placed.def,$(TEST_BUILD)/check_place/placed.v) \
	  && { echo "check-core_router-bad: FAIL the check passed on incomplete constraints"; exit 1; } || true
	@if grep -q "FAIL constraints have gaps" $(TEST_BUILD)/check_place/check_place.log && \
	  grep -q "STA-0366.*link_tag_ready" $(TEST_BUILD)/check_place/check_place.log; then \
	  echo "check-core_router-bad: the check failed on the gaps and on the unmatched name, as it must"; \
	else \
	  echo "check-core_router-bad: FAIL the check did not report both faults"; exit 1; \
	fi

# Layout picture
picture-core_router: $(CORE_BUILD)/placed.png

$(CORE_BUILD)/placed.png: $(CORE_BUILD)/placed.def $(ROOT)/flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_splash -no_init -exit $(ROOT)/flow/common/picture.tcl

# Flow settings that the floorplan check reads
SETTINGS_NAMES := MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_PLACE_HALO IO_PLACER_V

$(CORE_BUILD)/flow_settings.txt: $(CORE_FLOW_INPUTS)
	$(CORE_FLOW) $(addprefix print-,$(SETTINGS_NAMES)) >$@.partial
	mv $@.partial $@

# Floorplan and scan check
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen FLOORPLAN_LEFS="$(CELL_LEFS)" FLOORPLAN_DEF=$(CORE_BUILD)/placed.def \
  openroad -no_splash -no_init -exit $(ROOT)/scripts/check_floorplan.tcl
check-floorplan: check-floorplan-core_router

check-floorplan-core_router: $(CORE_BUILD)/placed.def $(CORE_BUILD)/flow_settings.txt
	FLOORPLAN_SETTINGS=$(CORE_BUILD)/flow_settings.txt $(FLOORPLAN_CHECK)

# The check must fail on settings whose top routing layer is TopMetal1
check-floorplan-bad: $(CORE_BUILD)/placed.def
	mkdir -p $(TEST_BUILD)
	FLOORPLAN_SETTINGS=$(ROOT)/tests/cases/check_floorplan/wrong_top_layer.txt $(FLOORPLAN_CHECK) \
	  >$(TEST_BUILD)/check_floorplan_bad.log 2>&1; status=$$?; cat $(TEST_BUILD)/check_floorplan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL top routing layer is TopMetal1" $(TEST_BUILD)/check_floorplan_bad.log; then \
	    echo "check-floorplan-bad: the check failed on the wrong top layer, as it must"; \
	  else \
	    echo "check-floorplan-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

# Withdrawn memory check
WITHDRAWN_CHECK = $${PYTHON_EXE:-python3} $(ROOT)/scripts/check_withdrawn_macro.py
WITHDRAWN_INPUTS = $(CORE_BUILD)/synth/core_router.v $(CORE_BUILD)/placed.def $(CORE_BUILD)/placed.v \
  $(foreach memory,$(CORE_MEMORIES),$(FLOW_PLATFORM)/gds/$(memory).gds)

check-withdrawn-macro: $(CORE_BUILD)/placed.def
	$(WITHDRAWN_CHECK) $(WITHDRAWN_INPUTS) $(wildcard $(TOP_BUILD)/synth/pleione_er.v)

# The check must fail on a netlist that instantiates the withdrawn shape
check-withdrawn-macro-bad:
	mkdir -p $(TEST_BUILD)
	$(WITHDRAWN_CHECK) $(ROOT)/tests/cases/check_withdrawn_macro/withdrawn_tag_table.v \
	  >$(TEST_BUILD)/check_withdrawn_macro_bad.log 2>&1; status=$$?; cat $(TEST_BUILD)/check_withdrawn_macro_bad.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL" $(TEST_BUILD)/check_withdrawn_macro_bad.log; then \
	    echo "check-withdrawn-macro-bad: the check failed on the withdrawn shape, as it must"; \
	  else \
	    echo "check-withdrawn-macro-bad: FAIL the check did not fail (exit $$status)"; exit 1; \
	  fi

# Equivalence of the placed netlist with the RTL, scan held off
equivalence-core_router: $(CORE_BUILD)/placed.def
	$(EQUIVALENCE_RUN) $(CORE_BUILD)/equivalence core_router $(CORE_BUILD)/placed.v $(CORE_BUILD)/synth/stages \
	  $(ROOT)/rtl/common "$(CORE_SLOW_LIBS)" $(CORE_SOURCES)

# The partition's part of CI
ci-core_router: check-withdrawn-macro-bad check-core_router check-core_router-bad check-floorplan-core_router check-floorplan-bad \
  check-withdrawn-macro equivalence-core_router

# Core router from placement to GDS
# Each stage reruns the flow's step unconditionally, so a changed hook takes effect from its own stage on.
CORE_FINAL_20 := $(CORE_BUILD)/final
CORE_VIEWS_20 := $(CORE_BUILD)/views
CORE_TYP_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach memory,$(CORE_MEMORIES),$(FLOW_PLATFORM)/lib/$(memory)_typ_1p20V_25C.lib)

.PHONY: cts-core_router grt-core_router route-core_router final-core_router views-partition-core_router \
  routed-picture-core_router gds-core_router

cts-core_router: $(CORE_RESULTS)/4_cts.odb
grt-core_router: $(CORE_RESULTS)/5_1_grt.odb
route-core_router: $(CORE_RESULTS)/5_route.odb
gds-core_router: $(CORE_FINAL_20)/core_router.gds
final-core_router: $(CORE_FINAL_20)/core_router.gds $(CORE_VIEWS_20)/core_router.lef

$(CORE_RESULTS)/4_cts.odb: $(CORE_RESULTS)/3_place.odb $(ROOT)/flow/common/post_cts.tcl $(ROOT)/flow/common/macro_skew.tcl \
  $(ROOT)/tools/tools.mk
	$(CORE_FLOW) do-cts
	grep -E "post cts|worst slack" $(CORE_LOGS)/4_1_cts.log

$(CORE_RESULTS)/5_1_grt.odb: $(CORE_RESULTS)/4_cts.odb $(ROOT)/flow/common/port_antennas.tcl
	$(CORE_FLOW) do-5_1_grt
	grep -E "port antennas|Total.*Overflow|GRT-0096|worst slack" $(CORE_LOGS)/5_1_grt.log | tail -8

$(CORE_RESULTS)/5_route.odb: $(CORE_RESULTS)/5_1_grt.odb
	$(CORE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E "DRT-0199|violations|antenna" $(CORE_LOGS)/5_2_route.log | tail -6

# Final database, netlist, parasitics and GDS
$(CORE_FINAL_20)/core_router.gds: $(CORE_RESULTS)/5_route.odb
	$(CORE_FLOW) do-finish do-gds
	mkdir -p $(@D)
	cp $(CORE_RESULTS)/6_final.def $(@D)/core_router.def
	cp $(CORE_RESULTS)/6_final.v $(@D)/core_router.v
	cp $(CORE_RESULTS)/6_final.spef $(@D)/core_router.spef
	cp $(CORE_RESULTS)/6_final.sdc $(@D)/core_router.sdc
	cp $(CORE_RESULTS)/6_final.gds $@

# Abstract and timing views
# Each corner is written in a session of its own, from the constraints less their drivers. The extraction rules
# are nominal, so the wire capacitance is scaled by 1.12 for the slow view and by 0.88 for the fast one, as
# sign-off does for its slow and fast corners.
views-partition-core_router: $(CORE_VIEWS_20)/core_router.lef

$(CORE_VIEWS_20)/core_router.lef: $(CORE_FINAL_20)/core_router.gds $(ROOT)/flow/common/write_views.tcl \
  $(ROOT)/flow/common/scale_spef.py $(CORE_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $(CORE_SDC) >$(@D)/core_router_views.sdc
	for corner in fast typ slow; do \
	  case $$corner in \
	    slow) libs="$(CORE_SLOW_LIBS)"; factor=1.12;; \
	    typ) libs="$(CORE_TYP_LIBS)"; factor=1.0;; \
	    fast) libs="$(CORE_FAST_LIBS)"; factor=0.88;; \
	  esac; \
	  $(PYTHON) $(ROOT)/flow/common/scale_spef.py --input $(CORE_FINAL_20)/core_router.spef \
	    --output $(@D)/core_router_$$corner.spef --factor $$factor || exit 1; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DESIGN=core_router VIEW_LIB_FILES="$$libs" \
	    VIEW_ODB=$(CORE_RESULTS)/6_final.odb VIEW_SPEF=$(@D)/core_router_$$corner.spef VIEW_SDC=$(@D)/core_router_views.sdc \
	    $(ROUTER_RUN) $(ROOT)/flow/common/write_views.tcl >$(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	grep -h "views:" $(@D)/views_*.log

# Routed picture
routed-picture-core_router: $(CORE_BUILD)/routed.png

$(CORE_BUILD)/routed.png: $(CORE_FINAL_20)/core_router.gds $(ROOT)/flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(CORE_FINAL_20)/core_router.def PICTURE_PNG=$@ \
	  PICTURE_SIGNALS=1 openroad -no_splash -no_init -exit $(ROOT)/flow/common/picture.tcl

# Reduce it for the run records
.PHONY: runs-picture-core_router
runs-picture-core_router: $(CORE_BUILD)/routed.png
	convert $< -resize 800x800 -colors 64 $(ROOT)/runs/core_router_routed.png

# Stage figures: slack at both corners, clock tree, limits and area
.PHONY: report-core_router check-macro-straps check-macro-straps-bad
STAGE_REPORT = PLATFORM_DIR=$(FLOW_PLATFORM) SLOW_LIB_FILES="$(CORE_SLOW_LIBS)" FAST_LIB_FILES="$(CORE_FAST_LIBS)" \
  STAGE_SDC=$(CORE_SDC) $(ROUTER_RUN) $(ROOT)/flow/common/report_stage.tcl

report-core_router: $(CORE_FINAL_20)/core_router.gds $(ROOT)/flow/common/report_stage.tcl
	mkdir -p $(CORE_REPORTS)
	STAGE_ODB=$(CORE_RESULTS)/4_cts.odb STAGE_PARASITICS=placement $(STAGE_REPORT) >$(CORE_REPORTS)/stage_cts.txt 2>&1
	STAGE_ODB=$(CORE_RESULTS)/5_1_grt.odb STAGE_PARASITICS=global_routing $(STAGE_REPORT) >$(CORE_REPORTS)/stage_grt.txt 2>&1
	STAGE_ODB=$(CORE_RESULTS)/6_final.odb STAGE_PARASITICS=$(CORE_FINAL_20)/core_router.spef $(STAGE_REPORT) \
	  >$(CORE_REPORTS)/stage_final.txt 2>&1
	for stage in cts grt final; do echo "== $$stage"; sed -n '/^stage:/,$$p' $(CORE_REPORTS)/stage_$$stage.txt; done

# Macro supply straps on the routed partition
STRAP_CHECK = STRAP_ODB=$(CORE_RESULTS)/6_final.odb $(ROUTER_RUN) $(ROOT)/flow/common/check_macro_straps.tcl

check-macro-straps: $(CORE_FINAL_20)/core_router.gds
	$(STRAP_CHECK)

# The check must fail once the vias over one macro are gone
check-macro-straps-bad: $(CORE_FINAL_20)/core_router.gds
	mkdir -p $(TEST_BUILD)
	STRAP_REMOVE_ONE=1 $(STRAP_CHECK) >$(TEST_BUILD)/check_macro_straps_bad.log 2>&1; status=$$?; \
	  cat $(TEST_BUILD)/check_macro_straps_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL 3 supply pins" $(TEST_BUILD)/check_macro_straps_bad.log; then \
	    echo "check-macro-straps-bad: the check failed on the unstrapped macro, as it must"; \
	  else \
	    echo "check-macro-straps-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

# Withdrawn memory in the routed partition
.PHONY: check-withdrawn-macro-routed
check-withdrawn-macro-routed: $(CORE_FINAL_20)/core_router.gds
	$(WITHDRAWN_CHECK) $(CORE_FINAL_20)/core_router.def $(CORE_FINAL_20)/core_router.v $(CORE_FINAL_20)/core_router.gds
