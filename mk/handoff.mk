# Hand-off views of the cluster: GDS, netlists, abstract, timing models, parasitics and constraints

HANDOFF := $(ROOT)/build/handoff
HANDOFF_BAD := $(ROOT)/build/handoff_bad
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_SCRIPTS := $(ROOT)/flow/handoff
HANDOFF_CHECKS := $(ROOT)/scripts/handoff
HANDOFF_CASES := $(ROOT)/tests/cases/handoff
HANDOFF_THREADS := 4
HANDOFF_PYTHON_KLAYOUT = $${PYTHON_EXE:-python3}
HANDOFF_PARTITIONS := u_core0 u_core1 u_core2 u_core3
HANDOFF_MEMORIES := $(CORE_MEMORIES) $(TOP_MEMORIES)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_GRADES := 100 125

# Every session of the hand-off uses four threads
$(HANDOFF)/%: TOOL_THREADS := $(HANDOFF_THREADS)
$(HANDOFF_BAD)/%: TOOL_THREADS := $(HANDOFF_THREADS)
handoff handoff-gds handoff-netlist handoff-lef handoff-lib handoff-spef handoff-sdc handoff-check \
  handoff-check-bad handoff-held-bad handoff-gds-bad handoff-sdc-bad handoff-pins-bad handoff-partition-stream \
  handoff-partition-stream-bad: TOOL_THREADS := $(HANDOFF_THREADS)

# Final databases of both levels
handoff_odb_pleione_er := $(TOP_FINAL_ODB)
handoff_odb_core_router := $(CORE_FINAL)/core_router.odb
HANDOFF_LAYOUTS = $(handoff_odb_pleione_er) $(handoff_odb_core_router) $(TOP_FINAL)/pleione_er.gds \
  $(TOP_FINAL)/pleione_er.def $(CORE_VIEWS)/core_router_slow.lib

# Libraries by corner
handoff_libs = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach memory,$(HANDOFF_MEMORIES),$(FLOW_PLATFORM)/lib/$(memory)_$(2).lib)
HANDOFF_LIBS_slow = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ = $(call handoff_libs,typ_1p20V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# Views
HANDOFF_NETLISTS := $(foreach level,pleione_er core_router,$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level)_pg.v)
HANDOFF_SPEFS := $(foreach level,pleione_er core_router,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef))
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/pleione_er_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/sdc/pleione_er_$(mode)_$(grade).sdc))
HANDOFF_REFERENCES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/reference_$(corner).txt)
HANDOFF_VIEWS := $(HANDOFF)/gds/pleione_er.gds $(HANDOFF_NETLISTS) $(HANDOFF)/lef/pleione_er.lef $(HANDOFF_MODELS) \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_REFERENCES)

.PHONY: handoff handoff-gds handoff-netlist handoff-lef handoff-lib handoff-spef handoff-sdc handoff-check \
  handoff-check-bad handoff-gds-bad handoff-sdc-bad handoff-pins-bad handoff-outline handoff-outline-bad \
  handoff-pins-1.1 handoff-pins-1.1-bad handoff-partition-stream handoff-partition-stream-bad

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-outline
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-pins-1.1
	$(MAKE) --no-print-directory $(HANDOFF)/partition_stream.txt
	$(MAKE) --no-print-directory $(HANDOFF)/mask_list.txt
	ls -l $(HANDOFF_VIEWS) $(HANDOFF)/partition_stream.txt $(HANDOFF)/mask_list.txt

handoff-gds: $(HANDOFF)/gds/pleione_er.gds
handoff-netlist: $(HANDOFF_NETLISTS)
handoff-lef: $(HANDOFF)/lef/pleione_er.lef
handoff-lib: $(HANDOFF_MODELS)
handoff-spef: $(HANDOFF_SPEFS)
handoff-sdc: $(HANDOFF_SDCS)

# Layout checksums
# The views follow the final databases through this list, which changes only when one of them does. The layouts
# are never rebuilt from here.
$(HANDOFF)/layouts.sha256: FORCE
	mkdir -p $(@D)
	for layout in $(HANDOFF_LAYOUTS); do \
	  test -e $$layout || { echo "handoff: FAIL $$layout is missing; build the final layouts first"; exit 1; }; \
	done
	sha256sum $(HANDOFF_LAYOUTS) >$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: the final layouts changed"; fi

