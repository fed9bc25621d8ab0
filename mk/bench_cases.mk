# Bench checks on faulty inputs
# A case patches a copy of rtl/ and tb/ and runs one bench run in the four-state simulator. It passes only
# when the run ends with BENCH FAIL on the line that the case names, so a simulator that cannot run fails it.

BENCH_CASES := $(ROOT)/tests/cases/bench_fence_drops
BENCH_CASES_BUILD ?= $(ROOT)/build/bench_cases
BENCH_CASES_PDK ?= $(or $(PDK_ROOT),/opt/pdk)
BENCH_CASES_THREADS := 4
BENCH_CASES_COMMA := ,
BENCH_CASES_SRAMS = $(BENCH_CASES_PDK)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CASES_CELLS = $(BENCH_CASES_PDK)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_CASES_SIMULATOR = env GATE_SIM_THREADS=$(BENCH_CASES_THREADS) $(GATE_SIM_RUN)
.PHONY: bench-fence-drops-bad bench-fence-enabled-owed-bad bench-fence-early-ack-bad

# Copy the sources, apply the patches and list the kit's SRAM models, its cells as a library and the
# design's RTL and bench files from the copy, in design.json's order.
# Arguments: case folder, patch files, options of patch (-R takes them back out).
define bench_case_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(1)/
	for patch in $(2); do patch $(3) -p1 -d $(1) < $$patch || exit 1; done
	{ for memory in RM_IHPSG13_1P_core_behavioral_bm_bist $(CORE_MEMORIES) $(TOP_MEMORIES); do \
	    echo $(BENCH_CASES_SRAMS)/$$memory.v; done; \
	  echo "-v $(BENCH_CASES_CELLS)/sg13g2_stdcell.v"; echo "-v $(BENCH_CASES_CELLS)/sg13g2_udp.v"; \
	  $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(sys.argv[2] + "/" + name for name in design["files"] + design["bench"]["files"]))' \
	    $(ROOT)/design.json $(1); } > $(1)/files.f
endef

# Run the case and require BENCH FAIL with the named line.
# Arguments: case folder, bench plusargs, line that must be printed, line that must not, clk period in ns
# (10 when left out).
define bench_case_run
	@echo "bench case $(notdir $(1)): $(2) +period_ns=$(or $(5),10)"
	$(BENCH_CASES_SIMULATOR) $(1)/files.f pleione_er_tb $(2) +period_ns=$(or $(5),10) > $(1)/run.log 2>&1; status=$$?; \
	  grep -E "BENCH (PASS|FAIL)|$(3)|$(4)" $(1)/run.log; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH FAIL" $(1)/run.log && grep -qE "$(3)" $(1)/run.log \
	    && ! grep -qE "$(4)" $(1)/run.log; then \
	    echo "bench case $(notdir $(1)): failed on the named check, as it must"; \
	  else \
	    echo "bench case $(notdir $(1)): FAIL the run passed, did not run or failed elsewhere (exit $$status)"; exit 1; \
	  fi
endef

# The fence run's FENCE_DROPS check of a fenced core's local events. The bench reads the count one step
# before the scoreboard samples reg_rdata, so its own check is the one that fails.
bench-fence-drops-bad:
	$(call bench_case_sources,$(BENCH_CASES_BUILD)/local_drops,$(BENCH_CASES)/local_drops.patch)
	$(call bench_case_run,$(BENCH_CASES_BUILD)/local_drops,+test=fence,fence: FENCE_DROPS for the local events of core 2: 0 seen$(BENCH_CASES_COMMA) 8 expected,mismatch on)

# The fence_reload run's held table read of an enabled core that owes a cfg_ack. The mutant completes it at
# the top in its issue cycle, so the scoreboard fails on reg_ack before the read returns, and the log must show
# that the run had reached that step.
bench-fence-enabled-owed-bad:
	$(call bench_case_sources,$(BENCH_CASES_BUILD)/enabled_owed,$(BENCH_CASES)/enabled_owed.patch)
	$(call bench_case_run,$(BENCH_CASES_BUILD)/enabled_owed,+test=fence_reload,mismatch on reg_ack,fence_reload: (held table read|round 0))
	@grep -q "fence_reload: array 3 stops under a lone tag, every core enabled" $(BENCH_CASES_BUILD)/enabled_owed/run.log \
	  || { echo "bench case enabled_owed: FAIL the run did not reach the held read of the enabled core"; exit 1; }

