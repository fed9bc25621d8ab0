# Release records and the hand-off's mask list

MASK_LIST_PYTHON = $${PYTHON_EXE:-python3}
MASK_LIST_BUILD := $(ROOT)/build/records/mask_list
MASK_LIST_CASES := $(ROOT)/tests/cases/mask_list
RELEASE_RECORD = $(MASK_LIST_PYTHON) $(ROOT)/scripts/eco/release_record.py
OUTLINE_DEF_SCRIPT = $(MASK_LIST_PYTHON) $(ROOT)/scripts/eco/outline_def.py

# Records
# Release 5.0 lays both levels out anew, so its masks are listed against release 4.0, the last release made.
MASK_LIST_RELEASE := 4.0
MASK_LIST_RECORD := $(ROOT)/eco/release_4.0/pleione_er.json
PARTITION_RECORD := $(ROOT)/eco/release_4.0/core_router.json
RECORDS_50 := $(ROOT)/eco/release_5.0

# A full mask set may change every layer. Set MASK_LIST_FLAGS=--metal-only for a metal-only release, which must
# change Metal1 to Metal4 and Via1 to Via3 alone.
MASK_LIST_FLAGS ?=
MASK_LIST = $(MASK_LIST_PYTHON) $(ROOT)/scripts/handoff/mask_list.py --partition-record $(PARTITION_RECORD)

# Stream to list, the hand-off's by default
MASK_LIST_GDS ?= $(HANDOFF)/gds/pleione_er.gds

# Layouts that the records hold
RECORD_DEF_pleione_er = $(TOP_FINAL)/pleione_er.def
RECORD_GDS_pleione_er = $(HANDOFF)/gds/pleione_er.gds
RECORD_DEF_core_router = $(CORE_FINAL)/core_router.def
RECORD_GDS_core_router = $(CORE_FINAL)/core_router.gds

.PHONY: mask-list mask-list-metal2 mask-list-bad-layer mask-list-bad-cell mask-list-bad-metal5 mask-list-bad \
  release-records-bad release-records-5.0 release-records-5.0-write

mask-list:
	mkdir -p $(MASK_LIST_BUILD)
	$(MASK_LIST) --gds $(MASK_LIST_GDS) --record $(MASK_LIST_RECORD) --against "release $(MASK_LIST_RELEASE)" $(MASK_LIST_FLAGS) \
	  --output $(MASK_LIST_BUILD)/mask_list.txt

# The hand-off's mask list of release 5.0
$(HANDOFF)/mask_list.txt: $(HANDOFF)/gds/pleione_er.gds $(MASK_LIST_RECORD) $(PARTITION_RECORD) \
  $(ROOT)/scripts/handoff/mask_list.py
	$(MASK_LIST) --gds $< --record $(MASK_LIST_RECORD) --against "release $(MASK_LIST_RELEASE)" $(MASK_LIST_FLAGS) \
	  --label "release 5.0" --output $@.partial >$(HANDOFF)/mask_list.log 2>&1; status=$$?; \
	  cat $(HANDOFF)/mask_list.log; test $$status -eq 0
	mv $@.partial $@

# Write the records of release 5.0 from the hand-off
# RECORD_SOURCE names the clean build and its commit, such as "clean build of commit 0123abc".
release-records-5.0-write: $(HANDOFF)/gds/pleione_er.gds
	@test -n "$(RECORD_SOURCE)" || { echo "release-records-5.0-write: FAIL set RECORD_SOURCE to the build and commit"; exit 1; }
	mkdir -p $(RECORDS_50)
	for level in pleione_er core_router; do \
	  case $$level in \
	    pleione_er) def=$(RECORD_DEF_pleione_er); gds=$(RECORD_GDS_pleione_er); macros="core_router $(TOP_MEMORIES)";; \
	    core_router) def=$(RECORD_DEF_core_router); gds=$(RECORD_GDS_core_router); macros="$(CORE_MEMORIES)";; \
	  esac; \
	  $(RELEASE_RECORD) --write --source "$(RECORD_SOURCE), the hand-off of release 5.0" \
	    --def $$def --gds $$gds --record $(RECORDS_50)/$$level.json --label "release 5.0 $$level" || exit 1; \
	  $(OUTLINE_DEF_SCRIPT) --macros $$macros --def $$def --output $(RECORDS_50)/$${level}_outline.def \
	    --source "release 5.0's $$level, the $(RECORD_SOURCE)" || exit 1; \
	done
	cd $(ROOT) && sha256sum $$(find rtl -name '*.sv' | sort) >$(RECORDS_50)/sources.sha256

