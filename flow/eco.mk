# ECO 1 on release 1.4's final layout

include eco/eco1.mk

ECO1_LAYOUT := $(ECO1_BUILD)/layout
ECO1_KEYS := $(ECO1_BUILD)/keys
ECO1_ORFS_WORK := $(abspath $(ECO1_BUILD)/orfs)
ECO1_ORFS_RESULTS := $(ECO1_ORFS_WORK)/results/asap7/hhd/base
ECO1_EQUIV_DIR = $(shell mkdir -p $(ECO1_BUILD) && readlink -f $(ECO1_BUILD))/equiv
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) DESIGN_JSON=eco/eco1.json
ECO_ROUTING_LAYERS ?= M2 M7
ECO_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(MEMORIES:%=$(LEF_DIR)/%.lef)

.PHONY: eco1 eco1-synth eco1-layout eco1-equiv eco1-equiv-bad eco1-handoff eco1-handoff-release eco1-spares \
  eco1-spares-bad eco1-checks eco1-signoff
eco1: eco1-layout

# synthesis of the patched RTL, with the same script and settings as the base
eco1-synth: eco1-src
	$(ECO1_MAKE) synth

# The rules of the ECO's layout are left out where the ECO's own folder is the build folder, in
# which the flow's final stage names the same files.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO1_BUILD)))
$(ECO1_KEYS)/layout.key: $(LAYOUT)/final.def FORCE
	@HHD_BUILD=$(BUILD) $(PYTHON) flow/stage_key.py eco1 $@

# The patch goes onto the spare cells of the base's final layout. Only the nets whose
# connections change lose their wires and are routed again, with every other net held as fixed
# metal, and the new wires are spliced into the edited layout. No cell is added or moved. The
# views of an earlier ECO layout go too, since the hand-off below takes the layout as given.
eco1-layout: $(ECO1_LAYOUT)/final.def
$(ECO1_LAYOUT)/final.def: $(ECO1_KEYS)/layout.key
	rm -rf $(ECO1_LAYOUT) $(ECO1_ORFS_WORK) $(ECO1_BUILD)/handoff $(ECO1_BUILD)/handoff_work
	mkdir -p $(ECO1_LAYOUT) $(ECO1_ORFS_RESULTS) $(ECO1_ORFS_WORK)/logs/asap7/hhd/base
	$(PYTHON) flow/eco_edit.py --def $(LAYOUT)/final.def --gates eco/eco1_gates.txt --out $(ECO1_LAYOUT)/edit.def \
	  --changed $(ECO1_LAYOUT)/changed_nets.txt --record $(ECO1_LAYOUT)/spares.txt
	$(PYTHON) flow/eco_hold.py --def $(ECO1_LAYOUT)/edit.def --changed $(ECO1_LAYOUT)/changed_nets.txt \
	  --tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef --out $(ECO1_LAYOUT)/held.def
	ECO_LEFS="$(ECO_LEFS)" ECO_HELD_DEF=$(ECO1_LAYOUT)/held.def ECO_ROUTED_DEF=$(ECO1_LAYOUT)/routed.def \
	  ECO_DRC_REPORT=$(abspath $(ECO1_LAYOUT))/route_drc.rpt MIN_ROUTING_LAYER=$(firstword $(ECO_ROUTING_LAYERS)) \
	  MAX_ROUTING_LAYER=$(lastword $(ECO_ROUTING_LAYERS)) $(PNR_RUN) flow/eco_route.tcl > $(ECO1_LAYOUT)/route.log 2>&1 \
	  || (tail -20 $(ECO1_LAYOUT)/route.log; exit 1)
	test -f $(ECO1_LAYOUT)/route_drc.rpt
	if [ -s $(ECO1_LAYOUT)/route_drc.rpt ]; then head -20 $(ECO1_LAYOUT)/route_drc.rpt; echo "eco1: router violations left"; exit 1; fi
	$(PYTHON) flow/eco_splice.py --def $(ECO1_LAYOUT)/edit.def --routed $(ECO1_LAYOUT)/routed.def \
	  --changed $(ECO1_LAYOUT)/changed_nets.txt --out $(ECO1_LAYOUT)/final.tmp.def
	@echo "eco1: database and GDS of the patched layout"
	STAGE_DEF=$(ECO1_LAYOUT)/final.tmp.def STAGE_ODB=$(ECO1_LAYOUT)/final.odb ECO_LEFS="$(ECO_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/eco_database.tcl > $(ECO1_LAYOUT)/database.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/database.log; exit 1)
	cp $(ECO1_LAYOUT)/final.tmp.def $(ECO1_ORFS_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ECO1_ORFS_WORK) NUM_CORES=$(THREADS) do-gds > $(ECO1_LAYOUT)/gds.log 2>&1 \
	  || (tail -20 $(ECO1_LAYOUT)/gds.log; exit 1)
	cp $(ECO1_ORFS_RESULTS)/6_final.gds $(ECO1_LAYOUT)/final.gds
	cp $(LAYOUT)/scan_chains.txt $(ECO1_LAYOUT)/scan_chains.txt
	mv $(ECO1_LAYOUT)/final.tmp.def $@
	cat $(ECO1_LAYOUT)/spares.txt
endif

# equivalence of the patched layout with the patched RTL, by the same jobs as the base
eco1-equiv: eco1-layout eco1-synth
	$(ECO1_MAKE) EQUIV_STAGE=final EQUIV_INPUTS= equiv

