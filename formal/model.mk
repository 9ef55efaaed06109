FORMAL_OUT ?= build/formal

# one thread, so that a failing run prints the same counterexample every time
FORMAL_THREADS ?= 1

# message model at three slices: two stalled links against a third slice; the
# reserve exceeds the floors of the two other slices, as 16 > 3 x 4 at full size
MESSAGES_THREE := SLICES=3 BUFFER=4 SHARE=2 BACKLOG=3 FLOOR=1 BURSTS=2

FORMAL_RUNS := messages_two messages_three return_order

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "make model: rumur is not installed (apt package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "make model: no C compiler (cc)"; exit 1; }

$(FORMAL_OUT)/messages_two.m: formal/messages.m
	mkdir -p $(FORMAL_OUT)
	cp $< $@

$(FORMAL_OUT)/messages_three.m: formal/messages.m
	mkdir -p $(FORMAL_OUT)
	cp $< $@.tmp
	for setting in $(MESSAGES_THREE); do \
		name=$${setting%%=*}; value=$${setting#*=}; \
		grep -q "^  $$name: " $@.tmp || { echo "make model: no constant $$name in $<"; exit 1; }; \
		sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(FORMAL_OUT)/return_order.m: formal/return_order.m
	mkdir -p $(FORMAL_OUT)
	cp $< $@

# messages has no cycle but the end state, so a state with no successor is a
# deadlock; return_order idles, so a state whose every successor is itself is
model: model-tools $(FORMAL_RUNS:%=$(FORMAL_OUT)/%.m)
	@cd $(FORMAL_OUT); passed=0; failed=0; \
	for run in $(FORMAL_RUNS); do \
		case $$run in messages*) deadlock=stuck ;; *) deadlock=stuttering ;; esac; \
		echo "== $$run"; \
		if ! rumur --threads $(FORMAL_THREADS) --deadlock-detection $$deadlock $$run.m -o $$run.c > $$run.rumur.log 2>&1 \
		   || ! cc -O2 -mcx16 $$run.c -o $$run -lpthread > $$run.cc.log 2>&1; then \
			echo "FAIL $$run: the checker did not build, see $(FORMAL_OUT)/$$run.rumur.log and $$run.cc.log"; \
			failed=$$((failed + 1)); continue; \
		fi; \
		start=$$(date +%s); \
		./$$run > $$run.log 2>&1; status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		grep -E "states, .* rules fired" $$run.log | tail -1; \
		if [ $$status -eq 0 ] && grep -q "No error found" $$run.log; then \
			echo "PASS $$run in $$seconds s"; passed=$$((passed + 1)); \
		else \
			grep -A2 "error trace for" $$run.log | tail -1; \
			echo "FAIL $$run in $$seconds s, trace in $(FORMAL_OUT)/$$run.log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