# Hold both levels of a build to the release 5.0 records
release-records-5.0: $(HANDOFF)/gds/pleione_er.gds
	@test -d $(RECORDS_50) || { echo "release-records-5.0: FAIL $(RECORDS_50) does not exist; write it from the clean build first"; exit 1; }
	status=0; \
	for level in pleione_er core_router; do \
	  case $$level in \
	    pleione_er) def=$(RECORD_DEF_pleione_er); gds=$(RECORD_GDS_pleione_er); macros="core_router $(TOP_MEMORIES)";; \
	    core_router) def=$(RECORD_DEF_core_router); gds=$(RECORD_GDS_core_router); macros="$(CORE_MEMORIES)";; \
	  esac; \
	  $(RELEASE_RECORD) --def $$def --gds $$gds --record $(RECORDS_50)/$$level.json \
	    --label "release 5.0 $$level" || status=1; \
	  $(OUTLINE_DEF_SCRIPT) --check --macros $$macros --def $$def --output $(RECORDS_50)/$${level}_outline.def \
	    --source "release 5.0's $$level" || status=1; \
	done; \
	exit $$status

# Run a command that must fail with exit 1 and print every given line
# Arguments: case name, command, expected lines separated by |.
define mask_list_expect_failure
	$(2) >$(MASK_LIST_BUILD)/$(1).log 2>&1; status=$$?; cat $(MASK_LIST_BUILD)/$(1).log; \
	  expected=$(strip $(3)); missing=""; IFS='|'; for line in $$expected; do grep -qF "$$line" $(MASK_LIST_BUILD)/$(1).log || missing="$$missing [$$line]"; done; \
	  if [ $$status -eq 1 ] && [ -z "$$missing" ]; then \
	    echo "$(1): the check failed as it must"; \
	  else \
	    echo "$(1): FAIL exit $$status, lines not seen:$$missing"; exit 1; \
	  fi
endef

# A stream that lost GatPoly must fail against the last release
mask-list-bad-layer: $(HANDOFF)/gds/pleione_er.gds
	mkdir -p $(MASK_LIST_BUILD)
	$(MASK_LIST_PYTHON) $(MASK_LIST_CASES)/move_shape.py --input $< --drop-layer 5/0 --output $(MASK_LIST_BUILD)/no_gatpoly.gds
	$(call mask_list_expect_failure,mask-list-bad-layer,\
	  $(MASK_LIST) --gds $(MASK_LIST_BUILD)/no_gatpoly.gds --record $(MASK_LIST_RECORD) --against "release $(MASK_LIST_RELEASE)" \
	  --output $(MASK_LIST_BUILD)/no_gatpoly.txt,\
	  "FAIL the stream lacks 1 layers of release $(MASK_LIST_RELEASE): GatPoly (5/0)")

# Metal-only bar
# Its cases change the hand-off stream and list it against a record of the unchanged stream, written here, so
# that the change alone is listed. They read no earlier release's layout.
MASK_LIST_OWN_RECORD := $(MASK_LIST_BUILD)/pleione_er.json
MASK_LIST_METAL_ONLY = $(MASK_LIST) --record $(MASK_LIST_OWN_RECORD) --against "the hand-off stream as built" --metal-only

$(MASK_LIST_OWN_RECORD): $(HANDOFF)/gds/pleione_er.gds $(ROOT)/scripts/eco/release_record.py
	mkdir -p $(@D)
	$(RELEASE_RECORD) --write --source "the build's hand-off stream, for the mask list's cases" \
	  --def $(RECORD_DEF_pleione_er) --gds $< --record $@.partial --label "mask list record"
	mv $@.partial $@

