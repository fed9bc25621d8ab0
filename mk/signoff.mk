# Sign-off: every level to GDS, the sign-off command on each, and the project's own checks

OWN_BUILD := $(ROOT)/build/own_checks
OWN_SCRIPTS := $(ROOT)/scripts/signoff
OWN_CASES := $(ROOT)/tests/cases/own_checks
OWN_THREADS := 2
OWN_ROUTER = $(ROUTER_TOOL) -exit -no_init -threads $(OWN_THREADS)
OWN_SIMULATOR = env GATE_SIM_THREADS=$(OWN_THREADS) $(GATE_SIM_RUN)

# Final views of each level
# OWN_SNAPSHOT=1 takes them from the copy that own-snapshot made, so that a flow that rewrites its level
# while the checks run cannot mix two layouts in one run.
OWN_CORE_FINAL := $(CORE_BUILD)/final
OWN_CORE_VIEWS := $(CORE_BUILD)/views
OWN_TOP_FINAL := $(TOP_BUILD)/final
OWN_SPEF_DIR := $(OWN_BUILD)/parasitics
OWN_SNAPSHOT_DIR := $(OWN_BUILD)/snapshot
ifdef OWN_SNAPSHOT
OWN_CORE_FINAL := $(OWN_SNAPSHOT_DIR)
OWN_CORE_VIEWS := $(OWN_SNAPSHOT_DIR)
OWN_TOP_FINAL := $(OWN_SNAPSHOT_DIR)
OWN_SPEF_DIR := $(OWN_SNAPSHOT_DIR)/parasitics
endif
PARTITION_NETLIST ?= $(OWN_CORE_FINAL)/core_router.v
PARTITION_DEF ?= $(OWN_CORE_FINAL)/core_router.def
TOP_NETLIST ?= $(OWN_TOP_FINAL)/pleione_er.v
TOP_DEF ?= $(OWN_TOP_FINAL)/pleione_er.def
TOP_SPEF ?= $(OWN_TOP_FINAL)/pleione_er.spef
PARTITION_INSTANCES := u_core0 u_core1 u_core2 u_core3
ALL_MEMORIES := $(CORE_MEMORIES) $(TOP_MEMORIES)

