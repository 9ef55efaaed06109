# the check of the placed design against the floorplan and scan targets, and
# the faults that it must catch

FLOORPLAN_TOOL ?= openroad
FLOORPLAN_THREADS ?= 1
CHECKS_OUT ?= build/checks
FLOORPLAN_RUN = $(FLOORPLAN_TOOL) -threads $(FLOORPLAN_THREADS) -no_init -exit

.PHONY: ci-floorplan-check floorplan-check-top floorplan-check-faults floorplan-check-top-faults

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

# the top is placed outside continuous integration
floorplan-check-top: $(FLOW_TOP)/4_place.def
	$(call floorplan_check,$<,$(emory_amc_SDC),emory_amc)

# each fault is made in a copy of a placed level or of its flow settings, and
# counts as caught only when the check fails on the item it aims at
amc_slice_FAULTS := link_pin_south link_pin_west spine_pin_north memory_rotated cell_in_keepout \
	chain_cut chains_unbalanced chain_outputs_swapped non_scan_flop scan_enable_open chain_end_synchronizer \
	utilization_setting routing_layer_setting routing_layer_script
emory_amc_FAULTS := outline_box cell_in_notch slice_turned channel_wide macro_lifted link_out_of_order \
	notch_link_north notch_pin_on_edge ring_in_east cell_in_keepout routing_layer_setting
fault_results = $(foreach fault,$($(1)_FAULTS),$(CHECKS_OUT)/faults/$(1)/$(fault)/result)

floorplan-check-faults: $(call fault_results,amc_slice)
	$(call fault_summary,amc_slice)

floorplan-check-top-faults: $(call fault_results,emory_amc)
	$(call fault_summary,emory_amc)

define fault_summary
	@cat $^
	@echo "$(1): $$(cat $^ | grep -c '^CAUGHT') of $(words $($(1)_FAULTS)) faults caught"
	@! grep -q '^MISSED' $^
endef

define fault_run
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@if ! FAULT=$* FAULT_DIR=$(@D) FLOORPLAN_DEF=$< FLOORPLAN_FLOW=$(2) FLOORPLAN_SDC='$(3)' \
			$(FLOORPLAN_RUN) tests/checks/floorplan_faults.tcl > $(@D)/fault.log 2>&1; then \
		echo "MISSED $(1) $*: the fault could not be made" > $@; \
	elif ( . $(@D)/fault.env; export FLOORPLAN_DEF FLOORPLAN_FLOW FLOORPLAN_SDC FLOW_BUILD; \
			$(FLOORPLAN_RUN) tests/checks/floorplan_check.tcl > $(@D)/check.log 2>&1 ); then \
		echo "MISSED $(1) $*: the check passed" > $@; \
	else \
		. $(@D)/fault.env; \
		if grep -q "^FAIL $$EXPECT:" $(@D)/check.log; then \
			echo "CAUGHT $(1) $*: $$(grep "^FAIL $$EXPECT:" $(@D)/check.log)" > $@; \
		else \
			echo "MISSED $(1) $*: the check failed, but not on $$EXPECT" > $@; \
		fi; \
	fi
	@cat $@
endef

FAULT_SCRIPTS := tests/checks/floorplan_faults.tcl tests/checks/floorplan_check.tcl

