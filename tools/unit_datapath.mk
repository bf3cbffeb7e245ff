# Unit tests of the walk datapath, run with the simulator
#
#   make -f tools/unit_datapath.mk lint-datapath unit-datapath [SEED=n]

UNIT_BUILD ?= build/unit
SEED ?= 1
UNIT_SIM = poppy sim --seed $(SEED)

UNIT_COMMON := rtl/ilr_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/ilr_icg.sv
UNIT_LANE := $(UNIT_COMMON) rtl/ilr_lane.sv tests/unit/ilr_lane_tb.sv
UNIT_WALK := $(UNIT_COMMON) tb/fakeram7_256x256.sv rtl/ilr_bank.sv rtl/ilr_linebuf.sv rtl/ilr_aligner.sv \
    rtl/ilr_posgen.sv rtl/ilr_lane.sv tests/unit/ilr_walk_tb.sv

.PHONY: lint-datapath unit-datapath unit-lane unit-walk

unit-datapath: unit-lane unit-walk

unit-lane:
	mkdir -p $(UNIT_BUILD)/lane
	cd $(UNIT_BUILD)/lane && $(UNIT_SIM) $(addprefix $(CURDIR)/,$(UNIT_LANE)) --top ilr_lane_tb

unit-walk:
	mkdir -p $(UNIT_BUILD)/walk
	cd $(UNIT_BUILD)/walk && $(UNIT_SIM) $(addprefix $(CURDIR)/,$(UNIT_WALK)) --top ilr_walk_tb -G LANES=4
	cd $(UNIT_BUILD)/walk && $(UNIT_SIM) $(addprefix $(CURDIR)/,$(UNIT_WALK)) --top ilr_walk_tb -G LANES=3

# Lint each unit as its own top; the waivers in tests/unit/lint.vlt cover the
# shared package constants and the macro's unused upper bits
LINT_FILES := rtl/ilr_pkg.sv rtl/ilr_icg.sv tb/cells/ICGx1_ASAP7_75t_L.sv tb/fakeram7_256x256.sv \
    rtl/ilr_bank.sv rtl/ilr_linebuf.sv rtl/ilr_aligner.sv rtl/ilr_posgen.sv rtl/ilr_lane.sv

lint-datapath:
	for unit in ilr_bank ilr_linebuf ilr_aligner ilr_posgen ilr_lane; do \
	    echo "lint $$unit"; \
	    verilator --lint-only -Wall tests/unit/lint.vlt $(LINT_FILES) --top-module $$unit || exit 1; \
	done