# Hand-off views of the patched layout. Its final DEF comes from the ECO stage, never from the
# flow's final stage in the ECO's folder.
eco1-handoff: eco1-layout
	$(ECO1_MAKE) -o $(ECO1_LAYOUT)/final.def handoff

# the abstract, timing models and constraints of the patched layout, released beside the base's
eco1-handoff-release: eco1-layout
	$(ECO1_MAKE) -o $(ECO1_LAYOUT)/final.def HANDOFF_RELEASE=handoff/eco1 handoff-release

# The floorplan check's spare rules on the patched layout. The spares that the ECO took must
# drive their nets, and every other spare must still sit tied and open, ready for the next ECO.
ECO1_SPARE_CHECK = $(PYTHON) scripts/check_floorplan.py --def $(ECO1_LAYOUT)/final.def --config flow/config.mk --spares-only
eco1-spares: eco1-layout
	$(ECO1_SPARE_CHECK) --taken $(ECO1_LAYOUT)/spares.txt

# The same rules must miss without the ECO's record, and with a free spare named as taken.
ECO1_SPARE_BAD = $(ECO1_BUILD)/checks/spares_bad.txt
eco1-spares-bad: eco1-layout
	mkdir -p $(dir $(ECO1_SPARE_BAD))
	$(call expect_miss,$(ECO1_SPARE_CHECK))
	{ cat $(ECO1_LAYOUT)/spares.txt; echo "spare_c00_xor2_0   unused   XOR2x1_ASAP7_75t_L   0.0"; } > $(ECO1_SPARE_BAD)
	$(call expect_miss,$(ECO1_SPARE_CHECK) --taken $(ECO1_SPARE_BAD))

# The own target checks on the patched layout, its netlist and the patched RTL, each in a
# checks folder of the ECO's own. Every check runs, and the target fails if any missed.
ECO1_CHECK_ENV = HHD_BUILD=$(ECO1_BUILD) HHD_CHECKS=$(ECO1_BUILD)/checks HHD_DESIGN=eco/eco1.json
eco1-checks: eco1-layout eco1-synth
	@failed=""; \
	$(PYTHON) scripts/check_gating.py $(ECO1_BUILD)/synth/hhd.v || failed="$$failed gating"; \
	$(PYTHON) scripts/check_vt.py $(ECO1_LAYOUT)/final.def || failed="$$failed vt"; \
	$(ECO1_SPARE_CHECK) --taken $(ECO1_LAYOUT)/spares.txt || failed="$$failed spares"; \
	$(ECO1_CHECK_ENV) $(PYTHON) scripts/check_sram.py --layout || failed="$$failed sram"; \
	$(ECO1_CHECK_ENV) $(PYTHON) scripts/check_power.py || failed="$$failed power"; \
	$(ECO1_CHECK_ENV) $(PYTHON) scripts/check_ir.py --tool "$(PNR_RUN)" || failed="$$failed ir"; \
	$(ECO1_CHECK_ENV) $(PYTHON) tools/check_reset.py --netlist $(ECO1_BUILD)/synth/hhd.v || failed="$$failed reset"; \
	$(ECO1_CHECK_ENV) $(PYTHON) scripts/check_scan.py || failed="$$failed scan"; \
	$(PYTHON) tb/run_lane_gates.py --rtl $(ECO1_BUILD)/src/rtl --work $(ECO1_BUILD)/checks/lanes --threads 2 \
	  || failed="$$failed lanes"; \
	if [ -n "$$failed" ]; then echo "ECO 1 own checks missed:$$failed"; exit 1; fi; echo "ECO 1 own checks passed"

# sign-off of the patched layout, after its views and beside its own checks
ECO1_SIGNOFF_OUT ?= build/signoff/hhd_eco1
ECO1_CHECKS_LOG = $(ECO1_BUILD)/own_checks.log
eco1-signoff: eco1-layout eco1-synth eco1-src
	@failed=""; \
	$(MAKE) --no-print-directory eco1-handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory eco1-checks > $(ECO1_CHECKS_LOG) 2>&1 & checks=$$!; \
	signoff run signoff/hhd_eco1.toml -j $(SIGNOFF_JOBS) --record --out $(ECO1_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	wait $$checks || failed="$$failed own-checks"; \
	echo "ECO 1 own checks, last lines of $(ECO1_CHECKS_LOG):"; tail -30 $(ECO1_CHECKS_LOG); \
	if [ -n "$$failed" ]; then echo "ECO 1 sign-off failed:$$failed"; exit 1; fi; echo "ECO 1 sign-off passed"

# The ECO's proof again, on release 1.4's final layout in place of the patched one. Its layout
# job must find the two unequal (exit status 1), not only fail.
ECO1_BAD_BUILD = $(ECO1_BUILD)/bad
eco1-equiv-bad: eco1-synth $(LAYOUT)/final.def
	rm -rf $(ECO1_BAD_BUILD)
	-$(MAKE) --no-print-directory BUILD=$(ECO1_BAD_BUILD) DESIGN_JSON=eco/eco1.json SYNTH_DIR=$(ECO1_BUILD)/synth \
	  LAYOUT=$(LAYOUT) EQUIV_STAGE=final EQUIV_INPUTS= equiv > $(ECO1_BAD_BUILD).log 2>&1
	grep -E "^[a-z_]+: [a-z]+ exit [0-9]+ after" $(ECO1_BAD_BUILD).log
	grep -q "^synth_route 1 " $(ECO1_BAD_BUILD)/equiv/status.txt
	@echo "eco1-equiv-bad: the base layout is told apart from the patched RTL"