# Merged GDS
# The top's GDS is checked for every block's layout and copied, since the flow merges it already.
$(HANDOFF)/gds/pleione_er.gds: $(HANDOFF)/layouts.sha256 $(HANDOFF_SCRIPTS)/gds.py $(HANDOFF)/netlist/pleione_er.v \
  $(HANDOFF)/netlist/core_router.v
	mkdir -p $(@D)
	$(HANDOFF_PYTHON_KLAYOUT) $(HANDOFF_SCRIPTS)/gds.py --gds $(TOP_FINAL)/pleione_er.gds --top pleione_er \
	  --partition core_router --memories $(HANDOFF_MEMORIES) --top-netlist $(HANDOFF)/netlist/pleione_er.v \
	  --partition-netlist $(HANDOFF)/netlist/core_router.v --def $(TOP_FINAL)/pleione_er.def \
	  --kit-gds $(foreach memory,$(HANDOFF_MEMORIES),$(FLOW_PLATFORM)/gds/$(memory).gds) \
	  --cells $(@D)/pleione_er_cells.txt --output $@

# The GDS check must fail on a stream whose partition cell is empty
handoff-gds-bad: $(HANDOFF)/netlist/pleione_er.v $(HANDOFF)/netlist/core_router.v
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PYTHON_KLAYOUT) $(HANDOFF_CASES)/empty_partition.py --input $(TOP_FINAL)/pleione_er.gds \
	  --output $(HANDOFF_BAD)/unmerged.gds --cell core_router
	$(HANDOFF_PYTHON_KLAYOUT) $(HANDOFF_SCRIPTS)/gds.py --gds $(HANDOFF_BAD)/unmerged.gds --top pleione_er \
	  --partition core_router --memories $(HANDOFF_MEMORIES) --top-netlist $(HANDOFF)/netlist/pleione_er.v \
	  --partition-netlist $(HANDOFF)/netlist/core_router.v --def $(TOP_FINAL)/pleione_er.def \
	  --kit-gds $(foreach memory,$(HANDOFF_MEMORIES),$(FLOW_PLATFORM)/gds/$(memory).gds) \
	  --cells $(HANDOFF_BAD)/unmerged_cells.txt --output $(HANDOFF_BAD)/copied.gds >$(HANDOFF_BAD)/gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_BAD)/gds.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL core_router has no layout" $(HANDOFF_BAD)/gds.log && [ ! -e $(HANDOFF_BAD)/copied.gds ]; then \
	    echo "handoff-gds-bad: the check failed on the empty partition and copied nothing, as it must"; \
	  else \
	    echo "handoff-gds-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

# Partition in the merged GDS
# The core_router cell of the merged stream must equal the partition's final GDS on every layer, as a record of
# it written here gives it, and the top must place it once for each instance.
HANDOFF_PARTITION_RECORD := $(ROOT)/build/records/core_router_final.json
PARTITION_STREAM = $(HANDOFF_PYTHON_KLAYOUT) $(HANDOFF_CHECKS)/partition_stream.py --record $(HANDOFF_PARTITION_RECORD) \
  --placements $(words $(HANDOFF_PARTITIONS))

$(HANDOFF_PARTITION_RECORD): $(CORE_FINAL)/core_router.gds $(ROOT)/scripts/eco/release_record.py
	mkdir -p $(@D)
	$(RELEASE_RECORD) --write --source "the build's final partition, for the hand-off's stream check" \
	  --def $(CORE_FINAL)/core_router.def --gds $< --record $@.partial --label "partition record"
	mv $@.partial $@

$(HANDOFF)/partition_stream.txt: $(HANDOFF)/gds/pleione_er.gds $(HANDOFF_PARTITION_RECORD) \
  $(HANDOFF_CHECKS)/partition_stream.py
	$(PARTITION_STREAM) --gds $< --label "partition stream" >$@.partial 2>&1; status=$$?; cat $@.partial; \
	  test $$status -eq 0
	mv $@.partial $@

handoff-partition-stream: $(HANDOFF)/partition_stream.txt

