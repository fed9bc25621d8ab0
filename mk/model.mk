# Model checking

MODEL_BUILD := $(ROOT)/$(BUILD)/model

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	bash model/check.sh $(MODEL_BUILD) $(MODEL_RUNS)
