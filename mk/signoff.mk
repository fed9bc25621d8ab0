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
OWN_CORE_FINAL := $(CORE_FINAL)
OWN_CORE_VIEWS := $(CORE_VIEWS)
OWN_TOP_FINAL := $(TOP_FINAL)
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

# Speed grades
# The same layouts are signed off at 100 MHz, with a level's constraints alone, and at 125 MHz, with the grade
# file read just ahead of the top's functional and shift constraints. The partition's shift constraints do not
# take the grade. Every check whose figure follows the clk period runs at each grade, and the scripts print the
# period that the constraints or the bench took.
OWN_GRADES := 100 125
OWN_PERIOD_100 := 10.0
OWN_PERIOD_125 := 8.0
OWN_GRADE_SDC_100 :=
OWN_GRADE_SDC_125 := $(ROOT)/constraints/grade_125.sdc
# rst_n is held for its minimum of two clk periods, reg_rst_n for two reg_clk periods.
OWN_RESETS_100 := rst_n=20,reg_rst_n=80
OWN_RESETS_125 := rst_n=16,reg_rst_n=80

# Argument: grade
flat_env = FLAT_GRADE="$(1) MHz" FLAT_PERIOD_NS=$(OWN_PERIOD_$(1)) \
  FLAT_TOP=pleione_er FLAT_NETLISTS="$(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)" \
  FLAT_SDC_func="$(strip $(OWN_GRADE_SDC_$(1)) $(ROOT)/constraints/pleione_er_func.sdc)" \
  FLAT_SDC_shift="$(strip $(OWN_GRADE_SDC_$(1)) $(ROOT)/constraints/pleione_er_shift.sdc)" \
  FLAT_LIBS_slow="$(OWN_LIBS_slow)" FLAT_LIBS_fast="$(OWN_LIBS_fast)" FLAT_LIBS_typ="$(OWN_LIBS_typ)" \
  FLAT_SPEF_slow="$(call own_spef,slow)" FLAT_SPEF_fast="$(call own_spef,fast)" FLAT_SPEF_typ="$(call own_spef,typ)"
FLAT_ENV = $(call flat_env,100)
PARTITION_ENV = FLAT_TOP=core_router FLAT_NETLISTS="$(FLAT_PARTITION_NETLIST)" \
  FLAT_SDC_func=$(ROOT)/constraints/core_router_func.sdc FLAT_SDC_shift=$(ROOT)/constraints/core_router_shift.sdc \
  FLAT_LIBS_slow="$(OWN_LIBS_slow)" FLAT_LIBS_fast="$(OWN_LIBS_fast)" \
  FLAT_SPEF_slow=$(call partition_spef,slow) FLAT_SPEF_fast=$(call partition_spef,fast)

OWN_CHECKS := gated-flops insertion-delay flat-timing scan-en-timing floorplan-figures scan-chains scan-shift reset-unknowns \
  idle-power withdrawn-macro-all mutant-proofs
.PHONY: signoff own-checks own-checks-bad own-spef own-snapshot $(addprefix own-,$(OWN_CHECKS)) \
  $(addsuffix -bad,$(addprefix own-,$(OWN_CHECKS)))

# Copy of the final views, with the time each was written
own-snapshot:
	rm -rf $(OWN_SNAPSHOT_DIR)
	mkdir -p $(OWN_SNAPSHOT_DIR)
	ls -l --time-style=full-iso $(CORE_FINAL)/core_router.{v,def,spef} $(CORE_VIEWS)/core_router.lef \
	  $(CORE_VIEWS)/core_router_{slow,typ,fast}.spef $(TOP_FINAL)/pleione_er.{v,def,spef} \
	  | tee $(OWN_SNAPSHOT_DIR)/sources.txt
	cp $(CORE_FINAL)/core_router.{v,def,spef} $(CORE_VIEWS)/core_router.lef \
	  $(CORE_VIEWS)/core_router_{slow,typ,fast}.spef $(TOP_FINAL)/pleione_er.{v,def,spef} $(OWN_SNAPSHOT_DIR)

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

# Flat timing at each grade, corner and mode
own-flat-timing: $(OWN_SPEF_READY)
	mkdir -p $(OWN_BUILD)
	status=0; \
	$(foreach grade,$(OWN_GRADES),for corner in slow fast; do for mode in func shift; do \
	  log=$(OWN_BUILD)/flat_timing_$(grade)_$${mode}_$$corner.log; \
	  $(call flat_env,$(grade)) FLAT_CORNER=$$corner FLAT_MODE=$$mode $(OWN_ROUTER) $(OWN_SCRIPTS)/flat_timing.tcl \
	    >$$log 2>&1 || status=1; \
	  grep "^flat_timing\|^flat: clk period\|^flat:.*cells\|^flat: FAIL" $$log; \
	done; done;) \
	exit $$status