# The check must fail on a merged stream whose core_router cell holds the partition as routed, before its spare
# groups, and on one that places core_router three times
handoff-partition-stream-bad: $(HANDOFF)/gds/pleione_er.gds $(HANDOFF_PARTITION_RECORD)
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PYTHON_KLAYOUT) $(HANDOFF_CASES)/swap_partition.py --input $< --partition $(CORE_FINAL_20)/core_router.gds \
	  --cell core_router --output $(HANDOFF_BAD)/partition_unspared.gds
	$(HANDOFF_PYTHON_KLAYOUT) $(HANDOFF_CASES)/swap_partition.py --input $< --drop-placement --cell core_router \
	  --output $(HANDOFF_BAD)/partition_dropped.gds
	for case in "unspared|FAIL layers: .* differ|Activ (1/0) differs" \
	  "dropped|FAIL core_router is placed 3 times, not 4|PASS layers: all 34"; do \
	  name=$${case%%|*}; rest=$${case#*|}; first=$${rest%%|*}; second=$${rest#*|}; \
	  log=$(HANDOFF_BAD)/partition_stream_$$name.log; \
	  $(PARTITION_STREAM) --gds $(HANDOFF_BAD)/partition_$$name.gds --label "partition stream ($$name)" >$$log 2>&1; \
	  status=$$?; cat $$log; \
	  if [ $$status -eq 1 ] && grep -q "$$first" $$log && grep -q "$$second" $$log; then \
	    echo "handoff-partition-stream-bad: the check failed on the $$name stream, as it must"; \
	  else \
	    echo "handoff-partition-stream-bad: FAIL the check passed on the $$name stream or failed for another reason (exit $$status)"; \
	    exit 1; \
	  fi; \
	done

# Outline
# Every shape of the merged GDS, and of the partition's own, lies inside its level's outline, and each abstract's
# outline equals its GDS's extent.
handoff-outline: $(HANDOFF)/gds/pleione_er.gds $(HANDOFF)/lef/pleione_er.lef
	$(OUTLINE_CHECK) --gds $(CORE_FINAL)/core_router.gds --top core_router --def $(CORE_FINAL)/core_router.def \
	  --lef $(CORE_VIEWS)/core_router.lef
	$(OUTLINE_CHECK) --gds $(HANDOFF)/gds/pleione_er.gds --top pleione_er --def $(TOP_FINAL)/pleione_er.def \
	  --lef $(HANDOFF)/lef/pleione_er.lef $(OUTLINE_CLEARANCE)

# The outline check must fail on a copy of the merged GDS with shapes past the outline, against the same abstract
handoff-outline-bad: $(HANDOFF)/gds/pleione_er.gds $(HANDOFF)/lef/pleione_er.lef
	mkdir -p $(OUTLINE_CASES)
	$(OUTLINE_FAULTS) --input $(HANDOFF)/gds/pleione_er.gds --def $(TOP_FINAL)/pleione_er.def \
	  --output $(OUTLINE_CASES)/handoff_faults.gds
	$(call outline_expect_failure,handoff-outline,"FAIL the abstract's outline differs from the GDS extent" \
	  "FAIL pleione_er with 7 faults in 38 layers",\
	  $(OUTLINE_CHECK) --gds $(OUTLINE_CASES)/handoff_faults.gds --top pleione_er --def $(TOP_FINAL)/pleione_er.def \
	  --lef $(HANDOFF)/lef/pleione_er.lef $(OUTLINE_CLEARANCE))

# Netlists, logical and with supplies
$(HANDOFF)/netlist/%_pg.v: $(HANDOFF)/netlist/%.v ;

$(HANDOFF)/netlist/%.v: $(HANDOFF)/layouts.sha256 $(HANDOFF_SCRIPTS)/write_netlist.tcl
	mkdir -p $(@D)
	HANDOFF_ODB=$(handoff_odb_$*) HANDOFF_DIR=$(@D) $(ROUTER_RUN) $(HANDOFF_SCRIPTS)/write_netlist.tcl \
	  >$(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	grep "^netlist:" $(@D)/$*.log

# Parasitics
# The kit's extraction rules hold one nominal model, so each level is extracted once for the typical corner, and
# the slow and fast files scale every capacitance by 1.12 and 0.88, as for the partition's views.
$(HANDOFF)/spef/%_typ.spef: $(HANDOFF)/layouts.sha256 $(HANDOFF_SCRIPTS)/extract.tcl
	mkdir -p $(@D)
	HANDOFF_ODB=$(handoff_odb_$*) HANDOFF_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules HANDOFF_SPEF=$@ \
	  $(ROUTER_RUN) $(HANDOFF_SCRIPTS)/extract.tcl >$(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	grep "^extract:" $(@D)/$*.log

$(HANDOFF)/spef/%_slow.spef: $(HANDOFF)/spef/%_typ.spef $(ROOT)/flow/common/scale_spef.py
	$(PYTHON) $(ROOT)/flow/common/scale_spef.py --input $< --output $@ --factor 1.12

$(HANDOFF)/spef/%_fast.spef: $(HANDOFF)/spef/%_typ.spef $(ROOT)/flow/common/scale_spef.py
	$(PYTHON) $(ROOT)/flow/common/scale_spef.py --input $< --output $@ --factor 0.88

# Abstract
$(HANDOFF)/lef/pleione_er.lef: $(HANDOFF)/layouts.sha256 $(HANDOFF_SCRIPTS)/write_abstract.tcl \
  $(HANDOFF_SCRIPTS)/fix_abstract.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(handoff_odb_pleione_er) HANDOFF_LEF=$(HANDOFF_WORK)/pleione_er_abstract.lef \
	  $(ROUTER_RUN) $(HANDOFF_SCRIPTS)/write_abstract.tcl >$(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(PYTHON) $(HANDOFF_SCRIPTS)/fix_abstract.py --input $(HANDOFF_WORK)/pleione_er_abstract.lef --output $@

# Timing models
# Each corner is written in a session of its own from the flat routed cluster, with the functional constraints
# less their set_driving_cell lines and with scan left free, as the partition's views are.
$(HANDOFF_WORK)/pleione_er_model.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< >$@

$(HANDOFF)/lib/pleione_er_%.lib: $(HANDOFF)/netlist/pleione_er.v $(HANDOFF)/netlist/core_router.v \
  $(HANDOFF)/spef/pleione_er_%.spef $(HANDOFF)/spef/core_router_%.spef $(HANDOFF_WORK)/pleione_er_model.sdc \
  $(HANDOFF)/lef/pleione_er.lef $(HANDOFF_SCRIPTS)/write_model.tcl
	mkdir -p $(@D)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(@D) HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_TOP_NETLIST=$(HANDOFF)/netlist/pleione_er.v \
	  HANDOFF_PARTITION_NETLIST=$(HANDOFF)/netlist/core_router.v HANDOFF_TOP_SPEF=$(HANDOFF)/spef/pleione_er_$*.spef \
	  HANDOFF_PARTITION_SPEF=$(HANDOFF)/spef/core_router_$*.spef HANDOFF_PARTITIONS="$(HANDOFF_PARTITIONS)" \
	  HANDOFF_SDC=$(HANDOFF_WORK)/pleione_er_model.sdc HANDOFF_LEF=$(HANDOFF)/lef/pleione_er.lef \
	  $(ROUTER_RUN) $(HANDOFF_SCRIPTS)/write_model.tcl >$(@D)/model_$*.log 2>&1 || { tail -20 $(@D)/model_$*.log; exit 1; }
	grep "^model:\|^worst slack" $(@D)/model_$*.log

# Constraints by mode and grade, resolved for the chip
# Each mode is read on the routed top with the partitions' models at the slow corner, as sign-off reads it, once
# for each grade: the level's file alone for 100 MHz, and the grade file ahead of it for 125 MHz. The copy holds
# the grade's period as a plain value and its port timing references as register pins. It is then read back in a
# session of its own, and must give the same slack and match every name.
HANDOFF_SDC_ENV = HANDOFF_ODB=$(handoff_odb_pleione_er) HANDOFF_SPEF=$(HANDOFF)/spef/pleione_er_slow.spef \
  HANDOFF_LIBS="$(call slow_libs,$(TOP_MEMORIES)) $(CORE_VIEWS)/core_router_slow.lib"
HANDOFF_SDC_INPUTS = $(HANDOFF)/layouts.sha256 $(HANDOFF)/spef/pleione_er_slow.spef $(HANDOFF_SCRIPTS)/resolve_sdc.tcl \
  $(HANDOFF_SCRIPTS)/read_sdc.tcl
handoff_grade_sdc_100 :=
handoff_grade_sdc_125 = $(GRADE_SDC)
handoff_period_100 := 10.0
handoff_period_125 = $$(sed -n 's/^set ::pleione_clk_period_ns //p' $(GRADE_SDC))

# Arguments: copy name (mode_grade), mode, constraint copy, log folder
define handoff_read_back
	$(HANDOFF_SDC_ENV) HANDOFF_MODE=$(2) HANDOFF_SDC_OUT=$(3) $(ROUTER_RUN) $(HANDOFF_SCRIPTS)/read_sdc.tcl \
	  >$(4)/read_$(1).log 2>&1 || { tail -20 $(4)/read_$(1).log; echo "handoff: FAIL the $(1) copy cannot be read"; exit 1; }; \
	grep -h "^resolve_sdc:\|^read_sdc:" $(HANDOFF)/sdc/resolve_$(1).log $(4)/read_$(1).log; \
	if grep -HE "$(UNMATCHED_NAMES)" $(4)/read_$(1).log; then \
	  echo "handoff: FAIL the $(1) copy names objects that do not exist"; exit 1; \
	fi; \
	source=$$(sed -n 's/^resolve_sdc: .* source slack //p' $(HANDOFF)/sdc/resolve_$(1).log); \
	copy=$$(sed -n 's/^read_sdc: .* copy slack //p' $(4)/read_$(1).log); \
	if [ -z "$$source" ] || [ "$$source" != "$$copy" ]; then \
	  echo "handoff: FAIL the $(1) copy gives slack $$copy, the source $$source"; exit 1; \
	fi
endef

# Arguments: mode, grade
define handoff_resolve
	mkdir -p $(@D)
	$(HANDOFF_SDC_ENV) HANDOFF_MODE=$(1) HANDOFF_GRADE=$(2) HANDOFF_GRADE_SDC=$(handoff_grade_sdc_$(2)) \
	  HANDOFF_SDC=$(ROOT)/constraints/pleione_er_$(1).sdc HANDOFF_SDC_OUT=$@.partial \
	  $(ROUTER_RUN) $(HANDOFF_SCRIPTS)/resolve_sdc.tcl >$(@D)/resolve_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(@D)/resolve_$(1)_$(2).log; exit 1; }
	period=$(handoff_period_$(2)); \
	  if [ -z "$$period" ] || ! grep -qx "set clk_period $$period" $@.partial; then \
	    echo "handoff: FAIL the $(1)_$(2) copy does not set clk_period to the grade's $$period ns"; exit 1; \
	  fi
	$(call handoff_read_back,$(1)_$(2),$(1),$@.partial,$(@D))
	mv $@.partial $@
endef

$(HANDOFF)/sdc/pleione_er_%_100.sdc: $(ROOT)/constraints/pleione_er_%.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_resolve,$*,100)

$(HANDOFF)/sdc/pleione_er_%_125.sdc: $(ROOT)/constraints/pleione_er_%.sdc $(GRADE_SDC) $(HANDOFF_SDC_INPUTS)
	$(call handoff_resolve,$*,125)

# Port timing reference at each corner
# Each corner is read in a session of its own, with the partitions' models of that corner, at the layout's grade.
# The tree's arrivals do not depend on the period, so both grades' functional copies must name the same registers.
handoff_references = grep -o "reference_pin \[get_pins {[^}]*}\]" $(1)

$(HANDOFF)/sdc/reference_%.txt: $(HANDOFF)/sdc/pleione_er_func_125.sdc $(HANDOFF)/sdc/pleione_er_func_100.sdc \
  $(HANDOFF)/spef/pleione_er_%.spef $(HANDOFF_SCRIPTS)/port_reference.tcl
	if [ -z "$$($(call handoff_references,$<))" ] || \
	  [ "$$($(call handoff_references,$<))" != "$$($(call handoff_references,$(word 2,$^)))" ]; then \
	  echo "handoff: FAIL the 100 and 125 MHz functional copies count from different registers"; exit 1; \
	fi
	HANDOFF_ODB=$(handoff_odb_pleione_er) HANDOFF_SPEF=$(HANDOFF)/spef/pleione_er_$*.spef HANDOFF_CORNER=$* \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$*) $(CORE_VIEWS)/core_router_$*.lib" HANDOFF_GRADE_SDC=$(GRADE_SDC) \
	  HANDOFF_SDC=$(ROOT)/constraints/pleione_er_func.sdc HANDOFF_SDC_OUT=$< \
	  $(ROUTER_RUN) $(HANDOFF_SCRIPTS)/port_reference.tcl >$(@D)/reference_$*.log 2>&1 \
	  || { tail -20 $(@D)/reference_$*.log; exit 1; }
	grep "^port_reference:" $(@D)/reference_$*.log >$@
	cat $@

# The read-back must fail on a 125 MHz functional copy whose clk reference names a register that does not exist,
# and on one whose mesh inputs arrive 2 ns later
handoff-sdc-bad: $(HANDOFF)/sdc/pleione_er_func_125.sdc
	mkdir -p $(HANDOFF_BAD)/misnamed $(HANDOFF_BAD)/moved
	sed '/^set clk_outside /s/-reference_pin \[get_pins {/&absent_/' $< >$(HANDOFF_BAD)/misnamed/pleione_er_func_125.sdc
	sed 's/-max 4.0 $$mesh_inputs/-max 6.0 $$mesh_inputs/' $< >$(HANDOFF_BAD)/moved/pleione_er_func_125.sdc
	for case in misnamed:"cannot be read" moved:"gives slack"; do \
	  folder=$(HANDOFF_BAD)/$${case%%:*}; \
	  if cmp -s $< $$folder/pleione_er_func_125.sdc; then echo "handoff-sdc-bad: FAIL the $${case%%:*} copy is unchanged"; exit 1; fi; \
	  ( $(call handoff_read_back,func_125,func,$$folder/pleione_er_func_125.sdc,$$folder) ) >$$folder/sdc.log 2>&1; \
	  status=$$?; grep "^read_sdc:\|FAIL" $$folder/sdc.log; \
	  if [ $$status -ne 0 ] && grep -q "handoff: FAIL the func_125 copy $${case#*:}" $$folder/sdc.log; then \
	    echo "handoff-sdc-bad: the read-back failed on the $${case%%:*} copy, as it must"; \
	  else \
	    echo "handoff-sdc-bad: FAIL the read-back of the $${case%%:*} copy passed or failed for another reason"; exit 1; \
	  fi; \
	done

# View check
# Each model and the flat routed cluster are timed port by port with the same constraints at its corner, and the
# pins of the netlist, the abstract and the three models are compared. The functional constraints hold test_mode
# at 0, so it must have no arc on either side.
HANDOFF_PORT_SDC = PORT_SDC=$(HANDOFF_WORK)/pleione_er_model.sdc
handoff_routed_ports = PORT_DESIGN=routed PORT_TOP=pleione_er PORT_LIBS="$(HANDOFF_LIBS_$(1))" \
  PORT_NETLISTS="$(HANDOFF)/netlist/core_router.v $(HANDOFF)/netlist/pleione_er.v" \
  PORT_SPEF="$(HANDOFF)/spef/pleione_er_$(1).spef $(foreach instance,$(HANDOFF_PARTITIONS),$(instance)=$(HANDOFF)/spef/core_router_$(1).spef)"
HANDOFF_MODEL_PORTS = PORT_DESIGN=model PORT_TOP=pleione_er_model PORT_NETLISTS=$(HANDOFF_CHECK)/model_wrapper.v PORT_SPEF=
HANDOFF_TABLES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/routed_$(corner).tsv $(HANDOFF_CHECK)/model_$(corner).tsv)