# The fence_reload read issued in u-1, which completes at the top in its issue cycle. The mutant looks at the
# cfg_ack input ahead of its register, so that read waits and completes one cycle later, on the owed cfg_ack,
# with the same read data of 0.
# At clk 10 ns the run must fail on reg_ack at that read. At clk 8 ns no legal reg_clk edge falls within one clk
# period of its completion, the bench skips its reg_ack timing guard, and the read passes on its data: the run
# must show that skip and the u-1 read passed, and fail at the next read, issued in u, which the mutant
# completes at the top with 0. The 8 ns run so shows what the skip leaves unseen.
bench-fence-early-ack-bad:
	$(call bench_case_sources,$(BENCH_CASES_BUILD)/early_ack_10,$(BENCH_CASES)/early_ack.patch)
	$(call bench_case_run,$(BENCH_CASES_BUILD)/early_ack_10,+test=fence_reload,mismatch on reg_ack,read issued in u-1|fence_reload: reads in u-1,10)
	@grep -q "fence_reload: read issued in cycle [0-9]*, expected to complete in" $(BENCH_CASES_BUILD)/early_ack_10/run.log \
	  || { echo "bench case early_ack_10: FAIL the run did not reach the u-1 read"; exit 1; }
	$(call bench_case_sources,$(BENCH_CASES_BUILD)/early_ack_8,$(BENCH_CASES)/early_ack.patch)
	$(call bench_case_run,$(BENCH_CASES_BUILD)/early_ack_8,+test=fence_reload,read issued 0 cycles after u returned 00000000,mismatch on|fence_reload: reads in u-1,8)
	@grep -q "fence_reload: that cycle is not observable at reg_ack at this clk period" $(BENCH_CASES_BUILD)/early_ack_8/run.log \
	  && grep -q "read issued in u-1$$" $(BENCH_CASES_BUILD)/early_ack_8/run.log \
	  || { echo "bench case early_ack_8: FAIL the run did not pass the u-1 read under the skipped reg_ack guard"; exit 1; }

# The source_wait run on release 3.0's RTL: eco/tag_wait.patch and then eco/source_wait.patch (release 4.0's change
# to release 3.0) are taken back out of the copy. The run must fail at its own bound on the first high-word write,
# which it checks 1 ns after each reg_clk edge and so ahead of the scoreboard.
SOURCE_WAIT_PATCHES ?= $(ROOT)/eco/tag_wait.patch $(ROOT)/eco/source_wait.patch
.PHONY: bench-source-wait-before bench-source-wait-before-bad
bench-source-wait-before:
	$(call bench_case_sources,$(BENCH_CASES_BUILD)/source_wait_before,$(SOURCE_WAIT_PATCHES),-R)
	$(call bench_case_run,$(BENCH_CASES_BUILD)/source_wait_before,+test=source_wait,source_wait: core 0 row 200 high-word write: no reg_ack [0-9.]+ ns after the request,mismatch on)

# The same case on this RTL, which holds the bound, so the run passes and the case must fail on that
bench-source-wait-before-bad:
	$(MAKE) --no-print-directory bench-source-wait-before SOURCE_WAIT_PATCHES= \
	  BENCH_CASES_BUILD=$(BENCH_CASES_BUILD)/bad; status=$$?; \
	  if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(BENCH_CASES_BUILD)/bad/source_wait_before/run.log)" = "BENCH PASS" ]; then \
	    echo "bench-source-wait-before-bad: the case failed on a run that passed, as it must"; \
	  else \
	    echo "bench-source-wait-before-bad: FAIL the case passed, or failed before its run passed (exit $$status)"; exit 1; \
	  fi

# The tag_wait run on release 4.0's RTL: eco/tag_wait.patch (made by make eco-tag-wait-patch, the diff of rtl/ from
# release 4.0 to this checkout) is taken back out of the copy. The reference model acknowledges the starved read
# within the new rule's wait, well before the run's own bound runs out, so the scoreboard fails first on reg_ack.
# The line before that failure must name the read under traffic, which shows that the run had reached it.
TAG_WAIT_PATCHES ?= $(ROOT)/eco/tag_wait.patch
TAG_WAIT_STARVED := tag_wait: core 0 bucket 563 low-word read under ready 1 in 3 from shift 0
.PHONY: bench-tag-wait-before bench-tag-wait-before-bad
bench-tag-wait-before:
	$(call bench_case_sources,$(BENCH_CASES_BUILD)/tag_wait_before,$(TAG_WAIT_PATCHES),-R)
	$(call bench_case_run,$(BENCH_CASES_BUILD)/tag_wait_before,+test=tag_wait,mismatch on reg_ack,mismatch on (array|mesh|reg_rdata))
	@grep -B 1 "mismatch on reg_ack" $(BENCH_CASES_BUILD)/tag_wait_before/run.log | head -n 1 | grep -q "$(TAG_WAIT_STARVED)$$" \
	  && echo "bench case tag_wait_before: the failure came at the read under traffic ($(TAG_WAIT_STARVED))" \
	  || { echo "bench case tag_wait_before: FAIL the run did not fail at the read under traffic"; exit 1; }

# The same case on this RTL, which holds the bound, so the run passes and the case must fail on that
bench-tag-wait-before-bad:
	$(MAKE) --no-print-directory bench-tag-wait-before TAG_WAIT_PATCHES= \
	  BENCH_CASES_BUILD=$(BENCH_CASES_BUILD)/bad; status=$$?; \
	  if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(BENCH_CASES_BUILD)/bad/tag_wait_before/run.log)" = "BENCH PASS" ]; then \
	    echo "bench-tag-wait-before-bad: the case failed on a run that passed, as it must"; \
	  else \
	    echo "bench-tag-wait-before-bad: FAIL the case passed, or failed before its run passed (exit $$status)"; exit 1; \
	  fi
