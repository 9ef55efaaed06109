MODEL_DIR ?= build/tb/model
MODEL_BIN := $(MODEL_DIR)/amc_model

$(MODEL_BIN): model/amc_model.c
	mkdir -p $(MODEL_DIR)
	cc -O2 -std=c99 -Wall -Wextra -o $@ $<

.PHONY: vectors
vectors: $(MODEL_BIN)
	mkdir -p tests/cases
	$(MODEL_BIN) tests/cases "make vectors"
