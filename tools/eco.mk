# Tool commands for the change of release 1.3

# Synthesis of the change's own logic, a small flat module, alone: one
# library a file, the macro's last, the block's don't-use list, and each
# register value of the layout given at its flop's polarity
define eco_logic_synthesis
	$(SYNTH_TOOL) --top ilr_zero $(foreach lib,$(LIB_FILES),--lib $(lib)) --threads $(THREADS) \
	    $(foreach cell,$(DONT_USE),--dont-use '$(cell)') --sdc $(3) --same-polarity -o $(1) $(2)
endef

# Equivalence of a changed layout's netlist (1) with a changed RTL (2), as
# for the frozen layout, with that RTL's synthesis stages (3) as hints
define run_eco_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(2)
	env LAYOUT_IN=$(realpath $(1)) NETLIST_OUT=$(EQUIV_DIR)/in/netlist.v \
	    $(LAYOUT) tools/strip_scan_outputs.tcl > $(EQUIV_DIR)/strip.log 2>&1
	cp -r $(3)/synth/stages $(EQUIV_DIR)/in/stages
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