# The check must fail on 6 ns of setup uncertainty, on the partition alone
own-flat-timing-bad:
	$(call expect_failure,flat_timing,FAIL func slow setup slack,\
	  $(PARTITION_ENV) FLAT_SDC_func=$(OWN_CASES)/wide_uncertainty.sdc FLAT_CORNER=slow FLAT_MODE=func \
	  $(OWN_ROUTER) $(OWN_SCRIPTS)/flat_timing.tcl)

# A 125 MHz run must stop where its constraints give another period: the grade file left out, and the grade
# file ahead of the partition's shift constraints, which do not take it
	$(call flat_env,125) FLAT_SDC_func=$(ROOT)/constraints/pleione_er_func.sdc FLAT_CORNER=slow FLAT_MODE=func \
	  $(OWN_ROUTER) $(OWN_SCRIPTS)/flat_timing.tcl >$(OWN_BUILD)/bad/grade_left_out.log 2>&1; test $$? -eq 2
	grep "flat: FAIL cannot run, the constraints give 10.000 ns where 125 MHz asks for 8.000 ns" \
	  $(OWN_BUILD)/bad/grade_left_out.log
	$(PARTITION_ENV) FLAT_SDC_shift="$(OWN_GRADE_SDC_125) $(ROOT)/constraints/core_router_shift.sdc" \
	  FLAT_CORNER=slow FLAT_MODE=shift $(OWN_ROUTER) $(OWN_SCRIPTS)/flat_timing.tcl \
	  >$(OWN_BUILD)/bad/grade_not_taken.log 2>&1; test $$? -eq 2
	grep "flat: FAIL cannot run, no constraint file took the grade's period of 8.0 ns" $(OWN_BUILD)/bad/grade_not_taken.log
	@echo "flat_timing-bad: both runs at the wrong period stopped, as they must"

# Scan enable timed in the shift mode at both corners, every SCE pin of the flat design from the scan_en port
own-scan-en-timing: $(OWN_SPEF_READY)
	mkdir -p $(OWN_BUILD)
	status=0; \
	for corner in slow fast; do \
	  log=$(OWN_BUILD)/scan_en_timing_$$corner.log; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner $(OWN_ROUTER) $(OWN_SCRIPTS)/scan_en_timing.tcl >$$log 2>&1 || status=1; \
	  grep "^scan_en_timing\|^flat: FAIL" $$log; \
	done; \
	exit $$status

