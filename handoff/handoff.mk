# The hand-off to chip integration, written into one folder from the flow's
# final outputs and each level's sign-off run, none of which it changes. The
# steps that run a layout tool are in tools/handoff.mk.

HANDOFF_OUT ?= build/handoff
SIGNOFF_OUT ?= build/signoff
HANDOFF_THREADS ?= 2
HANDOFF_NICE ?= nice -n 15
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_STA ?= sta

HANDOFF_LEVELS := amc_slice emory_amc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_BLACK_BOXES := fakeregfile_64x64 hbm_mc_phy
HANDOFF_FOLDERS := gds netlist parasitics views constraints reports
HANDOFF_PHY_VIEWS := views/hbm_mc_phy.lef views/hbm_mc_phy_ss.lib views/hbm_mc_phy_tt.lib views/hbm_mc_phy_ff.lib
HANDOFF_SLICE_VIEWS := $(addprefix $(FLOW_SLICE)/views/,amc_slice.lef amc_slice_ss.lib amc_slice_tt.lib amc_slice_ff.lib)
HANDOFF_SDC := $(sort $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level)_$(mode).sdc)) \
	$(filter-out %_flow.sdc,$(wildcard $(foreach level,$(HANDOFF_LEVELS),constraints/$(level)_*.sdc))))

# Nothing of the flow or sign-off is a prerequisite, since make would then
# rebuild a stage whose stamp has moved. The first step fails on any of these
# that is missing or differs from what its sign-off run read.
HANDOFF_INPUTS = $(addprefix $(FLOW_TOP)/,final.gds final.v final.def 6_eco.odb) \
	$(addprefix $(FLOW_SLICE)/,final.gds final.v views/views.pass) $(HANDOFF_SLICE_VIEWS) \
	$(foreach level,$(HANDOFF_LEVELS),$(SIGNOFF_OUT)/$(level)/report.json \
		$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef)) \
	$(SIGNOFF_OUT)/emory_amc/parasitics/TT.spef $(HANDOFF_PHY_VIEWS) $(HANDOFF_SDC)

.PHONY: handoff handoff-inputs handoff-gds handoff-netlist handoff-parasitics handoff-view-constraints \
	handoff-views handoff-constraints handoff-manifest

# Every file is written and listed before the verdict: the budgets and the
# flat timing write their tables whatever margins they find, and the target
# then fails on any result that is not PASS.
handoff: handoff-manifest
	@$(MAKE) --no-print-directory handoff-results

handoff-manifest: handoff-gds handoff-netlist handoff-parasitics handoff-views handoff-constraints \
		handoff-budgets-reports handoff-timing-reports
	$(HANDOFF_NICE) python3 handoff/manifest.py $(HANDOFF_OUT) $(FLOW_OUT) $(SIGNOFF_OUT) $(HANDOFF_FOLDERS) \
		budgets timing

# the budgets and flat timing come from handoff/timing.mk, without which the
# hand-off is not whole
-include handoff/timing.mk
ifeq ($(wildcard handoff/timing.mk),)
handoff-budgets handoff-timing handoff-budgets-reports handoff-timing-reports handoff-results:
	@echo "FAIL $@: handoff/timing.mk is missing"; exit 1
endif

# runs one step with its log in reports/, and shows its result lines
define handoff_step
	@mkdir -p $(HANDOFF_OUT)/reports; echo "handoff $(1)"; \
	status=0; ( $(2) ) > $(HANDOFF_OUT)/reports/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) ' $(HANDOFF_OUT)/reports/$(1).log; \
	if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_OUT)/reports/$(1).log; echo "FAIL $(1): exit $$status"; exit 1; fi
endef

handoff-inputs:
	@rm -rf $(HANDOFF_OUT)/reports
	$(call handoff_step,inputs,$(HANDOFF_NICE) python3 handoff/inputs.py $(FLOW_OUT) $(SIGNOFF_OUT) $(HANDOFF_LEVELS) \
		-- $(HANDOFF_INPUTS))

