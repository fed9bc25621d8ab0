# Integration documents and risk measurements

# Pin order of the partition and the cluster
PIN_ORDER_BUILD := $(ROOT)/build/pin_order
PIN_ORDER_ABSTRACT := build/core_router/r50/views/core_router.lef
PIN_ORDER_DEF := build/pleione_er/r50/final/pleione_er.def
PIN_ORDER_FILES := pins_core_router.rst pins_pleione_er.rst
PIN_ORDER = $(PYTHON) $(ROOT)/scripts/doc/pin_order.py

.PHONY: pin-order pin-order-update pin-order-bad risks risks-inputs risk-bank-paths risk-cross-congestion \
  risk-root-gates risk-root-gates-bad risks-picture

# Arguments: output folder
define pin_order_files
	mkdir -p $(1)
	$(PIN_ORDER) --lef $(ROOT)/$(PIN_ORDER_ABSTRACT) --macro core_router \
	  --input-name "the partition abstract $(PIN_ORDER_ABSTRACT)" \
	  --origin "the abstract's origin, its lower-left corner as placed for u_core0 (R0)" \
	  --output $(1)/pins_core_router.rst
	$(PIN_ORDER) --def $(ROOT)/$(PIN_ORDER_DEF) \
	  --input-name "the top's final DEF $(PIN_ORDER_DEF), read in place of the cluster abstract" \
	  --origin "the die's lower-left corner" --output $(1)/pins_pleione_er.rst
endef

# Arguments: fresh folder, folder of the files to compare
define pin_order_compare
	status=0; \
	for name in $(PIN_ORDER_FILES); do \
	  if diff -u $(2)/$$name $(1)/$$name >$(1)/$$name.diff 2>&1; then \
	    echo "pin order: $$name matches a fresh generation"; \
	  else \
	    head -40 $(1)/$$name.diff; \
	    echo "pin order: FAIL $(2)/$$name differs from a fresh generation, run make pin-order-update"; status=1; \
	  fi; \
	done; exit $$status
endef

pin-order:
	$(call pin_order_files,$(PIN_ORDER_BUILD))
	$(call pin_order_compare,$(PIN_ORDER_BUILD),$(ROOT)/doc)

pin-order-update:
	$(call pin_order_files,$(PIN_ORDER_BUILD))
	cp $(addprefix $(PIN_ORDER_BUILD)/,$(PIN_ORDER_FILES)) $(ROOT)/doc/

# The comparison must fail on a copy of the fresh files with one pin moved by a site, and on that file alone
# The copy is taken from the fresh files rather than from doc/, so the case holds whether or not doc/ is current.
pin-order-bad:
	$(call pin_order_files,$(PIN_ORDER_BUILD))
	mkdir -p $(PIN_ORDER_BUILD)/bad
	cp $(addprefix $(PIN_ORDER_BUILD)/,$(PIN_ORDER_FILES)) $(PIN_ORDER_BUILD)/bad/
	sed -i '0,/800\.160 to/s//800.640 to/' $(PIN_ORDER_BUILD)/bad/pins_core_router.rst
	grep -q "800.640 to" $(PIN_ORDER_BUILD)/bad/pins_core_router.rst
	$(MAKE) --no-print-directory pin-order-compare-bad >$(PIN_ORDER_BUILD)/bad.log 2>&1; \
	  status=$$?; cat $(PIN_ORDER_BUILD)/bad.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL .*pins_core_router.rst differs" $(PIN_ORDER_BUILD)/bad.log && \
	    grep -q "pins_pleione_er.rst matches" $(PIN_ORDER_BUILD)/bad.log; then \
	    echo "pin-order-bad: the comparison failed on the moved pin, as it must"; \
	  else \
	    echo "pin-order-bad: FAIL the comparison passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

.PHONY: pin-order-compare-bad
pin-order-compare-bad:
	$(call pin_order_compare,$(PIN_ORDER_BUILD),$(PIN_ORDER_BUILD)/bad)

