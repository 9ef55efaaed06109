# The tools that run the top's own steps: the slice abstract, the congestion
# map of the placed top and its pictures. flow/top/top.mk names the inputs and
# the targets; the top's floorplan, scan and placement stages run by the rules
# of tools/flow.mk.

# the slice abstract at the slow corner, one corner to a session
$(FLOW_OUT)/%/abstract/amc_slice.lef $(FLOW_OUT)/%/abstract/amc_slice_ss.lib: $(FLOW_OUT)/%/abstract.inputs
	$(call flow_step,abstract,FLOW_BUILD=$(FLOW_OUT)/$* FLOW_SDC=$(amc_slice_ABSTRACT_SDC) \
		$(PNR) -threads $(FLOW_THREADS) -no_init -exit flow/top/abstract.tcl)

# global route of the placed top in a session of its own, with overflow by region
$(FLOW_TOP)/reports/place.overflow.rpt $(FLOW_TOP)/reports/congestion.figures &: $(FLOW_TOP)/congestion.inputs
	$(call flow_step_top,congestion,$(PNR_RUN_TOP) $(emory_amc_SCRIPTS)/congestion.tcl)

# pictures of the whole L, drawn from the DEF since the layout tool draws none
$(FLOW_TOP)/reports/floorplan.png: $(FLOW_TOP)/2_floorplan.def $(emory_amc_SCRIPTS)/draw.tcl $(emory_amc_SCRIPTS)/config.tcl
	$(call flow_step_top,draw_floorplan,QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_TOP) FLOW_SDC= \
		FLOW_DEF=$< FLOW_IMAGE=$@ $(DRAW) -no_init -exit $(emory_amc_SCRIPTS)/draw.tcl)

$(FLOW_TOP)/reports/place.png: $(FLOW_TOP)/4_place.def $(emory_amc_SCRIPTS)/draw.tcl $(emory_amc_SCRIPTS)/config.tcl
	$(call flow_step_top,draw_place,QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_TOP) FLOW_SDC= \
		FLOW_DEF=$< FLOW_IMAGE=$@ $(DRAW) -no_init -exit $(emory_amc_SCRIPTS)/draw.tcl)

PNR_RUN_TOP = FLOW_BUILD=$(FLOW_TOP) FLOW_SDC=$(emory_amc_SDC) FLOW_NETLIST=$(FLOW_TOP)/1_synth.v \
	$(PNR) -threads $(FLOW_THREADS) -no_init -exit

# flow_step for the top's explicit rules, which have no stem
flow_step_top = @mkdir -p $(FLOW_TOP)/logs; start=$$(date +%s); echo "emory_amc $(1)"; \
	if ( $(2) ) > $(FLOW_TOP)/logs/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_TOP)/times; \
	else tail -30 $(FLOW_TOP)/logs/$(1).log; exit 1; fi

# the top's routed stages; the generic rule writes 5_route and the final DEF
# of a level without an ECO stage, so the top's are named here
$(FLOW_TOP)/5_route.odb $(FLOW_TOP)/5_route.def: $(FLOW_TOP)/route.inputs
	$(call flow_step_top,route,$(PNR_RUN_TOP) $(emory_amc_SCRIPTS)/route.tcl)

# the ECO's two rounds, the second on the extraction of the first's DEF as
# sign-off extracts it
$(FLOW_TOP)/6_eco_1.odb $(FLOW_TOP)/6_eco_1.def &: $(FLOW_TOP)/eco.inputs
	$(call flow_step_top,eco_1,$(PNR_RUN_TOP) $(emory_amc_SCRIPTS)/eco.tcl)

$(FLOW_TOP)/6_eco_1.spef: $(FLOW_TOP)/eco_extraction.inputs
	$(call flow_step_top,extract_eco_1,EXTRACT_LEFS="$(emory_amc_LEFS)" EXTRACT_DEF=$(FLOW_TOP)/6_eco_1.def \
		EXTRACT_SPEF=$@ $(EXTRACT_RUN))

$(FLOW_TOP)/6_eco.odb $(FLOW_TOP)/final.def $(FLOW_TOP)/final.v &: $(FLOW_TOP)/eco_2.inputs
	$(call flow_step_top,eco,FLOW_ECO_PARASITICS=$(FLOW_TOP)/6_eco_1.spef \
		$(PNR_RUN_TOP) $(emory_amc_SCRIPTS)/eco.tcl)

# GDS of the top merged with the slice's, the kit's cells as instances
$(FLOW_TOP)/final.gds: $(FLOW_TOP)/gds.inputs
	$(call flow_step_top,gds,$(STREAM) -zz -rd design=emory_amc -rd def_file=$(FLOW_TOP)/final.def -rd gds_file=$@ \
		-rd technology=$(FLOW_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(emory_amc_LEFS)" \
		-rd cell_gds="$(emory_amc_CELL_GDS)" -rd block_gds="$(emory_amc_BLOCK_GDS)" \
		-rd allow_empty='$(emory_amc_EMPTY_CELLS)' -r $(emory_amc_SCRIPTS)/finish.py)

$(FLOW_TOP)/reports/route.png: $(FLOW_TOP)/final.def $(emory_amc_SCRIPTS)/draw.tcl $(emory_amc_SCRIPTS)/config.tcl
	$(call flow_step_top,draw_route,QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_TOP) FLOW_SDC= \
		FLOW_DEF=$< FLOW_IMAGE=$@ $(DRAW) -no_init -exit $(emory_amc_SCRIPTS)/draw.tcl)
