# Layout flow of the top: the inputs of its stages and the targets. The tools
# that run the steps of its own are named in tools/top.mk.

emory_amc_SCRIPTS := flow/top
emory_amc_VIEWS := views/hbm_mc_phy.lef views/hbm_mc_phy_ss.lib

# the slice as the top sees it, from the slice's placed database
amc_slice_ABSTRACT_SDC := constraints/amc_slice_func.sdc
SLICE_ABSTRACT := $(FLOW_SLICE)/abstract/amc_slice.lef $(FLOW_SLICE)/abstract/amc_slice_ss.lib

TOP_STAGE_INPUTS := $(emory_amc_SDC_FILES) $(emory_amc_SCRIPTS)/config.tcl $(FLOW_COMMON)

.PHONY: abstract-slice floorplan-top place-top

abstract-slice: $(SLICE_ABSTRACT)

floorplan-top: $(FLOW_TOP)/2_floorplan.odb $(FLOW_TOP)/2_floorplan.def $(FLOW_TOP)/reports/floorplan.png

place-top: $(FLOW_TOP)/4_place.odb $(FLOW_TOP)/4_place.def $(FLOW_TOP)/4_place.v $(FLOW_TOP)/reports/place.png \
	$(FLOW_TOP)/reports/place.overflow.rpt

# stamps of checksums, as for the slice
$(FLOW_SLICE)/abstract.inputs: $(FLOW_SLICE)/4_place.odb $(amc_slice_SDC_FILES) $(amc_slice_SCRIPTS)/config.tcl \
	$(emory_amc_SCRIPTS)/abstract.tcl flow/read_constraints.tcl FORCE
$(FLOW_TOP)/floorplan.inputs: $(FLOW_TOP)/1_synth.v $(SLICE_ABSTRACT) $(emory_amc_VIEWS) $(TOP_STAGE_INPUTS) \
	$(emory_amc_SCRIPTS)/floorplan.tcl FORCE
$(FLOW_TOP)/scan.inputs: $(FLOW_TOP)/2_floorplan.def $(TOP_STAGE_INPUTS) $(emory_amc_SCRIPTS)/scan.tcl FORCE
$(FLOW_TOP)/place.inputs: $(FLOW_TOP)/3_scan.def $(TOP_STAGE_INPUTS) $(emory_amc_SCRIPTS)/place.tcl FORCE
$(FLOW_TOP)/congestion.inputs: $(FLOW_TOP)/4_place.def $(emory_amc_SCRIPTS)/config.tcl \
	$(emory_amc_SCRIPTS)/congestion.tcl FORCE
