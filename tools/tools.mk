# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
map_spares = $(SYNTH_TOOL) tools/eco_map.tcl
SYNTH_SETTINGS = $(SYNTH_TOOL) threads=$(SYNTH_THREADS)

# LAYOUT
# The router takes OpenROAD's commands, so the stock flow runs on it unchanged.
OPENROAD_EXE := /usr/local/bin/laypnr
FLOW_THREADS := 8
export OPENROAD_EXE
export PNR_SEED := 1
export PNR_EFFORT := normal
export PNR_AIM := 1
LAYOUT_SETTINGS = $(OPENROAD_EXE) threads=$(FLOW_THREADS) seed=$(PNR_SEED) effort=$(PNR_EFFORT) aim=$(PNR_AIM)
REPORT_HOOK := REPORT_HOOK=tools/hooks/failing_paths.tcl
VIEW_HOOK := VIEW_HOOK=tools/hooks/view_timing.tcl

# SIMULATION AND EQUIVALENCE
EQCHECK := eqcheck
reference = $(SYNTH_TOOL) ref --top $(1) --lib $(2) --remove-port scan_out -o $(3) $(4)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. scan_en is held at 0 and scan_out is compared nowhere, because
# the RTL only ties it low. The two clocks are related, so the pulse rule is off. Both resets are held
# for the eight cycles that the slower domain needs to see them.
EQUIVALENCE_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
define prove_equivalence
	rm -rf $(realpath $(BUILD))/eqcheck
	mkdir -p $(realpath $(BUILD))/eqcheck/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(realpath $(BUILD))/eqcheck/in/reference.v $(2)
	cp $(3) $(realpath $(BUILD))/eqcheck/in/netlist.v
	cp -r $(4) $(realpath $(BUILD))/eqcheck/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]" \
	  "mode: replace" "golden_x: free" "unset_registers: chosen_after_reset" "coarse_cells: true" \
	  "clock: [clk, axil_clk]" \
	  "control_rule: off" "constants: {scan_en: 0}" "reset: {rst_n: 0, axil_rst_n: 0}" "reset_cycles: 8" \
	  "hints: ['in/stages']" \
	  "threads: 4" "budget_wall_s: 1800" "report_json: report.json" "log_file: eqcheck.log" \
	  > $(realpath $(BUILD))/eqcheck/job.yaml
	cd $(realpath $(BUILD))/eqcheck && $(EQCHECK) --config job.yaml
endef
comma := ,
