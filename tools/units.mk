# make -f tools/units.mk unit-counts UNIT_FLOW_RUN="the run that built UNIT_FLOW"
# Each synthesis runs alone on UNIT_THREADS threads, so that the counts can be
# taken beside a layout run.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

UNITS_OUT ?= build/units
UNIT_FLOW ?= build/flow
UNIT_FLOW_RUN ?=
UNIT_THREADS ?= 2
export UNIT_THREADS

.PHONY: unit-counts
unit-counts:
	@test -n "$(UNIT_FLOW_RUN)" || { echo "unit-counts: name the layout run of $(UNIT_FLOW) in UNIT_FLOW_RUN"; exit 1; }
	@mkdir -p $(UNITS_OUT)
	python3 tests/checks/unit_counts.py jobs > $(UNITS_OUT)/jobs.txt
	@while read -r folder registers module boxes; do \
		rm -rf $(UNITS_OUT)/$$folder; mkdir -p $(UNITS_OUT)/$$folder; \
		echo "synthesis of $$module in $(UNITS_OUT)/$$folder, registers $$registers"; \
		UNIT_REGISTERS=$$registers gatesyn tools/unit_counts.tcl $$module $(UNITS_OUT)/$$folder/1_synth.v $$boxes \
			> $(UNITS_OUT)/$$folder/synth.log 2>&1 || { tail -20 $(UNITS_OUT)/$$folder/synth.log; exit 1; }; \
	done < $(UNITS_OUT)/jobs.txt
	python3 tests/checks/unit_counts.py table --build $(UNITS_OUT) --flow $(UNIT_FLOW) \
		--flow-run "$(UNIT_FLOW_RUN)" --out doc/unit_counts.rst
