# HHD build

include tools/tools.mk

PYTHON ?= python3
THREADS ?= 4
BUILD ?= build/hhd
SYNTH_DIR := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
KEYS := $(BUILD)/keys
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/hhd/base
EARLY_OUT ?= $(BUILD)/early

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MEMORIES := fakeregfile_128x64 fakeram7_64x256
DESIGN_JSON ?= design.json
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# The platform's own list overrides the flow settings, so the flow gets its barred cells here.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: all synth floorplan place cts route final eco early check timing clock-report flow-report check-flow picture power-sources signoff ci-flow clean FORCE
all: place

include tools/equiv.mk
include flow/handoff.mk

# stage keys follow the content of each stage's inputs
$(KEYS)/synth.key: FORCE
	@HHD_BUILD=$(BUILD) HHD_DESIGN=$(DESIGN_JSON) $(PYTHON) flow/stage_key.py synth $@
$(KEYS)/floorplan.key: $(SYNTH_DIR)/hhd.v FORCE
	@HHD_BUILD=$(BUILD) $(PYTHON) flow/stage_key.py floorplan $@
$(KEYS)/place.key: $(LAYOUT)/floorplan.def FORCE
	@HHD_BUILD=$(BUILD) $(PYTHON) flow/stage_key.py place $@
$(KEYS)/cts.key: $(LAYOUT)/place.def FORCE
	@HHD_BUILD=$(BUILD) $(PYTHON) flow/stage_key.py cts $@
$(KEYS)/route.key: $(LAYOUT)/cts.def FORCE
	@HHD_BUILD=$(BUILD) $(PYTHON) flow/stage_key.py route $@
$(KEYS)/eco.key: $(LAYOUT)/route.def FORCE
	@HHD_BUILD=$(BUILD) $(PYTHON) flow/stage_key.py eco $@
$(KEYS)/final.key: $(LAYOUT)/eco.def FORCE
	@HHD_BUILD=$(BUILD) $(PYTHON) flow/stage_key.py final $@

# synthesis at the slow corner: LVT first, then SLVT, the memories last
synth: $(SYNTH_DIR)/hhd.v
$(SYNTH_DIR)/hhd.v: $(KEYS)/synth.key
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=hhd SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/hhd_func.sdc SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_UNITS="$(SYNTH_UNITS)" \
	SYNTH_LIBS="$(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*) $(MEMORIES:%=$(LIB_DIR)/%.lib)" \
	SYNTH_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(MEMORIES:%=$(LEF_DIR)/%.lef)" \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) flow/unit_cells.py $(SYNTH_DIR)/hhd.v | tee $(SYNTH_DIR)/units.txt

# units counted apart in the netlist
SYNTH_UNITS ?= hhd_ingress hhd_dispatch hhd_row hhd_collector hhd_table hhd_report hhd_regs hhd_core_config hhd_mbist

# Save the database and a DEF of a stage in the layout folder.
define save_stage
	mkdir -p $(LAYOUT)
	cp $(ORFS_RESULTS)/$(1).odb $(LAYOUT)/$(2).odb
	STAGE_ODB=$(LAYOUT)/$(2).odb STAGE_DEF=$(LAYOUT)/$(2).def $(PNR_RUN) flow/save_stage.tcl > $(LAYOUT)/$(2).save.log 2>&1
endef

floorplan: $(LAYOUT)/floorplan.def
$(LAYOUT)/floorplan.def: $(KEYS)/floorplan.key
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/hhd.v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/hhd_func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call save_stage,2_floorplan,floorplan)

place: $(LAYOUT)/place.def
$(LAYOUT)/place.def: $(KEYS)/place.key
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/scan_chains.txt $(LAYOUT)/scan_chains.txt
	$(call save_stage,3_place,place)

cts: $(LAYOUT)/cts.def
$(LAYOUT)/cts.def: $(KEYS)/cts.key
	$(ORFS) do-cts
	$(call save_stage,4_cts,cts)
	$(MAKE) --no-print-directory clock-report

route: $(LAYOUT)/route.def
$(LAYOUT)/route.def: $(KEYS)/route.key
	$(ORFS) do-route
	$(call save_stage,5_route,route)