# The check must fail where the shift mode holds scan_en at 1, as release 3.0's constraints did
own-scan-en-timing-bad: $(OWN_SPEF_READY)
	$(call expect_failure,scan_en_timing,FAIL 100 MHz shift slow setup: no SCE pin is timed from scan_en,\
	  $(FLAT_ENV) FLAT_SDC_shift="$(ROOT)/constraints/pleione_er_shift.sdc $(OWN_CASES)/scan_en_held.sdc" \
	  FLAT_CORNER=slow $(OWN_ROUTER) $(OWN_SCRIPTS)/scan_en_timing.tcl)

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
	$(call expect_failure,scan_chains,FAIL core_router chain [0-9]*: 0 scan loads,\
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

# Argument: grade
reset_unknowns_at = $(RESET_UNKNOWNS) --periods clk=$(OWN_PERIOD_$(1)),reg_clk=40 --resets $(OWN_RESETS_$(1)) \
  --label "$(1) MHz" --work $(OWN_BUILD)/simulation/grade_$(1)

own-reset-unknowns:
	status=0; \
	$(foreach grade,$(OWN_GRADES),\
	  $(call reset_unknowns_at,$(grade)) --level core_router $(PARTITION_NETLIST) || status=1; \
	  $(call reset_unknowns_at,$(grade)) $(OWN_LEVELS) || status=1;) \
	exit $$status

# The check must fail on a partition whose cfg_ack flop has lost its reset
own-reset-unknowns-bad:
	$(call broken_partition,--lose-reset cfg_ack,$(OWN_BUILD)/bad/lost_reset.v)
	$(call expect_failure,reset_unknowns,cfg_ack=x,\
	  $(RESET_UNKNOWNS) --level core_router $(OWN_BUILD)/bad/lost_reset.v --work $(OWN_BUILD)/bad)

# Idle standard-cell power at each grade, from the workload run on the final netlists at the grade's period
# Argument: grade
idle_power_at = $(call flat_env,$(1)) $(PYTHON) $(OWN_SCRIPTS)/idle_power.py --design $(ROOT)/design.json \
  --macros $(ALL_MEMORIES) --simulator "$(OWN_SIMULATOR)" --router "$(OWN_ROUTER)" --scope pleione_er_tb/dut \
  --period $(OWN_PERIOD_$(1)) --label "$(1) MHz" --netlists $(PARTITION_NETLIST) $(TOP_NETLIST)

own-idle-power: $(OWN_SPEF_READY)
	status=0; \
	$(foreach grade,$(OWN_GRADES),$(call idle_power_at,$(grade)) --work $(OWN_BUILD)/power_$(grade) || status=1;) \
	exit $$status

# The check must fail when the idle window is the workload's own, on the 100 MHz dump of the run above
own-idle-power-bad:
	@test -f $(OWN_BUILD)/power_100/workload.vcd || { echo "idle_power-bad: FAIL run make own-idle-power first"; exit 1; }
	$(call expect_failure,idle_power,FAIL idle power is over the limit,\
	  $(call idle_power_at,100) --vcd $(OWN_BUILD)/power_100/workload.vcd \
	  --figures $(OWN_CASES)/busy_as_idle.log --work $(OWN_BUILD)/bad/power)

# The 100 MHz dump taken as the 125 MHz grade's must stop the check before any power is read
	$(call idle_power_at,125) --vcd $(OWN_BUILD)/power_100/workload.vcd --work $(OWN_BUILD)/bad/power \
	  >$(OWN_BUILD)/bad/idle_power_grade.log 2>&1; test $$? -eq 2
	grep "FAIL cannot run, the workload ran at 10.00 ns, not 8 ns" $(OWN_BUILD)/bad/idle_power_grade.log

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

# Clock-gate closing at the 125 MHz grade, every bench run at 8 ns
# own_gate_closing.mk runs the check at design.json's 10 ns, and its bad inputs there.
own-checks: OWN_CHECKS += gate-closing-125
.PHONY: own-gate-closing-125

own-gate-closing-125:
	$(GATE_CLOSING) --period $(OWN_PERIOD_125) --label "125 MHz" --rtl \
	  --netlist-form synth $(CORE_BUILD)/synth/core_router.v $(TOP_SYNTH) \
	  --netlist-form final $(PARTITION_NETLIST) $(TOP_NETLIST) --work $(GATE_CLOSING_BUILD)/grade_125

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
# Both levels are release 5.0's, laid out anew from rtl/: the partition with its spare groups, then the top on it.
# Each level is built once, and its 100 MHz and 125 MHz configurations run side by side on that build. A top
# configuration reads its partition's report, so pleione_er starts when core_router ends, and pleione_er_125
# when core_router_125 has ended and pleione_er has finished its DRC, because two DRC runs of the top need more
# memory than the machine has (25 GB each). The own checks read the 100 MHz runs' parasitics and start when
# pleione_er ends. Only SIGNOFF PASS counts, since an open run also exits 0. SIGNOFF_FLAGS=--record writes the
# runs' figures to runs/signoff.csv; the partition's two runs start a minute apart so that they write it apart.
SIGNOFF_FLAGS ?=
SIGNOFF_PAIRS := core_router:core_router_125 pleione_er:pleione_er_125
SIGNOFF_CONFIGS := core_router core_router_125 pleione_er pleione_er_125

signoff:
	failed=""; \
	for target in final-core_router r50-core_router r50-final; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	mkdir -p $(ROOT)/build; \
	run() { \
	  echo "signoff: $$1 started at $$(date +%T)"; \
	  signoff run signoff/$$1.toml $(SIGNOFF_FLAGS) >$(ROOT)/build/signoff_$$1.log 2>&1; \
	  echo "signoff: $$1 ended at $$(date +%T)"; \
	}; \
	run core_router & core=$$!; \
	sleep 60; \
	run core_router_125 & core_125=$$!; \
	wait $$core; \
	run pleione_er & top=$$!; \
	wait $$core_125; \
	while kill -0 $$top 2>/dev/null && ! grep -qE "^[A-Z/]+ +drc " $(ROOT)/build/signoff_pleione_er.log; do \
	  sleep 20; \
	done; \
	run pleione_er_125 & top_125=$$!; \
	wait $$top; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	wait $$top_125; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "== $$config"; \
	  grep -E "^(PASS|FAIL|OPEN|N/A) |^figures:|^SIGNOFF" $(ROOT)/build/signoff_$$config.log; \
	  grep -q "^SIGNOFF PASS" $(ROOT)/build/signoff_$$config.log || failed="$$failed signoff-$$config"; \
	done; \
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
