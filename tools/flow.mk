# The tools that run each step of the flow. flow/flow.mk names the levels,
# their inputs and the targets; the rules here only call the tools.

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
DRAW := openroad

FLOW_THREADS := 4

# slow-corner libraries, as the synthesis script reads them
FLOW_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(FLOW_LIB_DIR)/fakeregfile_64x64.lib

# synthesis
$(FLOW_OUT)/%/1_synth.v: $(FLOW_OUT)/%/synth.inputs
	$(call flow_step,synth,$(SYNTH) tools/synth.tcl $* $($*_SDC) $@ $(RTL_DIR))

# layout stages, each from the checkpoint before it
PNR_RUN = FLOW_BUILD=$(FLOW_OUT)/$* FLOW_SDC=$($*_SDC) FLOW_NETLIST=$(FLOW_OUT)/$*/1_synth.v \
	$(PNR) -threads $(FLOW_THREADS) -no_init -exit

$(FLOW_OUT)/%/2_floorplan.odb $(FLOW_OUT)/%/2_floorplan.def: $(FLOW_OUT)/%/floorplan.inputs
	$(call flow_step,floorplan,$(PNR_RUN) $($*_SCRIPTS)/floorplan.tcl)

$(FLOW_OUT)/%/3_scan.odb $(FLOW_OUT)/%/3_scan.def: $(FLOW_OUT)/%/scan.inputs
	$(call flow_step,scan,$(PNR_RUN) $($*_SCRIPTS)/scan.tcl)

$(FLOW_OUT)/%/4_place.odb $(FLOW_OUT)/%/4_place.def $(FLOW_OUT)/%/4_place.v: $(FLOW_OUT)/%/place.inputs
	$(call flow_step,place,$(PNR_RUN) $($*_SCRIPTS)/place.tcl)

$(FLOW_OUT)/%/4_cts.odb $(FLOW_OUT)/%/4_cts.def: $(FLOW_OUT)/%/cts.inputs
	$(call flow_step,cts,$(PNR_RUN) $($*_SCRIPTS)/cts.tcl)

# the router runs on eight threads, which the script pins itself
$(FLOW_OUT)/%/5_route.odb $(FLOW_OUT)/%/final.def $(FLOW_OUT)/%/final.v: $(FLOW_OUT)/%/route.inputs
	$(call flow_step,route,$(PNR_RUN) $($*_SCRIPTS)/route.tcl)

# The parasitics of a routed DEF as sign-off extracts them (flow/extract.tcl).
# The router's own extraction was seen to give a long wire 23 ps less delay
# than sign-off's, so this extraction runs in OpenROAD.
EXTRACT := openroad
EXTRACT_RUN = EXTRACT_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules EXTRACT_RC=$(FLOW_PLATFORM)/setRC.tcl \
	$(EXTRACT) -no_splash -no_init -threads 1 -exit flow/extract.tcl

# the views of a partition, each in a session of its own with one corner loaded
$(FLOW_OUT)/%/views/views.pass: $(FLOW_OUT)/%/views.inputs
	@rm -f $@
	$(call flow_step,view_abstract,FLOW_VIEW=abstract $(PNR_RUN) $($*_SCRIPTS)/views.tcl)
	$(call flow_step,view_ss,FLOW_VIEW=SS $(PNR_RUN) $($*_SCRIPTS)/views.tcl)
	$(call flow_step,view_tt,FLOW_VIEW=TT $(PNR_RUN) $($*_SCRIPTS)/views.tcl)
	$(call flow_step,view_ff,FLOW_VIEW=FF $(PNR_RUN) $($*_SCRIPTS)/views.tcl)
	@touch $@

# GDS, streamed from the final DEF with the kit's cells as instances
STREAM := klayout