# Arguments: slow model, its port timing table, abstract, further options
define handoff_check_views
	$(PYTHON) $(HANDOFF_CHECKS)/check_views.py check --top pleione_er --netlist $(HANDOFF)/netlist/pleione_er.v \
	  --pg-netlist $(HANDOFF)/netlist/pleione_er_pg.v --lef $(3) --def $(TOP_FINAL)/pleione_er.def \
	  --liberty $(1) $(HANDOFF)/lib/pleione_er_typ.lib $(HANDOFF)/lib/pleione_er_fast.lib \
	  --timing slow $(HANDOFF_CHECK)/routed_slow.tsv $(2) \
	  --timing typ $(HANDOFF_CHECK)/routed_typ.tsv $(HANDOFF_CHECK)/model_typ.tsv \
	  --timing fast $(HANDOFF_CHECK)/routed_fast.tsv $(HANDOFF_CHECK)/model_fast.tsv \
	  --limit-ps 50 --held test_mode --supplies VDD VSS --supply-layer TopMetal2 --obstruction-layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 $(4)
endef

$(HANDOFF_CHECK)/model_wrapper.v: $(HANDOFF)/netlist/pleione_er.v $(HANDOFF_CHECKS)/check_views.py
	mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_CHECKS)/check_views.py wrapper --netlist $< --top pleione_er --module pleione_er_model --output $@

