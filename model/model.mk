# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model_check

# variants that each model must catch
MODEL_PROTOCOL_VARIANTS := 1 2 3 4 5 6 7 11 13 14
MODEL_PIPELINE_VARIANTS := 1 2 5 8 9 10 12 13 14 15 16 17

.PHONY: model model-broken model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install it with: apt-get install rumur" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }

model: model-tools
	@bash $(MODEL_DIR)/check_model.sh $(MODEL_BUILD) $(MODEL_DIR)/fs_protocol.m
	@bash $(MODEL_DIR)/check_model.sh $(MODEL_BUILD) $(MODEL_DIR)/fs_pipeline.m

model-broken: model-tools
	@for variant in $(MODEL_PROTOCOL_VARIANTS); do \
	  bash $(MODEL_DIR)/check_model.sh $(MODEL_BUILD) $(MODEL_DIR)/fs_protocol.m $$variant || exit 1; \
	done
	@for variant in $(MODEL_PIPELINE_VARIANTS); do \
	  bash $(MODEL_DIR)/check_model.sh $(MODEL_BUILD) $(MODEL_DIR)/fs_pipeline.m $$variant || exit 1; \
	done