$(FLOW_OUT)/%/final.gds: $(FLOW_OUT)/%/gds.inputs
	$(call flow_step,gds,$(STREAM) -zz -rd design=$* -rd def_file=$(FLOW_OUT)/$*/final.def -rd gds_file=$@ \
		-rd technology=$(FLOW_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$($*_LEFS)" -rd cell_gds="$($*_CELL_GDS)" \
		-rd allow_empty='$($*_EMPTY_CELLS)' -r flow/stream.py)

# pictures, drawn from the DEF since the layout tool draws none
$(FLOW_OUT)/%/reports/floorplan.png: $(FLOW_OUT)/%/2_floorplan.def flow/draw.tcl
	$(call flow_step,draw_floorplan,QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_OUT)/$* FLOW_SDC= \
		FLOW_LEVEL_DIR=$(notdir $($*_SCRIPTS)) FLOW_DEF=$< FLOW_IMAGE=$@ $(DRAW) -no_init -exit flow/draw.tcl)

$(FLOW_OUT)/%/reports/place.png: $(FLOW_OUT)/%/4_place.def flow/draw.tcl
	$(call flow_step,draw_place,QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_OUT)/$* FLOW_SDC= \
		FLOW_LEVEL_DIR=$(notdir $($*_SCRIPTS)) FLOW_DEF=$< FLOW_IMAGE=$@ $(DRAW) -no_init -exit flow/draw.tcl)

$(FLOW_OUT)/%/reports/route.png: $(FLOW_OUT)/%/final.def flow/draw.tcl
	$(call flow_step,draw_route,QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_OUT)/$* FLOW_SDC= \
		FLOW_LEVEL_DIR=$(notdir $($*_SCRIPTS)) FLOW_DEF=$< FLOW_IMAGE=$@ $(DRAW) -no_init -exit flow/draw.tcl)

# equivalence of a netlist with the RTL
# The reference and the netlist lose scan_out, which the RTL ties low, and
# scan_en is held at 0. The checker refuses links and inputs in its own
# folder, so it runs in the real folder with the inputs one below.
EQUIV_COMMA := ,
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_LIB_LIST = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(foreach lib,$(FLOW_LIBS),'$(lib)')))
EQUIV_JOB = sed -e "s|@TOP@|$*|" -e "s|@CLOCKS@|$($*_CLOCKS)|" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/eqcheck.yaml
STRIP_SCAN_OUT = perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput(\s+\[\d+:0\]\s+)scan_out\s*;/wire$$1scan_out;/'

$(FLOW_OUT)/%/equiv/reference.v: $(FLOW_OUT)/%/synth.inputs
	@mkdir -p $(@D)
	$(call flow_step,reference,$(SYNTH) ref --top $* $(addprefix --lib ,$(FLOW_LIBS)) -I $(RTL_DIR) \
		$($*_REF_OPTIONS) --remove-port scan_out --findings $@.findings -o $@ $($*_RTL))

$(FLOW_OUT)/%/equiv/synth.pass: $(FLOW_OUT)/%/1_synth.v $(FLOW_OUT)/%/equiv/reference.v tools/eqcheck.yaml
	@rm -rf $(@D)/synth $@
	@mkdir -p $(@D)/synth/in
	@cp $(@D)/reference.v $(@D)/reference.v.boxes $(@D)/synth/in/
	@cp -r $(FLOW_OUT)/$*/1_synth.stages $(@D)/synth/in/stages
	@$(STRIP_SCAN_OUT) $< > $(@D)/synth/in/netlist.v
	@$(EQUIV_JOB) > $(@D)/synth/job.yaml
	$(call flow_step,equiv_synth,cd $$(realpath $(@D)/synth) && $(EQUIV) --config job.yaml)
	@touch $@

$(FLOW_OUT)/%/equiv/place.pass: $(FLOW_OUT)/%/4_place.v $(FLOW_OUT)/%/equiv/reference.v tools/eqcheck.yaml
	@rm -rf $(@D)/place $@
	@mkdir -p $(@D)/place/in
	@cp $(@D)/reference.v $(@D)/reference.v.boxes $(@D)/place/in/
	@cp -r $(FLOW_OUT)/$*/1_synth.stages $(@D)/place/in/stages
	@$(STRIP_SCAN_OUT) $< > $(@D)/place/in/netlist.v
	@$(EQUIV_JOB) > $(@D)/place/job.yaml
	$(call flow_step,equiv_place,cd $$(realpath $(@D)/place) && $(EQUIV) --config job.yaml)
	@touch $@
