# Spare cells of both levels, and the scan check's unchained flop

# Read before signoff.mk, so its variables and expect_failure are used in recipes only.
SPARE_CASES := $(ROOT)/tests/cases/spares
SPARE_PARTITION_DEF := $(CORE_FINAL)/core_router.def
SPARE_PARTITION_NETLIST := $(CORE_FINAL)/core_router.v

# Layouts and release that own-spares checks
# Release 5.0 lays both levels out anew with new spare groups, so the specification's table of spares in use
# starts again at 5.0.
SPARE_TOP_DEF ?= $(TOP_FINAL)/pleione_er.def
SPARE_RELEASE ?= 5.0

# The top's DEF needs the partition's size and class only, which every abstract of release 2.0 and later gives.
SPARE_LEFS = $(TECH_LEFS) $(foreach memory,$(CORE_MEMORIES) $(TOP_MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef) \
  $(CORE_VIEWS)/core_router.lef
# The specification's group (Spare cells), tie cells aside, and its distance in um
SPARE_KIT := sg13g2_inv_2=2 sg13g2_nand2_2=2 sg13g2_nor2_2=2 sg13g2_a21oi_2=1 sg13g2_mux2_2=1 sg13g2_dfrbp_1=2
SPARE_DISTANCE := 150
SPARE_CHECK = $(PYTHON) $(OWN_SCRIPTS)/spares.py --spec $(ROOT)/doc/specification.rst --lef $(SPARE_LEFS) \
  --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --kit $(SPARE_KIT) --distance $(SPARE_DISTANCE)
SPARE_BAD = $(PYTHON) $(SPARE_CASES)/make_bad.py

.PHONY: own-spares own-spares-bad own-spares-unlisted-bad own-spares-listed-bad own-spares-untied-bad \
  own-spares-untied-top-bad own-spares-distance-bad own-spares-unstated-bad own-spares-history-bad \
  own-scan-unchained-bad

# Both levels against the spares that the specification lists up to SPARE_RELEASE
# A level without its final DEF fails.
own-spares:
	status=0; \
	for entry in core_router:$(SPARE_PARTITION_DEF) pleione_er:$(SPARE_TOP_DEF); do \
	  echo "== $${entry#*:}, release $(SPARE_RELEASE)"; \
	  $(SPARE_CHECK) --level $${entry%%:*} --release $(SPARE_RELEASE) --def $${entry#*:} || status=1; \
	done; \
	exit $$status

# Bad inputs, each made from the partition's DEF, the top's DEF or a copy of the specification
own-spares-bad: own-spares-unlisted-bad own-spares-listed-bad own-spares-untied-bad own-spares-untied-top-bad \
  own-spares-distance-bad own-spares-unstated-bad own-spares-history-bad

# An unlisted spare that drives a net must fail
own-spares-unlisted-bad:
	mkdir -p $(OWN_BUILD)/bad
	$(SPARE_BAD) --input $(SPARE_PARTITION_DEF) --output $(OWN_BUILD)/bad/spare_unlisted_drives.def --drive-net
	$(call expect_failure,spares_unlisted,FAIL spare_g[0-9]*_inv_0/Y drives .* is not listed for core_router,\
	  $(SPARE_CHECK) --level core_router --release $(SPARE_RELEASE) --def $(OWN_BUILD)/bad/spare_unlisted_drives.def)

# A listed spare that drives nothing must fail
# The copy of the specification lists one of the partition's spares in place of its None row.
own-spares-listed-bad:
	mkdir -p $(OWN_BUILD)/bad
	sed '/^None  *``core_router``/s/^None                 /``spare_g000_mux2_0``/' \
	  $(ROOT)/doc/specification.rst >$(OWN_BUILD)/bad/spec_listed.rst
	grep -q '^``spare_g000_mux2_0``  *``core_router``  *5.0 ' $(OWN_BUILD)/bad/spec_listed.rst
	$(call expect_failure,spares_listed,FAIL spare_g000_mux2_0 (listed for release 5.0) drives no net,\
	  $(subst --spec $(ROOT)/doc/specification.rst,--spec $(OWN_BUILD)/bad/spec_listed.rst,$(SPARE_CHECK)) \
	  --level core_router --release $(SPARE_RELEASE) --def $(SPARE_PARTITION_DEF))

# An unused spare with an input on a signal net must fail, in the partition and in the top
own-spares-untied-bad:
	mkdir -p $(OWN_BUILD)/bad
	$(SPARE_BAD) --input $(SPARE_PARTITION_DEF) --output $(OWN_BUILD)/bad/spare_untied.def --untie-input
	$(call expect_failure,spares_untied,FAIL spare_g[0-9]*_nor2_0/A is on .* not by one tie cell alone,\
	  $(SPARE_CHECK) --level core_router --release $(SPARE_RELEASE) --def $(OWN_BUILD)/bad/spare_untied.def)

own-spares-untied-top-bad:
	mkdir -p $(OWN_BUILD)/bad
	$(SPARE_BAD) --input $(SPARE_TOP_DEF) --output $(OWN_BUILD)/bad/spare_untied_top.def --untie-input
	$(call expect_failure,spares_untied_top,FAIL spare_g[0-9]*_nor2_0/A is on .* not by one tie cell alone,\
	  $(SPARE_CHECK) --level pleione_er --release $(SPARE_RELEASE) --def $(OWN_BUILD)/bad/spare_untied_top.def)

# A missing group must leave cells beyond the distance
own-spares-distance-bad:
	mkdir -p $(OWN_BUILD)/bad
	$(SPARE_BAD) --input $(SPARE_PARTITION_DEF) --output $(OWN_BUILD)/bad/spare_group_missing.def --drop-group 1050 560
	$(call expect_failure,spares_distance,FAIL [0-9]* standard cells lie farther than $(SPARE_DISTANCE) um,\
	  $(SPARE_CHECK) --level core_router --release $(SPARE_RELEASE) --def $(OWN_BUILD)/bad/spare_group_missing.def)

# A level without a row in the table must not pass
own-spares-unstated-bad:
	mkdir -p $(OWN_BUILD)/bad
	grep -v '^None  *``core_router``' $(ROOT)/doc/specification.rst >$(OWN_BUILD)/bad/spec_unstated.rst
	$(call expect_failure,spares_unstated,FAIL cannot run.* has no row for core_router,\
	  $(subst --spec $(ROOT)/doc/specification.rst,--spec $(OWN_BUILD)/bad/spec_unstated.rst,$(SPARE_CHECK)) \
	  --level core_router --release $(SPARE_RELEASE) --def $(SPARE_PARTITION_DEF))

# A release ahead of the table's first row for the level must not pass
own-spares-history-bad:
	$(call expect_failure,spares_history,FAIL cannot run.* covers core_router from release 5.0 on,\
	  $(SPARE_CHECK) --level core_router --release 4.0 --def $(SPARE_PARTITION_DEF))

# The scan check must fail on a functional flop that its chain skips
own-scan-unchained-bad:
	mkdir -p $(OWN_BUILD)/bad
	$(SPARE_BAD) --input $(SPARE_PARTITION_NETLIST) --output $(OWN_BUILD)/bad/unchained_flop.v --unchain-flop
	$(call expect_failure,scan_chains_unchained,FAIL core_router: 1 functional flops on no chain,\
	  $(PYTHON) $(OWN_SCRIPTS)/scan_chains.py --level core_router $(OWN_BUILD)/bad/unchained_flop.v $(OWN_NETLIST_ARGS))

# Join the own checks and their bad inputs, only for the targets that read the list, as the other own checks do
own-checks own-checks-bad: OWN_CHECKS += spares
own-checks-bad: OWN_CHECKS += scan-unchained
