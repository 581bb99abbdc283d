# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := hhd.gds hhd.v hhd.lef $(HANDOFF_CORNERS:%=hhd_%.lib) $(HANDOFF_CORNERS:%=hhd_%.spef) \
  hhd_func.sdc hhd_shift.sdc

# platform library sets of each corner
HANDOFF_SET_SS := WC
HANDOFF_SET_TT := TC
HANDOFF_SET_FF := BC
platform_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: handoff handoff-bad
handoff: $(HANDOFF_VIEWS:%=$(HANDOFF)/%)
	$(PYTHON) scripts/check_handoff.py --views $(HANDOFF) --constraints constraints

$(HANDOFF)/hhd.gds: $(LAYOUT)/final.def
	mkdir -p $(HANDOFF)
	cp $(LAYOUT)/final.gds $@

$(HANDOFF)/hhd_func.sdc $(HANDOFF)/hhd_shift.sdc: $(HANDOFF)/%: constraints/%
	mkdir -p $(HANDOFF)
	cp $< $@

# Drop the port driver, or the timing models carry its delay in every input arc.
$(HANDOFF_WORK)/hhd_func_model.sdc: constraints/hhd_func.sdc
	mkdir -p $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	if grep -n '^[^#]*set_driving_cell' $@; then rm -f $@; exit 1; fi

$(HANDOFF)/hhd.v $(HANDOFF)/hhd.lef &: $(LAYOUT)/final.def flow/handoff_views.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_ODB=$(LAYOUT)/final.odb HANDOFF_NETLIST=$(HANDOFF)/hhd.v HANDOFF_LEF=$(HANDOFF)/hhd.lef \
	  $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || (rm -f $(HANDOFF)/hhd.v $(HANDOFF)/hhd.lef; tail -20 $(HANDOFF_WORK)/views.log; exit 1)

# Each corner has a layout session of its own, so no view mixes corners.
$(HANDOFF)/hhd_%.lib $(HANDOFF)/hhd_%.spef: $(LAYOUT)/final.def $(HANDOFF_WORK)/hhd_func_model.sdc flow/handoff_corner.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_CORNER=$* HANDOFF_ODB=$(LAYOUT)/final.odb HANDOFF_SDC=$(HANDOFF_WORK)/hhd_func_model.sdc \
	  HANDOFF_LIBS="$(call platform_value,$(HANDOFF_SET_$*)_NLDM_LIB_FILES) $(call platform_value,ADDITIONAL_LIBS)" \
	  HANDOFF_RCX="$(call platform_value,RCX_RULES)" \
	  HANDOFF_SPEF=$(HANDOFF)/hhd_$*.spef HANDOFF_LIB=$(HANDOFF)/hhd_$*.lib \
	  $(PNR_RUN) flow/handoff_corner.tcl > $(HANDOFF_WORK)/corner_$*.log 2>&1 \
	  || (rm -f $(HANDOFF)/hhd_$*.lib $(HANDOFF)/hhd_$*.spef; tail -20 $(HANDOFF_WORK)/corner_$*.log; exit 1)
	grep -E '^(handoff|worst slack)' $(HANDOFF_WORK)/corner_$*.log

# one layout session at a time, also under -j
$(HANDOFF)/hhd_SS.lib: | $(HANDOFF)/hhd.v
$(HANDOFF)/hhd_TT.lib: | $(HANDOFF)/hhd_SS.lib
$(HANDOFF)/hhd_FF.lib: | $(HANDOFF)/hhd_TT.lib

# The check must report a miss on the built views once the fast model has lost a port. The
# other views are linked, not copied.
HANDOFF_BAD := $(HANDOFF_WORK)/lost_pin
handoff-bad: handoff
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	for view in $(filter-out hhd_FF.lib,$(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_BAD)/$$view; done
	sed 's/pin("rpt_ready")/pin("rpt_ready_lost")/' $(HANDOFF)/hhd_FF.lib > $(HANDOFF_BAD)/hhd_FF.lib
	@output=$$($(PYTHON) scripts/check_handoff.py --views $(HANDOFF_BAD) --constraints constraints); status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "expected a miss, got exit code $$status"; exit 1; fi; \
	if ! echo "$$output" | grep -q "MISS hhd_FF.lib pins"; then echo "expected the lost pin to be found"; exit 1; fi; \
	echo "the check found the lost pin"
