# Unit bench of the control units: packer, row tracker, intakes, scheduler and
# output streams, around a behavioural walk datapath and line buffer
#
#   make -f tools/unit_ctrl.mk unit-ctrl [SEEDS="1 2 3 4"]
#
#   unit-ctrl-sim   one run of the seven scenarios per seed
#   unit-ctrl-lint  lint of the five units
#   lint-top        lint of the whole top, with the waivers of tests/unit/lint_top.vlt

UNIT_BUILD ?= build/unit
SEEDS ?= 1 2 3 4
CTRL_BUILD := $(UNIT_BUILD)/ctrl

CTRL_UNITS := rtl/ilr_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/ilr_icg.sv rtl/ilr_out.sv rtl/ilr_req.sv \
    rtl/ilr_sched.sv rtl/ilr_rowtrack.sv rtl/ilr_packer.sv
CTRL_BENCH := tests/unit/ilr_ctrl_tb.sv

.PHONY: unit-ctrl unit-ctrl-sim unit-ctrl-lint lint-top

unit-ctrl: unit-ctrl-lint lint-top unit-ctrl-sim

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

# The macro and the clock gate cell enter as their simulation models.
TOP_FILES := rtl/ilr_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.sv tb/fakeram7_256x256.sv rtl/ilr_icg.sv \
    rtl/ilr_sync.sv rtl/ilr_rst.sv rtl/ilr_ahb.sv rtl/ilr_cdc.sv rtl/ilr_packer.sv rtl/ilr_bank.sv \
    rtl/ilr_linebuf.sv rtl/ilr_posgen.sv rtl/ilr_aligner.sv rtl/ilr_lane.sv rtl/ilr_req.sv \
    rtl/ilr_rowtrack.sv rtl/ilr_sched.sv rtl/ilr_out.sv rtl/ilr.sv

lint-top:
	@verilator --lint-only --quiet -Wall tests/unit/lint_top.vlt $(TOP_FILES) --top-module ilr
	@echo "PASS  top lint"
