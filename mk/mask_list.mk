# Release records and the hand-off's mask list

MASK_LIST_PYTHON = $${PYTHON_EXE:-python3}
MASK_LIST_BUILD := $(ROOT)/build/records/mask_list
MASK_LIST_CASES := $(ROOT)/tests/cases/mask_list
MASK_LIST_RECORDS := $(ROOT)/eco/release_2.1
MASK_LIST = $(MASK_LIST_PYTHON) $(ROOT)/scripts/handoff/mask_list.py --record $(MASK_LIST_RECORDS)/pleione_er.json \
  --partition-record $(MASK_LIST_RECORDS)/core_router.json
RELEASE_RECORD = $(MASK_LIST_PYTHON) $(ROOT)/scripts/eco/release_record.py

# Streams
# MASK_LIST_GDS is the stream to list. MASK_LIST_SOURCE is a release 2.1 stream that the bad inputs start from, and
# MASK_LIST_REFERENCE a rebuilt one that the changed areas are measured against. Both are held to the record.
# The build holds release 2.1 as the start of release 2.2, and its stream is the flow's merged stream, which the
# hand-off copies.
MASK_LIST_GDS ?= $(HANDOFF)/gds/pleione_er.gds
MASK_LIST_SOURCE ?= $(ECO_TOP_FINAL)/pleione_er.gds
MASK_LIST_REFERENCE ?= $(ECO_TOP_FINAL)/pleione_er.gds

# Levels of the release records: release 2.1's DEF and stream in the build
RECORD_DEF_pleione_er = $(ECO_TOP_FINAL)/pleione_er.def
RECORD_GDS_pleione_er = $(ECO_TOP_FINAL)/pleione_er.gds
RECORD_DEF_core_router = $(ECO_CORE_FINAL)/core_router.def
RECORD_GDS_core_router = $(ECO_CORE_FINAL)/core_router.gds

.PHONY: mask-list mask-list-release-2.1 mask-list-metal2 mask-list-bad-cell mask-list-bad-metal5 mask-list-bad \
  release-records release-records-bad

mask-list:
	mkdir -p $(MASK_LIST_BUILD)
	$(MASK_LIST) --gds $(MASK_LIST_GDS) --reference $(MASK_LIST_REFERENCE) --output $(MASK_LIST_BUILD)/mask_list.txt

# The hand-off's mask list of release 2.2
$(HANDOFF)/mask_list.txt: $(HANDOFF)/gds/pleione_er.gds $(MASK_LIST_REFERENCE) $(MASK_LIST_RECORDS)/pleione_er.json \
  $(ROOT)/scripts/handoff/mask_list.py
	$(MASK_LIST) --gds $< --reference $(MASK_LIST_REFERENCE) --label "release 2.2" --output $@.partial \
	  >$(HANDOFF)/mask_list.log 2>&1; status=$$?; cat $(HANDOFF)/mask_list.log; test $$status -eq 0
	mv $@.partial $@

# Hold both levels of the build to the release 2.1 records
release-records:
	for level in pleione_er core_router; do \
	  case $$level in \
	    pleione_er) def=$(RECORD_DEF_pleione_er); gds=$(RECORD_GDS_pleione_er);; \
	    core_router) def=$(RECORD_DEF_core_router); gds=$(RECORD_GDS_core_router);; \
	  esac; \
	  $(RELEASE_RECORD) --def $$def --gds $$gds --record $(MASK_LIST_RECORDS)/$$level.json \
	    --label "release 2.1 $$level" || exit 1; \
	done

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

# The release 2.1 stream itself lists nothing
mask-list-release-2.1:
	mkdir -p $(MASK_LIST_BUILD)
	$(MASK_LIST) --gds $(MASK_LIST_SOURCE) --reference $(MASK_LIST_REFERENCE) \
	  --output $(MASK_LIST_BUILD)/release_2.1.txt | tee $(MASK_LIST_BUILD)/release_2.1.log
	grep -q "PASS the stream's masks equal release 2.1's on every layer" $(MASK_LIST_BUILD)/release_2.1.log

