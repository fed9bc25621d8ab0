# Partition ECO: spare cells on the release 2.0 database

# This file is read before flow.mk, so its paths are spelled from ROOT. Recipes use flow.mk's variables.
ECO_CORE_BUILD := $(ROOT)/build/core_router/eco
ECO_CORE_START := $(ECO_CORE_BUILD)/start
ECO_CORE_FINAL := $(ECO_CORE_BUILD)/final
ECO_CORE_VIEWS := $(ECO_CORE_BUILD)/views
ECO_CORE_RELEASE := $(ROOT)/build/core_router/flow/results/ihp-sg13g2/core_router/base
ECO_CORE_VARIANT := ihp-sg13g2/core_router/eco
ECO_CORE_FLOW_HOME := $(ROOT)/build/core_router/flow
ECO_CORE_RESULTS := $(ECO_CORE_FLOW_HOME)/results/$(ECO_CORE_VARIANT)
ECO_CORE_LOGS := $(ECO_CORE_FLOW_HOME)/logs/$(ECO_CORE_VARIANT)
ECO_CORE_FLOW = $(CORE_FLOW) FLOW_VARIANT=eco
ECO_SCRIPTS := $(ROOT)/flow/eco/spares.tcl $(ROOT)/flow/eco/route.tcl

.PHONY: eco-core_router eco-start-core_router eco-route-core_router eco-final-core_router eco-views-core_router

# Every run of the ECO uses four threads
eco-core_router eco-start-core_router eco-route-core_router eco-final-core_router eco-views-core_router \
  $(ECO_CORE_START)/core_router.odb $(ECO_CORE_RESULTS)/6_1_fill.odb $(ECO_CORE_FINAL)/core_router.gds \
  $(ECO_CORE_VIEWS)/core_router.lef: TOOL_THREADS := 4

eco-core_router: $(ECO_CORE_VIEWS)/core_router.lef
eco-start-core_router: $(ECO_CORE_START)/core_router.odb
eco-route-core_router: $(ECO_CORE_RESULTS)/6_1_fill.odb
eco-final-core_router: $(ECO_CORE_FINAL)/core_router.gds
eco-views-core_router: $(ECO_CORE_VIEWS)/core_router.lef

# Start of the ECO
# The release 2.0 database is only read here, never rebuilt, so a missing one stops the ECO.
$(ECO_CORE_RELEASE)/6_final.odb:
	@echo "eco: $@ is missing; build release 2.0 of the partition first (make final-core_router)"; exit 1

# Copy the release database, its constraints and its DEF, which sign-off's frozen check reads as the start
$(ECO_CORE_START)/core_router.odb: $(ECO_CORE_RELEASE)/6_final.odb $(ROOT)/eco/release_2.0/core_router.json \
  $(ROOT)/scripts/eco/start_record.py
	mkdir -p $(@D)
	$(PYTHON) $(ROOT)/scripts/eco/start_record.py --def $(ECO_CORE_RELEASE)/6_final.def \
	  --record $(ROOT)/eco/release_2.0/core_router.json --label "eco start"
	cp $(ECO_CORE_RELEASE)/6_final.sdc $(@D)/core_router.sdc
	cp $(ECO_CORE_RELEASE)/6_final.def $(@D)/core_router.def
	cp $< $@.partial
	mv $@.partial $@

