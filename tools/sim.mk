# Bench runs, built by Verilator as the sign-off check builds them and by the
# simulator (poppy). The RTL list comes from design.json when it exists; the
# macro views replace the hbm_mc_phy stub and give the kit's cells a model.

TB_BUILD ?= build/tb
TB_TOP := tb_emory_amc
TB_THREADS := 3
TB_BENCH := tb/amc_tb_pkg.sv tb/hbm_mc_phy_model.sv tb/tb_emory_amc.sv
TB_MODELS := tb/cells/ICGx1_ASAP7_75t_R.v views/fakeregfile_64x64.v

TB_DESIGN_FILES := $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_DESIGN_INC := $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
TB_RTL := $(filter-out rtl/hbm_mc_phy.v $(TB_MODELS),$(if $(TB_DESIGN_FILES),$(TB_DESIGN_FILES),$(wildcard rtl/*.v)))
TB_INC := $(sort rtl $(TB_DESIGN_INC))
TB_SOURCES := $(TB_BENCH) $(TB_MODELS) $(TB_RTL)

# runs as design.json lists them, else the bench's own list
TB_PERIOD := $(or $(shell test -f design.json && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'),1)
TB_RUNS_JSON := $(shell test -f design.json && python3 -c 'import json, shlex; print(" ".join(shlex.quote(r) for r in (json.load(open("design.json")).get("bench") or {}).get("plusargs") or []))')
TB_RUNS_OWN := \
	'+test=workload' \
	'+test=latency' \
	'+test=stream +words_per_pass=16' \
	'+test=random +seed=1 +phy_stall_random=10' \
	'+test=random +seed=2 +phy_stall_random=10' \
	'+test=cmd_stall +phy_stall_start=300 +phy_stall_low=300 +phy_stall_high=200 +phy_stall_random=20' \
	'+test=rsp_stall' \
	'+test=main_reset' \
	'+test=short_reset +phy_stall_random=10' \
	'+test=ring_reset' \
	'+test=ring' \
	'+test=directed'
TB_RUNS := $(if $(TB_RUNS_JSON),$(TB_RUNS_JSON),$(TB_RUNS_OWN))

# a run passes when its last line of its own is BENCH PASS and nothing failed
define tb_verdict
awk '/^- |^FIGURE |^%Warning|^-Info/ { next } /BENCH FAIL|^%Error|^%Fatal/ { bad = 1 } NF { last = $$0 } \
	END { exit !(last == "BENCH PASS" && !bad) }' $(1)
endef

# one line per run: verdict, seconds, figures
define tb_run_all
@mkdir -p $(1); rm -f $(1)/summary.txt; \
for args in $(TB_RUNS); do \
	name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	log=$(1)/run.$$name.log; \
	start=$$(date +%s%N); \
	$(2) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	code=$$?; \
	seconds=$$(awk -v a=$$start -v b=$$(date +%s%N) 'BEGIN { print (b - a) / 1e9 }'); \
	if [ $$code -eq 0 ] && $(call tb_verdict,$$log); then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-4s %6.2f s  %-40s %s\n' $$verdict $$seconds "$$name" "$$(grep '^FIGURE' $$log | tr '\n' ' ')" | tee -a $(1)/summary.txt; \
done; \
! grep -q '^FAIL' $(1)/summary.txt
endef

# Verilator, with the sign-off check's options
TB_VL_DIR := $(TB_BUILD)/verilator
TB_VL_BIN := $(TB_VL_DIR)/obj/bench

$(TB_VL_BIN): $(TB_SOURCES)
	@mkdir -p $(TB_VL_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		$(addprefix -I,$(TB_INC)) --top-module $(TB_TOP) --Mdir $(TB_VL_DIR)/obj -o bench \
		-j $(TB_THREADS) -CFLAGS -O1 $(TB_SOURCES) > $(TB_VL_DIR)/build.log 2>&1 || (tail -20 $(TB_VL_DIR)/build.log; exit 1)

.PHONY: bench bench-verilator bench-sim
bench-verilator: $(TB_VL_BIN)
	$(call tb_run_all,$(TB_VL_DIR),$(TB_VL_BIN) +verilator+seed+1)

# the simulator, four-state
TB_SIM_DIR := $(TB_BUILD)/sim
TB_SIM := poppy sim -f $(TB_SIM_DIR)/files.f $(addprefix -I,$(TB_INC)) --top $(TB_TOP) --timescale 1ns/1ps \
	--threads 1 --build-threads $(TB_THREADS) --cache $(TB_SIM_DIR)/cache --seed 1

$(TB_SIM_DIR)/files.f: $(TB_SOURCES)
	@mkdir -p $(TB_SIM_DIR)
	printf '%s\n' $(TB_SOURCES) > $@

bench-sim: $(TB_SIM_DIR)/files.f
	$(call tb_run_all,$(TB_SIM_DIR),$(TB_SIM))

bench: bench-verilator bench-sim

# four-state start from X in the simulator: no control output unknown after reset;
# FS_RTL_DIR points the run at another copy of the RTL
FS_DIR := $(TB_BUILD)/fourstate
FS_RTL_DIR ?= rtl
FS_SOURCES := tb/amc_tb_pkg.sv tb/hbm_mc_phy_model.sv tests/fourstate/tb_fourstate.sv $(TB_MODELS) \
	$(patsubst rtl/%,$(FS_RTL_DIR)/%,$(TB_RTL))

.PHONY: fourstate
fourstate:
	@mkdir -p $(FS_DIR)
	@printf '%s\n' $(FS_SOURCES) > $(FS_DIR)/files.f
	poppy sim -f $(FS_DIR)/files.f -I$(FS_RTL_DIR) --top tb_fourstate --timescale 1ns/1ps --threads 1 \
		--build-threads $(TB_THREADS) --cache $(FS_DIR)/cache --seed 1 > $(FS_DIR)/run.log 2>&1; \
	code=$$?; grep -E '^fourstate|FOURSTATE|ERROR' $(FS_DIR)/run.log | head -40; \
	test $$code -eq 0 && grep -qx 'FOURSTATE PASS' $(FS_DIR)/run.log && ! grep -q '^ERROR\|FOURSTATE FAIL' $(FS_DIR)/run.log

# scan shift through every chain of each level's latest netlist, from an all-X start;
# SCAN_SLICE_NETLIST and SCAN_TOP_NETLIST point a run at other netlists
SCAN_DIR := $(TB_BUILD)/scan
SCAN_FLOW := $(or $(FLOW_OUT),build/flow)

define scan_run
tclsh tests/scan/scan_setup.tcl $(1) $(SCAN_FLOW) $(SCAN_DIR)/$(1) "$(SCAN_SLICE_NETLIST)" "$(SCAN_TOP_NETLIST)"
poppy sim -f $(SCAN_DIR)/$(1)/files.f -f $(SCAN_DIR)/$(1)/args.f --top $(2) --timescale 1ns/1ps -nospecify \
	--threads 1 --build-threads $(TB_THREADS) --cache $(SCAN_DIR)/$(1)/cache --seed 1 > $(SCAN_DIR)/$(1)/run.log 2>&1; \
code=$$?; grep -E '^scan|SCAN|ERROR' $(SCAN_DIR)/$(1)/run.log | head -40; \
test $$code -eq 0 && grep -qx 'SCAN PASS' $(SCAN_DIR)/$(1)/run.log && ! grep -q '^ERROR\|SCAN FAIL' $(SCAN_DIR)/$(1)/run.log
endef

.PHONY: scan scan-slice scan-top
scan-slice:
	$(call scan_run,amc_slice,tb_scan_slice)

scan-top:
	$(call scan_run,emory_amc,tb_scan_top)

scan: scan-slice scan-top
