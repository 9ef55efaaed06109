# Layout flow of the levels: inputs, checkpoints and targets. The tools that
# run each step are named in tools/flow.mk.

FLOW_OUT ?= build/flow
RTL_DIR ?= rtl

amc_slice_SDC ?= constraints/amc_slice_flow.sdc
amc_slice_SDC_FILES = $(sort $(wildcard $(dir $(amc_slice_SDC))amc_slice_*.sdc) $(amc_slice_SDC))
amc_slice_SCRIPTS := flow/slice
amc_slice_RTL = $(filter-out $(RTL_DIR)/hbm_mc_phy.v,$(wildcard $(RTL_DIR)/*.v))
amc_slice_CLOCKS := 'clk'
FLOW_SLICE := $(FLOW_OUT)/amc_slice
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
amc_slice_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
amc_slice_CELL_GDS = $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the kit ships no layout of its memories, which stay empty cells in the GDS
amc_slice_EMPTY_CELLS := fakeregfile_.*

emory_amc_SDC ?= constraints/emory_amc_flow.sdc
emory_amc_SDC_FILES = $(sort $(wildcard $(dir $(emory_amc_SDC))emory_amc_*.sdc) $(emory_amc_SDC))
FLOW_TOP := $(FLOW_OUT)/emory_amc

FLOW_COMMON := flow/read_design.tcl flow/read_constraints.tcl flow/report_stage.tcl flow/power_vias.tcl

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice views-slice final-slice ci-slice \
	equiv-slice synth-top FORCE

synth-slice: $(FLOW_SLICE)/1_synth.v

floorplan-slice: $(FLOW_SLICE)/2_floorplan.odb $(FLOW_SLICE)/2_floorplan.def $(FLOW_SLICE)/reports/floorplan.png

place-slice: $(FLOW_SLICE)/4_place.odb $(FLOW_SLICE)/4_place.def $(FLOW_SLICE)/4_place.v $(FLOW_SLICE)/reports/place.png

cts-slice: $(FLOW_SLICE)/4_cts.odb $(FLOW_SLICE)/4_cts.def

route-slice: $(FLOW_SLICE)/5_route.odb $(FLOW_SLICE)/final.def $(FLOW_SLICE)/final.v $(FLOW_SLICE)/reports/route.png

gds-slice: $(FLOW_SLICE)/final.gds

# the abstract and the timing models that the top is placed and timed with
views-slice: $(FLOW_SLICE)/views/views.pass
	@ls $(FLOW_SLICE)/views/amc_slice.lef $(FLOW_SLICE)/views/amc_slice_ss.lib \
		$(FLOW_SLICE)/views/amc_slice_tt.lib $(FLOW_SLICE)/views/amc_slice_ff.lib

final-slice: route-slice gds-slice views-slice

# the faults that stop continuous integration are the figures named *faults
ci-slice: $(FLOW_SLICE)/4_place.odb $(FLOW_SLICE)/4_place.def
	@awk '$$1 ~ /faults$$/ && $$2 != 0 { print FILENAME ": " $$0; failed = 1 } END { exit failed }' \
		$(FLOW_SLICE)/reports/floorplan.figures $(FLOW_SLICE)/reports/place.figures
	@echo "ci-slice: no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply"

# the top, with the slices as black boxes until their timing view is written
synth-top: $(FLOW_TOP)/1_synth.v

equiv-slice: $(FLOW_SLICE)/equiv/reference.v $(FLOW_SLICE)/equiv/synth.pass $(FLOW_SLICE)/equiv/place.pass

# Each stage hangs on a stamp that holds the checksums of its inputs. The stamp
# is rewritten only when one of them changes, so a stage is redone when its
# inputs differ, not when they are merely newer.
$(FLOW_SLICE)/synth.inputs: $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.vh) $(amc_slice_SDC_FILES) tools/synth.tcl FORCE
$(FLOW_TOP)/synth.inputs: $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.vh views/*.lib) $(emory_amc_SDC_FILES) tools/synth.tcl FORCE
$(FLOW_SLICE)/floorplan.inputs: $(FLOW_SLICE)/1_synth.v $(amc_slice_SDC_FILES) $(amc_slice_SCRIPTS)/config.tcl \
	$(amc_slice_SCRIPTS)/floorplan.tcl $(FLOW_COMMON) FORCE
$(FLOW_SLICE)/scan.inputs: $(FLOW_SLICE)/2_floorplan.def $(amc_slice_SDC_FILES) $(amc_slice_SCRIPTS)/config.tcl \
	$(amc_slice_SCRIPTS)/scan.tcl $(FLOW_COMMON) FORCE
$(FLOW_SLICE)/place.inputs: $(FLOW_SLICE)/3_scan.def $(amc_slice_SDC_FILES) $(amc_slice_SCRIPTS)/config.tcl \
	$(amc_slice_SCRIPTS)/place.tcl $(FLOW_COMMON) FORCE
$(FLOW_SLICE)/cts.inputs: $(FLOW_SLICE)/4_place.def $(amc_slice_SDC_FILES) $(amc_slice_SCRIPTS)/config.tcl \
	$(amc_slice_SCRIPTS)/cts.tcl $(FLOW_COMMON) FORCE
$(FLOW_SLICE)/route.inputs: $(FLOW_SLICE)/4_cts.def $(amc_slice_SDC_FILES) $(amc_slice_SCRIPTS)/config.tcl \
	$(amc_slice_SCRIPTS)/route.tcl $(FLOW_COMMON) FORCE
$(FLOW_SLICE)/gds.inputs: $(FLOW_SLICE)/final.def flow/stream.py FORCE
$(FLOW_SLICE)/views.inputs: $(FLOW_SLICE)/final.def $(amc_slice_SDC_FILES) $(amc_slice_SCRIPTS)/config.tcl \
	$(amc_slice_SCRIPTS)/views.tcl flow/read_design.tcl flow/read_constraints.tcl FORCE

%.inputs:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# runs one step with its log, and notes its time
flow_step = @mkdir -p $(FLOW_OUT)/$*/logs; start=$$(date +%s); echo "$* $(1)"; \
	if ( $(2) ) > $(FLOW_OUT)/$*/logs/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_OUT)/$*/times; \
	else tail -30 $(FLOW_OUT)/$*/logs/$(1).log; exit 1; fi

FORCE:

.DELETE_ON_ERROR:
