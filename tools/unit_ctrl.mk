# Unit bench of the control units: packer, row tracker, intakes, scheduler and
# output streams, around a behavioural walk datapath and line buffer
#
#   make -f tools/unit_ctrl.mk unit-ctrl [SEEDS="1 2 3 4"]
#
#   unit-ctrl-sim   one run of the seven scenarios per seed
#   unit-ctrl-lint  lint of the five units

UNIT_BUILD ?= build/unit
SEEDS ?= 1 2 3 4
CTRL_BUILD := $(UNIT_BUILD)/ctrl

CTRL_UNITS := rtl/ilr_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/ilr_icg.sv rtl/ilr_out.sv rtl/ilr_req.sv \
    rtl/ilr_sched.sv rtl/ilr_rowtrack.sv rtl/ilr_packer.sv
CTRL_BENCH := tests/unit/ilr_ctrl_tb.sv

.PHONY: unit-ctrl unit-ctrl-sim unit-ctrl-lint

unit-ctrl: unit-ctrl-lint unit-ctrl-sim

# A run passes when the simulator exits 0 and the bench's closing line says so.
unit-ctrl-sim:
	@mkdir -p $(CTRL_BUILD)
	@failed=0; \
	for seed in $(SEEDS); do \
	    log=$(CTRL_BUILD)/seed_$$seed.log; \
	    if poppy sim --top ilr_ctrl_tb --threads 1 --seed $$seed $(CTRL_UNITS) $(CTRL_BENCH) \
	        +seed=$$seed > $$log 2>&1 && grep -q '^1 passed, 0 failed' $$log; then \
	        echo "PASS  ctrl seed $$seed"; \
	    else \
	        echo "FAIL  ctrl seed $$seed, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The package holds constants for every unit, and cfg_t and walk_t are used
# field by field, so unused parameters and signal bits are waived.
CTRL_LINT := verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL $(CTRL_UNITS)

unit-ctrl-lint:
	@for unit in ilr_packer ilr_rowtrack ilr_req ilr_sched ilr_out; do \
	    $(CTRL_LINT) --top-module $$unit || exit 1; \
	done
	@echo "PASS  ctrl lint"
