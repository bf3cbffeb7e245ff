# Release 1.5 at the head of the project: the frozen sources of release 1.2
# under frozen/, laid out to release 1.2's routed database, then release
# 1.3's change, release 1.4's spares and release 1.5's metal fix, each a stage
# on the database before it. Release 1.6 (release16.mk) starts from it.
#
#   make release-1.5        the layout and the synthesis of release 1.5

FROZEN_ROOT := frozen
R15_BUILD := build/flow-1.5
R15_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_BUILD) SOURCE_ROOT=$(FROZEN_ROOT) ROUTED_STAGE=15_metal \
    SIGNOFF_CONFIG=signoff/$(TOP)_metal.toml SIGNOFF_NAME=metal SCAN_SPARE_ROOM=0 PROBES_DESIGN=$(METAL_DESIGN) \
    PROBES_EXTRA=$(METAL_SRC)/tb/ilr_tb_probes.sv

.PHONY: release-1.5

release-1.5:
	$(R15_MAKE) metal

# Release 1.3's change: the frozen sources with the patches of eco/ applied,
# in a copy under build/, synthesized whole for sign-off's comparison; the
# change's own logic is synthesized alone for the ECO stage
ECO_BUILD := build/eco-1.3
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CELLS := $(ECO_BUILD)/zero/zero.cells
ECO_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
FROZEN_SOURCES := $(shell find $(FROZEN_ROOT) -type f -not -path '*__pycache__*' | sort)

.PHONY: eco eco-src eco-synth equiv-eco spare equiv-spare
.PHONY: metal metal-src metal-synth equiv-metal metal-masks test-metal-masks test-metal-bench metal-layout test-metal-layout

# The changed design's sources and synthesis
$(ECO_BUILD)/src.stamp: $(ECO_PATCHES) scripts/eco_design.py $(FROZEN_SOURCES) FORCE
	$(call stamp,"eco sources")

$(ECO_DESIGN): $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(FROZEN_ROOT)/. $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $@ --root $(ECO_SRC)

$(ECO_BUILD)/synth.stamp: $(ECO_BUILD)/src.stamp tools/synth.tcl $(FUNC_SDC) tools/tools.mk FORCE
	$(call stamp,"$(LIB_FILES)" "$(DONT_USE)" "$(GRADE)")

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth.stamp $(ECO_DESIGN)
	rm -rf $(ECO_BUILD)/synth && mkdir -p $(ECO_BUILD)/synth
	env SYNTH_DIR=$(ECO_BUILD)/synth THREADS=$(THREADS) LIB_FILES="$(LIB_FILES)" DONT_USE="$(DONT_USE)" \
	    TOP=$(TOP) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FILE=$(FUNC_SDC) GRADE=$(GRADE) \
	    $(SYNTHESIS) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_BUILD)/synth/synth.log

$(ECO_BUILD)/zero.stamp: eco/zero_logic.sv eco/zero_logic.sdc scripts/eco_cells.py tools/eco.mk FORCE
	$(call stamp,"$(LIB_FILES)" "$(DONT_USE)")

$(ECO_CELLS): $(ECO_BUILD)/zero.stamp
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(call eco_logic_synthesis,$(dir $@)zero.v,eco/zero_logic.sv,eco/zero_logic.sdc) > $(dir $@)synth.log 2>&1 \
	    || { tail -20 $(dir $@)synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(dir $@)synth.log
	$(PYTHON) scripts/eco_cells.py $(dir $@)zero.v --top ilr_zero --out $@

eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_BUILD)/synth/$(TOP).v
eco: $(BUILD)/13_zero.gds $(ECO_BUILD)/synth/$(TOP).v

# Release 1.5's metal-only fix: release 1.3's patches and then the fix's own,
# applied to a copy under build/, and the copy synthesized whole for sign-off's
# comparison
METAL_BUILD := build/metal-1.5
METAL_SRC := $(METAL_BUILD)/src
METAL_DESIGN := $(METAL_SRC)/design.json
METAL_PATCHES := eco/metal_rtl.patch eco/metal_model.patch eco/metal_bench.patch eco/mend_bench.patch
METAL_CONNECTIONS := eco/metal_connections.txt
METAL_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN)'))['files']))")

$(METAL_BUILD)/src.stamp: $(ECO_PATCHES) $(METAL_PATCHES) scripts/eco_design.py $(FROZEN_SOURCES) FORCE
	$(call stamp,"metal sources")

$(METAL_DESIGN): $(METAL_BUILD)/src.stamp
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(FROZEN_ROOT)/. $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $@ --root $(METAL_SRC)

