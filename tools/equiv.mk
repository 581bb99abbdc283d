# Equivalence of the routed netlist with the RTL

# eqcheck refuses a path through a link and inputs in its own folder, so the jobs run in the
# build folder's real path with their inputs one level below.
EQUIV_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equiv
EQUIV_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*) \
  $(MEMORIES:%=$(LIB_DIR)/%.lib)
EQUIV_WALL ?= 3600
comma := ,
space := $(subst x,,x x)

# Write a job: golden and candidate files, then any further lines.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(1)', 'in/ref.v.boxes']" \
	  "  - ['$(2)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: hhd" \
	  "verilog_design2_top: hhd" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]" \
	  "golden_x: free" \
	  "clock: [clk_core, clk_fabric]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  $(4) \
	  "report_json: $(3).json" \
	  "log_file: $(3).log" > $(EQUIV_DIR)/$(3).yaml
endef

RTL_JOB_KEYS = "coarse_cells: true" "clock_gates: as_enables" "registers: paired" "controls: plain" \
  "polarity: either" "hints: ['in/hints']"

# The proof runs in two jobs. The RTL against the synthesized netlist takes the library
# clock gates as enables and reads the synthesis stages as hints; the synthesized netlist
# against the routed one pairs every register and clock gate as cells. Scan is held off,
# its outputs are taken off all three and its lockup latches pass as wires. Both clocks
# are listed, and the guard against new clock pulses is off because the design has two.
# The kit's flip-flops store the complement of D in their Liberty model (DFFHQN, QN = IQN),
# so the RTL job lets a paired register hold its partner's complement. eqcheck takes that
# only with registers paired by name and plain clock and clear paths.
.PHONY: equiv
equiv: $(LAYOUT)/eco.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	STAGE_ODB=$(LAYOUT)/eco.odb NETLIST=$(EQUIV_DIR)/in/route.v $(PNR_RUN) tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1
	$(PYTHON) tools/equiv_ports.py $(EQUIV_DIR)/in/route.v --remove-output scan_out --pass-latch 'scan_lockup_\d+' \
	  > $(EQUIV_DIR)/in/net.v
	$(PYTHON) tools/equiv_ports.py $(SYNTH_DIR)/hhd.v --remove-output scan_out > $(EQUIV_DIR)/in/synth.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	$(SYNTH_EXE) ref --top hhd $(EQUIV_LIBS:%=--lib %) --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	$(call equiv_job,in/ref.v,in/synth.v,rtl_synth,$(RTL_JOB_KEYS))
	$(call equiv_job,in/synth.v,in/net.v,synth_route,)
	cd $(EQUIV_DIR) && failed=""; rm -f status.txt; for job in rtl_synth synth_route; do \
	  start=$$(date +%s); eqcheck --config $$job.yaml > $$job.out 2>&1; status=$$?; \
	  echo "$$job: eqcheck exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -o 'Verdict: [A-Z-]*' $$job.out | tail -1)"; \
	  echo "$$job $$status" >> status.txt; \
	  [ $$status -eq 0 ] || failed="$$failed $$job"; done; \
	  if [ -n "$$failed" ]; then echo "equivalence not proved:$$failed"; exit 1; fi