$(HANDOFF_CHECK)/routed_%.tsv: $(HANDOFF_NETLISTS) $(HANDOFF)/spef/pleione_er_%.spef $(HANDOFF)/spef/core_router_%.spef \
  $(HANDOFF_WORK)/pleione_er_model.sdc $(HANDOFF_CHECKS)/port_timing.tcl
	mkdir -p $(@D)
	$(call handoff_routed_ports,$*) $(HANDOFF_PORT_SDC) PORT_TABLE=$@ $(ROUTER_RUN) $(HANDOFF_CHECKS)/port_timing.tcl \
	  >$(@D)/routed_$*.log 2>&1 || { tail -20 $(@D)/routed_$*.log; exit 1; }
	grep "^port_timing: routed," $(@D)/routed_$*.log

$(HANDOFF_CHECK)/model_%.tsv: $(HANDOFF)/lib/pleione_er_%.lib $(HANDOFF_CHECK)/model_wrapper.v \
  $(HANDOFF_WORK)/pleione_er_model.sdc $(HANDOFF_CHECKS)/port_timing.tcl
	$(HANDOFF_MODEL_PORTS) PORT_LIBS=$< $(HANDOFF_PORT_SDC) PORT_TABLE=$@ $(ROUTER_RUN) $(HANDOFF_CHECKS)/port_timing.tcl \
	  >$(@D)/model_$*.log 2>&1 || { tail -20 $(@D)/model_$*.log; exit 1; }
	grep "^port_timing: model," $(@D)/model_$*.log

