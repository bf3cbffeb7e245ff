# Resampler build

include tools/tools.mk
include tools/eco.mk

TOP := ilr
BUILD ?= build/flow
THREADS ?= 8
PYTHON ?= python3

# Speed grade that the flow closes, base (1.188 GHz) or fast (1.30 GHz); sign-off
# judges the one routed database at both
GRADE ?= fast
GRADES := base fast
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff

# Sources, as the design description lists them, from the project's root or
# from another copy's (release 1.5's frozen sources)
SOURCE_ROOT ?= .
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join('$(SOURCE_ROOT)/' + f for f in json.load(open('$(SOURCE_ROOT)/design.json'))['files']))" 2>/dev/null)

# Slow corner, LVT and SLVT, the macro's view last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_FILES := $(foreach vt,LVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram7_256x256.lib

# Cells left out: the smallest drives, flip-flops without a scan twin or with
# an asynchronous control, latches, and the scan flops and clock gates that
# only the scan swap and the RTL place
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

FUNC_SDC := constraints/func.sdc
LAYOUT_ENV = env FLOW_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(LIB_FILES)" \
    SDC_FILE=$(FUNC_SDC) GRADE=$(GRADE) THREADS=$(THREADS) HOOK_DIR=$(HOOK_DIR) DONT_USE="$(DONT_USE)" \
    ECO_CELLS=$(ECO_CELLS) METAL_CONNECTIONS=$(METAL_CONNECTIONS) SCAN_SPARE_ROOM=$(SCAN_SPARE_ROOM)

# Room that each scan enable branch keeps for the flops of a spare group
SCAN_SPARE_ROOM ?= 2

