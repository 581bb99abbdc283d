# Equivalence of the routed netlist with the RTL

# eqcheck refuses a path through a link and inputs in its own folder, so the jobs run in the
# build folder's real path with their inputs one level below.
EQUIV_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equiv
EQUIV_SYNTH = $(EQUIV_DIR)/synth
EQUIV_WALL ?= 3600

# The layout stage whose netlist is proved: the repaired routed layout, or final for an ECO,
# whose target builds its layout and synthesis before the proof.
EQUIV_STAGE ?= eco
EQUIV_INPUTS ?= $(LAYOUT)/$(EQUIV_STAGE).def $(SYNTH_DIR)/hhd.v
EQUIV_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*) \
  $(MEMORIES:%=$(LIB_DIR)/%.lib)
comma := ,
space := $(subst x,,x x)
define newline


endef

# The kit's flip-flops store the complement of D (ff IQN, next_state "!D"). The RTL jobs read
# copies whose flip-flops store D, so each register pairs with its RTL partner as it stands.
EQUIV_SEQ_LIBS = $(foreach lib,$(EQUIV_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
EQUIV_RTL_LIBS = $(filter-out $(EQUIV_SEQ_LIBS),$(EQUIV_LIBS)) $(foreach lib,$(EQUIV_SEQ_LIBS),$(EQUIV_DIR)/in/lib/$(notdir $(lib:.gz=)))

# Units whose module keeps the ports of the text in the hierarchical netlist; each is proved
# alone and is a box in the proof of the rest.
EQUIV_UNITS ?= hhd_row
EQUIV_JOBS = synth_route hier_flat rtl_top $(EQUIV_UNITS:%=rtl_%)

# Write a job: golden and candidate files, libraries, top, then any further lines.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - $(1)" \
	  "  - $(2)" \
	  "verilog_design1_top: $(5)" \
	  "verilog_design2_top: $(5)" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(4)))]" \
	  "clock: [$(if $(filter hhd,$(5)),clk_core$(comma) clk_fabric,clk)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0$(if $(filter hhd,$(5)),$(comma) test_mode: 0)}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  $(6) \
	  "report_json: $(3).json" \
	  "log_file: $(3).log" > $(EQUIV_DIR)/$(3).yaml
endef

# against the RTL: registers paired, library clock gates as enables; the whole block also
# takes the stages as hints, which name its own instances
UNIT_JOB_KEYS = "golden_x: free" "coarse_cells: true" "clock_gates: as_enables" "registers: paired" "controls: plain"
RTL_JOB_KEYS = $(UNIT_JOB_KEYS) "hints: ['in/hints']"

# netlist against netlist: register by register, clock gates as cells
NETLIST_JOB_KEYS = "golden_x: free"