handoff-check: $(HANDOFF_TABLES) $(HANDOFF)/lef/pleione_er.lef $(HANDOFF_MODELS)
	$(call handoff_check_views,$(HANDOFF)/lib/pleione_er_slow.lib,$(HANDOFF_CHECK)/model_slow.tsv,$(HANDOFF)/lef/pleione_er.lef)

# The check must fail on a slow model whose setup arc at one mesh input is 200 ps late
handoff-check-bad: $(HANDOFF_TABLES) $(HANDOFF)/lef/pleione_er.lef $(HANDOFF_MODELS)
	mkdir -p $(HANDOFF_BAD)
	$(PYTHON) $(HANDOFF_CASES)/move_arc.py --input $(HANDOFF)/lib/pleione_er_slow.lib \
	  --output $(HANDOFF_BAD)/pleione_er_slow.lib --pin mesh_n_in_valid --related-pin clk --timing-type setup_rising \
	  --shift 0.2
	$(HANDOFF_MODEL_PORTS) PORT_LIBS=$(HANDOFF_BAD)/pleione_er_slow.lib $(HANDOFF_PORT_SDC) PORT_TABLE=$(HANDOFF_BAD)/model.tsv \
	  $(ROUTER_RUN) $(HANDOFF_CHECKS)/port_timing.tcl >$(HANDOFF_BAD)/model.log 2>&1 || { tail -20 $(HANDOFF_BAD)/model.log; exit 1; }
	$(call handoff_check_views,$(HANDOFF_BAD)/pleione_er_slow.lib,$(HANDOFF_BAD)/model.tsv,$(HANDOFF)/lef/pleione_er.lef) \
	  >$(HANDOFF_BAD)/check_views.log 2>&1; status=$$?; cat $(HANDOFF_BAD)/check_views.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL slow setup at mesh_n_in_valid against clk differs by" $(HANDOFF_BAD)/check_views.log && \
	    grep -q "FAIL with 1 faults" $(HANDOFF_BAD)/check_views.log; then \
	    echo "handoff-check-bad: the check failed on the moved arc, as it must"; \
	  else \
	    echo "handoff-check-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