# the top's layout as sign-off read it, the slices' GDS merged in and the
# memories and the macro left as empty cells for their owners' GDS
handoff-gds: handoff-netlist
	@rm -rf $(HANDOFF_OUT)/gds; mkdir -p $(HANDOFF_OUT)/gds
	cp $(FLOW_TOP)/final.gds $(HANDOFF_OUT)/gds/emory_amc.gds
	$(call handoff_step,gds,$(HANDOFF_NICE) $(HANDOFF_PYTHON) handoff/gds_contents.py $(HANDOFF_OUT)/gds/emory_amc.gds \
		emory_amc amc_slice $(FLOW_SLICE)/final.gds $(HANDOFF_OUT)/netlist/emory_amc.v $(HANDOFF_BLACK_BOXES))

# one file with the slice's module ahead of the top's
handoff-netlist: handoff-inputs
	@rm -rf $(HANDOFF_OUT)/netlist; mkdir -p $(HANDOFF_OUT)/netlist
	cat $(FLOW_SLICE)/final.v $(FLOW_TOP)/final.v > $(HANDOFF_OUT)/netlist/emory_amc.v
	$(call handoff_step,netlist,HANDOFF_NETLIST=$(HANDOFF_OUT)/netlist/emory_amc.v \
		$(HANDOFF_NICE) $(HANDOFF_STA) -no_init -no_splash -threads 1 -exit handoff/netlist_check.tcl)

# The kit has one set of extraction rules, so the runs write the same
# parasitics for every corner. Each corner's file is kept under its own name
# all the same, for timing that reads one file a corner.
handoff-parasitics: handoff-inputs
	@rm -rf $(HANDOFF_OUT)/parasitics; mkdir -p $(HANDOFF_OUT)/parasitics
	@for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_CORNERS); do \
		echo "cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $(HANDOFF_OUT)/parasitics/$${level}_$$corner.spef"; \
		cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $(HANDOFF_OUT)/parasitics/$${level}_$$corner.spef || exit 1; \
		head -20 $(HANDOFF_OUT)/parasitics/$${level}_$$corner.spef | grep -q "^\*DESIGN \"$$level\"" \
			|| { echo "FAIL parasitics: $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef is not of $$level"; exit 1; }; \
	done; done

# the constraints that the top's views are timed with, without the ports'
# driving cells as in the slice's views
HANDOFF_VIEW_SDC = $(HANDOFF_OUT)/reports/view_constraints/emory_amc_func.sdc

handoff-view-constraints: handoff-inputs
	@rm -rf $(HANDOFF_OUT)/views $(dir $(HANDOFF_VIEW_SDC)); mkdir -p $(HANDOFF_OUT)/views $(dir $(HANDOFF_VIEW_SDC))
	@for file in $(filter constraints/emory_amc_%,$(HANDOFF_SDC)); do \
		sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$file > $(dir $(HANDOFF_VIEW_SDC))$$(basename $$file); \
	done
	@! grep -n set_driving_cell $(dir $(HANDOFF_VIEW_SDC))*.sdc
	@echo "$$(cat $(filter constraints/emory_amc_%,$(HANDOFF_SDC)) | grep -c '^[[:space:]]*set_driving_cell') driving cells left out of the top's view constraints"

handoff-views: handoff-top-views
	cp $(HANDOFF_PHY_VIEWS) $(HANDOFF_SLICE_VIEWS) $(HANDOFF_OUT)/views/
	$(call handoff_step,abstract_outline,$(HANDOFF_NICE) $(HANDOFF_PYTHON) handoff/abstract_outline.py \
		$(HANDOFF_OUT)/reports/emory_amc_box.lef $(FLOW_TOP)/final.def $(HANDOFF_OUT)/views/emory_amc.lef)
	@for corner in ss tt ff; do \
		grep -q '^library (emory_amc_'$$corner')' $(HANDOFF_OUT)/views/emory_amc_$$corner.lib \
			&& grep -q '^  cell ("emory_amc")' $(HANDOFF_OUT)/views/emory_amc_$$corner.lib \
			|| { echo "FAIL views: $(HANDOFF_OUT)/views/emory_amc_$$corner.lib is no model of emory_amc"; exit 1; }; \
	done

