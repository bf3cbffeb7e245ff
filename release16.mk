# Release 1.6 at the head of the project: release 1.5's layout, rebuilt as in
# release15.mk, with a metal-only mend of two faults of function on its spare
# cells, and a second metal-only change on the spares left, which widens the
# mend's count of dropped chroma rows to 12 bits. The targets below run in a
# make of their own with the build folder of release 1.5 and the sources of
# release 1.6:
#
#   make release-1.6        the layout and the synthesis that sign-off compares with
#   make signoff-1.6        its sign-off at both grades, then its own checks
#   make release-bars-1.6   its release bars at both grades

R16_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_BUILD) SOURCE_ROOT=$(FROZEN_ROOT) ROUTED_STAGE=17_count \
    SIGNOFF_CONFIG=signoff/$(TOP)_count.toml SIGNOFF_NAME=count SCAN_SPARE_ROOM=0 PROBES_DESIGN=$(COUNT_DESIGN) \
    PROBES_EXTRA=$(COUNT_SRC)/tb/ilr_tb_probes.sv

.PHONY: release-1.6 signoff-1.6 release-bars-1.6
.PHONY: mend mend-src test-mend-bench mend-layout test-mend-layout mend-masks test-mend-masks
.PHONY: count count-src count-synth equiv-count test-count-bench count-layout test-count-layout
.PHONY: signoff-count release-count bench-1.6 test-bench-1.6

release-1.6:
	$(R16_MAKE) count

signoff-1.6:
	$(R16_MAKE) signoff-count

release-bars-1.6:
	$(R16_MAKE) release-count

# The first mend's sources: release 1.5's copy with the mend's RTL patch and
# the bench's test of the count, on which that test fails
MEND_BUILD := build/mend-1.6
MEND_SRC := $(MEND_BUILD)/src
MEND_DESIGN := $(MEND_SRC)/design.json
MEND_PATCHES := eco/mend_rtl.patch eco/count_bench.patch
MEND_CONNECTIONS := eco/mend_connections.txt
MEND_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(MEND_DESIGN)'))['files']))")

$(MEND_BUILD)/src.stamp: $(ECO_PATCHES) $(METAL_PATCHES) $(MEND_PATCHES) scripts/eco_design.py $(FROZEN_SOURCES) FORCE
	$(call stamp,"mend sources")

