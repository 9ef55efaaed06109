# the check of the placed design against the floorplan and scan targets

FLOORPLAN_TOOL ?= openroad
FLOORPLAN_THREADS ?= 2
CHECKS_OUT ?= build/checks
FLOORPLAN_RUN = $(FLOORPLAN_TOOL) -threads $(FLOORPLAN_THREADS) -no_init -exit

.PHONY: ci-floorplan-check

# the lines of the checks are shown, the whole log is kept
define floorplan_check
	@mkdir -p $(CHECKS_OUT)
	@status=0; FLOORPLAN_DEF=$(1) FLOORPLAN_SDC='$(2)' $(FLOORPLAN_RUN) tests/checks/floorplan_check.tcl \
		> $(CHECKS_OUT)/$(3).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECKS_OUT)/$(3).log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL floorplan check' $(CHECKS_OUT)/$(3).log; then tail -5 $(CHECKS_OUT)/$(3).log; fi; \
	exit $$status
endef

ci-floorplan-check: $(FLOW_SLICE)/4_place.def
	$(call floorplan_check,$<,$(amc_slice_SDC),amc_slice)