# The second synthesis runs through the flow's own rule, so that it gets the same settings.
# The proof runs in four kinds of job:
#   rtl_top      the RTL with the units of EQUIV_UNITS as boxes against the hierarchical
#                netlist of a second synthesis run with the flow's own script
#   rtl_UNIT     each such unit alone against its module in that netlist
#   hier_flat    the hierarchical netlist against the flat one that the layout reads
#   synth_route  the flat netlist against the routed one
# Scan is held off, its outputs are taken off every design and its lockup latches pass as wires.
# Both clocks are listed, and the guard against new clock pulses is off because the design has two.
.PHONY: equiv equiv-bad
equiv: $(EQUIV_INPUTS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib $(EQUIV_SYNTH)
	echo $(EQUIV_JOBS) > $(EQUIV_DIR)/jobs.txt
	@echo "equiv: synthesis with the hierarchy written"
	$(MAKE) --no-print-directory SYNTH_DIR=$(EQUIV_SYNTH) SYNTH_RUN="$(SYNTH_EXE) tools/equiv_synth.tcl" $(EQUIV_SYNTH)/hhd.v
	cmp -s $(EQUIV_SYNTH)/hhd.v $(SYNTH_DIR)/hhd.v && echo "equiv: the second run wrote the flow's flat netlist again" \
	  || echo "equiv: the second run's flat netlist differs from the flow's, which hier_flat has to prove"
	cp -r $(EQUIV_SYNTH)/hints $(EQUIV_DIR)/in/hints
	@echo "equiv: netlists and references"
	STAGE_ODB=$(LAYOUT)/$(EQUIV_STAGE).odb NETLIST=$(EQUIV_DIR)/in/route.v $(PNR_RUN) tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1
	$(PYTHON) tools/equiv_ports.py $(EQUIV_DIR)/in/route.v --remove-output scan_out --pass-latch 'scan_lockup_\d+' \
	  > $(EQUIV_DIR)/in/net.v
	$(PYTHON) tools/equiv_ports.py $(SYNTH_DIR)/hhd.v --remove-output scan_out > $(EQUIV_DIR)/in/synth.v
	$(PYTHON) tools/equiv_ports.py $(EQUIV_SYNTH)/hhd_hier.v --remove-output scan_out > $(EQUIV_DIR)/in/hier.v
	$(PYTHON) tools/equiv_ports.py $(EQUIV_DIR)/in/hier.v $(EQUIV_UNITS:%=--box %) > $(EQUIV_DIR)/in/hier_top.v
	$(SYNTH_EXE) ref --top hhd $(EQUIV_LIBS:%=--lib %) $(EQUIV_UNITS:%=--blackbox %) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref_top.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	for unit in $(EQUIV_UNITS); do \
	  unread=$$($(PYTHON) tools/equiv_ports.py $(EQUIV_DIR)/in/hier.v --unread-outputs $$unit) || exit 1; \
	  echo "equiv: outputs of $$unit that nothing reads:" $${unread:-none}; \
	  $(PYTHON) tools/equiv_ports.py $(EQUIV_DIR)/in/hier.v --module $$unit $$(for port in $$unread; do printf -- '--remove-output %s ' $$port; done) \
	    > $(EQUIV_DIR)/in/hier_$$unit.v || exit 1; \
	  $(SYNTH_EXE) ref --top $$unit $(EQUIV_LIBS:%=--lib %) $$(for port in $$unread; do printf -- '--remove-port %s ' $$port; done) \
	    --findings $(EQUIV_DIR)/findings_$$unit.txt -o $(EQUIV_DIR)/in/ref_$$unit.v $(RTL) >> $(EQUIV_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/ref.log; exit 1); done
	for lib in $(EQUIV_SEQ_LIBS); do $(PYTHON) tools/equiv_liberty.py $$lib $(EQUIV_DIR)/in/lib/$$(basename $$lib .gz) || exit 1; done
	$(call equiv_job,['in/synth.v'],['in/net.v'],synth_route,$(EQUIV_LIBS),hhd,$(NETLIST_JOB_KEYS))
	$(call equiv_job,['in/hier.v'],['in/synth.v'],hier_flat,$(EQUIV_LIBS),hhd,$(NETLIST_JOB_KEYS))
	$(call equiv_job,['in/ref_top.v'$(comma) 'in/ref_top.v.boxes'],['in/hier_top.v'$(comma) 'in/ref_top.v.boxes'],rtl_top,$(EQUIV_RTL_LIBS),hhd,$(RTL_JOB_KEYS))
	$(foreach unit,$(EQUIV_UNITS),$(call equiv_job,['in/ref_$(unit).v'$(comma) 'in/ref_$(unit).v.boxes'],['in/hier_$(unit).v'$(comma) 'in/ref_$(unit).v.boxes'],rtl_$(unit),$(EQUIV_RTL_LIBS),$(unit),$(UNIT_JOB_KEYS))$(newline))
	@echo "equiv: proof"
	cd $(EQUIV_DIR) && failed=""; rm -f status.txt; for job in $(EQUIV_JOBS); do \
	  start=$$(date +%s); eqcheck --config $$job.yaml > $$job.out 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  echo "$$job: eqcheck exit $$status after $$seconds s, $$(grep -o 'Verdict: [A-Z-]*' $$job.out | tail -1)"; \
	  echo "$$job $$status $$seconds" >> status.txt; \
	  [ $$status -eq 0 ] || failed="$$failed $$job"; done; \
	  if [ -n "$$failed" ]; then echo "equivalence not proved:$$failed"; exit 1; fi

# The RTL proof of a finished run, again on its netlist with one gate changed
# (tests/cases/equiv_gate_changed.txt). The check must report a miss. The pending list is left
# out, so that only the job can make it fail.
EQUIV_BAD_DIR = $(EQUIV_DIR)_bad
equiv-bad:
	test -f $(EQUIV_DIR)/rtl_top.yaml || (echo "equiv-bad: run make equiv first"; exit 1)
	rm -rf $(EQUIV_BAD_DIR)
	mkdir -p $(EQUIV_BAD_DIR)/in
	cp -r $(EQUIV_DIR)/in/lib $(EQUIV_DIR)/in/hints $(EQUIV_DIR)/in/ref_top.v $(EQUIV_DIR)/in/ref_top.v.boxes $(EQUIV_BAD_DIR)/in/
	$(PYTHON) tools/equiv_ports.py $(EQUIV_DIR)/in/hier_top.v --change-cell tests/cases/equiv_gate_changed.txt \
	  > $(EQUIV_BAD_DIR)/in/hier_top.v
	sed 's#$(EQUIV_DIR)/#$(EQUIV_BAD_DIR)/#g' $(EQUIV_DIR)/rtl_top.yaml > $(EQUIV_BAD_DIR)/rtl_top.yaml
	echo rtl_top > $(EQUIV_BAD_DIR)/jobs.txt
	cd $(EQUIV_BAD_DIR) && start=$$(date +%s); eqcheck --config rtl_top.yaml > rtl_top.out 2>&1; status=$$?; \
	  echo "rtl_top: eqcheck exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -o 'Verdict: [A-Z-]*' rtl_top.out | tail -1)"; \
	  echo "rtl_top $$status $$(( $$(date +%s) - start ))" > status.txt
	$(call expect_miss,$(PYTHON) scripts/check_equiv.py --status $(EQUIV_BAD_DIR)/status.txt --pending /dev/null)

# The collector of release 1.2 against today's, synthesized by the flow's script, with the
# admission's key, estimate, set, epoch and set conflict compared only while it is valid. The
# admission lanes changed what the bypass shows otherwise, and the conflict with the table's read
# stage, which the table computed before, is made for the old collector by its wrapper. The bad
# run reverses the rotation and must miss.
ADMISSION_DIR = $(EQUIV_DIR)_admission
ADMISSION_BASE ?= 171ca23
ADMISSION_RTL = rtl/hhd_pkg.sv rtl/hhd_clock_gate.sv rtl/hhd_slot_fifo.sv
ADMISSION_LIBS = $(filter-out $(EQUIV_SEQ_LIBS),$(EQUIV_LIBS)) $(foreach lib,$(EQUIV_SEQ_LIBS),$(1)/in/lib/$(notdir $(lib:.gz=)))
# A step that fails before eqcheck gives exit code 2, which neither target takes as an answer.
admission_proof = rm -rf $(1); mkdir -p $(1)/in/lib $(1)/synth; \
  ( git show $(ADMISSION_BASE):rtl/hhd_collector.sv > $(1)/base_collector.sv || exit 1; \
    $(2) || exit 1; \
    $(SYNTH_EXE) ref --top collector_masked $(EQUIV_LIBS:%=--lib %) -D COLLECTOR_BASE -o $(1)/in/base.v $(ADMISSION_RTL) \
      $(1)/base_collector.sv tests/cases/collector_masked.sv || exit 1; \
    SYNTH_OUT=$(1)/synth SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(EQUIV_LIBS)" SYNTH_LEFS="" SYNTH_UNITS=hhd_collector \
      SYNTH_TOP=collector_masked SYNTH_RTL="$(ADMISSION_RTL) $(1)/collector.sv tests/cases/collector_masked.sv" \
      SYNTH_SDC=tests/cases/collector_clock.sdc $(SYNTH_RUN) || exit 1; \
    cp $(1)/synth/collector_masked.v $(1)/in/collector.v && cp -r $(1)/synth/hints $(1)/in/hints || exit 1; \
    for lib in $(EQUIV_SEQ_LIBS); do $(PYTHON) tools/equiv_liberty.py $$lib $(1)/in/lib/$$(basename $$lib .gz) || exit 1; done; \
    $(call equiv_job,['in/base.v'$(comma) 'in/base.v.boxes'],['in/collector.v'$(comma) 'in/base.v.boxes'],admission,$(call ADMISSION_LIBS,$(1)),collector_masked,$(RTL_JOB_KEYS)) || exit 1; \
    mv $(EQUIV_DIR)/admission.yaml $(1)/admission.yaml ) > $(1)/prepare.log 2>&1; \
  if [ $$? -ne 0 ]; then tail -5 $(1)/prepare.log; echo "admission: the proof could not be prepared"; status=2; \
  else cd $(1) && eqcheck --config admission.yaml > admission.out 2>&1; status=$$?; \
    echo "admission: eqcheck exit $$status, $$(grep -o 'Verdict: [A-Z-]*' $(1)/admission.out | tail -1)"; fi

ADMISSION_REVERSE = sed "s/rotation) < (PIPE_W'(p)/rotation) > (PIPE_W'(p)/" rtl/hhd_collector.sv \
  > $(ADMISSION_DIR)_bad/collector.sv && if cmp -s rtl/hhd_collector.sv $(ADMISSION_DIR)_bad/collector.sv; then false; fi
.PHONY: equiv-admission equiv-admission-bad
equiv-admission:
	@mkdir -p $(EQUIV_DIR)
	@$(call admission_proof,$(ADMISSION_DIR),cp rtl/hhd_collector.sv $(ADMISSION_DIR)/collector.sv); exit $$status
equiv-admission-bad:
	@mkdir -p $(EQUIV_DIR)
	@$(call admission_proof,$(ADMISSION_DIR)_bad,$(ADMISSION_REVERSE)); \
	  if [ $$status -ne 1 ]; then echo "expected a miss, got exit code $$status"; exit 1; fi; echo "the proof found the reversed rotation"