$(CHECKS_OUT)/faults/amc_slice/%/result: $(FLOW_SLICE)/4_place.def $(FAULT_SCRIPTS) $(wildcard flow/slice/*.tcl) \
		$(amc_slice_SDC_FILES)
	$(call fault_run,amc_slice,flow/slice,$(amc_slice_SDC))

$(CHECKS_OUT)/faults/emory_amc/%/result: $(FLOW_TOP)/4_place.def $(FAULT_SCRIPTS) $(wildcard flow/top/*.tcl) \
		$(emory_amc_SDC_FILES)
	$(call fault_run,emory_amc,flow/top,$(emory_amc_SDC))

# the project's own checks of the targets that sign-off does not measure, on
# the outputs of each level's whole sign-off run

SIGNOFF_OUT ?= build/signoff
OWN_CHECKS_OUT ?= $(CHECKS_OUT)/own
OWN_CHECKS_THREADS ?= 4
FLAT_TOOL ?= sta
FLAT_TOP ?= $(SIGNOFF_OUT)/emory_amc
FLAT_SLICE ?= $(SIGNOFF_OUT)/amc_slice
FLAT_RUN = FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) FLAT_REPORTS=$(OWN_CHECKS_OUT) \
	$(FLAT_TOOL) -no_init -no_splash -threads 1 -exit

FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
CLOCK_SESSIONS := SS FF

.PHONY: own-checks flat-timing clock-window vt-mix macro-ir \
	$(addprefix flat-timing-,$(FLAT_SESSIONS)) $(addprefix clock-window-,$(CLOCK_SESSIONS))

# a check's lines are shown and its whole log is kept; a check that ends
# without its last line fails
define own_check
	@mkdir -p $(OWN_CHECKS_OUT)
	@status=0; $(2) > $(OWN_CHECKS_OUT)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(OWN_CHECKS_OUT)/$(1).log; \
	if ! grep -qE '^(PASS|FAIL) [^:]*: [0-9]+ failed$$' $(OWN_CHECKS_OUT)/$(1).log; then \
		echo "FAIL $(1): no result, exit $$status"; tail -5 $(OWN_CHECKS_OUT)/$(1).log; status=1; fi; \
	exit $$status
endef

# one mode and one corner a session
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	$(call own_check,$(subst -,_,$@),FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
		$(FLAT_RUN) tests/checks/flat_timing.tcl)

$(addprefix clock-window-,$(CLOCK_SESSIONS)): clock-window-%:
	$(call own_check,$(subst -,_,$@),FLAT_MODE=func FLAT_CORNER=$* $(FLAT_RUN) tests/checks/clock_window.tcl)

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

clock-window: $(addprefix clock-window-,$(CLOCK_SESSIONS))

vt-mix:
	$(call own_check,vt_mix,python3 tests/checks/vt_mix.py amc_slice=$(FLAT_SLICE)/layout/final.v \
		emory_amc=$(FLAT_TOP)/layout/final.v)

# the IR drop at the macro's supply pins from the top's own sign-off IR run
macro-ir:
	$(call own_check,macro_ir,python3 tests/checks/macro_ir.py $(FLAT_TOP)/ir u_phy)

# every check runs, up to four sessions side by side, and the last line counts the failures
OWN_CHECKS := vt-mix macro-ir $(addprefix clock-window-,$(CLOCK_SESSIONS)) $(addprefix flat-timing-,$(FLAT_SESSIONS))

own-checks:
	@status=0; $(MAKE) --no-print-directory -k -j $(OWN_CHECKS_THREADS) $(OWN_CHECKS) || status=$$?; \
	echo "own checks:"; \
	for check in $(subst -,_,$(OWN_CHECKS)); do \
		grep -E '^(PASS|FAIL) [^:]*: [0-9]+ failed$$' $(OWN_CHECKS_OUT)/$$check.log 2>/dev/null | tail -1 \
			| grep . || { echo "FAIL $$check: no result"; status=1; }; \
	done; \
	exit $$status

# the checks of the built layouts that need no sign-off output: scan flush of
# every chain at both levels, four-state start-up, and the floorplan and scan
# check of both placed levels; each runs and the last lines give each result
LAYOUT_CHECKS := scan-slice scan-top fourstate ci-floorplan-check floorplan-check-top

.PHONY: layout-checks
layout-checks:
	@mkdir -p $(OWN_CHECKS_OUT); status=0; echo "layout checks:"; \
	for check in $(LAYOUT_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(OWN_CHECKS_OUT)/$$check.log 2>&1; then echo "PASS $$check: exit 0"; \
		else echo "FAIL $$check: exit $$?, see $(OWN_CHECKS_OUT)/$$check.log"; status=1; fi; \
	done; \
	exit $$status

# the integration guide's results, from the own checks' logs and the sign-off
# reports of both levels; the run and its commit are named on the command line
INTEGRATION_RUN ?=
INTEGRATION_COMMIT ?=
INTEGRATION_SLICE_REPORT ?= $(FLAT_SLICE)/report.json
INTEGRATION_SLICE_RUN ?=
INTEGRATION_WINDOWS := $(addprefix $(OWN_CHECKS_OUT)/clock_window_shift_,$(addsuffix .log,$(CLOCK_SESSIONS)))

.PHONY: integration-report
integration-report: $(INTEGRATION_WINDOWS)
	python3 tests/checks/integration_report.py "$(INTEGRATION_RUN)" "$(INTEGRATION_COMMIT)" --logs $(OWN_CHECKS_OUT) \
		--ir $(FLAT_TOP)/ir --top-report $(FLAT_TOP)/report.json --slice-report $(INTEGRATION_SLICE_REPORT) \
		$(if $(INTEGRATION_SLICE_RUN),--slice-run "$(INTEGRATION_SLICE_RUN)") --out doc/integration_results.rst

# The own checks time the macro's clock window in func alone, so the report
# runs the same check in shift. A missed window is a figure of the report, so
# only a log that lacks the check's last line stops it.
$(OWN_CHECKS_OUT)/clock_window_shift_%.log: $(FLAT_TOP)/report.json $(FLAT_SLICE)/report.json tests/checks/clock_window.tcl
	@mkdir -p $(@D)
	-FLAT_MODE=shift FLAT_CORNER=$* $(FLAT_RUN) tests/checks/clock_window.tcl > $@ 2>&1
