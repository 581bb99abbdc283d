# Equivalence of the routed netlist with the RTL

# eqcheck refuses a path through a link and inputs in its own folder, so the job runs in the
# build folder's real path with its inputs one level below.
EQUIV_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equiv
EQUIV_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*) \
  $(MEMORIES:%=$(LIB_DIR)/%.lib)
EQUIV_WALL ?= 3600
comma := ,
space := $(subst x,,x x)

# Scan is held off and its outputs are taken off both sides; the two clocks are listed, and
# the guard against new clock pulses is off because the design has two.
.PHONY: equiv
equiv: $(LAYOUT)/route.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	STAGE_ODB=$(LAYOUT)/route.odb NETLIST=$(EQUIV_DIR)/in/route.v $(PNR_RUN) tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1
	$(PYTHON) tools/equiv_ports.py $(EQUIV_DIR)/in/route.v --remove-output scan_out --pass-latch 'scan_lockup_\d+' \
	  > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	$(SYNTH_EXE) ref --top hhd $(EQUIV_LIBS:%=--lib %) --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: hhd" \
	  "verilog_design2_top: hhd" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]" \
	  "coarse_cells: true" \
	  "clock_gates: as_enables" \
	  "hints: ['in/hints']" \
	  "golden_x: free" \
	  "clock: [clk_core, clk_fabric]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && start=$$(date +%s) && eqcheck --config job.yaml; status=$$?; \
	  echo "equivalence check exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