# Timing repair on the routed database, always from the routed stage as it was saved. The
# repaired database takes the routed stage's place, so the final stage streams it.
eco: $(LAYOUT)/eco.def
$(LAYOUT)/eco.def: $(KEYS)/eco.key
	cp $(LAYOUT)/route.odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco > $(LAYOUT)/eco.log 2>&1
	grep -q "^write_db .*5_route.odb" $(LAYOUT)/eco.log || (tail -20 $(LAYOUT)/eco.log; exit 1)
	grep "^worst slack" $(LAYOUT)/eco.log | tail -2
	$(call save_stage,5_route,eco)

# The GDS is streamed from the final DEF, which sign-off reads with it.
final: $(LAYOUT)/final.def
$(LAYOUT)/final.def: $(KEYS)/final.key
	$(ORFS) do-final do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(LAYOUT)/final.odb
	cp $(ORFS_RESULTS)/6_final.gds $(LAYOUT)/final.gds
	cp $(ORFS_RESULTS)/6_final.def $(LAYOUT)/final.def

# setup slack of the placed design, by unit
timing: $(LAYOUT)/place.def
	STAGE_ODB_NAME=3_place.odb STAGE_SDC_NAME=3_place.sdc $(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) \
	  RUN_LOG_NAME_STEM=timing_place > $(LAYOUT)/place.timing.log 2>&1
	sed -n '/^wns/,$$p' $(LAYOUT)/place.timing.log

# insertion delay and skew at registers and memory clock pins after the tree
clock-report:
	STAGE_ODB_NAME=4_cts.odb STAGE_SDC_NAME=4_cts.sdc $(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_cts > $(LAYOUT)/cts.clock.log 2>&1
	sed -n '/^Clock arrival/,$$p' $(LAYOUT)/cts.clock.log | grep -v '^\[' | head -60

# constraints, macros, supplies, wiring and slack of the routed design, from the flow's own reports
FLOW_CHECKS := $(LAYOUT)/route.checks
flow-report: $(LAYOUT)/route.def
	rm -rf $(FLOW_CHECKS)
	STAGE_ODB_NAME=5_route.odb STAGE_SDC_NAME=5_route.sdc CHECK_DIR=$(abspath $(FLOW_CHECKS)) $(ORFS) run \
	  RUN_SCRIPT=$(abspath flow/flow_report.tcl) RUN_LOG_NAME_STEM=flow_report > $(LAYOUT)/route.checks.log 2>&1

FLOW_CHECK = $(PYTHON) scripts/check_flow.py --checks $(FLOW_CHECKS) --drc $(ORFS_WORK)/reports/asap7/hhd/base/5_route_drc.rpt \
  --grt-log $(ORFS_WORK)/logs/asap7/hhd/base/5_1_grt.log --eco-log $(LAYOUT)/eco.log

# the checks, then the port register check on a report with a register 38.5 ps late
check-flow: flow-report
	$(FLOW_CHECK)
	$(call expect_miss,$(FLOW_CHECK) --ports tests/cases/flow_ports_late.rpt)

# constraints and taps on the placed design, in both modes
early: $(LAYOUT)/place.def
	signoff run signoff/hhd.toml --early $(LAYOUT)/place.def --out $(EARLY_OUT)

# floorplan, pins and scan held to their targets
check: $(LAYOUT)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT)/place.def --config flow/config.mk

# picture of the latest layout
PICTURE_DEF = $(lastword $(wildcard $(LAYOUT)/place.def $(LAYOUT)/cts.def $(LAYOUT)/route.def $(LAYOUT)/final.def))
picture: $(LAYOUT)/place.def
	STAGE_DEF=$(PICTURE_DEF) PICTURE=doc/layout.png klayout -zz -r flow/picture.py

# congestion markers of the first global route on the floorplan
congestion-picture:
	STAGE_DEF=$(LAYOUT)/cts.def CONGESTION=$(ORFS_WORK)/reports/asap7/hhd/base/congestion.rpt \
	  PICTURE=doc/congestion_grt.png klayout -zz -r flow/congestion_picture.py

# bumps as feed points on the M9 straps, committed as the sign-off power sources
power-sources: $(LAYOUT)/place.def
	$(PYTHON) flow/power_sources.py $(LAYOUT)/place.def > signoff/hhd.power.toml