SIGNOFF_CONFIG ?= signoff/$(TOP)2.toml
SIGNOFF_NAME ?= ilr2
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(wildcard $(HOOK_DIR)/*.tcl) tools/tools.mk

.PHONY: all ci synth floorplan place cts route finish gds views signoff release four-state equiv equiv-final equiv-routed equiv-1.5 equiv-bad-gate test-equiv test-probes bank-report early hold-report check-floorplan \
        check-slices check-slvt check-gating check-routed check-views correlation setup-report drc-draws scan-shift test-scan-shift test-checks picture clean FORCE
all: place

# Redo a stage only when the content of its inputs changes: the stamp holds a
# hash of the inputs and the settings given, and is rewritten only when it differs.
define stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(1); cat $(sort $(filter-out FORCE,$^)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
synth: $(BUILD)/synth/$(TOP).v
	$(PYTHON) scripts/check_slvt.py --units $<

$(BUILD)/synth.stamp: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) tools/tools.mk FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	$(call stamp,"$(LIB_FILES)" "$(DONT_USE)" "$(RTL_FILES)" "$(GRADE)")

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.stamp
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	env SYNTH_DIR=$(BUILD)/synth THREADS=$(THREADS) LIB_FILES="$(LIB_FILES)" DONT_USE="$(DONT_USE)" \
	    TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FILE=$(FUNC_SDC) GRADE=$(GRADE) \
	    $(SYNTHESIS) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log

# Layout stages, each from the checkpoint before it
define layout_stage
$(BUILD)/$(1).stamp: $(2) flow/$(3).tcl $(FLOW_COMMON) $(FUNC_SDC) $(4) FORCE
	$$(call stamp,"$(LIB_FILES)" "$(DONT_USE)" "$(GRADE)")

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@echo "$(1)"; $$(LAYOUT_ENV) NETLIST=$(BUILD)/synth/$(TOP).v $$(LAYOUT) $$(LAYOUT_LOG) $(BUILD)/logs/$(1).log flow/$(3).tcl \
	    > /dev/null 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -E "^(outline|middle|lane|placed|scan|slices|power|clock|route|eco|final|spare|[0-9]+_)" $(BUILD)/logs/$(1).log || true
endef

$(shell mkdir -p $(BUILD)/logs)
$(eval $(call layout_stage,1_floorplan,$(BUILD)/synth/$(TOP).v,floorplan,flow/pin_order.cfg))
$(eval $(call layout_stage,2_scan,$(BUILD)/1_floorplan.odb,scan_swap,))
$(eval $(call layout_stage,3_power,$(BUILD)/2_scan.odb,power,))
$(eval $(call layout_stage,4_slices,$(BUILD)/3_power.odb,slices,))
$(eval $(call layout_stage,5_global,$(BUILD)/4_slices.odb,global_place,))
$(eval $(call layout_stage,6_stitch,$(BUILD)/5_global.odb,scan_stitch,))
$(eval $(call layout_stage,7_placed,$(BUILD)/6_stitch.odb,detail_place,))
$(eval $(call layout_stage,8_cts,$(BUILD)/7_placed.odb,cts,flow/clock_report.tcl))
$(eval $(call layout_stage,9_global_route,$(BUILD)/8_cts.odb,global_route,flow/clock_report.tcl))
$(eval $(call layout_stage,10_routed,$(BUILD)/9_global_route.odb,detail_route,))
$(eval $(call layout_stage,11_eco,$(BUILD)/10_routed.odb,eco,))
$(eval $(call layout_stage,12_final,$(BUILD)/11_eco.odb,final,flow/clock_report.tcl))

# Spare cells, placed and tied in the free space of the routed design
$(eval $(call layout_stage,13_spare,$(BUILD)/12_final.odb,spare,flow/eco_common.tcl))
$(BUILD)/13_spare.odb: LAYOUT_ENV += SPARE_START=12_final SPARE_START_SPEF=final SPARE_STAGE=13_spare

include release15.mk
include release16.mk

# The routed design that the checks, views and sign-off take: the database
# with the spares by default, or the one before them with ROUTED_STAGE=12_final
# ROUTED_NAME=final
ROUTED_STAGE ?= 13_spare
ROUTED_NAME ?= $(ROUTED_STAGE)
ROUTED_DB := $(BUILD)/$(ROUTED_STAGE).odb
ROUTED_DEF := $(BUILD)/$(ROUTED_NAME).def
ROUTED_NETLIST := $(BUILD)/$(ROUTED_NAME).v
ROUTED_GDS := $(BUILD)/$(ROUTED_NAME).gds

floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/7_placed.odb check-floorplan check-slices check-slvt check-gating

cts: $(BUILD)/8_cts.odb
route: $(BUILD)/10_routed.odb
finish: $(BUILD)/12_final.odb

# GDS: the final DEF streamed with the cells' layouts by the kit's KLayout
# technology, whose LEF paths count from the DEF's folder. The banks have no
# layout in the platform and stay black boxes.
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
define stream_gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(BUILD)
	env GDS_ALLOW_EMPTY=fakeram7_256x256 klayout -zz -rd design_name=$(TOP) -rd in_def=$(1) \
	    -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= -rd out_file=$(2) -rd tech_file=$(BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/$(notdir $(2)).log 2>&1 || { tail -20 $(BUILD)/logs/$(notdir $(2)).log; exit 1; }
	grep -E "WARNING|ERROR" $(BUILD)/logs/$(notdir $(2)).log || true
endef
gds: $(ROUTED_GDS)
$(BUILD)/final.gds: $(BUILD)/12_final.odb
	$(call stream_gds,$(BUILD)/final.def,$@)
$(BUILD)/13_spare.gds: $(BUILD)/13_spare.odb
	$(call stream_gds,$(BUILD)/13_spare.def,$@)
# Checks of the routed design: the placement checks again on the final DEF,
# and the hold cells by the link that they delay, at most the goal's count
HOLD_CELLS_MAX := 4800
SPARE_PREFIX := spare_
HOLD_MARGIN := $(shell sed -n 's/^set hold_margin //p' flow/settings.tcl)
PORT_HOLD_MARGIN := $(shell sed -n 's/^set port_hold_margin //p' flow/settings.tcl)
check-routed: $(ROUTED_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(ROUTED_DEF) --settings flow/settings.tcl \
	    --regions $(BUILD)/floorplan.tcl --pin-order flow/pin_order.cfg --lef $(LEF_FILES) --spares $(SPARE_PREFIX)
	$(PYTHON) scripts/check_slices.py --def $(ROUTED_DEF) --slots $(BUILD)/slices.tsv --lef $(LEF_FILES)
	$(PYTHON) scripts/check_slvt.py --def $(ROUTED_DEF)
	$(PYTHON) scripts/check_gating.py --min-share $(GATED_SHARE) --spares $(SPARE_PREFIX) $(ROUTED_NETLIST)
	$(PYTHON) scripts/hold_cells.py --max $(HOLD_CELLS_MAX) --lef $(LEF_FILES) --out $(BUILD)/reports/hold_cells.tsv $(ROUTED_NETLIST)

# The spare groups of the final database: their cells, their reach from every
# register, their ties, room on the nearest scan enable branch for each
# group's flops, and no net shared with the start design. The check must fail
# on a copy with the group in the middle of the east strip taken out.
SPARE_START := $(BUILD)/$(if $(filter 14_spare 15_metal 16_mend 17_count,$(ROUTED_STAGE)),13_zero,final).def
SPARE_USED := $(if $(filter 15_metal,$(ROUTED_STAGE)),--used $(METAL_CONNECTIONS) --before $(BUILD)/14_spare.def) \
    $(if $(filter 16_mend,$(ROUTED_STAGE)),--used $(MEND_CONNECTIONS) --before $(BUILD)/15_metal.def) \
    $(if $(filter 17_count,$(ROUTED_STAGE)),--used $(MEND_CONNECTIONS) $(COUNT_CONNECTIONS) --before $(BUILD)/15_metal.def)
SPARE_ROOM := $(if $(filter 13_spare,$(ROUTED_STAGE)),--scan-room)
check-spares: $(ROUTED_DB)
	$(PYTHON) scripts/check_spares.py --def $(ROUTED_DEF) --start $(SPARE_START) --lef $(LEF_FILES) $(SPARE_USED) $(SPARE_ROOM)

test-check-spares: $(ROUTED_DB)
	$(PYTHON) tests/flow/drop_spare_group.py $(ROUTED_DEF) $(BUILD)/spare_dropped.def strip2
	if $(PYTHON) scripts/check_spares.py --def $(BUILD)/spare_dropped.def --lef $(LEF_FILES) \
	        > $(BUILD)/logs/check_spares_dropped.log 2>&1; then \
	    echo "test-check-spares: the copy without a group passed"; exit 1; \
	fi; grep -E "farthest|beyond|FAIL" $(BUILD)/logs/check_spares_dropped.log | head -6; \
	echo "test-check-spares: failed as expected"

# Scan shift through every chain of the final netlist, four-state, with the
# cells' models read from their Liberty functions (the clock gate's from the
# bench) and a stand-in for the banks, which are on no chain
SCAN_BUILD := $(BUILD)/scan
SCAN_SOURCES := tests/scan/ilr_scan_tb.sv $(SCAN_BUILD)/cells.v tb/cells/ICGx1_ASAP7_75t_L.sv tests/scan/fakeram7_256x256.sv
$(SCAN_BUILD)/cells.v: $(ROUTED_DB)
	mkdir -p $(SCAN_BUILD)
	yosys -q -l $(SCAN_BUILD)/cells.log -p "$(foreach lib,$(filter-out %fakeram7_256x256.lib,$(LIB_FILES)),\
	    read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) delete ICG*; write_verilog -noattr $@"
$(SCAN_BUILD)/scan_chains.svh: $(ROUTED_DB)
	mkdir -p $(SCAN_BUILD)
	$(PYTHON) scripts/scan_chains.py --def $(ROUTED_DEF) --lef $(LEF_FILES) --out $@

scan-shift: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/scan_chains.svh
	$(SCAN_SIM) +incdir+$(SCAN_BUILD) --top ilr_scan_tb $(SCAN_SOURCES) $(ROUTED_NETLIST) > $(SCAN_BUILD)/shift.log 2>&1; \
	    status=$$?; grep -E "^scan shift|passed" $(SCAN_BUILD)/shift.log; exit $$status

# The scan shift test must fail on a netlist with one chain cut
test-scan-shift: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/scan_chains.svh
	$(PYTHON) tests/scan/break_chain.py $(ROUTED_NETLIST) $(SCAN_BUILD)/broken.v
	if $(SCAN_SIM) +incdir+$(SCAN_BUILD) --top ilr_scan_tb $(SCAN_SOURCES) $(SCAN_BUILD)/broken.v \
	        > $(SCAN_BUILD)/broken.log 2>&1; then \
	    echo "test-scan-shift: the cut chain passed"; exit 1; \
	fi; grep -E "passed" $(SCAN_BUILD)/broken.log; echo "test-scan-shift: failed as expected"

# Sign-off of the whole design at both grades side by side, both modes and
# every corner, then the own checks that it does not make; every part runs,
# and any failure fails the target. Each grade's run takes THREADS cores.
SIGNOFF_OUT := build/signoff-$(SIGNOFF_NAME)-$(GRADE)
signoff: $(ROUTED_GDS)
	status=0; pids=""; \
	for grade in $(GRADES); do \
	    echo "signoff, $$grade grade"; \
	    signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D grade=$$grade --out build/signoff-$(SIGNOFF_NAME)-$$grade \
	        > build/signoff-$(SIGNOFF_NAME)-$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" build/signoff-$(SIGNOFF_NAME)-$$grade.log; done; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory test-check-spares || status=1; \
	$(MAKE) --no-print-directory equiv-routed || status=1; \
	$(MAKE) --no-print-directory test-equiv || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	$(MAKE) --no-print-directory probes || status=1; \
	$(MAKE) --no-print-directory test-probes || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory drc-draws || status=1; \
	exit $$status

# Short run of the bench in four states from unknown registers and memories,
# which fails on a control output that is unknown once the resets have acted
four-state:
	$(MAKE) --no-print-directory -f tools/sim.mk sim-x SIM_BUILD=$(BUILD)/sim

# The release bars of each grade on the signed-off database, after make
# signoff and never beside it: nothing may be open
release: $(ROUTED_GDS)
	status=0; pids=""; \
	for grade in $(GRADES); do \
	    echo "release, $$grade grade"; \
	    signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D grade=$$grade --release --out build/release-$(SIGNOFF_NAME)-$$grade \
	        > build/release-$(SIGNOFF_NAME)-$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do grep -E "^SIGNOFF" build/release-$(SIGNOFF_NAME)-$$grade.log; done; \
	exit $$status

# Further draws of the sign-off DRC's windows, one seed a run on DRC_CORES
# cores and DRC_JOBS runs side by side, and the map of the windows that the draws judged together,
# seed 0 being the whole run's
DRC_SEEDS := 1 2 3 4 5 6 7 8
DRC_JOBS ?= 4
DRC_CORES ?= 3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
drc-draws: $(ROUTED_GDS)
	status=0; \
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_JOBS) -I SEED sh -c \
	    'signoff run $(SIGNOFF_CONFIG) -j $(DRC_CORES) -D grade=$(GRADE) --only drc --seed SEED --out build/signoff-$(SIGNOFF_NAME)-drc-sSEED \
	        > build/signoff-$(SIGNOFF_NAME)-drc-sSEED.log 2>&1; status=$$?; tail -3 build/signoff-$(SIGNOFF_NAME)-drc-sSEED.log; exit $$status' || status=1; \
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(SIGNOFF_OUT) $(foreach seed,$(DRC_SEEDS),build/signoff-$(SIGNOFF_NAME)-drc-s$(seed)) \
	    --def $(ROUTED_DEF) || status=1; \
	exit $$status

# Hold of the final design: the ends near their margin at both corners with
# their clock leaves and gates, and paths through some hold cells of
# each class at the fast corner, beside the ends that the tree and global
# route stages left
hold-report: check-routed flow/hold_final.tcl flow/hold_report.tcl
	$(LAYOUT_ENV) ROUTED_STAGE=$(ROUTED_STAGE) ROUTED_NAME=$(ROUTED_NAME) HOLD_SAMPLES=6 $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/hold_report.log flow/hold_final.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/hold_report.log; exit 1; }
	$(PYTHON) scripts/hold_links.py $(BUILD)/reports/8_cts_hold_before.tsv --margin $(HOLD_MARGIN) --port-margin $(PORT_HOLD_MARGIN) \
	    --paths $(BUILD)/reports/final_hold_paths.json --stage route=$(BUILD)/reports/9_global_route_hold_before.tsv

# Setup of the final design at the flow's grade: every end within reach of
# the worst, with its units, registers, cells and wires, and the worst paths
# in full. SETUP_SPEF may name sign-off's slow-corner extraction in place of
# the flow's.
SETUP_SPEF ?= $(BUILD)/$(ROUTED_NAME).spef
SETUP_SLACK_MAX ?= 30
SETUP_REPORTS := $(BUILD)/reports
setup-report: $(ROUTED_DB) flow/setup_final.tcl flow/setup_report.tcl
	mkdir -p $(SETUP_REPORTS)
	$(LAYOUT_ENV) STAGE=$(ROUTED_STAGE) SPEF_FILE=$(SETUP_SPEF) SETUP_SLACK_MAX=$(SETUP_SLACK_MAX) SETUP_PATHS=12 \
	    SETUP_ENDPOINTS=$(SETUP_REPORTS)/setup_$(GRADE).tsv SETUP_PATHS_FILE=$(SETUP_REPORTS)/setup_$(GRADE)_paths.rpt \
	    $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/setup_report.log flow/setup_final.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/setup_report.log; exit 1; }
	grep -E "^setup" $(BUILD)/logs/setup_report.log

# Each bank's clock lead on the registers' mean at every corner, with its
# chain and feed
bank-report: $(ROUTED_DB) flow/bank_report.tcl
	$(LAYOUT_ENV) ROUTED_STAGE=$(ROUTED_STAGE) ROUTED_NAME=$(ROUTED_NAME) $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/bank_report.log \
	    flow/bank_report.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/bank_report.log; exit 1; }
	grep -E "^bank" $(BUILD)/logs/bank_report.log

# The flow's timing of the final design against sign-off's, at the ten worst
# endpoints of each timer in the functional mode
CORRELATION := $(BUILD)/reports/correlation.tsv
correlation: $(ROUTED_DB) flow/correlation.tcl
	$(LAYOUT_ENV) ROUTED_STAGE=$(ROUTED_STAGE) ROUTED_NAME=$(ROUTED_NAME) CORRELATION_FILE=$(CORRELATION) SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing/func $(LAYOUT) $(LAYOUT_LOG) \
	    $(BUILD)/logs/correlation.log flow/correlation.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/correlation.log; exit 1; }
	$(PYTHON) scripts/correlation.py $(CORRELATION) --report $(SIGNOFF_OUT)/report.json --def $(ROUTED_DEF)

# Hand-off views of the routed block, one session for each corner so that no
# corner takes another's delays. The layout tool writes the abstract and each
# corner's extraction and clock figures. OpenROAD reads the committed
# constraints as sign-off does and writes them for each mode and corner with
# every budget's reference register resolved. OpenSTA writes the timing model
# of each mode and corner from those constraints without the port driving
# cell, which would otherwise count into every arc. The functional constraints
# follow the speed grade, so each grade is a mode of its own (func_base,
# func_fast); the shift constraints do not, and their views are written once.
VIEWS := $(BUILD)/views
VIEWS_REFERENCE := $(BUILD)/views_reference
VIEW_CORNERS := slow typical fast
VIEW_MODES := $(addprefix func_,$(GRADES)) shift
HANDOFF := $(TOP).gds $(TOP).lef $(TOP).v pin_order.cfg slices.tcl \
    $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef \
        $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode)_$(corner).lib $(TOP)_$(mode)_$(corner).sdc))
MODEL_LIMIT := 2
OPENROAD ?= openroad
STA ?= sta

# The constraint, model and check sessions of the views read the kit's
# sequential libraries with the condition taken off the clock gates' enabled
# clock arc. With scan_en held at 1 that condition is true, so the timer drops
# the gate's unconditional arc and with it the rising clock edge, and every
# register behind a gate would go unclocked in the shift mode. The functional
# mode times the same with or without the patch.
VIEW_LIBRARY_DIR := $(BUILD)/views_liberty
SEQ_LIB_FILES := $(foreach lib,$(LIB_FILES),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
VIEW_LIB_FILES := $(foreach lib,$(LIB_FILES),$(if $(filter $(lib),$(SEQ_LIB_FILES)),$(VIEW_LIBRARY_DIR)/$(notdir $(lib)),$(lib)))
VIEW_ENV = $(LAYOUT_ENV) LIB_FILES="$(VIEW_LIB_FILES)" HOOK_DIR= VIEWS_DIR=$(VIEWS) REFERENCE_DIR=$(VIEWS_REFERENCE)

views: $(ROUTED_GDS) flow/views.tcl flow/views_sdc.tcl flow/views_model.tcl flow/clock_report.tcl \
        scripts/views_liberty.py $(FUNC_SDC) constraints/shift.sdc flow/pin_order.cfg flow/slices.tcl
	rm -rf $(VIEWS) $(VIEWS_REFERENCE) $(VIEW_LIBRARY_DIR) && mkdir -p $(VIEWS)
	$(PYTHON) scripts/views_liberty.py --out $(VIEW_LIBRARY_DIR) --processes SS TT FF --libs $(SEQ_LIB_FILES)
	cp $(ROUTED_GDS) $(VIEWS)/$(TOP).gds
	cp $(ROUTED_NETLIST) $(VIEWS)/$(TOP).v
	cp flow/pin_order.cfg flow/slices.tcl $(VIEWS)/
	@for view in abstract $(VIEW_CORNERS); do \
	    echo "views: $$view"; \
	    $(LAYOUT_ENV) ROUTED_STAGE=$(ROUTED_STAGE) ROUTED_NAME=$(ROUTED_NAME) VIEWS_DIR=$(VIEWS) VIEW=$$view $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/views_$$view.log \
	        flow/views.tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/logs/views_$$view.log; exit 1; }; \
	    grep -E "^(views|clock)" $(BUILD)/logs/views_$$view.log; \
	done
	@for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        case $$mode in \
	            func_*) sdc=$(FUNC_SDC); grade=$${mode#func_} ;; \
	            *) sdc=constraints/$$mode.sdc; grade=$(GRADE) ;; \
	        esac; \
	        log=$(BUILD)/logs/views_$${mode}_$$corner.log; \
	        $(VIEW_ENV) ROUTED_STAGE=$(ROUTED_STAGE) ROUTED_NAME=$(ROUTED_NAME) SDC_FILE=$$sdc GRADE=$$grade VIEW=$$corner MODE=$$mode \
	            $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views_sdc.tcl > $$log 2>&1 \
	            || { tail -30 $$log; exit 1; }; \
	        grep -E "^views" $$log; \
	        model_sdc=$(BUILD)/views_model_$${mode}_$$corner.sdc; \
	        grep -v '^set_driving_cell' $(VIEWS)/$(TOP)_$${mode}_$$corner.sdc > $$model_sdc; \
	        log=$(BUILD)/logs/views_model_$${mode}_$$corner.log; \
	        $(VIEW_ENV) SDC_FILE=$$model_sdc VIEW=$$corner MODE=$$mode \
	            $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/views_model.tcl > $$log 2>&1 \
	            || { tail -30 $$log; exit 1; }; \
	        grep -E "^views" $$log; \
	    done; \
	done
	$(MAKE) --no-print-directory check-views

# The views against each other, the die, the committed constraints and the
# block's own timing in each mode; the corners' sessions run side by side on a
# thread each
check-views:
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --top $(TOP) --handoff $(HANDOFF) --def $(ROUTED_DEF) \
	    --settings flow/settings.tcl --libs $(VIEW_LIB_FILES) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
	    --reference $(VIEWS_REFERENCE) --model-sdc $(BUILD)/views_model_MODE_CORNER.sdc --limit $(MODEL_LIMIT) \
	    --allowances signoff/$(TOP).common.toml --work $(BUILD)/views_check

# Checks of the placed design
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

check-floorplan: $(BUILD)/7_placed.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/7_placed.def --settings flow/settings.tcl \
	    --regions $(BUILD)/floorplan.tcl --pin-order flow/pin_order.cfg --lef $(LEF_FILES)

check-slices: $(BUILD)/7_placed.odb
	$(PYTHON) scripts/check_slices.py --def $(BUILD)/7_placed.def --slots $(BUILD)/slices.tsv --lef $(LEF_FILES)

check-slvt: $(BUILD)/7_placed.odb
	$(PYTHON) scripts/check_slvt.py --def $(BUILD)/7_placed.def

# Share of the registers behind a clock gate, by unit, in the placed netlist
GATED_SHARE := 90
check-gating: $(BUILD)/7_placed.odb
	$(PYTHON) scripts/check_gating.py --min-share $(GATED_SHARE) $(BUILD)/7_placed.v

test-checks:
	$(PYTHON) tests/flow/run_bad_inputs.py

# Equivalence with the RTL, scan off, of the placed netlist and of the final
# one with its clock trees, hold buffers and routed repair. The fill, decap and
# tap cells have no function, so the checker leaves them out and the netlist
# copy keeps them.
equiv: $(BUILD)/7_placed.odb
	$(call run_equivalence,$(BUILD)/7_placed.odb)

equiv-final: $(BUILD)/12_final.odb
	$(call run_equivalence,$(BUILD)/12_final.odb)

equiv-routed: $(ROUTED_DB)
	$(call run_equivalence,$(ROUTED_DB))

# The proof must fail with a counterexample on a copy of the final database
# in which bank 0's clock gate is left open (BAD_GATE=open, its enable tied
# high) or takes bank 1's enable (BAD_GATE=swap); exit 2, no answer within the
# budget, does not count as the failure looked for
BAD_GATE_DB := $(BUILD)/bad_gate_enable.odb
BAD_GATE ?= open
$(BAD_GATE_DB): $(ROUTED_DB) tests/flow/bad_gate_enable.tcl FORCE
	env BAD_GATE=$(BAD_GATE) LAYOUT_IN=$(realpath $(ROUTED_DB)) LAYOUT_OUT=$(abspath $@) $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/bad_gate_enable.log \
	    tests/flow/bad_gate_enable.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/bad_gate_enable.log; exit 1; }
	grep "^bad_gate_enable" $(BUILD)/logs/bad_gate_enable.log

equiv-bad-gate: $(BAD_GATE_DB)
	$(call run_equivalence,$(BAD_GATE_DB))

test-equiv: $(BAD_GATE_DB)
	status=0; $(MAKE) --no-print-directory equiv-bad-gate > $(BUILD)/logs/equiv_bad_gate.log 2>&1 || status=$$?; \
	$(call equiv_verdict,$(BAD_GATE_DB)); \
	if [ $$status -eq 0 ]; then echo "test-equiv: the bad copy was proved equal"; exit 1; fi; \
	$(call equiv_differs_at,$(BAD_GATE_DB),u_linebuf.u_bank_0.u_ram.clk); \
	echo "test-equiv: failed with a counterexample at bank 0's clock pin, as expected"

# The project's RTL against release 1.5's patched RTL, through the placed
# netlist of the project's RTL
equiv-1.5: $(BUILD)/7_placed.odb $(METAL_DESIGN)
	$(call run_eco_equivalence,$(BUILD)/7_placed.odb,$(METAL_RTL_FILES),$(BUILD))

# Every bench run with the probes bound inside the RTL: the array indexes
# that synthesis warns about, the held rows that each zero decision uses and
# the banks' clock edges
PROBES_DESIGN ?= design.json
PROBES_EXTRA ?= tb/ilr_tb_probes.sv
probes: $(PROBES_DESIGN)
	$(MAKE) --no-print-directory -f tools/sim.mk sim DESIGN=$(PROBES_DESIGN) SIM_BUILD=$(BUILD)/probes \
	    SIM_EXTRA=$(PROBES_EXTRA)

# The bank probe must fail on a copy of the RTL whose banks' clock gates are
# left open, as in release 1.5
PROBE_CHECK := $(BUILD)/probe-check
test-probes:
	rm -rf $(PROBE_CHECK) && mkdir -p $(PROBE_CHECK)/tests
	cp -r rtl tb model design.json $(PROBE_CHECK)/ && cp -r tests/cases $(PROBE_CHECK)/tests/
	sed -i 's/^    \.en      (ce_q),$$/    .en      (1'"'"'b1),/' $(PROBE_CHECK)/rtl/ilr_bank.sv
	grep -q "en      (1'b1)" $(PROBE_CHECK)/rtl/ilr_bank.sv || { echo "test-probes: the gate's enable was not found"; exit 1; }
	$(PYTHON) scripts/eco_design.py $(PROBE_CHECK)/design.json --root $(PROBE_CHECK)
	if $(MAKE) --no-print-directory -f tools/sim.mk sim DESIGN=$(PROBE_CHECK)/design.json SIM_BUILD=$(PROBE_CHECK)/sim \
	        SIM_EXTRA=$(PROBE_CHECK)/tb/ilr_tb_probes.sv > $(PROBE_CHECK)/sim.log 2>&1; then \
	    echo "test-probes: the probes passed on open bank gates"; exit 1; \
	fi; grep -m2 "BENCH FAIL.*macro clock" $(PROBE_CHECK)/sim/logs/*.log \
	    || { echo "test-probes: no bank probe failed"; exit 1; }; \
	echo "test-probes: failed as expected"

# Checks of every landing: the flow through placement with its own checks,
# equivalence of its last netlist and early sign-off, release 1.6's bench and
# its faults, and the bench, coverage and mutants of the design
ci: test-model test-checks place equiv early probes bench-1.6 test-bench-1.6
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D grade=$(GRADE) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Reference model tests and the case files against their generator, of the
# frozen design and of the released one
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_offset_bound.py
	$(PYTHON) model/gen_cases.py --check

# Early sign-off on the placed design
early: $(BUILD)/7_placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D grade=$(GRADE) --early $(BUILD)/7_placed.def --out build/signoff-early

# Pictures of the placed and the routed design: drawn large enough for the
# cells to show, then scaled down to a modest file
picture: doc/layout_placed.png doc/layout_routed.png doc/layout_gates.png
doc/layout_placed.png: $(BUILD)/7_placed.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/7_placed.def IMAGE=$(BUILD)/layout_placed_full.png WIDTH=2400 \
	    LEF_FILES="$(LEF_FILES)" openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/layout_placed_full.png -resize 1100x -colors 64 $@
doc/layout_routed.png: $(ROUTED_DB) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(ROUTED_DEF) IMAGE=$(BUILD)/layout_routed_full.png WIDTH=2400 \
	    LEF_FILES="$(LEF_FILES)" openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1
	convert $(BUILD)/layout_routed_full.png -resize 900x -colors 32 $@

# The banks' clock gates boxed in red and their chains drawn in yellow on the
# routed layout's cells
doc/layout_gates.png: $(ROUTED_DB) flow/picture_eco.tcl scripts/gate_picture.py
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(ROUTED_DEF) IMAGE=$(BUILD)/layout_gates_full.png WIDTH=2400 \
	    LEF_FILES="$(LEF_FILES)" openroad -exit -no_init -no_splash flow/picture_eco.tcl > $(BUILD)/logs/picture_gates.log 2>&1
	$(PYTHON) scripts/gate_picture.py --def $(ROUTED_DEF) --image $(BUILD)/layout_gates_full.png --out $@

clean:
	rm -rf $(BUILD)

FORCE:
