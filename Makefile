# Emory-AMC: models, bench, layout stages, checks and sign-off. The tools that
# run each step are named in tools/; see tools/README.rst.

.DEFAULT_GOAL := help

# the installed flow tree that holds the ASAP7 platform, where the environment
# does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/flow.mk
include tools/flow.mk
include tools/sim.mk
include tools/present.mk
include model/model.mk
-include formal/model.mk
-include flow/top/top.mk
-include tests/checks/checks.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT ?= build/ci

.PHONY: help ci ci-function ci-early-slice ci-early-top

help:
	@echo "make ci          continuous-integration checks (the README's test command)"
	@echo "make bench       every bench run in Verilator and in the simulator"
	@echo "make vectors     regenerate the bench vectors from the reference model"
	@echo "make model       protocol models (outside CI)"
	@echo "make place-slice the slice through placement"

# function: lock, design description, bench, coverage and mutants on the RTL
ci-function:
	$(SIGNOFF) run signoff/emory_amc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function

# constraints and taps of each level on its placed database, else its netlist
ci-early-slice: $(FLOW_SLICE)/4_place.def
	$(SIGNOFF) run signoff/amc_slice.toml --early $(FLOW_SLICE)/4_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/early_slice

ci-early-top: $(FLOW_TOP)/1_synth.v
	$(SIGNOFF) run signoff/emory_amc.toml --early $(FLOW_TOP)/1_synth.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/early_top

# every step runs, and the last line counts them
CI_STEPS ?= ci-function ci-slice equiv-slice ci-early-slice ci-early-top ci-floorplan-check

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; rm -f $(CI_OUT)/steps.txt; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step" >> $(CI_OUT)/steps.txt; \
		else failed=$$((failed + 1)); echo "FAIL $$step" >> $(CI_OUT)/steps.txt; fi; \
	done; \
	cat $(CI_OUT)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