# The check must fail where a port that it takes as held has arcs
.PHONY: handoff-held-bad
handoff-held-bad: $(HANDOFF_TABLES) $(HANDOFF)/lef/pleione_er.lef $(HANDOFF_MODELS)
	mkdir -p $(HANDOFF_BAD)
	$(call handoff_check_views,$(HANDOFF)/lib/pleione_er_slow.lib,$(HANDOFF_CHECK)/model_slow.tsv,$(HANDOFF)/lef/pleione_er.lef,\
	  --held test_mode reg_req) >$(HANDOFF_BAD)/held.log 2>&1; status=$$?; grep "FAIL" $(HANDOFF_BAD)/held.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL slow: held port reg_req has an arc in the routed cluster" $(HANDOFF_BAD)/held.log; then \
	    echo "handoff-held-bad: the check failed on a held port with arcs, as it must"; \
	  else \
	    echo "handoff-held-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

# The pin comparison must fail on an abstract without the pin reg_ack
handoff-pins-bad: $(HANDOFF_TABLES) $(HANDOFF)/lef/pleione_er.lef $(HANDOFF_MODELS)
	mkdir -p $(HANDOFF_BAD)
	$(PYTHON) $(HANDOFF_CASES)/drop_pin.py --input $(HANDOFF)/lef/pleione_er.lef --output $(HANDOFF_BAD)/pleione_er.lef --pin reg_ack
	$(call handoff_check_views,$(HANDOFF)/lib/pleione_er_slow.lib,$(HANDOFF_CHECK)/model_slow.tsv,$(HANDOFF_BAD)/pleione_er.lef) \
	  >$(HANDOFF_BAD)/pins.log 2>&1; status=$$?; grep "FAIL" $(HANDOFF_BAD)/pins.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL LEF has no pin reg_ack" $(HANDOFF_BAD)/pins.log && \
	    grep -q "FAIL with 1 faults" $(HANDOFF_BAD)/pins.log; then \
	    echo "handoff-pins-bad: the check failed on the missing pin, as it must"; \
	  else \
	    echo "handoff-pins-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