# Libraries by corner
own_libs = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_$(2).lib $(foreach memory,$(1),$(FLOW_PLATFORM)/lib/$(memory)_$(3).lib)
OWN_LIBS_slow = $(call own_libs,$(ALL_MEMORIES),slow_1p08V_125C,slow_1p08V_125C)
OWN_LIBS_fast = $(call own_libs,$(ALL_MEMORIES),fast_1p32V_m40C,fast_1p32V_m55C)
OWN_LIBS_typ = $(call own_libs,$(ALL_MEMORIES),typ_1p20V_25C,typ_1p20V_25C)
OWN_LEFS = $(TECH_LEFS) $(foreach memory,$(ALL_MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef) $(OWN_CORE_VIEWS)/core_router.lef

# Levels as the netlist scripts take them, partition first
OWN_LEVELS = --level core_router $(PARTITION_NETLIST) --level pleione_er $(TOP_NETLIST)
OWN_NETLIST_ARGS = --liberty $(OWN_LIBS_slow) --work $(OWN_BUILD)/netlists

# Flat design: both levels as the sign-off runs exported and extracted them, the partition's under each instance
# OWN_PARASITICS=flow takes the flow's netlists and extraction instead (the top's scaled here by 1.12 for slow
# and 0.88 for fast, like the partition views), to compare the two.
OWN_PARASITICS ?= signoff
SIGNOFF_OUT := $(ROOT)/build/signoff
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
ifeq ($(OWN_PARASITICS),flow)
own_spef = $(OWN_SPEF_DIR)/pleione_er_$(1).spef $(foreach instance,$(PARTITION_INSTANCES),$(instance)=$(OWN_CORE_VIEWS)/core_router_$(1).spef)
partition_spef = $(OWN_CORE_VIEWS)/core_router_$(1).spef
FLAT_PARTITION_NETLIST := $(PARTITION_NETLIST)
FLAT_TOP_NETLIST := $(TOP_NETLIST)
OWN_SPEF_READY := $(OWN_SPEF_DIR)/pleione_er_slow.spef
else ifeq ($(OWN_PARASITICS),signoff)
own_spef = $(call signoff_spef,pleione_er,$(1)) $(foreach instance,$(PARTITION_INSTANCES),$(instance)=$(call signoff_spef,core_router,$(1)))
partition_spef = $(call signoff_spef,core_router,$(1))
FLAT_PARTITION_NETLIST := $(SIGNOFF_OUT)/core_router/layout/final.v
FLAT_TOP_NETLIST := $(SIGNOFF_OUT)/pleione_er/layout/final.v
OWN_SPEF_READY :=
else
$(error OWN_PARASITICS must be signoff or flow)
endif
FLAT_ENV = FLAT_TOP=pleione_er FLAT_NETLISTS="$(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)" \
  FLAT_SDC_func=$(ROOT)/constraints/pleione_er_func.sdc FLAT_SDC_shift=$(ROOT)/constraints/pleione_er_shift.sdc \
  FLAT_LIBS_slow="$(OWN_LIBS_slow)" FLAT_LIBS_fast="$(OWN_LIBS_fast)" FLAT_LIBS_typ="$(OWN_LIBS_typ)" \
  FLAT_SPEF_slow="$(call own_spef,slow)" FLAT_SPEF_fast="$(call own_spef,fast)" FLAT_SPEF_typ="$(call own_spef,typ)"
PARTITION_ENV = FLAT_TOP=core_router FLAT_NETLISTS="$(FLAT_PARTITION_NETLIST)" \
  FLAT_SDC_func=$(ROOT)/constraints/core_router_func.sdc FLAT_SDC_shift=$(ROOT)/constraints/core_router_shift.sdc \
  FLAT_LIBS_slow="$(OWN_LIBS_slow)" FLAT_LIBS_fast="$(OWN_LIBS_fast)" \
  FLAT_SPEF_slow=$(call partition_spef,slow) FLAT_SPEF_fast=$(call partition_spef,fast)

OWN_CHECKS := gated-flops insertion-delay flat-timing floorplan-figures scan-chains scan-shift reset-unknowns \
  clock-slew idle-power withdrawn-macro-all mutant-proofs
.PHONY: signoff own-checks own-checks-bad own-spef own-snapshot $(addprefix own-,$(OWN_CHECKS)) \
  $(addsuffix -bad,$(addprefix own-,$(OWN_CHECKS)))

# Copy of the final views, with the time each was written
own-snapshot:
	rm -rf $(OWN_SNAPSHOT_DIR)
	mkdir -p $(OWN_SNAPSHOT_DIR)
	ls -l --time-style=full-iso $(CORE_BUILD)/final/core_router.{v,def,spef} $(CORE_BUILD)/views/core_router.lef \
	  $(CORE_BUILD)/views/core_router_{slow,typ,fast}.spef $(TOP_BUILD)/final/pleione_er.{v,def,spef} \
	  | tee $(OWN_SNAPSHOT_DIR)/sources.txt
	cp $(CORE_BUILD)/final/core_router.{v,def,spef} $(CORE_BUILD)/views/core_router.lef \
	  $(CORE_BUILD)/views/core_router_{slow,typ,fast}.spef $(TOP_BUILD)/final/pleione_er.{v,def,spef} $(OWN_SNAPSHOT_DIR)

# Top parasitics by corner
own-spef: $(OWN_SPEF_READY)

$(OWN_SPEF_DIR)/pleione_er_slow.spef: $(TOP_SPEF) $(ROOT)/flow/common/scale_spef.py
	mkdir -p $(@D)
	for pair in slow:1.12 typ:1.0 fast:0.88; do \
	  $(PYTHON) $(ROOT)/flow/common/scale_spef.py --input $(TOP_SPEF) --output $(@D)/pleione_er_$${pair%%:*}.spef \
	    --factor $${pair##*:} || exit 1; \
	done

# Arguments: check name, line the failure must print, command
define expect_failure
	mkdir -p $(OWN_BUILD)/bad
	$(3) >$(OWN_BUILD)/bad/$(1).log 2>&1; status=$$?; cat $(OWN_BUILD)/bad/$(1).log; \
	  if [ $$status -eq 1 ] && grep -q "$(2)" $(OWN_BUILD)/bad/$(1).log; then \
	    echo "$(1)-bad: the check failed on the bad input, as it must"; \
	  else \
	    echo "$(1)-bad: FAIL the check passed or failed for another reason (exit $$status)"; exit 1; \
	  fi
endef

# Arguments: fault option of break_netlist.py, output netlist
define broken_partition
	mkdir -p $(OWN_BUILD)/bad
	$(PYTHON) $(OWN_CASES)/break_netlist.py --input $(PARTITION_NETLIST) --output $(2) --top core_router \
	  $(1) --liberty $(OWN_LIBS_slow) --work $(OWN_BUILD)/bad
endef

# Gated flops
own-gated-flops:
	$(PYTHON) $(OWN_SCRIPTS)/gated_flops.py $(OWN_LEVELS) $(OWN_NETLIST_ARGS)

# The check must fail on a partition whose clock gates are bypassed
own-gated-flops-bad:
	$(call broken_partition,--bypass-gates,$(OWN_BUILD)/bad/ungated.v)
	$(call expect_failure,gated_flops,FAIL core_router is below 85,\
	  $(PYTHON) $(OWN_SCRIPTS)/gated_flops.py --level core_router $(OWN_BUILD)/bad/ungated.v $(OWN_NETLIST_ARGS))

# Insertion delay, the partition alone against its share, then flat
own-insertion-delay: $(OWN_SPEF_READY)
	$(PARTITION_ENV) INSERTION_LIMIT_NS=3.1 $(OWN_ROUTER) $(OWN_SCRIPTS)/insertion_delay.tcl \
	  >$(OWN_BUILD)/insertion_partition.log 2>&1; status=$$?; grep "^insertion_delay\|^flat" $(OWN_BUILD)/insertion_partition.log; \
	  $(FLAT_ENV) INSERTION_LIMIT_NS=5.1 INSERTION_PIN_LIMIT_NS=2.0 INSERTION_INSIDE_LIMIT_NS=3.1 \
	  $(OWN_ROUTER) $(OWN_SCRIPTS)/insertion_delay.tcl >$(OWN_BUILD)/insertion_flat.log 2>&1 || status=1; \
	  grep "^insertion_delay\|^flat" $(OWN_BUILD)/insertion_flat.log; exit $$status

# The check must fail on 4 ns of source latency
own-insertion-delay-bad: $(OWN_SPEF_READY)
	$(call expect_failure,insertion_delay,FAIL .* is over 5.1 ns,\
	  $(FLAT_ENV) FLAT_SDC_func=$(OWN_CASES)/late_clock.sdc INSERTION_LIMIT_NS=5.1 INSERTION_PIN_LIMIT_NS=2.0 \
	  $(OWN_ROUTER) $(OWN_SCRIPTS)/insertion_delay.tcl)

# Flat timing at each corner and mode
own-flat-timing: $(OWN_SPEF_READY)
	status=0; \
	for corner in slow fast; do for mode in func shift; do \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode $(OWN_ROUTER) $(OWN_SCRIPTS)/flat_timing.tcl \
	    >$(OWN_BUILD)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep "^flat_timing\|^flat:.*cells" $(OWN_BUILD)/flat_timing_$${mode}_$$corner.log; \
	done; done; exit $$status

# The check must fail on 6 ns of setup uncertainty, on the partition alone
own-flat-timing-bad:
	$(call expect_failure,flat_timing,FAIL func slow setup slack,\
	  $(PARTITION_ENV) FLAT_SDC_func=$(OWN_CASES)/wide_uncertainty.sdc FLAT_CORNER=slow FLAT_MODE=func \
	  $(OWN_ROUTER) $(OWN_SCRIPTS)/flat_timing.tcl)

# Partition utilization and channels
FLOORPLAN_FIGURES = $(PYTHON) $(OWN_SCRIPTS)/floorplan_figures.py --lef $(OWN_LEFS)

own-floorplan-figures:
	$(FLOORPLAN_FIGURES) --partition-def $(PARTITION_DEF) --top-def $(TOP_DEF)

# The check must fail on a sparse partition and on channels wider than 40 um
own-floorplan-figures-bad:
	$(call expect_failure,floorplan_figures,FAIL channel between u_core0 and u_core1 is,\
	  $(FLOORPLAN_FIGURES) --partition-def $(OWN_CASES)/sparse_partition.def --top-def $(OWN_CASES)/wide_channel_top.def)
	grep -q "FAIL utilization 18.57 %" $(OWN_BUILD)/bad/floorplan_figures.log

# Scan chains
own-scan-chains:
	mkdir -p $(OWN_BUILD)
	$(PYTHON) $(OWN_SCRIPTS)/scan_chains.py $(OWN_LEVELS) $(OWN_NETLIST_ARGS) --output $(OWN_BUILD)/chains.json

# The check must fail on a chain cut inside the partition
own-scan-chains-bad:
	$(call broken_partition,--cut-chain,$(OWN_BUILD)/bad/cut_chain.v)
	$(call expect_failure,scan_chains,FAIL core_router chain 2: 0 scan loads,\
	  $(PYTHON) $(OWN_SCRIPTS)/scan_chains.py --level core_router $(OWN_BUILD)/bad/cut_chain.v $(OWN_NETLIST_ARGS))

# Scan shift through every chain, the partition alone and the cluster
# The trace is taken whether or not it meets the limits, since the simulation only needs its lengths.
SCAN_SHIFT = $(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --liberty $(OWN_LIBS_slow) --simulator "$(OWN_SIMULATOR)" \
  --macros $(ALL_MEMORIES) --work $(OWN_BUILD)/simulation

own-scan-shift:
	mkdir -p $(OWN_BUILD)
	$(PYTHON) $(OWN_SCRIPTS)/scan_chains.py $(OWN_LEVELS) $(OWN_NETLIST_ARGS) --output $(OWN_BUILD)/shift_chains.json \
	  >$(OWN_BUILD)/shift_chains.log 2>&1 || true
	status=0; \
	$(SCAN_SHIFT) --chains $(OWN_BUILD)/shift_chains.json --level core_router $(PARTITION_NETLIST) || status=1; \
	$(SCAN_SHIFT) --chains $(OWN_BUILD)/shift_chains.json $(OWN_LEVELS) || status=1; \
	exit $$status

# The check must fail on a partition whose chain 2 is cut, against the trace of the whole netlist
own-scan-shift-bad:
	$(call broken_partition,--cut-chain,$(OWN_BUILD)/bad/cut_chain.v)
	$(PYTHON) $(OWN_SCRIPTS)/scan_chains.py --level core_router $(PARTITION_NETLIST) $(OWN_NETLIST_ARGS) \
	  --output $(OWN_BUILD)/bad/whole_chains.json >/dev/null
	$(call expect_failure,scan_shift,FAIL core_router,\
	  $(SCAN_SHIFT) --chains $(OWN_BUILD)/bad/whole_chains.json --level core_router $(OWN_BUILD)/bad/cut_chain.v \
	  --work $(OWN_BUILD)/bad)

# Unknown control outputs after reset, the partition alone and the cluster
RESET_UNKNOWNS = $(PYTHON) $(OWN_SCRIPTS)/reset_unknowns.py --liberty $(OWN_LIBS_slow) --simulator "$(OWN_SIMULATOR)" \
  --macros $(ALL_MEMORIES) --work $(OWN_BUILD)/simulation

own-reset-unknowns:
	status=0; \
	$(RESET_UNKNOWNS) --level core_router $(PARTITION_NETLIST) || status=1; \
	$(RESET_UNKNOWNS) $(OWN_LEVELS) || status=1; \
	exit $$status

# The check must fail on a partition whose cfg_ack flop has lost its reset
own-reset-unknowns-bad:
	$(call broken_partition,--lose-reset cfg_ack,$(OWN_BUILD)/bad/lost_reset.v)
	$(call expect_failure,reset_unknowns,cfg_ack=x,\
	  $(RESET_UNKNOWNS) --level core_router $(OWN_BUILD)/bad/lost_reset.v --work $(OWN_BUILD)/bad)

# Clock-path slew, measured only where an SDC limits it
CLOCK_SLEW_SDCS := $(sort $(wildcard $(ROOT)/constraints/*.sdc))

own-clock-slew: $(OWN_SPEF_READY)
	status=0; \
	for corner in slow fast; do for mode in func shift; do \
	  $(FLAT_ENV) CLOCK_SLEW_SDCS="$(CLOCK_SLEW_SDCS)" FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    $(OWN_ROUTER) $(OWN_SCRIPTS)/clock_slew.tcl >$(OWN_BUILD)/clock_slew.log 2>&1 || status=1; \
	  grep "^clock_slew" $(OWN_BUILD)/clock_slew.log; \
	  if grep -q "PASS with no limit set" $(OWN_BUILD)/clock_slew.log; then exit $$status; fi; \
	done; done; exit $$status

# The check must fail on a 50 ps limit, on the partition alone
own-clock-slew-bad:
	$(call expect_failure,clock_slew,FAIL .* pins over 0.050 ns,\
	  $(PARTITION_ENV) FLAT_SDC_func=$(OWN_CASES)/clock_slew_limit.sdc CLOCK_SLEW_SDCS=$(OWN_CASES)/clock_slew_limit.sdc \
	  FLAT_CORNER=slow FLAT_MODE=func $(OWN_ROUTER) $(OWN_SCRIPTS)/clock_slew.tcl)

# Idle standard-cell power, from the workload run on the final netlists
IDLE_POWER = $(FLAT_ENV) $(PYTHON) $(OWN_SCRIPTS)/idle_power.py --design $(ROOT)/design.json \
  --macros $(ALL_MEMORIES) --simulator "$(OWN_SIMULATOR)" --router "$(OWN_ROUTER)" --scope pleione_er_tb/dut

own-idle-power: $(OWN_SPEF_READY)
	$(IDLE_POWER) --netlists $(PARTITION_NETLIST) $(TOP_NETLIST) --work $(OWN_BUILD)/power

# The check must fail when the idle window is the workload's own, on the dump of the run above
own-idle-power-bad:
	@test -f $(OWN_BUILD)/power/workload.vcd || { echo "idle_power-bad: FAIL run make own-idle-power first"; exit 1; }
	$(call expect_failure,idle_power,FAIL idle power is over the limit,\
	  $(IDLE_POWER) --netlists $(PARTITION_NETLIST) $(TOP_NETLIST) --vcd $(OWN_BUILD)/power/workload.vcd \
	  --figures $(OWN_CASES)/busy_as_idle.log --work $(OWN_BUILD)/bad/power)

# Withdrawn memory in every netlist, DEF and GDS under build/, the kit's own copy aside
own-withdrawn-macro-all:
	files=$$(find $(ROOT)/build/ -path $(ROOT)/build/platform -prune -o -type f \
	  \( -name '*.v' -o -name '*.def' -o -name '*.gds' -o -name '*.v.gz' -o -name '*.def.gz' -o -name '*.gds.gz' \) -print); \
	  test -n "$$files" || { echo "withdrawn macro: FAIL no netlist, DEF or GDS under build/"; exit 1; }; \
	  $(WITHDRAWN_CHECK) $$files

own-withdrawn-macro-all-bad: check-withdrawn-macro-bad

# Surviving mutants of the top, each proved to change no output of its unit
MUTANT_PROOFS = $(PYTHON) $(OWN_SCRIPTS)/mutant_proofs.py --jobs 4 --timeout 300
MUTANT_CASES := $(ROOT)/tests/cases/mutant_proofs

own-mutant-proofs:
	$(MUTANT_PROOFS) --cases $(MUTANT_CASES)/survivors.toml --work $(OWN_BUILD)/mutant_proofs

# The miter must fail on a mutant that the bench catches, and the hold form on a wrong activity
own-mutant-proofs-bad:
	$(call expect_failure,mutant_proofs,mutant  95 (control): FAILED,\
	  $(MUTANT_PROOFS) --cases $(MUTANT_CASES)/bad.toml --work $(OWN_BUILD)/mutant_proofs/bad)
	$(call expect_failure,mutant_proofs_hold,mutant  15 (all): FAILED,\
	  $(MUTANT_PROOFS) --cases $(MUTANT_CASES)/bad_hold.toml --work $(OWN_BUILD)/mutant_proofs/bad_hold)

# Every check, each run even when one before it fails
own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== own-$$check"; \
	  $(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; \
	echo "own checks: PASS"

own-checks-bad:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== own-$$check-bad"; \
	  $(MAKE) --no-print-directory own-$$check-bad || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks on bad inputs: FAIL$$failed"; exit 1; fi; \
	echo "own checks on bad inputs: every check failed as it must"

# Every level to GDS, the sign-off command at both grades, then the own checks
# Each level is built once, and its 100 MHz and 125 MHz configurations run side by side on that build. The
# partition goes first, since each top configuration reads its partition's report. The second run of a pair
# starts once the first has finished its DRC, because two DRC runs of the top need more memory than the machine
# has (25 GB each), and the two runs then write runs/signoff.csv at different times. Only SIGNOFF PASS counts,
# since an open run also exits 0. SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_PAIRS := core_router:core_router_125 pleione_er:pleione_er_125

signoff:
	failed=""; \
	for target in final-core_router views-partition-core_router final-pleione_er; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	mkdir -p $(ROOT)/build; \
	for pair in $(SIGNOFF_PAIRS); do \
	  first=$${pair%%:*}; second=$${pair##*:}; \
	  echo "signoff: $$first started at $$(date +%T)"; \
	  signoff run signoff/$$first.toml $(SIGNOFF_FLAGS) >$(ROOT)/build/signoff_$$first.log 2>&1 & \
	  running=$$!; \
	  while kill -0 $$running 2>/dev/null && ! grep -qE "^[A-Z/]+ +drc " $(ROOT)/build/signoff_$$first.log; do \
	    sleep 20; \
	  done; \
	  echo "signoff: $$second started at $$(date +%T)"; \
	  signoff run signoff/$$second.toml $(SIGNOFF_FLAGS) >$(ROOT)/build/signoff_$$second.log 2>&1 & \
	  wait; \
	  for config in $${pair%%:*} $${pair##*:}; do \
	    echo "== $$config, ended at $$(date +%T)"; \
	    grep -E "^(PASS|FAIL|OPEN|N/A) |^figures:|^SIGNOFF" $(ROOT)/build/signoff_$$config.log; \
	    grep -q "^SIGNOFF PASS" $(ROOT)/build/signoff_$$config.log || failed="$$failed signoff-$$config"; \
	  done; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS on every configuration, and the own checks pass"

# Release bars on the same build, once make signoff has run
# Each configuration writes to a folder of its own, so the whole runs' reports stay for the top and the records.
# A pair is staggered as in make signoff.
.PHONY: signoff-release
signoff-release:
	failed=""; \
	for pair in $(SIGNOFF_PAIRS); do \
	  first=$${pair%%:*}; second=$${pair##*:}; \
	  signoff run signoff/$$first.toml --release --out build/signoff/release_$$first \
	    >$(ROOT)/build/release_$$first.log 2>&1 & \
	  running=$$!; \
	  while kill -0 $$running 2>/dev/null && ! grep -qE "^[A-Z/]+ +drc " $(ROOT)/build/release_$$first.log; do \
	    sleep 20; \
	  done; \
	  signoff run signoff/$$second.toml --release --out build/signoff/release_$$second \
	    >$(ROOT)/build/release_$$second.log 2>&1 & \
	  wait; \
	  for config in $${pair%%:*} $${pair##*:}; do \
	    echo "== $$config"; grep -E "^(FAIL|OPEN) |^SIGNOFF" $(ROOT)/build/release_$$config.log; \
	    grep -q "^SIGNOFF PASS" $(ROOT)/build/release_$$config.log || failed="$$failed $$config"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-release: not released:$$failed"; exit 1; fi; \
	echo "signoff-release: every configuration passes the release bars"