$(METAL_BUILD)/synth.stamp: $(METAL_BUILD)/src.stamp tools/synth.tcl $(FUNC_SDC) tools/tools.mk FORCE
	$(call stamp,"$(LIB_FILES)" "$(DONT_USE)" "$(GRADE)")

$(METAL_BUILD)/synth/$(TOP).v: $(METAL_BUILD)/synth.stamp $(METAL_DESIGN)
	rm -rf $(METAL_BUILD)/synth && mkdir -p $(METAL_BUILD)/synth
	env SYNTH_DIR=$(METAL_BUILD)/synth THREADS=$(THREADS) LIB_FILES="$(LIB_FILES)" DONT_USE="$(DONT_USE)" \
	    TOP=$(TOP) RTL_FILES="$(METAL_RTL_FILES)" SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FILE=$(FUNC_SDC) GRADE=$(GRADE) \
	    $(SYNTHESIS) > $(METAL_BUILD)/synth/synth.log 2>&1 || { tail -20 $(METAL_BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(METAL_BUILD)/synth/synth.log

# The release 1.5 bench and model on release 1.4's RTL: the zeros run must fail
METAL_BENCH_CHECK := $(METAL_BUILD)/bench-on-1.4
test-metal-bench: $(METAL_DESIGN)
	rm -rf $(METAL_BENCH_CHECK) && mkdir -p $(METAL_BENCH_CHECK)
	cp -r $(FROZEN_ROOT)/. $(METAL_BENCH_CHECK)/
	for patch in $(ECO_PATCHES) eco/metal_model.patch eco/metal_bench.patch; do \
	    patch -s -p1 -d $(METAL_BENCH_CHECK) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(METAL_BENCH_CHECK)/design.json --root $(METAL_BENCH_CHECK)
	if $(MAKE) --no-print-directory -f tools/sim.mk sim DESIGN=$(METAL_BENCH_CHECK)/design.json \
	        SIM_BUILD=$(METAL_BENCH_CHECK)/sim > $(METAL_BENCH_CHECK)/sim.log 2>&1; then \
	    echo "test-metal-bench: the release 1.5 bench passed on release 1.4's RTL"; exit 1; \
	fi; grep -E "^FAIL|BENCH FAIL" $(METAL_BENCH_CHECK)/sim.log | head -4; \
	echo "test-metal-bench: failed as expected"

# The fix's DEF against release 1.4's: outline, port pins, power grid and
# every cell unchanged but for the renamed spares; the check must fail on a
# copy with a grid shape or a cell moved
metal-layout: $(BUILD)/15_metal.odb
	$(PYTHON) scripts/metal_layout_check.py --before $(BUILD)/14_spare.def --after $(BUILD)/15_metal.def \
	    --connections $(METAL_CONNECTIONS)

test-metal-layout: $(BUILD)/15_metal.odb
	$(PYTHON) tests/flow/metal_bad_layout.py $(BUILD)/14_spare.def $(BUILD)/15_metal.def $(METAL_CONNECTIONS) \
	    $(METAL_BUILD)/bad-layout

# The fix's GDS against release 1.4's, layer by layer: the masks to re-cut,
# and a failure on any moved cell or change outside M1 to M7 and V1 to V6;
# the comparison must fail on copies with a cell moved or an M8 shape added
METAL_MASKS := $(BUILD)/reports/metal_masks.rst
metal-masks: $(BUILD)/14_spare.gds $(BUILD)/15_metal.gds
	mkdir -p $(dir $(METAL_MASKS))
	$(KLAYOUT_PYTHON) scripts/metal_masks.py $(BUILD)/14_spare.gds $(BUILD)/15_metal.gds --out $(METAL_MASKS) \
	    --threads $(THREADS)

test-metal-masks: $(BUILD)/14_spare.gds
	$(KLAYOUT_PYTHON) tests/flow/metal_bad_masks.py $(BUILD)/14_spare.gds $(METAL_BUILD)/bad-masks

metal-src: $(METAL_DESIGN)
metal-synth: $(METAL_BUILD)/synth/$(TOP).v
metal: $(BUILD)/15_metal.gds $(METAL_BUILD)/synth/$(TOP).v
spare: $(BUILD)/14_spare.gds $(ECO_BUILD)/synth/$(TOP).v

# Release 1.3's change, made as an ECO on the frozen routed database
$(eval $(call layout_stage,13_zero,$(BUILD)/12_final.odb,eco_zero,flow/eco_common.tcl $(ECO_CELLS)))

# Release 1.4's spare cells, placed and tied in the free space of the change
$(eval $(call layout_stage,14_spare,$(BUILD)/13_zero.odb,spare,flow/eco_common.tcl))
# Release 1.5's metal-only fix on the spares of release 1.4
$(eval $(call layout_stage,15_metal,$(BUILD)/14_spare.odb,metal,flow/eco_common.tcl $(METAL_CONNECTIONS)))
$(BUILD)/15_metal.odb: private LAYOUT_ENV += METAL_START=14_spare METAL_STAGE=15_metal

$(BUILD)/13_zero.gds: $(BUILD)/13_zero.odb
	$(call stream_gds,$(BUILD)/13_zero.def,$@)
$(BUILD)/14_spare.gds: $(BUILD)/14_spare.odb
	$(call stream_gds,$(BUILD)/14_spare.def,$@)
$(BUILD)/15_metal.gds: $(BUILD)/15_metal.odb
	$(call stream_gds,$(BUILD)/15_metal.def,$@)

# Equivalence of the changed netlist with the changed RTL, and of the
# netlist with the spares
equiv-eco: $(BUILD)/13_zero.odb $(ECO_BUILD)/synth/$(TOP).v
	$(call run_eco_equivalence,$(BUILD)/13_zero.odb,$(ECO_RTL_FILES),$(ECO_BUILD))

equiv-spare: $(BUILD)/14_spare.odb $(ECO_BUILD)/synth/$(TOP).v
	$(call run_eco_equivalence,$(BUILD)/14_spare.odb,$(ECO_RTL_FILES),$(ECO_BUILD))

# Equivalence of the metal fix's netlist with release 1.5's RTL
equiv-metal: $(BUILD)/15_metal.odb $(METAL_BUILD)/synth/$(TOP).v
	$(call run_eco_equivalence,$(BUILD)/15_metal.odb,$(METAL_RTL_FILES),$(METAL_BUILD))

# The change's cells marked in red on the routed layout's cells
doc/layout_eco.png: $(R15_BUILD)/13_zero.odb flow/picture_eco.tcl scripts/eco_picture.py
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(R15_BUILD)/13_zero.def IMAGE=$(R15_BUILD)/layout_eco_full.png WIDTH=2400 \
	    LEF_FILES="$(LEF_FILES)" openroad -exit -no_init -no_splash flow/picture_eco.tcl > $(R15_BUILD)/logs/picture_eco.log 2>&1
	$(PYTHON) scripts/eco_picture.py --def $(R15_BUILD)/13_zero.def --image $(R15_BUILD)/layout_eco_full.png --out $@

# The spare groups boxed in red on the routed layout's cells
doc/layout_spare.png: $(R15_BUILD)/14_spare.odb flow/picture_eco.tcl scripts/spare_picture.py
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(R15_BUILD)/14_spare.def IMAGE=$(R15_BUILD)/layout_spare_full.png WIDTH=2400 \
	    LEF_FILES="$(LEF_FILES)" openroad -exit -no_init -no_splash flow/picture_eco.tcl > $(R15_BUILD)/logs/picture_spare.log 2>&1
	$(PYTHON) scripts/spare_picture.py --def $(R15_BUILD)/14_spare.def --image $(R15_BUILD)/layout_spare_full.png --out $@

doc/layout_metal.png: $(R15_BUILD)/15_metal.odb flow/picture_eco.tcl scripts/metal_picture.py $(METAL_CONNECTIONS)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(R15_BUILD)/15_metal.def IMAGE=$(R15_BUILD)/layout_metal_full.png WIDTH=2400 \
	    LEF_FILES="$(LEF_FILES)" openroad -exit -no_init -no_splash flow/picture_eco.tcl > $(R15_BUILD)/logs/picture_metal.log 2>&1
	$(PYTHON) scripts/metal_picture.py --def $(R15_BUILD)/15_metal.def --before $(R15_BUILD)/14_spare.def \
	    --connections $(METAL_CONNECTIONS) --image $(R15_BUILD)/layout_metal_full.png --out $@ --detail doc/layout_metal_detail.png


# Release 1.5's outline, port pins and M8 to M9 grid, the view that release
# 2.0's sign-off compares with; committed, and written again here from the
# rebuilt release 1.5 layout
HANDOFF_1P5 := signoff/handoff/ilr_1p5.def
.PHONY: handoff-1.5
handoff-1.5: $(R15_BUILD)/15_metal.def
	$(PYTHON) scripts/handoff_def.py $< --source "release 1.5's outline, port pins and M8 to M9 grid, from $< (make release-1.5)" \
	    --out $(HANDOFF_1P5)
	git diff --stat --exit-code $(HANDOFF_1P5)

$(R15_BUILD)/15_metal.def:
	$(R15_MAKE) $(R15_BUILD)/15_metal.odb