# Pins against release 1.1
# Release 2.0 keeps every signal pin and the 148 TopMetal2 supply pin shapes of release 1.1, so both abstracts are
# compared with the pin tables of release 1.1. The partition's supply pins and the top's Metal1 rail ends, read
# from its DEF since the abstract leaves them out, are only reported.
HANDOFF_RELEASE_11 := $(ROOT)/tests/cases/release_1.1
HANDOFF_PINS_11 = $(PYTHON) $(HANDOFF_CHECKS)/compare_pins.py --release 1.1
handoff_pins_partition = $(HANDOFF_PINS_11) --table $(HANDOFF_RELEASE_11)/pins_core_router.rst --lef $(1) --macro core_router
handoff_pins_top = $(HANDOFF_PINS_11) --table $(HANDOFF_RELEASE_11)/pins_pleione_er.rst --lef $(1) --macro pleione_er \
  --supply-layer TopMetal2 --supply-shapes 148 --def $(TOP_FINAL)/pleione_er.def

handoff-pins-1.1: $(HANDOFF)/lef/pleione_er.lef
	status=0; \
	  $(call handoff_pins_partition,$(CORE_VIEWS)/core_router.lef) || status=1; \
	  $(call handoff_pins_top,$(HANDOFF)/lef/pleione_er.lef) || status=1; \
	  if [ $$status -ne 0 ]; then echo "handoff-pins-1.1: FAIL the pins differ from release 1.1"; exit 1; fi; \
	  echo "handoff-pins-1.1: both abstracts keep the pins of release 1.1"

# The comparison must fail on a partition abstract whose array_spike_id[0] is moved by one Metal4 track, and on a
# top abstract with one TopMetal2 strap of VDD moved by as much
handoff-pins-1.1-bad: $(HANDOFF)/lef/pleione_er.lef
	mkdir -p $(HANDOFF_BAD)/release_1.1
	$(PYTHON) $(HANDOFF_CASES)/move_pin.py --input $(CORE_VIEWS)/core_router.lef \
	  --output $(HANDOFF_BAD)/release_1.1/core_router.lef --pin "array_spike_id[0]" --dx 0.48
	$(PYTHON) $(HANDOFF_CASES)/move_pin.py --input $(HANDOFF)/lef/pleione_er.lef \
	  --output $(HANDOFF_BAD)/release_1.1/pleione_er.lef --pin VDD --shape 3 --dy 0.48
	for case in \
	  core_router:"FAIL array_spike_id\[0\] is input at north 800.640 um on Metal4, release 1.1 input at north 800.160 um on Metal4" \
	  pleione_er:"FAIL the supply pin shapes on TopMetal2 differ from release 1.1"; do \
	  name=$${case%%:*}; log=$(HANDOFF_BAD)/release_1.1/$$name.log; \
	  if [ $$name = core_router ]; then \
	    $(call handoff_pins_partition,$(HANDOFF_BAD)/release_1.1/core_router.lef) >$$log 2>&1; status=$$?; \
	  else \
	    $(call handoff_pins_top,$(HANDOFF_BAD)/release_1.1/pleione_er.lef) >$$log 2>&1; status=$$?; \
	  fi; \
	  grep "FAIL\|only:" $$log; \
	  if [ $$status -eq 1 ] && grep -q "$${case#*:}" $$log && grep -q "FAIL $$name with 1 faults" $$log; then \
	    echo "handoff-pins-1.1-bad: the comparison failed on the moved $$name pin, as it must"; \
	  else \
	    echo "handoff-pins-1.1-bad: FAIL the comparison of $$name passed or failed for another reason (exit $$status)"; exit 1; \
	  fi; \
	done