# Risks on the final layouts
RISK_BUILD := $(ROOT)/build/risks
RISK_INPUTS := $(RISK_BUILD)/inputs
RISK_THREADS := 4
RISK_ROUTER = $(ROUTER_TOOL) -exit -no_init -threads $(RISK_THREADS)
RISK_SCRIPTS := $(ROOT)/scripts/risks
RISK_CORE_ODB := $(ROOT)/build/core_router/flow/results/ihp-sg13g2/core_router/r50/6_final.odb
RISK_TOP_GRT_ODB := $(ROOT)/build/pleione_er/r50/flow/results/ihp-sg13g2/pleione_er/base/5_1_grt.odb
RISK_TOP_GRT_LOG := $(ROOT)/build/pleione_er/r50/flow/logs/ihp-sg13g2/pleione_er/base/5_1_grt.log
RISK_SIGNOFF_SPEF := $(ROOT)/build/signoff/core_router/parasitics/slow_1p08V_125C.spef
RISK_FLOW_SPEF := $(ROOT)/build/core_router/r50/final/core_router.spef
RISK_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,$(CORE_MEMORIES) $(TOP_MEMORIES),$(FLOW_PLATFORM)/lib/$(memory)_slow_1p08V_125C.lib)

# Flat cluster on the flow's final netlists, the partition's slow view under each instance
RISK_FLAT_ENV = FLAT_TOP=pleione_er \
  FLAT_NETLISTS="$(ROOT)/build/core_router/r50/final/core_router.v $(ROOT)/build/pleione_er/r50/final/pleione_er.v" \
  FLAT_SDC_func=$(ROOT)/constraints/pleione_er_func.sdc FLAT_LIBS_slow="$(RISK_LIBS)" \
  FLAT_SPEF_slow="$(RISK_INPUTS)/pleione_er_slow.spef \
  $(foreach instance,u_core0 u_core1 u_core2 u_core3,$(instance)=$(RISK_INPUTS)/core_router_slow_view.spef)"

# Copy the parasitics with the time each was written
# The partition's read paths take the sign-off run's slow extraction where it exists, else the flow's own.
# The flat run takes the slow views, as the own checks do.
risks-inputs:
	rm -rf $(RISK_INPUTS)
	mkdir -p $(RISK_INPUTS)
	if [ -f $(RISK_SIGNOFF_SPEF) ]; then spef=$(RISK_SIGNOFF_SPEF); else spef=$(RISK_FLOW_SPEF); fi; \
	  ls -l --time-style=full-iso $$spef $(RISK_CORE_ODB) $(RISK_TOP_GRT_ODB) $(ROOT)/build/core_router/r50/final/core_router.sdc \
	    $(ROOT)/build/core_router/r50/views/core_router_slow.spef $(ROOT)/build/pleione_er/r50/final/pleione_er.spef \
	    | tee $(RISK_INPUTS)/sources.txt; \
	  cp $$spef $(RISK_INPUTS)/core_router_slow.spef
	cp $(ROOT)/build/core_router/r50/views/core_router_slow.spef $(RISK_INPUTS)/core_router_slow_view.spef
	$(PYTHON) $(ROOT)/flow/common/scale_spef.py --input $(ROOT)/build/pleione_er/r50/final/pleione_er.spef \
	  --output $(RISK_INPUTS)/pleione_er_slow.spef --factor 1.12

# Tag bank read data to the compare, in the partition
risk-bank-paths:
	RISK_ODB=$(RISK_CORE_ODB) RISK_SDC=$(ROOT)/build/core_router/r50/final/core_router.sdc \
	  RISK_SPEF=$(RISK_INPUTS)/core_router_slow.spef RISK_LIBS="$(RISK_LIBS)" \
	  $(RISK_ROUTER) $(RISK_SCRIPTS)/bank_paths.tcl >$(RISK_BUILD)/bank_paths.log 2>&1; status=$$?; \
	  grep "^bank_paths:" $(RISK_BUILD)/bank_paths.log | grep -v " net "; exit $$status