# Full sign-off: every stage and the hand-off views are rebuilt as their inputs require, then the
# sign-off command and the own target checks on the final layout run side by side, since the
# checks need little memory. The figures go to runs/signoff.csv. Every part runs, and the target fails if any failed.
SIGNOFF_OUT ?= build/signoff/hhd
# Five checks at a time keep the timing sessions inside 48 GB.
SIGNOFF_JOBS ?= 5
SIGNOFF_CHECKS := check-gating check-vt check-sram-layout check-power check-ir check-reset check-scan check-lanes
OWN_CHECKS_LOG = $(BUILD)/own_checks.log
signoff: final handoff-views
	@failed=""; mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	( missed=""; for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || missed="$$missed $$check"; done; \
	  if [ -n "$$missed" ]; then echo "own checks missed:$$missed"; exit 1; fi; echo "own checks passed" ) \
	  > $(OWN_CHECKS_LOG) 2>&1 & checks=$$!; \
	signoff run signoff/hhd.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	wait $$checks || failed="$$failed own-checks"; \
	echo "own checks, last lines of $(OWN_CHECKS_LOG):"; tail -30 $(OWN_CHECKS_LOG); \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; echo "sign-off passed"

# The flow at full size through detailed routing, its own reports, the early sign-off on the
# placed DEF, the floorplan and scan check and the equivalence of the routed netlist. Every step
# runs, and the target fails if any failed. The early sign-off and the floorplan check read
# only the placed DEF, so they run beside the clock tree and routing, and the flow report beside
# the equivalence check. Each side job writes its own log, which is printed when it has ended.
# The RTL proof ends without an answer after any budget yet, so CI gives it less time than a
# full run does.
CI_EQUIV_WALL ?= 600
CI_LOGS = $(BUILD)/ci
ci-flow:
	@start=$$(date +%s); failed=""; mkdir -p $(CI_LOGS); \
	$(MAKE) --no-print-directory place || failed="$$failed place"; \
	echo "early sign-off and floorplan check beside the routing (logs in $(CI_LOGS))"; \
	signoff run signoff/hhd.toml --early $(LAYOUT)/place.def -j $(CI_EARLY_CORES) --out $(EARLY_OUT) \
	  > $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT)/place.def --config flow/config.mk \
	  > $(CI_LOGS)/check.log 2>&1 & floorplan=$$!; \
	$(MAKE) --no-print-directory route || failed="$$failed route"; \
	$(MAKE) --no-print-directory eco || failed="$$failed eco"; \
	echo "flow report beside the equivalence check"; \
	$(MAKE) --no-print-directory check-flow > $(CI_LOGS)/check-flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory equiv EQUIV_WALL=$(CI_EQUIV_WALL); \
	$(PYTHON) scripts/check_equiv.py --status $(EQUIV_DIR)/status.txt || failed="$$failed equiv"; \
	wait $$early || failed="$$failed early"; cat $(CI_LOGS)/early.log; \
	wait $$floorplan || failed="$$failed check"; cat $(CI_LOGS)/check.log; \
	wait $$flow || failed="$$failed check-flow"; cat $(CI_LOGS)/check-flow.log; \
	echo "flow checks took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "flow checks failed:$$failed"; exit 1; fi; echo "flow checks passed"

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT) $(KEYS) $(ORFS_WORK) $(EARLY_OUT)

# ---------------------------------------------------------------------------
# Own target checks

CHECK_NETLIST ?= $(SYNTH_DIR)/hhd.v
CHECK_LAYOUT = $(lastword $(wildcard $(LAYOUT)/place.def $(LAYOUT)/cts.def $(LAYOUT)/route.def $(LAYOUT)/final.def))
CHECKS := check-gating check-vt check-sram check-power check-reset check-scan check-ir check-lanes

.PHONY: check-own check-own-bad $(CHECKS) check-sram-layout check-spares-bad congestion-picture

check-gating:
	$(PYTHON) scripts/check_gating.py $(CHECK_NETLIST)

check-vt:
	$(PYTHON) scripts/check_vt.py $(firstword $(CHECK_LAYOUT) $(CHECK_NETLIST))

check-sram:
	$(PYTHON) scripts/check_sram.py

check-sram-layout:
	$(PYTHON) scripts/check_sram.py --layout

check-power:
	$(PYTHON) scripts/check_power.py

check-reset:
	$(PYTHON) tools/check_reset.py --netlist $(CHECK_NETLIST)

check-scan:
	$(PYTHON) scripts/check_scan.py

# lane gates shut after a quiet spell and open at each capture, on the RTL with its probes
check-lanes:
	$(PYTHON) tb/run_lane_gates.py --work build/checks/lanes --threads 2

# static drop on the latest layout, with the full-load activity of check-power
check-ir:
	$(PYTHON) scripts/check_ir.py --tool "$(PNR_RUN)"