# A Metal2 wire moved by 1 um is listed, and passes
mask-list-metal2: $(MASK_LIST_OWN_RECORD)
	$(MASK_LIST_PYTHON) $(MASK_LIST_CASES)/move_shape.py --input $(HANDOFF)/gds/pleione_er.gds --layer 10/0 --dy 1.0 \
	  --output $(MASK_LIST_BUILD)/metal2.gds
	$(MASK_LIST_METAL_ONLY) --gds $(MASK_LIST_BUILD)/metal2.gds \
	  --output $(MASK_LIST_BUILD)/metal2.txt | tee $(MASK_LIST_BUILD)/metal2.log
	grep -q "PASS every listed layer lies within Metal1 to Metal4" $(MASK_LIST_BUILD)/metal2.log
	test "$$(grep -v '^#' $(MASK_LIST_BUILD)/metal2.txt | cut -d' ' -f1-2)" = "Metal2 (10/0)"

# One inverter of the top moved by one site
mask-list-bad-cell: $(MASK_LIST_OWN_RECORD)
	$(MASK_LIST_PYTHON) $(MASK_LIST_CASES)/move_shape.py --input $(HANDOFF)/gds/pleione_er.gds --cell sg13g2_inv_1 \
	  --dx 0.48 --output $(MASK_LIST_BUILD)/bad_cell.gds
	$(call mask_list_expect_failure,mask-list-bad-cell,\
	  $(MASK_LIST_METAL_ONLY) --gds $(MASK_LIST_BUILD)/bad_cell.gds --output $(MASK_LIST_BUILD)/bad_cell.txt,\
	  "layers lie outside Metal1 to Metal4 and Via1 to Via3: Activ (1/0)")

# One Metal5 wire of the top moved by 1 um
mask-list-bad-metal5: $(MASK_LIST_OWN_RECORD)
	$(MASK_LIST_PYTHON) $(MASK_LIST_CASES)/move_shape.py --input $(HANDOFF)/gds/pleione_er.gds --layer 67/0 --dy 1.0 \
	  --output $(MASK_LIST_BUILD)/bad_metal5.gds
	$(call mask_list_expect_failure,mask-list-bad-metal5,\
	  $(MASK_LIST_METAL_ONLY) --gds $(MASK_LIST_BUILD)/bad_metal5.gds --output $(MASK_LIST_BUILD)/bad_metal5.txt,\
	  "FAIL 1 listed layers lie outside Metal1 to Metal4 and Via1 to Via3: Metal5 (67/0)")

mask-list-bad: mask-list-bad-layer mask-list-bad-cell mask-list-bad-metal5

# The record check must fail on the partition's GDS with one inverter moved, and on the partition as routed,
# before its spare groups, each against a record of the build's partition written here
MASK_LIST_PARTITION_RECORD := $(MASK_LIST_BUILD)/core_router.json

$(MASK_LIST_PARTITION_RECORD): $(RECORD_GDS_core_router) $(ROOT)/scripts/eco/release_record.py
	mkdir -p $(@D)
	$(RELEASE_RECORD) --write --source "the build's final partition, for the record check's cases" \
	  --def $(RECORD_DEF_core_router) --gds $< --record $@.partial --label "partition record"
	mv $@.partial $@

release-records-bad: $(MASK_LIST_PARTITION_RECORD)
	$(MASK_LIST_PYTHON) $(MASK_LIST_CASES)/move_shape.py --input $(RECORD_GDS_core_router) --top core_router \
	  --cell sg13g2_inv_1 --dx 0.48 --output $(MASK_LIST_BUILD)/partition_bad_cell.gds
	$(call mask_list_expect_failure,release-records-bad-cell,\
	  $(RELEASE_RECORD) --def $(RECORD_DEF_core_router) --gds $(MASK_LIST_BUILD)/partition_bad_cell.gds \
	  --record $(MASK_LIST_PARTITION_RECORD) --label "core_router (moved inverter)",\
	  "Activ (1/0) differs|PASS placement_sha256|FAIL layers:")
	$(call mask_list_expect_failure,release-records-bad-unspared,\
	  $(RELEASE_RECORD) --def $(CORE_FINAL_20)/core_router.def --gds $(CORE_FINAL_20)/core_router.gds \
	  --record $(MASK_LIST_PARTITION_RECORD) --label "core_router (before its spare groups)",\
	  "FAIL cells is|FAIL placement_sha256|FAIL connectivity_sha256|FAIL layers:")