handoff-constraints: handoff-inputs
	@rm -rf $(HANDOFF_OUT)/constraints; mkdir -p $(HANDOFF_OUT)/constraints
	cp $(HANDOFF_SDC) $(HANDOFF_OUT)/constraints/
	@for file in $(HANDOFF_OUT)/constraints/*.sdc; do \
		for sourced in $$(sed -n 's/.*source \[file join \[file dirname \[info script\]\] \([^]]*\)\].*/\1/p' $$file); do \
			test -f $(HANDOFF_OUT)/constraints/$$sourced \
				|| { echo "FAIL constraints: $$file sources $$sourced, which the hand-off lacks"; exit 1; }; \
		done; \
	done

include tools/handoff.mk

# Each check of the hand-off is run once on a bad input, and counts only when
# it fails on the item that it aims at. The pin fault is made in the abstract
# of the last hand-off, so this runs after make handoff.
HANDOFF_FAULTS_OUT ?= $(HANDOFF_OUT)_faults
HANDOFF_FAULTS := missing_input changed_layout gds_top gds_memory netlist_modules outline_pin spef_level view_parasitics \
	budgets_unread results_failed

define handoff_fault
	@status=0; ( $(3) ) > $(HANDOFF_FAULTS_OUT)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(2)' $(HANDOFF_FAULTS_OUT)/$(1).log; then \
		echo "CAUGHT $(1): $$(grep -m1 '^FAIL $(2)' $(HANDOFF_FAULTS_OUT)/$(1).log)" | tee -a $(HANDOFF_FAULTS_OUT)/results; \
	else echo "MISSED $(1): exit $$status, no line FAIL $(2)" | tee -a $(HANDOFF_FAULTS_OUT)/results; fi
endef

.PHONY: handoff-faults handoff-faults-setup

