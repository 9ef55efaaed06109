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

.PHONY: help ci ci-function ci-early-slice ci-early-top signoff

help:
	@echo "make ci          continuous-integration checks (the README's test command)"
	@echo "make bench       every bench run in Verilator and in the simulator"
	@echo "make vectors     regenerate the bench vectors from the reference model"
	@echo "make model       protocol models (outside CI)"
	@echo "make place-slice the slice through placement"
	@echo "make signoff     every level to GDS, sign-off at each level and the own checks (outside CI)"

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

# Every level is built to GDS, the slice first since the top reads its views,
# then each level is signed off in a whole run of its own and the own checks
# run on their outputs. A level whose build fails is still run, so that its
# missing files fail there; the last lines are the verdicts.
SIGNOFF_LEVELS := amc_slice emory_amc

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/verdicts.txt; status=0; \
	$(MAKE) --no-print-directory final-slice || { status=1; echo "FAIL build amc_slice" >> $(SIGNOFF_OUT)/verdicts.txt; }; \
	$(MAKE) --no-print-directory final-top || { status=1; echo "FAIL build emory_amc" >> $(SIGNOFF_OUT)/verdicts.txt; }; \
	for level in $(SIGNOFF_LEVELS); do \
		echo "== sign-off $$level"; \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level \
			> $(SIGNOFF_OUT)/$$level.log 2>&1 || status=1; \
		grep -E '^SIGNOFF [A-Z]+ ' $(SIGNOFF_OUT)/$$level.log | tail -1 | grep . >> $(SIGNOFF_OUT)/verdicts.txt \
			|| { status=1; echo "SIGNOFF FAIL $$level: no verdict in $(SIGNOFF_OUT)/$$level.log" >> $(SIGNOFF_OUT)/verdicts.txt; }; \
	done; \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_OUT)/own_checks.log 2>&1 || status=1; \
	sed -n '/^own checks:/,$$p' $(SIGNOFF_OUT)/own_checks.log | grep -E '^(PASS|FAIL) ' >> $(SIGNOFF_OUT)/verdicts.txt \
		|| { status=1; echo "FAIL own checks: no result in $(SIGNOFF_OUT)/own_checks.log" >> $(SIGNOFF_OUT)/verdicts.txt; }; \
	grep -q '^SIGNOFF PASS ' $(SIGNOFF_OUT)/verdicts.txt || status=1; \
	if grep -qE '^(FAIL|SIGNOFF (FAIL|PARTIAL))' $(SIGNOFF_OUT)/verdicts.txt; then status=1; fi; \
	echo "verdicts:"; cat $(SIGNOFF_OUT)/verdicts.txt; \
	exit $$status
