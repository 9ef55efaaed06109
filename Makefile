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
-include handoff/handoff.mk
-include tools/units.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT ?= build/ci
SIGNOFF_OUT ?= build/signoff
SIGNOFF_LEVELS := amc_slice emory_amc

.PHONY: help ci ci-function ci-early-slice ci-early-top signoff

help:
	@echo "make ci          continuous-integration checks (the README's test command)"
	@echo "make bench       every bench run in Verilator and in the simulator"
	@echo "make vectors     regenerate the bench vectors from the reference model"
	@echo "make model       protocol models (outside CI)"
	@echo "make place-slice the slice through placement"
	@echo "make signoff     every level to GDS, sign-off at each level and the own checks (outside CI)"
	@echo "make unit-counts cell counts of each level by unit, for the plan (outside CI)"
	@echo "make handoff     the hand-off for chip integration in HANDOFF_OUT, from the signed-off outputs (outside CI)"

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

# Every level is built to GDS, the slice first since the top reads its views;
# the slice's whole sign-off run goes on while the top is built, the checks of
# the built layouts (scan flush, four-state start-up, floorplan and scan check)
# while the top's whole run goes on, and the own checks of the sign-off outputs
# last. A level whose build fails is still run, so that its missing files fail
# there; the last lines are the verdicts.
SIGNOFF_SLICE_CORES ?= 6
# --record here renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
SIGNOFF_TOP_CORES ?= 12

# the macro's views written afresh beside the build, for the top's sign-off
# to hold the committed ones equal to them
PHY_VIEWS_OUT := build/views
.PHONY: phy-views
phy-views:
	@rm -rf $(PHY_VIEWS_OUT); mkdir -p $(PHY_VIEWS_OUT)
	cp views/make_phy_views.tcl $(PHY_VIEWS_OUT)/
	cd $(PHY_VIEWS_OUT) && tclsh make_phy_views.tcl
	rm $(PHY_VIEWS_OUT)/make_phy_views.tcl

define signoff_level
$(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
grep -E '^SIGNOFF [A-Z]+ ' $(SIGNOFF_OUT)/$(1).log | tail -1 | grep . > $(SIGNOFF_OUT)/$(1).verdict \
	|| echo "SIGNOFF FAIL $(1): no verdict in $(SIGNOFF_OUT)/$(1).log" > $(SIGNOFF_OUT)/$(1).verdict
endef

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/verdicts.txt $(SIGNOFF_OUT)/*.verdict; status=0; \
	echo "== build amc_slice"; \
	$(MAKE) --no-print-directory final-slice || { status=1; echo "FAIL build amc_slice" >> $(SIGNOFF_OUT)/verdicts.txt; }; \
	echo "== sign-off amc_slice, beside the top's build"; \
	( $(call signoff_level,amc_slice,$(SIGNOFF_SLICE_CORES)) ) & slice_run=$$!; \
	echo "== build emory_amc"; \
	$(MAKE) --no-print-directory phy-views || { status=1; echo "FAIL build hbm_mc_phy views" >> $(SIGNOFF_OUT)/verdicts.txt; }; \
	$(MAKE) --no-print-directory final-top || { status=1; echo "FAIL build emory_amc" >> $(SIGNOFF_OUT)/verdicts.txt; }; \
	wait $$slice_run; cat $(SIGNOFF_OUT)/amc_slice.verdict >> $(SIGNOFF_OUT)/verdicts.txt; \
	echo "== checks of the built layouts, beside the top's sign-off"; \
	$(MAKE) --no-print-directory layout-checks > $(SIGNOFF_OUT)/layout_checks.log 2>&1 & checks_run=$$!; \
	echo "== sign-off emory_amc"; \
	$(call signoff_level,emory_amc,$(SIGNOFF_TOP_CORES)); \
	cat $(SIGNOFF_OUT)/emory_amc.verdict >> $(SIGNOFF_OUT)/verdicts.txt; \
	wait $$checks_run || status=1; \
	sed -n '/^layout checks:/,$$p' $(SIGNOFF_OUT)/layout_checks.log | grep -E '^(PASS|FAIL) ' >> $(SIGNOFF_OUT)/verdicts.txt \
		|| { status=1; echo "FAIL layout checks: no result in $(SIGNOFF_OUT)/layout_checks.log" >> $(SIGNOFF_OUT)/verdicts.txt; }; \
	echo "== own checks of the sign-off outputs"; \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_OUT)/own_checks.log 2>&1 || status=1; \
	sed -n '/^own checks:/,$$p' $(SIGNOFF_OUT)/own_checks.log | grep -E '^(PASS|FAIL) ' >> $(SIGNOFF_OUT)/verdicts.txt \
		|| { status=1; echo "FAIL own checks: no result in $(SIGNOFF_OUT)/own_checks.log" >> $(SIGNOFF_OUT)/verdicts.txt; }; \
	test $$(grep -c '^SIGNOFF PASS ' $(SIGNOFF_OUT)/verdicts.txt) -eq $(words $(SIGNOFF_LEVELS)) || status=1; \
	if grep -qE '^(FAIL|SIGNOFF (FAIL|PARTIAL|OPEN|ERROR))' $(SIGNOFF_OUT)/verdicts.txt; then status=1; fi; \
	echo "verdicts:"; cat $(SIGNOFF_OUT)/verdicts.txt; \
	exit $$status