# a sign-off folder of links, with the top's run recording another layout and
# the slice's parasitics in place of the top's
handoff-faults-setup:
	@rm -rf $(HANDOFF_FAULTS_OUT); mkdir -p $(HANDOFF_FAULTS_OUT)/flow
	@for level in $(HANDOFF_LEVELS); do \
		mkdir -p $(HANDOFF_FAULTS_OUT)/signoff/$$level/parasitics $(HANDOFF_FAULTS_OUT)/signoff_changed/$$level; \
		cp $(SIGNOFF_OUT)/$$level/report.json $(HANDOFF_FAULTS_OUT)/signoff/$$level/; \
		cp $(SIGNOFF_OUT)/$$level/report.json $(HANDOFF_FAULTS_OUT)/signoff_changed/$$level/; \
		for spef in $(SIGNOFF_OUT)/$$level/parasitics/*.spef; do \
			ln -s $$(realpath $$spef) $(HANDOFF_FAULTS_OUT)/signoff/$$level/parasitics/; \
		done; \
	done
	ln -sf $$(realpath $(SIGNOFF_OUT)/amc_slice/parasitics/SS.spef) $(HANDOFF_FAULTS_OUT)/signoff/emory_amc/parasitics/SS.spef
	sed -i 's/"\(build\/flow\/emory_amc\/final.def": "\)[0-9a-f]*"/"\10000"/' \
		$(HANDOFF_FAULTS_OUT)/signoff_changed/emory_amc/report.json
	{ cat $(FLOW_SLICE)/final.v; sed '0,/^ fakeregfile_64x64 /s// spare_64x64 /' $(FLOW_TOP)/final.v; } \
		> $(HANDOFF_FAULTS_OUT)/memory_renamed.v
	sed '0,/RECT .*;/s//RECT  500 250 500.084 250.024 ;/' $(HANDOFF_OUT)/reports/emory_amc_box.lef \
		> $(HANDOFF_FAULTS_OUT)/pin_in_notch.lef
	mkdir -p $(HANDOFF_FAULTS_OUT)/budgets_unread $(HANDOFF_FAULTS_OUT)/failed_results/budgets $(HANDOFF_FAULTS_OUT)/failed_results/timing
	cp $(HANDOFF_OUT)/budgets/budgets_*.log $(HANDOFF_OUT)/budgets/budgets_*.groups $(HANDOFF_FAULTS_OUT)/budgets_unread/
	rm $(HANDOFF_FAULTS_OUT)/budgets_unread/budgets_func_SS.log
	echo "PASS budgets: 0 failed (0 unread), tables in budgets/budgets.rpt" > $(HANDOFF_FAULTS_OUT)/failed_results/budgets/result.log
	printf 'PASS flat paths func SS: 0 failed\nFAIL flat paths func FF: 1 failed\nPASS flat paths shift SS: 0 failed\nPASS flat paths shift FF: 0 failed\n' \
		> $(HANDOFF_FAULTS_OUT)/failed_results/timing/result.log

handoff-faults: handoff-faults-setup handoff-faults-views
	$(call handoff_fault,missing_input,inputs:,python3 handoff/inputs.py $(HANDOFF_FAULTS_OUT)/flow $(SIGNOFF_OUT) \
		$(HANDOFF_LEVELS) -- $(HANDOFF_FAULTS_OUT)/flow/emory_amc/final.gds)
	$(call handoff_fault,changed_layout,sign-off run emory_amc:,python3 handoff/inputs.py $(FLOW_OUT) \
		$(HANDOFF_FAULTS_OUT)/signoff_changed $(HANDOFF_LEVELS) -- $(FLOW_TOP)/final.def)
	$(call handoff_fault,gds_top,top cell:,$(HANDOFF_NICE) $(HANDOFF_PYTHON) handoff/gds_contents.py $(FLOW_SLICE)/final.gds \
		emory_amc amc_slice $(FLOW_SLICE)/final.gds $(FLOW_SLICE)/final.v $(HANDOFF_BLACK_BOXES))
	$(call handoff_fault,gds_memory,instances emory_amc/fakeregfile_64x64:,$(HANDOFF_NICE) $(HANDOFF_PYTHON) \
		handoff/gds_contents.py $(FLOW_TOP)/final.gds emory_amc amc_slice $(FLOW_SLICE)/final.gds \
		$(HANDOFF_FAULTS_OUT)/memory_renamed.v $(HANDOFF_BLACK_BOXES))
	$(call handoff_fault,netlist_modules,netlist modules:,HANDOFF_NETLIST=$(FLOW_TOP)/final.v \
		$(HANDOFF_NICE) $(HANDOFF_STA) -no_init -no_splash -threads 1 -exit handoff/netlist_check.tcl)
	$(call handoff_fault,outline_pin,outline:,$(HANDOFF_NICE) $(HANDOFF_PYTHON) handoff/abstract_outline.py \
		$(HANDOFF_FAULTS_OUT)/pin_in_notch.lef $(FLOW_TOP)/final.def $(HANDOFF_FAULTS_OUT)/pin_in_notch_out.lef)
	$(call handoff_fault,spef_level,parasitics:,$(MAKE) --no-print-directory handoff-parasitics \
		HANDOFF_OUT=$(HANDOFF_FAULTS_OUT)/out SIGNOFF_OUT=$(HANDOFF_FAULTS_OUT)/signoff)
	$(call handoff_fault,budgets_unread,budgets: func_SS has no log,tclsh handoff/budgets_table.tcl \
		$(HANDOFF_FAULTS_OUT)/budgets_unread)
	$(call handoff_fault,results_failed,results: FAIL flat paths func FF,$(MAKE) --no-print-directory handoff-results \
		HANDOFF_OUT=$(HANDOFF_FAULTS_OUT)/failed_results)
	@echo "$$(grep -c '^CAUGHT' $(HANDOFF_FAULTS_OUT)/results) of $(words $(HANDOFF_FAULTS)) faults caught"
	@test $$(grep -c '^CAUGHT' $(HANDOFF_FAULTS_OUT)/results) -eq $(words $(HANDOFF_FAULTS))
