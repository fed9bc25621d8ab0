# Integration documents

# Pin order of the partition and the cluster
PIN_ORDER_BUILD := $(ROOT)/build/pin_order
PIN_ORDER_ABSTRACT := build/core_router/views/core_router.lef
PIN_ORDER_DEF := build/pleione_er/final/pleione_er.def
PIN_ORDER_FILES := pins_core_router.rst pins_pleione_er.rst
PIN_ORDER = $(PYTHON) $(ROOT)/scripts/doc/pin_order.py

.PHONY: pin-order pin-order-update pin-order-bad 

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

# The comparison must fail on a copy of the committed files with one pin moved by a site
pin-order-bad:
	$(call pin_order_files,$(PIN_ORDER_BUILD))
	mkdir -p $(PIN_ORDER_BUILD)/bad
	cp $(addprefix $(ROOT)/doc/,$(PIN_ORDER_FILES)) $(PIN_ORDER_BUILD)/bad/
	sed -i '0,/800\.160 to/s//800.640 to/' $(PIN_ORDER_BUILD)/bad/pins_core_router.rst
	grep -q "800.640 to" $(PIN_ORDER_BUILD)/bad/pins_core_router.rst
	$(MAKE) --no-print-directory pin-order-compare-bad >$(PIN_ORDER_BUILD)/bad.log 2>&1; \
	  status=$$?; cat $(PIN_ORDER_BUILD)/bad.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL .*pins_core_router.rst differs" $(PIN_ORDER_BUILD)/bad.log; then \
	    echo "pin-order-bad: the comparison failed on the moved pin, as it must"; \
	  else \
	    echo "pin-order-bad: FAIL the comparison passed or failed for another reason (exit $$status)"; exit 1; \
	  fi

.PHONY: pin-order-compare-bad
pin-order-compare-bad:
	$(call pin_order_compare,$(PIN_ORDER_BUILD),$(PIN_ORDER_BUILD)/bad)
