EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(SCAN_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET_S ?= 900

# the search is pinned to 8 threads: with 4, on a loaded machine, it found no relation between the registers
# and gave no answer in 460 s, where 8 proved the same netlists equal
EQUIV_THREADS := 8
EQUIV_CLOCKS := core_clk adc_clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3
EQUIV_REMOVED_PORTS := scan_out
EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := \
	$(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv

# eqcheck refuses inputs in its working folder and paths through a symbolic link, so the inputs are
# copied one folder down and it runs in the real path of the folder
equiv: $(EQUIV_NETLIST) $(BUILD)/1_synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

# reference and netlist without the scan outputs
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		-o $(EQUIV_DIR)/in/$(DESIGN).ref.v $(RTL_FILES) >$(EQUIV_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/equiv_remove_ports.py --top $(DESIGN) $(addprefix --port ,$(EQUIV_REMOVED_PORTS)) \
		$(EQUIV_NETLIST) $(EQUIV_DIR)/in/$(DESIGN).v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages

# scan_en low, so every flip-flop takes its functional input; the run starts from the three resets, and
# the register file's ack_refused and ack_data, which have none, may hold any value after them, since
# without both the search paired no register
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/$(DESIGN).ref.v', 'in/$(DESIGN).ref.v.boxes']" \
		"  - ['in/$(DESIGN).v', 'in/$(DESIGN).ref.v.boxes']" \
		"verilog_design1_top: '$(DESIGN)'" \
		"verilog_design2_top: '$(DESIGN)'" \
		"liberty_files:" $(foreach lib,$(EQUIV_LIBS),"  - '$(lib)'") \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock:" $(foreach clock,$(EQUIV_CLOCKS),"  - '$(clock)'") \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"reset: {core_rst_n: 0, adc_rst_n: 0, ring_rst_n: 0}" \
		"reset_cycles: 2" \
		"unset_registers: chosen_after_reset" \
		"hints: ['in/stages']" \
		"budget_wall_s: $(EQUIV_BUDGET_S)" \
		"threads: $(EQUIV_THREADS)" \
		>$(EQUIV_DIR)/job.yaml

	cd "$$(realpath $(EQUIV_DIR))" && { eqcheck --config job.yaml >eqcheck.log 2>&1; \
		status=$$?; grep -h '^Verdict' eqcheck.log || tail -20 eqcheck.log; exit $$status; }