# Spares and incremental routing
# Both stages run as the flow's eco variant, so that its final report and GDS merge work on their result alone.
$(ECO_CORE_RESULTS)/6_1_fill.odb: $(ECO_CORE_START)/core_router.odb $(ECO_SCRIPTS)
	rm -rf $(ECO_CORE_RESULTS) $(ECO_CORE_LOGS) $(ECO_CORE_FLOW_HOME)/reports/$(ECO_CORE_VARIANT) \
	  $(ECO_CORE_FLOW_HOME)/objects/$(ECO_CORE_VARIANT)
	mkdir -p $(@D)
	cp $< $(@D)/6_0_start.odb
	cp $(ECO_CORE_START)/core_router.sdc $(@D)/6_0_start.sdc
	$(ECO_CORE_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/spares.tcl RUN_LOG_NAME_STEM=6_0_spares run \
	  >$(@D)/spares.log 2>&1 || { tail -30 $(@D)/spares.log; exit 1; }
	grep -E "^spares:" $(@D)/spares.log
	$(ECO_CORE_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/route.tcl RUN_LOG_NAME_STEM=6_0_route \
	  ECO_START=$(@D)/6_0_start.odb run >$(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	grep -E "^eco route:" $(@D)/route.log

# Final database, netlist, parasitics and GDS
# The flow's finish step would fill again from 5_route.odb, so only its final report and GDS merge run here,
# and the constraints are carried over by hand.
$(ECO_CORE_FINAL)/core_router.gds: $(ECO_CORE_RESULTS)/6_1_fill.odb
	$(ECO_CORE_FLOW) do-6_report do-gds >$(ECO_CORE_RESULTS)/finish.log 2>&1 || { tail -30 $(ECO_CORE_RESULTS)/finish.log; exit 1; }
	cp $(ECO_CORE_RESULTS)/6_1_fill.sdc $(ECO_CORE_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	cp $(ECO_CORE_RESULTS)/6_final.def $(@D)/core_router.def
	cp $(ECO_CORE_RESULTS)/6_final.v $(@D)/core_router.v
	cp $(ECO_CORE_RESULTS)/6_final.spef $(@D)/core_router.spef
	cp $(ECO_CORE_RESULTS)/6_final.sdc $(@D)/core_router.sdc
	cp $(ECO_CORE_RESULTS)/6_final.gds $@

# Abstract and timing views
# As for release 2.0: one corner a session, from the constraints less their drivers, with the wire capacitance
# scaled by 1.12 for the slow view and 0.88 for the fast one.
ECO_CORE_SDC := $(ROOT)/build/constraints/core_router_func.sdc
ECO_VIEW_SCRIPT ?= $(ROOT)/flow/common/write_views.tcl

$(ECO_CORE_VIEWS)/core_router.lef: $(ECO_CORE_FINAL)/core_router.gds $(ECO_VIEW_SCRIPT) \
  $(ROOT)/flow/common/scale_spef.py $(ECO_CORE_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $(ECO_CORE_SDC) >$(@D)/core_router_views.sdc
	for corner in fast typ slow; do \
	  case $$corner in \
	    slow) libs="$(CORE_SLOW_LIBS)"; factor=1.12;; \
	    typ) libs="$(CORE_TYP_LIBS)"; factor=1.0;; \
	    fast) libs="$(CORE_FAST_LIBS)"; factor=0.88;; \
	  esac; \
	  $(PYTHON) $(ROOT)/flow/common/scale_spef.py --input $(ECO_CORE_FINAL)/core_router.spef \
	    --output $(@D)/core_router_$$corner.spef --factor $$factor || exit 1; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_DESIGN=core_router VIEW_LIB_FILES="$$libs" \
	    VIEW_ODB=$(ECO_CORE_RESULTS)/6_final.odb VIEW_SPEF=$(@D)/core_router_$$corner.spef \
	    VIEW_SDC=$(@D)/core_router_views.sdc $(ROUTER_RUN) $(ECO_VIEW_SCRIPT) \
	    >$(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	grep -h "views:" $(@D)/views_*.log

# The stage's figures
eco-core_router:
	@echo "== partition ECO"
	@grep -h -E "^spares: (created|[0-9]+ standard cells)|^eco route: (rerouting|[0-9]+ (routing|nets with)|global route)" \
	  $(ECO_CORE_RESULTS)/spares.log $(ECO_CORE_RESULTS)/route.log
	@grep -h -E '"finish__timing__(setup|hold)__ws"' $(ECO_CORE_LOGS)/6_report.json \
	  | sed -e 's/^[[:space:]]*"finish__timing__\(.*\)__ws": \(.*\),/eco final report: worst \1 slack \2 ns/'
