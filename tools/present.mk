# Every tool that the checks call must be installed; a missing one fails here
# rather than as a skipped step.

TOOLS_NEEDED := gatesyn laypnr eqcheck poppy openroad sta verilator signoff

.PHONY: tools-present

tools-present:
	@missing=""; \
	for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || missing="$$missing $$tool"; done; \
	test -d "$(FLOW_HOME)/platforms/asap7" || missing="$$missing FLOW_HOME/platforms/asap7"; \
	if [ -n "$$missing" ]; then echo "missing:$$missing"; exit 1; fi; \
	echo "tools present: $(TOOLS_NEEDED)"
