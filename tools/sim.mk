# Top-level testbench runs with the simulator
#
#   make -f tools/sim.mk sim          every run of design.json, two-state, as sign-off runs them
#   make -f tools/sim.mk sim-random   the reset runs from random start states of the block
#   make -f tools/sim.mk sim-x        a short four-state run: no control output unknown after reset
#
# SIM_EXTRA adds bench files, such as probes bound inside the RTL.

PYTHON ?= python3
DESIGN ?= design.json
SIM_BUILD ?= build/sim
SIM_THREADS ?= 4
SIM_TIMESCALE ?= 1ns/1ps
RANDOM_STARTS ?= 1 2 3
SIM_MODELS := tb/fakeram7_256x256.sv tb/cells/ICGx1_ASAP7_75t_L.sv

# Sources, bench top, plusargs and core clock period, as the design description lists them
design_query = $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN)')); print($(1))")
SIM_FILES := $(SIM_MODELS) $(call design_query,' '.join(d['files'] + d['bench']['files'])) $(SIM_EXTRA)
SIM_TOP := $(call design_query,d['bench']['top'])
DUT_TOP := $(call design_query,d['top'])
SIM_PERIOD := $(call design_query,d['clocks'][0]['period_ns'])
SIM_RUNS := $(call design_query,'|'.join(a.replace(' ', '~') for a in d['bench']['plusargs']))

POPPY := poppy
VERILATE := $(POPPY) verilate --binary --timing --timescale $(SIM_TIMESCALE) -Wno-fatal -Wno-lint \
    -Wno-style -j $(SIM_THREADS)
FOUR_STATE := $(POPPY) sim --timescale $(SIM_TIMESCALE) --threads 1

# Run one binary or command per plusargs entry; a run passes on a last line BENCH PASS
# with no BENCH FAIL, and prints its time.
define run_bench
failed=0; \
	for entry in $(subst |, ,$(2)); do \
	    args=$$(echo $$entry | tr '~' ' '); \
	    name=$$(echo $$entry | tr '~' ',' | tr -d '+' | tr '/' '_'); \
	    log=$(3)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(1) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        printf 'PASS  %-40s %6.1f s\n' "$$name" $$seconds; \
	    else \
	        printf 'FAIL  %-40s %6.1f s  %s\n' "$$name" $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

.PHONY: sim sim-build sim-random sim-x

sim-build: $(SIM_BUILD)/two_state/V$(SIM_TOP)

$(SIM_BUILD)/two_state/V$(SIM_TOP): $(SIM_FILES) $(DESIGN)
	mkdir -p $(SIM_BUILD)/two_state
	$(VERILATE) --top-module $(SIM_TOP) -Mdir $(SIM_BUILD)/two_state $(SIM_FILES) \
	    > $(SIM_BUILD)/two_state/build.log 2>&1 || (tail -30 $(SIM_BUILD)/two_state/build.log; exit 1)

sim: $(SIM_BUILD)/two_state/V$(SIM_TOP)
	mkdir -p $(SIM_BUILD)/logs
	@$(call run_bench,$(SIM_BUILD)/two_state/V$(SIM_TOP),$(SIM_RUNS),$(SIM_BUILD)/logs)

# The block starts from random register and memory contents; the bench stays four-state.
sim-random:
	mkdir -p $(foreach start,$(RANDOM_STARTS),$(SIM_BUILD)/random/start$(start))
	@for state in $(RANDOM_STARTS); do \
	    ( $(call run_bench,$(FOUR_STATE) --two-state=random:$$state --two-state-module $(DUT_TOP) \
	        --top $(SIM_TOP) $(SIM_FILES),+test=resets~+seed=$$state,$(SIM_BUILD)/random/start$$state) ) || exit 1; \
	done

# Every register and memory of the block starts unknown; the bench fails on an unknown control output.
sim-x:
	mkdir -p $(SIM_BUILD)/four_state
	@$(call run_bench,$(FOUR_STATE) --top $(SIM_TOP) $(SIM_FILES),+test=ahb,$(SIM_BUILD)/four_state)
