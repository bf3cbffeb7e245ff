# Release 1.6 at the head of the project: release 1.5's layout, rebuilt as in
# release15.mk, with a metal-only mend of two faults of function on its spare
# cells. The targets below run in a make of their own with the build folder
# of release 1.5 and the sources of release 1.6:
#
#   make release-1.6        the layout and the synthesis that sign-off compares with
#   make signoff-1.6        its sign-off at both grades, then its own checks
#   make release-bars-1.6   its release bars at both grades

R16_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_BUILD) SOURCE_ROOT=$(FROZEN_ROOT) ROUTED_STAGE=16_mend \
    SIGNOFF_CONFIG=signoff/$(TOP)_mend.toml SIGNOFF_NAME=mend SCAN_SPARE_ROOM=0 PROBES_DESIGN=$(MEND_DESIGN) \
    PROBES_EXTRA=$(MEND_SRC)/tb/ilr_tb_probes.sv

.PHONY: release-1.6 signoff-1.6 release-bars-1.6
.PHONY: mend mend-src mend-synth equiv-mend test-mend-bench mend-layout test-mend-layout mend-masks test-mend-masks
.PHONY: signoff-mend release-mend

release-1.6:
	$(R16_MAKE) mend

signoff-1.6:
	$(R16_MAKE) signoff-mend

release-bars-1.6:
	$(R16_MAKE) release-mend

# Release 1.6's sources: release 1.5's copy with the mend's RTL patch and
# the bench's test of the count of dropped chroma rows, synthesized whole for
# sign-off's comparison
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

$(MEND_BUILD)/synth.stamp: $(MEND_BUILD)/src.stamp tools/synth.tcl $(FUNC_SDC) tools/tools.mk FORCE
	$(call stamp,"$(LIB_FILES)" "$(DONT_USE)" "$(GRADE)")

$(MEND_BUILD)/synth/$(TOP).v: $(MEND_BUILD)/synth.stamp $(MEND_DESIGN)
	rm -rf $(MEND_BUILD)/synth && mkdir -p $(MEND_BUILD)/synth
	env SYNTH_DIR=$(MEND_BUILD)/synth THREADS=$(THREADS) LIB_FILES="$(LIB_FILES)" DONT_USE="$(DONT_USE)" \
	    TOP=$(TOP) RTL_FILES="$(MEND_RTL_FILES)" SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FILE=$(FUNC_SDC) GRADE=$(GRADE) \
	    $(SYNTHESIS) > $(MEND_BUILD)/synth/synth.log 2>&1 || { tail -20 $(MEND_BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(MEND_BUILD)/synth/synth.log

# The mend on release 1.5's routed database, with every cell where it stands
$(eval $(call layout_stage,16_mend,$(BUILD)/15_metal.odb,metal,flow/eco_common.tcl $(MEND_CONNECTIONS)))
$(BUILD)/16_mend.odb: private LAYOUT_ENV += METAL_START=15_metal METAL_STAGE=16_mend METAL_CONNECTIONS=$(MEND_CONNECTIONS)

$(BUILD)/16_mend.gds: $(BUILD)/16_mend.odb
	$(call stream_gds,$(BUILD)/16_mend.def,$@)

mend-src: $(MEND_DESIGN)
mend-synth: $(MEND_BUILD)/synth/$(TOP).v
mend: $(BUILD)/16_mend.gds $(MEND_BUILD)/synth/$(TOP).v

# Equivalence of the mend's netlist with release 1.6's RTL
equiv-mend: $(BUILD)/16_mend.odb $(MEND_BUILD)/synth/$(TOP).v
	$(call run_eco_equivalence,$(BUILD)/16_mend.odb,$(MEND_RTL_FILES),$(MEND_BUILD))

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

# The mend's GDS against release 1.5's, layer by layer
MEND_MASKS := $(BUILD)/reports/mend_masks.rst
mend-masks: $(BUILD)/15_metal.gds $(BUILD)/16_mend.gds
	mkdir -p $(dir $(MEND_MASKS))
	$(KLAYOUT_PYTHON) scripts/metal_masks.py $(BUILD)/15_metal.gds $(BUILD)/16_mend.gds --out $(MEND_MASKS) \
	    --threads $(THREADS)

test-mend-masks: $(BUILD)/15_metal.gds
	$(KLAYOUT_PYTHON) tests/flow/metal_bad_masks.py $(BUILD)/15_metal.gds $(MEND_BUILD)/bad-masks

# Release 1.6's sign-off at both grades side by side, then the own checks
# that it does not make; every part runs, and any failure fails the target
signoff-mend: mend
	status=0; pids=""; \
	for grade in $(GRADES); do \
	    echo "signoff, $$grade grade"; \
	    signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D grade=$$grade --out build/signoff-mend-$$grade \
	        > build/signoff-mend-$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" build/signoff-mend-$$grade.log; done; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory test-check-spares || status=1; \
	$(MAKE) --no-print-directory equiv-mend || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	$(MAKE) --no-print-directory probes || status=1; \
	$(MAKE) --no-print-directory test-mend-bench || status=1; \
	$(MAKE) --no-print-directory mend-layout || status=1; \
	$(MAKE) --no-print-directory test-mend-layout || status=1; \
	$(MAKE) --no-print-directory mend-masks || status=1; \
	$(MAKE) --no-print-directory test-mend-masks || status=1; \
	$(MAKE) --no-print-directory drc-draws || status=1; \
	exit $$status

# Release 1.6's release bars at both grades, after its sign-off
release-mend: mend
	status=0; pids=""; \
	for grade in $(GRADES); do \
	    echo "release, $$grade grade"; \
	    signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D grade=$$grade --release --out build/release-mend-$$grade \
	        > build/release-mend-$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do grep -E "^SIGNOFF" build/release-mend-$$grade.log; done; \
	exit $$status

# The mend's cells and new wires marked on the routed layout's cells, with a
# detail of the middle band
doc/layout_mend.png: $(R15_BUILD)/16_mend.odb flow/picture_eco.tcl scripts/metal_picture.py $(MEND_CONNECTIONS)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(R15_BUILD)/16_mend.def IMAGE=$(R15_BUILD)/layout_mend_full.png WIDTH=2400 \
	    LEF_FILES="$(LEF_FILES)" openroad -exit -no_init -no_splash flow/picture_eco.tcl > $(R15_BUILD)/logs/picture_mend.log 2>&1
	$(PYTHON) scripts/metal_picture.py --def $(R15_BUILD)/16_mend.def --before $(R15_BUILD)/15_metal.def \
	    --connections $(MEND_CONNECTIONS) --image $(R15_BUILD)/layout_mend_full.png --out $@ --detail doc/layout_mend_detail.png
