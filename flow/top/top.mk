# Layout flow of the top: the inputs of its stages and the targets. The tools
# that run the steps of its own are named in tools/top.mk.

emory_amc_SCRIPTS := flow/top
emory_amc_VIEWS := views/hbm_mc_phy.lef views/hbm_mc_phy_ss.lib

# the slice as the top sees it: the routed slice's views once they are
# written, else the abstract of its placed database
amc_slice_ABSTRACT_SDC := constraints/amc_slice_func.sdc
SLICE_PLACED_ABSTRACT := $(FLOW_SLICE)/abstract/amc_slice.lef $(FLOW_SLICE)/abstract/amc_slice_ss.lib
SLICE_VIEW_DIR = $(if $(wildcard $(FLOW_SLICE)/views/views.pass),$(FLOW_SLICE)/views,$(FLOW_SLICE)/abstract)
SLICE_ABSTRACT = $(SLICE_VIEW_DIR)/amc_slice.lef $(SLICE_VIEW_DIR)/amc_slice_ss.lib $(wildcard $(SLICE_VIEW_DIR)/amc_slice_ff.lib)

TOP_STAGE_INPUTS := $(emory_amc_SDC_FILES) $(emory_amc_SCRIPTS)/config.tcl $(FLOW_COMMON)

.PHONY: abstract-slice floorplan-top place-top cts-top route-top eco-top gds-top final-top bumps-top floorplan-view-top

abstract-slice: $(SLICE_PLACED_ABSTRACT)

floorplan-top: $(FLOW_TOP)/2_floorplan.odb $(FLOW_TOP)/2_floorplan.def $(FLOW_TOP)/reports/floorplan.png

place-top: $(FLOW_TOP)/4_place.odb $(FLOW_TOP)/4_place.def $(FLOW_TOP)/4_place.v $(FLOW_TOP)/reports/place.png \
	$(FLOW_TOP)/reports/place.overflow.rpt

cts-top: $(FLOW_TOP)/4_cts.odb $(FLOW_TOP)/4_cts.def

route-top: $(FLOW_TOP)/5_route.odb $(FLOW_TOP)/5_route.def

# the last violations of the routed top are mended on its database, which
# then gives the final DEF and netlist
eco-top: $(FLOW_TOP)/6_eco.odb $(FLOW_TOP)/final.def $(FLOW_TOP)/final.v

gds-top: $(FLOW_TOP)/final.gds

final-top: eco-top gds-top $(FLOW_TOP)/reports/route.png bumps-top

# the README's picture of the routed top: its groups of cells in colours of
# their own, with the signal wires, the grid and M8 and M9 left out
floorplan-view-top: $(FLOW_TOP)/reports/floorplan_view.png

$(FLOW_TOP)/reports/floorplan_view.png: $(FLOW_TOP)/final.def $(emory_amc_SCRIPTS)/draw_floorplan_view.tcl \
		$(emory_amc_SCRIPTS)/config.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_TOP) FLOW_SDC= FLOW_DEF=$< FLOW_IMAGE=$@ \
		$(DRAW) -gui -no_init $(emory_amc_SCRIPTS)/draw_floorplan_view.tcl > $(FLOW_TOP)/logs/draw_floorplan_view.log 2>&1 \
		|| { tail -20 $(FLOW_TOP)/logs/draw_floorplan_view.log; exit 1; }
	@test -s $@

# the top's power sources, one set of feed points for each bump site
bumps-top: signoff/emory_amc_bumps.toml

# the layout that the top is streamed with: the kit's cells, the slice's GDS,
# and the memories and the macro, which have none, as empty cells
emory_amc_LEFS = $(amc_slice_LEFS) views/hbm_mc_phy.lef $(SLICE_VIEW_DIR)/amc_slice.lef
emory_amc_CELL_GDS = $(amc_slice_CELL_GDS)
emory_amc_BLOCK_GDS = $(FLOW_SLICE)/final.gds
emory_amc_EMPTY_CELLS := fakeregfile_.*|hbm_mc_phy

# stamps of checksums, as for the slice
$(FLOW_SLICE)/abstract.inputs: $(FLOW_SLICE)/4_place.odb $(amc_slice_SDC_FILES) $(amc_slice_SCRIPTS)/config.tcl \
	$(emory_amc_SCRIPTS)/abstract.tcl flow/read_design.tcl flow/read_constraints.tcl FORCE
$(FLOW_TOP)/floorplan.inputs: $(FLOW_TOP)/1_synth.v $(SLICE_ABSTRACT) $(emory_amc_VIEWS) $(TOP_STAGE_INPUTS) \
	$(emory_amc_SCRIPTS)/floorplan.tcl FORCE
$(FLOW_TOP)/scan.inputs: $(FLOW_TOP)/2_floorplan.def $(SLICE_ABSTRACT) $(TOP_STAGE_INPUTS) $(emory_amc_SCRIPTS)/scan.tcl FORCE
$(FLOW_TOP)/place.inputs: $(FLOW_TOP)/3_scan.def $(SLICE_ABSTRACT) $(TOP_STAGE_INPUTS) $(emory_amc_SCRIPTS)/place.tcl FORCE
$(FLOW_TOP)/congestion.inputs: $(FLOW_TOP)/4_place.def $(TOP_STAGE_INPUTS) $(emory_amc_SCRIPTS)/congestion.tcl FORCE
$(FLOW_TOP)/cts.inputs: $(FLOW_TOP)/4_place.def $(SLICE_ABSTRACT) $(TOP_STAGE_INPUTS) $(emory_amc_SCRIPTS)/cts.tcl $(emory_amc_SCRIPTS)/facing.tcl FORCE
$(FLOW_TOP)/route.inputs: $(FLOW_TOP)/4_cts.def $(SLICE_ABSTRACT) $(TOP_STAGE_INPUTS) $(emory_amc_SCRIPTS)/route.tcl FORCE
$(FLOW_TOP)/eco.inputs: $(FLOW_TOP)/5_route.def $(SLICE_ABSTRACT) $(TOP_STAGE_INPUTS) $(emory_amc_SCRIPTS)/eco.tcl $(emory_amc_SCRIPTS)/facing.tcl FORCE
$(FLOW_TOP)/eco_extraction.inputs: $(FLOW_TOP)/6_eco_1.def $(SLICE_ABSTRACT) flow/extract.tcl FORCE
$(FLOW_TOP)/eco_2.inputs: $(FLOW_TOP)/6_eco_1.odb $(FLOW_TOP)/6_eco_1.spef $(SLICE_ABSTRACT) \
	$(TOP_STAGE_INPUTS) $(emory_amc_SCRIPTS)/eco.tcl $(emory_amc_SCRIPTS)/facing.tcl FORCE
$(FLOW_TOP)/gds.inputs: $(FLOW_TOP)/final.def $(emory_amc_BLOCK_GDS) $(emory_amc_SCRIPTS)/finish.py FORCE

signoff/emory_amc_bumps.toml: $(FLOW_TOP)/reports/bumps.rpt $(emory_amc_SCRIPTS)/bumps.tcl
	tclsh $(emory_amc_SCRIPTS)/bumps.tcl $< $@

include tools/top.mk