# A Metal2 wire moved by 1 um is listed, and passes
mask-list-metal2:
	mkdir -p $(MASK_LIST_BUILD)
	$(MASK_LIST_PYTHON) $(MASK_LIST_CASES)/move_shape.py --input $(MASK_LIST_SOURCE) --layer 10/0 --dy 1.0 \
	  --output $(MASK_LIST_BUILD)/metal2.gds
	$(MASK_LIST) --gds $(MASK_LIST_BUILD)/metal2.gds --reference $(MASK_LIST_REFERENCE) \
	  --output $(MASK_LIST_BUILD)/metal2.txt | tee $(MASK_LIST_BUILD)/metal2.log
	grep -q "PASS every listed layer lies within Metal1 to Metal4" $(MASK_LIST_BUILD)/metal2.log
	test "$$(grep -v '^#' $(MASK_LIST_BUILD)/metal2.txt | cut -d' ' -f1-2)" = "Metal2 (10/0)"

# One inverter of the top moved by one site
mask-list-bad-cell:
	mkdir -p $(MASK_LIST_BUILD)
	$(MASK_LIST_PYTHON) $(MASK_LIST_CASES)/move_shape.py --input $(MASK_LIST_SOURCE) --cell sg13g2_inv_1 --dx 0.48 \
	  --output $(MASK_LIST_BUILD)/bad_cell.gds
	$(call mask_list_expect_failure,mask-list-bad-cell,\
	  $(MASK_LIST) --gds $(MASK_LIST_BUILD)/bad_cell.gds --reference $(MASK_LIST_REFERENCE) \
	  --output $(MASK_LIST_BUILD)/bad_cell.txt,\
	  "FAIL 4 listed layers lie outside Metal1 to Metal4 and Via1 to Via3: Activ (1/0)|NWell (31/0) differs in hierarchy alone")

# One Metal5 wire of the top moved by 1 um
mask-list-bad-metal5:
	mkdir -p $(MASK_LIST_BUILD)
	$(MASK_LIST_PYTHON) $(MASK_LIST_CASES)/move_shape.py --input $(MASK_LIST_SOURCE) --layer 67/0 --dy 1.0 \
	  --output $(MASK_LIST_BUILD)/bad_metal5.gds
	$(call mask_list_expect_failure,mask-list-bad-metal5,\
	  $(MASK_LIST) --gds $(MASK_LIST_BUILD)/bad_metal5.gds --reference $(MASK_LIST_REFERENCE) \
	  --output $(MASK_LIST_BUILD)/bad_metal5.txt,\
	  "FAIL 1 listed layers lie outside Metal1 to Metal4 and Via1 to Via3: Metal5 (67/0)")

mask-list-bad: mask-list-bad-cell mask-list-bad-metal5

# The record check must fail on the stream with the moved inverter, and on the top's release 2.0 layouts
release-records-bad: mask-list-bad-cell
	$(call mask_list_expect_failure,release-records-bad-cell,\
	  $(RELEASE_RECORD) --def $(RECORD_DEF_pleione_er) --gds $(MASK_LIST_BUILD)/bad_cell.gds \
	  --record $(MASK_LIST_RECORDS)/pleione_er.json --label "release 2.1 pleione_er (moved inverter)",\
	  "FAIL layers: 9 of 38 differ|Activ (1/0) differs|PASS placement_sha256")
	$(call mask_list_expect_failure,release-records-bad-2.0,\
	  $(RELEASE_RECORD) --def $(TOP_FINAL_20)/pleione_er.def --gds $(TOP_FINAL_20)/pleione_er.gds \
	  --record $(MASK_LIST_RECORDS)/pleione_er.json --label "release 2.1 pleione_er (release 2.0)",\
	  "FAIL cells is 78775|FAIL placement_sha256|FAIL connectivity_sha256|FAIL layers: 21 of 38 differ")