$(MEND_DESIGN): $(MEND_BUILD)/src.stamp
	rm -rf $(MEND_SRC) && mkdir -p $(MEND_SRC)
	cp -r $(FROZEN_ROOT)/. $(MEND_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(MEND_PATCHES); do patch -s -p1 -d $(MEND_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $@ --root $(MEND_SRC)

# The mend on release 1.5's routed database, with every cell where it stands
$(eval $(call layout_stage,16_mend,$(BUILD)/15_metal.odb,metal,flow/eco_common.tcl $(MEND_CONNECTIONS)))
$(BUILD)/16_mend.odb: private LAYOUT_ENV += METAL_START=15_metal METAL_STAGE=16_mend METAL_CONNECTIONS=$(MEND_CONNECTIONS)

$(BUILD)/16_mend.gds: $(BUILD)/16_mend.odb
	$(call stream_gds,$(BUILD)/16_mend.def,$@)

mend-src: $(MEND_DESIGN)
mend: $(BUILD)/16_mend.gds

# Release 1.5's bench, which holds the tests of both faults, on release 1.5's
# RTL: the errors run must fail on the dropped row's credit and the ahb run
# on the lost commit
MEND_BENCH_CHECK := $(MEND_BUILD)/bench-on-1.5
test-mend-bench: $(METAL_DESIGN)
	rm -rf $(MEND_BENCH_CHECK) && mkdir -p $(MEND_BENCH_CHECK)
	if $(MAKE) --no-print-directory -f tools/sim.mk sim DESIGN=$(METAL_DESIGN) SIM_BUILD=$(MEND_BENCH_CHECK)/sim \
	        > $(MEND_BENCH_CHECK)/sim.log 2>&1; then \
	    echo "test-mend-bench: the bench passed on release 1.5's RTL"; exit 1; \
	fi; grep -E "^FAIL" $(MEND_BENCH_CHECK)/sim.log | cut -c1-160; \
	grep -q "^FAIL  test=errors .*credits not returned" $(MEND_BENCH_CHECK)/sim.log \
	    || { echo "test-mend-bench: the errors run did not fail on a dropped row's credit"; exit 1; }; \
	grep -q "^FAIL  test=ahb .*commit race" $(MEND_BENCH_CHECK)/sim.log \
	    || { echo "test-mend-bench: the ahb run did not fail on the commit race"; exit 1; }; \
	echo "test-mend-bench: failed as expected"

# The mend's DEF against release 1.5's, as for release 1.5's own fix
mend-layout: $(BUILD)/16_mend.odb
	$(PYTHON) scripts/metal_layout_check.py --before $(BUILD)/15_metal.def --after $(BUILD)/16_mend.def \
	    --connections $(MEND_CONNECTIONS)

test-mend-layout: $(BUILD)/16_mend.odb
	$(PYTHON) tests/flow/metal_bad_layout.py $(BUILD)/15_metal.def $(BUILD)/16_mend.def $(MEND_CONNECTIONS) \
	    $(MEND_BUILD)/bad-layout

# Release 1.6's GDS against release 1.5's, layer by layer
MEND_MASKS := $(BUILD)/reports/mend_masks.rst
mend-masks: $(BUILD)/15_metal.gds $(BUILD)/17_count.gds
	mkdir -p $(dir $(MEND_MASKS))
	$(KLAYOUT_PYTHON) scripts/metal_masks.py $(BUILD)/15_metal.gds $(BUILD)/17_count.gds --out $(MEND_MASKS) \
	    --threads $(THREADS)

test-mend-masks: $(BUILD)/15_metal.gds
	$(KLAYOUT_PYTHON) tests/flow/metal_bad_masks.py $(BUILD)/15_metal.gds $(MEND_BUILD)/bad-masks

# Release 1.6's sources: the first mend's copy with the count's RTL patch,
# synthesized whole for sign-off's comparison
COUNT_BUILD := build/count-1.6
COUNT_SRC := $(COUNT_BUILD)/src
COUNT_DESIGN := $(COUNT_SRC)/design.json
COUNT_PATCHES := eco/count_rtl.patch
COUNT_CONNECTIONS := eco/count_connections.txt
COUNT_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(COUNT_DESIGN)'))['files']))")

$(COUNT_BUILD)/src.stamp: $(ECO_PATCHES) $(METAL_PATCHES) $(MEND_PATCHES) $(COUNT_PATCHES) scripts/eco_design.py \
        $(FROZEN_SOURCES) FORCE
	$(call stamp,"count sources")

$(COUNT_DESIGN): $(COUNT_BUILD)/src.stamp
	rm -rf $(COUNT_SRC) && mkdir -p $(COUNT_SRC)
	cp -r $(FROZEN_ROOT)/. $(COUNT_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(MEND_PATCHES) $(COUNT_PATCHES); do \
	    patch -s -p1 -d $(COUNT_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $@ --root $(COUNT_SRC)

$(COUNT_BUILD)/synth.stamp: $(COUNT_BUILD)/src.stamp tools/synth.tcl $(FUNC_SDC) tools/tools.mk FORCE
	$(call stamp,"$(LIB_FILES)" "$(DONT_USE)" "$(GRADE)")

$(COUNT_BUILD)/synth/$(TOP).v: $(COUNT_BUILD)/synth.stamp $(COUNT_DESIGN)
	rm -rf $(COUNT_BUILD)/synth && mkdir -p $(COUNT_BUILD)/synth
	env SYNTH_DIR=$(COUNT_BUILD)/synth THREADS=$(THREADS) LIB_FILES="$(LIB_FILES)" DONT_USE="$(DONT_USE)" \
	    TOP=$(TOP) RTL_FILES="$(COUNT_RTL_FILES)" SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FILE=$(FUNC_SDC) GRADE=$(GRADE) \
	    $(SYNTHESIS) > $(COUNT_BUILD)/synth/synth.log 2>&1 || { tail -20 $(COUNT_BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(COUNT_BUILD)/synth/synth.log

# The count's change on the first mend's routed database, with every cell
# where it stands
$(eval $(call layout_stage,17_count,$(BUILD)/16_mend.odb,metal,flow/eco_common.tcl $(COUNT_CONNECTIONS)))
$(BUILD)/17_count.odb: private LAYOUT_ENV += METAL_START=16_mend METAL_STAGE=17_count METAL_CONNECTIONS=$(COUNT_CONNECTIONS)

$(BUILD)/17_count.gds: $(BUILD)/17_count.odb
	$(call stream_gds,$(BUILD)/17_count.def,$@)

count-src: $(COUNT_DESIGN)
count-synth: $(COUNT_BUILD)/synth/$(TOP).v
count: $(BUILD)/17_count.gds $(COUNT_BUILD)/synth/$(TOP).v

# Equivalence of release 1.6's netlist with its RTL
equiv-count: $(BUILD)/17_count.odb $(COUNT_BUILD)/synth/$(TOP).v
	$(call run_eco_equivalence,$(BUILD)/17_count.odb,$(COUNT_RTL_FILES),$(COUNT_BUILD))

# Release 1.6's bench on the first mend's RTL: the errors run must fail on
# both inputs of the count's test
COUNT_BENCH_CHECK := $(COUNT_BUILD)/bench-on-first-mend
test-count-bench: $(MEND_DESIGN)
	rm -rf $(COUNT_BENCH_CHECK) && mkdir -p $(COUNT_BENCH_CHECK)
	if $(MAKE) --no-print-directory -f tools/sim.mk sim DESIGN=$(MEND_DESIGN) SIM_BUILD=$(COUNT_BENCH_CHECK)/sim \
	        > $(COUNT_BENCH_CHECK)/sim.log 2>&1; then \
	    echo "test-count-bench: the bench passed on the first mend's RTL"; exit 1; \
	fi; grep -E "^FAIL" $(COUNT_BENCH_CHECK)/sim.log | cut -c1-200; \
	grep -q "^FAIL  test=errors .*dropped rows ahead: 16 Cb rows and a Cr row before the first picture start: 26 chroma" \
	        $(COUNT_BENCH_CHECK)/sim.log \
	    || { echo "test-count-bench: the errors run did not fail on the credits of 16 Cb rows and a Cr row"; exit 1; }; \
	if $(MAKE) --no-print-directory -f tools/sim.mk sim DESIGN=$(MEND_DESIGN) SIM_BUILD=$(COUNT_BENCH_CHECK)/sim \
	        SIM_RUNS=+test=cr_rows_ahead > $(COUNT_BENCH_CHECK)/cr_rows_ahead.log 2>&1; then \
	    echo "test-count-bench: the run of 24 Cr rows and 5 Cb rows passed on the first mend's RTL"; exit 1; \
	fi; grep -E "^FAIL" $(COUNT_BENCH_CHECK)/cr_rows_ahead.log | cut -c1-200; \
	grep -q "^FAIL  test=cr_rows_ahead .*dropped rows ahead: 24 Cr rows and 5 Cb rows past the height: traffic stopped" \
	        $(COUNT_BENCH_CHECK)/cr_rows_ahead.log \
	    || { echo "test-count-bench: the run of 24 Cr rows and 5 Cb rows did not stop"; exit 1; }; \
	echo "test-count-bench: failed as expected"

# Release 1.6's bench with the probes on release 1.6's RTL. With the fault
# check below, it is the only part of CI that simulates the frozen sources
# and the patches.
bench-1.6: $(COUNT_DESIGN)
	$(MAKE) --no-print-directory -f tools/sim.mk sim DESIGN=$(COUNT_DESIGN) SIM_BUILD=$(COUNT_BUILD)/sim \
	    SIM_EXTRA=$(COUNT_SRC)/tb/ilr_tb_probes.sv

# The same bench must fail on each one-line fault of tests/frozen_faults.py,
# made in a copy of the frozen sources before the patches
test-bench-1.6:
	$(PYTHON) tests/frozen_faults.py --frozen $(FROZEN_ROOT) --work $(COUNT_BUILD)/faults \
	    --patches $(ECO_PATCHES) $(METAL_PATCHES) $(MEND_PATCHES) $(COUNT_PATCHES)

# The count's DEF against the first mend's
count-layout: $(BUILD)/17_count.odb
	$(PYTHON) scripts/metal_layout_check.py --before $(BUILD)/16_mend.def --after $(BUILD)/17_count.def \
	    --connections $(COUNT_CONNECTIONS)

test-count-layout: $(BUILD)/17_count.odb
	$(PYTHON) tests/flow/metal_bad_layout.py $(BUILD)/16_mend.def $(BUILD)/17_count.def $(COUNT_CONNECTIONS) \
	    $(COUNT_BUILD)/bad-layout

# Release 1.6's sign-off at both grades side by side, then the own checks
# that it does not make; every part runs, and any failure fails the target
signoff-count: count
	status=0; pids=""; \
	for grade in $(GRADES); do \
	    echo "signoff, $$grade grade"; \
	    signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D grade=$$grade --out build/signoff-count-$$grade \
	        > build/signoff-count-$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" build/signoff-count-$$grade.log; done; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory test-check-spares || status=1; \
	$(MAKE) --no-print-directory equiv-count || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	$(MAKE) --no-print-directory probes || status=1; \
	$(MAKE) --no-print-directory test-mend-bench || status=1; \
	$(MAKE) --no-print-directory test-count-bench || status=1; \
	$(MAKE) --no-print-directory mend-layout || status=1; \
	$(MAKE) --no-print-directory count-layout || status=1; \
	$(MAKE) --no-print-directory test-count-layout || status=1; \
	$(MAKE) --no-print-directory mend-masks || status=1; \
	$(MAKE) --no-print-directory test-mend-masks || status=1; \
	$(MAKE) --no-print-directory drc-draws || status=1; \
	exit $$status

# Release 1.6's release bars at both grades, after its sign-off
release-count: count
	status=0; pids=""; \
	for grade in $(GRADES); do \
	    echo "release, $$grade grade"; \
	    signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D grade=$$grade --release --out build/release-count-$$grade \
	        > build/release-count-$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do grep -E "^SIGNOFF" build/release-count-$$grade.log; done; \
	exit $$status

# The mend's cells and new wires marked on the routed layout's cells, with a
# detail of the middle band
doc/layout_mend.png: $(R15_BUILD)/16_mend.odb flow/picture_eco.tcl scripts/metal_picture.py $(MEND_CONNECTIONS)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(R15_BUILD)/16_mend.def IMAGE=$(R15_BUILD)/layout_mend_full.png WIDTH=2400 \
	    LEF_FILES="$(LEF_FILES)" openroad -exit -no_init -no_splash flow/picture_eco.tcl > $(R15_BUILD)/logs/picture_mend.log 2>&1
	$(PYTHON) scripts/metal_picture.py --def $(R15_BUILD)/16_mend.def --before $(R15_BUILD)/15_metal.def \
	    --connections $(MEND_CONNECTIONS) --image $(R15_BUILD)/layout_mend_full.png --out $@ --detail doc/layout_mend_detail.png

# The count's cells and new wires marked on release 1.6's routed layout, with
# a detail of the west end of the middle band
doc/layout_count.png: $(R15_BUILD)/17_count.odb flow/picture_eco.tcl scripts/metal_picture.py $(COUNT_CONNECTIONS)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(R15_BUILD)/17_count.def IMAGE=$(R15_BUILD)/layout_count_full.png WIDTH=2400 \
	    LEF_FILES="$(LEF_FILES)" openroad -exit -no_init -no_splash flow/picture_eco.tcl > $(R15_BUILD)/logs/picture_count.log 2>&1
	$(PYTHON) scripts/metal_picture.py --def $(R15_BUILD)/17_count.def --before $(R15_BUILD)/16_mend.def \
	    --connections $(COUNT_CONNECTIONS) --image $(R15_BUILD)/layout_count_full.png --out $@ --detail doc/layout_count_detail.png
