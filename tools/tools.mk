# Tool commands for the build

# Executables
SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
EQUIV_TOOL = eqcheck

# Synthesis runs the script below with its settings in the environment, and
# its summary lines (cells, area, the clock met or relaxed) are printed after it
SYNTHESIS = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SUMMARY = grep -E "FLOW-04[0-2]"

# Layout stages take OpenROAD scripts; the thread count is pinned so that runs repeat
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)
LAYOUT_LOG = -log
HOOK_DIR = tools/hooks

# Equivalence of a layout's netlist with the RTL: the reference drops the scan
# outputs, the netlist copy loses them too, and scan_en is held at 0. Both
# designs start from the resets, and an x of the RTL (the reference lists each
# in its findings) may take any value. Each layout is proved in a work folder
# named after it, so that the placed and the final proofs never share one.
# Only exit 0 passes: 1 is a difference, 2 no answer within the wall budget.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck_$(basename $(notdir $(1)))
EQUIV_WALL_S ?= 3600
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	env LAYOUT_IN=$(realpath $(1)) NETLIST_OUT=$(EQUIV_DIR)/in/netlist.v \
	    $(LAYOUT) tools/strip_scan_outputs.tcl > $(EQUIV_DIR)/strip.log 2>&1
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(strip $(LIB_FILES)))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "reset: {core_rst_n: 0, hresetn: 0}" \
	    "reset_cycles: 8" \
	    "coarse_cells: true" \
	    "clock: [core_clk, hclk]" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL_S)" \
	    "report_json: report.json" \
	    "log_file: equivalence.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml
endef
comma := ,

# Reading a proof that must fail (1 a layout, 2 the pin where it must
# differ): its verdict line, then a difference (exit 1) found at that pin
equiv_verdict = grep -h "Verdict" $(EQUIV_DIR)/equivalence.log | cut -c1-240
equiv_differs_at = grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_DIR)/equivalence.log || { echo "the proof gave no counterexample"; exit 1; }; grep -q "differ at $(2)" $(EQUIV_DIR)/report.json || { echo "the counterexample is not at $(2)"; exit 1; }

# Scan shift test of the final netlist: the simulator compiles and runs the
# testbench in four states, and exits 1 on an error
SCAN_SIM = poppy sim --timescale 1ns/1ps --threads 1
