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