# Congestion over the central cross at global route of the top
risk-cross-congestion:
	RISK_GRT_ODB=$(RISK_TOP_GRT_ODB) RISK_GRT_LOG=$(RISK_TOP_GRT_LOG) RISK_PPM=$(RISK_BUILD)/cross_congestion.ppm \
	  RISK_LAYERS="Metal2 Metal3 Metal4 Metal5 TopMetal1" RISK_PEAK_LAYERS="Metal2 Metal3 Metal4 Metal5" \
	  RISK_MEMORY_LAYERS=Metal5 \
	  $(RISK_ROUTER) $(RISK_SCRIPTS)/cross_congestion.tcl >$(RISK_BUILD)/cross_congestion.log 2>&1; status=$$?; \
	  grep "^cross_congestion:" $(RISK_BUILD)/cross_congestion.log; exit $$status
	convert $(RISK_BUILD)/cross_congestion.ppm -scale 200% $(RISK_BUILD)/cross_congestion.png

# Root clock gates of the partitions, flat
risk-root-gates:
	$(RISK_FLAT_ENV) INSERTION_LIMIT_NS=5.1 $(RISK_ROUTER) $(RISK_SCRIPTS)/root_gates.tcl \
	  >$(RISK_BUILD)/root_gates.log 2>&1; status=$$?; grep "^root_gates:\|^flat" $(RISK_BUILD)/root_gates.log; exit $$status

# The gate check must fail against a cap below the measured insertion
risk-root-gates-bad:
	$(RISK_FLAT_ENV) INSERTION_LIMIT_NS=1.5 $(RISK_ROUTER) $(RISK_SCRIPTS)/root_gates.tcl \
	  >$(RISK_BUILD)/root_gates_bad.log 2>&1; status=$$?; grep "^root_gates:" $(RISK_BUILD)/root_gates_bad.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL .* is over 1.5 ns" $(RISK_BUILD)/root_gates_bad.log; then \
	    echo "risk-root-gates-bad: the check failed on the low cap, as it must"; \
	  else \
	    echo "risk-root-gates-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

# Every risk, each run even when one before it fails
risks:
	mkdir -p $(RISK_BUILD)
	$(MAKE) --no-print-directory risks-inputs
	failed=""; \
	for risk in bank-paths cross-congestion root-gates; do \
	  echo "== risk-$$risk"; \
	  $(MAKE) --no-print-directory risk-$$risk || failed="$$failed $$risk"; \
	done; \
	if [ -n "$$failed" ]; then echo "risks: FAIL$$failed"; exit 1; fi; \
	echo "risks: every measurement ran"

# Congestion picture for the run record
# runs/cross_congestion.png was drawn from the frozen outline's layout, which no longer builds, and stays as it is.
RISK_RELEASE := 2.0
risks-picture:
	convert $(RISK_BUILD)/cross_congestion.png -colors 32 $(ROOT)/runs/cross_congestion_$(RISK_RELEASE).png

# Edge picture of the present layout
# The south edge at the TopMetal1 strap over x = 674.4 um, with the outline drawn in black. The pictures of
# releases 1.0 and 1.1 in runs/ were drawn from layouts that no longer build, and stay as they are. The layout is
# not a prerequisite, so that the picture never rebuilds it.
EDGE_RELEASE := 2.0
EDGE_PICTURE_DIR ?= $(ROOT)/runs
EDGE_WINDOW := 664 -3 686 12
EDGE_PICTURE = $${PYTHON_EXE:-python3} $(ROOT)/scripts/doc/edge_picture.py --top pleione_er \
  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --window $(EDGE_WINDOW) --outline 0 0 2699.44 2695.32
.PHONY: edge-pictures

edge-pictures:
	test -e $(TOP_FINAL)/pleione_er.gds || { echo "edge pictures: FAIL $(TOP_FINAL)/pleione_er.gds is missing"; exit 1; }
	mkdir -p $(EDGE_PICTURE_DIR)
	$(EDGE_PICTURE) --gds $(TOP_FINAL)/pleione_er.gds --output $(EDGE_PICTURE_DIR)/edge_south_$(EDGE_RELEASE).png