# every check runs, and the target fails if any missed
check-own:
	@failed=""; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks missed:$$failed"; exit 1; fi; echo "all own checks passed"

# each check must report a miss (exit code 1) on its deliberate bad input
expect_miss = $(1); status=$$?; if [ $$status -ne 1 ]; then echo "expected a miss, got exit code $$status"; exit 1; fi

check-own-bad:
	$(call expect_miss,$(PYTHON) scripts/check_gating.py tests/cases/gating_ungated.v)
	$(call expect_miss,$(PYTHON) scripts/check_vt.py tests/cases/vt_slvt_heavy.def)
	$(call expect_miss,$(PYTHON) scripts/check_sram.py --patch tests/cases/sram_read_on_write.patch --tests idle)
	$(call expect_miss,$(PYTHON) scripts/check_sram.py --patch tests/cases/sram_idle_enable.patch --tests one_pipe)
	$(call expect_miss,$(PYTHON) scripts/check_sram.py --patch tests/cases/sram_read_clock_on_write.patch --tests idle)
	$(call expect_miss,$(PYTHON) scripts/check_sram.py --patch tests/cases/mutant_bank_read_gate_open.patch --tests idle)
	$(call expect_miss,$(PYTHON) scripts/check_power.py --activity tests/cases/power_full_load_in_build.json)
	$(call expect_miss,$(PYTHON) tools/check_reset.py --patch tests/cases/reset_keeps_rpt_valid.patch)
	$(call expect_miss,$(PYTHON) scripts/check_scan.py --fault tests/cases/scan_cut_chain.txt)
	$(call expect_miss,$(PYTHON) scripts/check_scan.py --fault tests/cases/scan_no_lockup.txt)
	$(call expect_miss,$(PYTHON) scripts/check_ir.py --tool "$(PNR_RUN)" --sources tests/cases/ir_one_bump.toml)
	$(call expect_miss,$(PYTHON) tb/run_lane_gates.py --work build/checks/lanes_bad --threads 2 --patch tests/cases/lane_gate_late.patch)
	$(MAKE) --no-print-directory check-spares-bad

# the floorplan check on the placed DEF with its spare clusters broken in four ways
SPARE_BAD = $(BUILD)/checks/spare_bad.def
check-spares-bad: $(LAYOUT)/place.def
	mkdir -p $(dir $(SPARE_BAD))
	for fault in short input output service; do \
	  $(PYTHON) tests/cases/spare_break_def.py $(LAYOUT)/place.def $(SPARE_BAD) $$fault || exit 1; \
	  $(call expect_miss,$(PYTHON) scripts/check_floorplan.py --def $(SPARE_BAD) --config flow/config.mk); \
	done

# ---------------------------------------------------------------------------
# Continuous integration

# The model's tests, the function checks of sign-off (mutants and coverage included) and the flow
# at full size. The function checks read only the RTL and the bench, so they run beside the flow
# with their own cores and log. Every part runs, and the target fails if any failed.
# The mutants take most of the function checks' time, and the early sign-off times two modes at
# three corners in sessions of their own, so both get cores beside the flow's THREADS (13 of 15
# at most).
CI_OUT ?= $(BUILD)/signoff-function
CI_FUNCTION_CORES ?= 6
CI_EARLY_CORES ?= 3
.PHONY: ci
ci:
	@start=$$(date +%s); failed=""; mkdir -p $(CI_LOGS); \
	echo "reference model tests"; \
	$(PYTHON) -m unittest discover -s model -t . || failed="$$failed model"; \
	echo "sign-off function checks beside the flow (log in $(CI_LOGS)/function.log)"; \
	( status=0; signoff run signoff/hhd.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) \
	    --out $(CI_OUT) || status=1; \
	  echo "function checks ended after $$(( ($$(date +%s) - start) / 60 )) minutes"; exit $$status ) \
	  > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	echo "lane gate checks beside the flow (log in $(CI_LOGS)/lanes.log)"; \
	$(MAKE) --no-print-directory check-lanes > $(CI_LOGS)/lanes.log 2>&1 & lanes=$$!; \
	echo "flow at full size"; \
	$(MAKE) --no-print-directory ci-flow || failed="$$failed flow"; \
	wait $$function || failed="$$failed function"; \
	wait $$lanes || failed="$$failed lanes"; cat $(CI_LOGS)/lanes.log; \
	echo "sign-off function checks"; cat $(CI_LOGS)/function.log; \
	echo "CI took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; exit 1; fi; echo "CI passed"
