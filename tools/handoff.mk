# The tool steps of the hand-off: the top's views for the chip, written by
# the layout tool. handoff/handoff.mk names the inputs and the other steps.

.PHONY: handoff-top-views

# one session a view, each corner timed on the top's sign-off parasitics of
# that corner
HANDOFF_VIEW_RUN = FLOW_BUILD=$(FLOW_TOP) FLOW_SDC=$(emory_amc_SDC) FLOW_ABSTRACT=$(FLOW_SLICE)/views \
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEWS=$(HANDOFF_VIEW_OUT)/views HANDOFF_REPORTS=$(HANDOFF_VIEW_OUT)/reports \
	HANDOFF_VIEW_SDC=$(HANDOFF_VIEW_SDC) $(HANDOFF_NICE) $(PNR) -threads $(HANDOFF_THREADS) -no_init -exit \
	handoff/top_views.tcl
HANDOFF_VIEW_OUT = $(HANDOFF_OUT)

handoff-top-views: handoff-view-constraints
	$(call handoff_step,view_abstract,HANDOFF_VIEW=abstract $(HANDOFF_VIEW_RUN))
	$(call handoff_step,view_ss,HANDOFF_VIEW=SS HANDOFF_SPEF=$(SIGNOFF_OUT)/emory_amc/parasitics/SS.spef $(HANDOFF_VIEW_RUN))
	$(call handoff_step,view_tt,HANDOFF_VIEW=TT HANDOFF_SPEF=$(SIGNOFF_OUT)/emory_amc/parasitics/TT.spef $(HANDOFF_VIEW_RUN))
	$(call handoff_step,view_ff,HANDOFF_VIEW=FF HANDOFF_SPEF=$(SIGNOFF_OUT)/emory_amc/parasitics/FF.spef $(HANDOFF_VIEW_RUN))

# the top's view on the slice's parasitics, which leave its nets bare
.PHONY: handoff-faults-views
handoff-faults-views: HANDOFF_VIEW_OUT = $(HANDOFF_FAULTS_OUT)
handoff-faults-views: handoff-faults-setup
	$(call handoff_fault,view_parasitics,parasitics SS:,HANDOFF_VIEW=SS \
		HANDOFF_SPEF=$(SIGNOFF_OUT)/amc_slice/parasitics/SS.spef $(HANDOFF_VIEW_RUN))
