# budgets of each slice copy and flat paths of both levels, from the outputs of
# each level's sign-off run

HANDOFF_OUT ?= build/handoff
HANDOFF_JOBS ?= 2
HANDOFF_NICE ?= nice -n 15
HANDOFF_TIMER ?= sta
SIGNOFF_OUT ?= build/signoff
FLAT_TOP ?= $(SIGNOFF_OUT)/emory_amc
FLAT_SLICE ?= $(SIGNOFF_OUT)/amc_slice

HANDOFF_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_INPUTS = $(foreach level,$(FLAT_TOP) $(FLAT_SLICE),$(level)/layout/final.v $(level)/parasitics/SS.spef \
	$(level)/parasitics/FF.spef) $(FLAT_TOP)/layout/final.def
FLAT_SCRIPTS = tests/checks/flat_design.tcl $(wildcard constraints/*.sdc)
BUDGET_LOGS = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_OUT)/budgets/budgets_$(session).log)
FLAT_PATH_LOGS = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_OUT)/timing/flat_paths_$(session).log)

.PHONY: handoff-budgets handoff-timing

# one mode and one corner a session, on one thread
# A session that ends with its result line is kept, FAIL lines included, so
# that the tables are written. One that ends without it is removed.
define handoff_session
	@mkdir -p $(@D)
	@status=0; FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORTS=$(@D) \
		FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) $(HANDOFF_NICE) $(HANDOFF_TIMER) -no_init -no_splash -threads 1 \
		-exit $(1) > $@.part 2>&1 || status=$$?; \
	mv $@.part $@; grep -E '^(PASS|FAIL) ' $@; \
	if ! tail -1 $@ | grep -qE '^(PASS|FAIL) $(2) $(word 1,$(subst _, ,$*)) $(word 2,$(subst _, ,$*)): [0-9]+ failed$$'; then \
		echo "FAIL $(2) $*: no result, exit $$status"; tail -5 $@; rm -f $@; exit 1; fi
endef

$(HANDOFF_OUT)/budgets/budgets_%.log: handoff/budgets.tcl $(FLAT_SCRIPTS) $(FLAT_INPUTS)
	$(call handoff_session,handoff/budgets.tcl,budgets)

$(HANDOFF_OUT)/timing/flat_paths_%.log: handoff/flat_paths.tcl $(FLAT_SCRIPTS) $(FLAT_INPUTS)
	$(call handoff_session,handoff/flat_paths.tcl,flat paths)

# The tables are written whatever the sessions found. The -reports targets
# fail only where a session ended without its result or a table could not be
# written; handoff-budgets and handoff-timing fail as well on any FAIL result,
# which handoff-results then repeats after the manifest.
.PHONY: handoff-budgets-reports handoff-timing-reports handoff-results

handoff-budgets-reports:
	@mkdir -p $(HANDOFF_OUT)/budgets; status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(HANDOFF_JOBS) $(BUDGET_LOGS) > $(HANDOFF_OUT)/budgets/sessions.log 2>&1 \
		|| { status=1; tail -20 $(HANDOFF_OUT)/budgets/sessions.log; }; \
	table=0; tclsh handoff/budgets_table.tcl $(HANDOFF_OUT)/budgets > $(HANDOFF_OUT)/budgets/result.log 2>&1 || table=$$?; \
	cat $(HANDOFF_OUT)/budgets/result.log; \
	case $$table in 0|1) ;; *) echo "FAIL budgets: the tables could not be written (exit $$table)"; status=1;; esac; \
	exit $$status

handoff-timing-reports:
	@mkdir -p $(HANDOFF_OUT)/timing; status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(HANDOFF_JOBS) $(FLAT_PATH_LOGS) > $(HANDOFF_OUT)/timing/sessions.log 2>&1 \
		|| { status=1; tail -20 $(HANDOFF_OUT)/timing/sessions.log; }; \
	rm -f $(HANDOFF_OUT)/timing/result.log; \
	for session in $(HANDOFF_SESSIONS); do \
		log=$(HANDOFF_OUT)/timing/flat_paths_$$session.log; \
		grep -E '^(PASS|FAIL) ' $$log 2>/dev/null | grep -v ' query ' || true; \
		tail -1 $$log 2>/dev/null | grep -E '^(PASS|FAIL) flat paths [a-z]+ [A-Z]+: [0-9]+ failed$$' >> $(HANDOFF_OUT)/timing/result.log \
			|| { echo "FAIL flat paths $$session: no result"; status=1; }; \
		test -s $(HANDOFF_OUT)/timing/flat_paths_$$session.rpt || { echo "FAIL flat paths $$session: no report"; status=1; }; \
	done; \
	exit $$status

# every result line of both reports, which must all say PASS with nothing failed
handoff-results:
	@status=0; \
	for result in $(HANDOFF_OUT)/budgets/result.log $(HANDOFF_OUT)/timing/result.log; do \
		test -s $$result || { echo "FAIL results: no $$result"; status=1; continue; }; \
	done; \
	tail -1 $(HANDOFF_OUT)/budgets/result.log 2>/dev/null | grep -qE '^PASS budgets: 0 failed' \
		|| { echo "FAIL results: $$(tail -1 $(HANDOFF_OUT)/budgets/result.log 2>/dev/null)"; status=1; }; \
	test "$$(grep -cE '^PASS flat paths [a-z]+ [A-Z]+: 0 failed$$' $(HANDOFF_OUT)/timing/result.log 2>/dev/null)" = $(words $(HANDOFF_SESSIONS)) \
		|| { grep -vE '^PASS ' $(HANDOFF_OUT)/timing/result.log 2>/dev/null | sed 's/^/FAIL results: /'; \
			echo "FAIL results: flat paths of $(words $(HANDOFF_SESSIONS)) sessions did not all pass"; status=1; }; \
	test $$status -eq 0 && echo "PASS results: budgets and flat paths of $(words $(HANDOFF_SESSIONS)) sessions"; \
	exit $$status

handoff-budgets: handoff-budgets-reports
	@tail -1 $(HANDOFF_OUT)/budgets/result.log | grep -qE '^PASS budgets: 0 failed' \
		|| { echo "FAIL handoff-budgets: $$(tail -1 $(HANDOFF_OUT)/budgets/result.log)"; exit 1; }

handoff-timing: handoff-timing-reports
	@test "$$(grep -cE '^PASS flat paths [a-z]+ [A-Z]+: 0 failed$$' $(HANDOFF_OUT)/timing/result.log)" = $(words $(HANDOFF_SESSIONS)) \
		|| { echo "FAIL handoff-timing: not every session passed"; exit 1; }
