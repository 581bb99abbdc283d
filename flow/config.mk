# HHD layout settings

HHD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HHD_FLOW_DIR = $(HHD_ROOT)/flow

# design and constraints
export DESIGN_NAME = hhd
export DESIGN_NICKNAME = hhd
export PLATFORM = asap7
export SDC_FILE = $(HHD_ROOT)/constraints/hhd_func.sdc

# The scan flops check SI against the clock whatever scan_en holds, so repair
# sees the shift paths under the functional constraints too.

# LVT first, so flops and clock buffers are LVT, then SLVT for critical paths
export ASAP7_USE_VT = LVT SLVT

# slow corner for setup, fast for hold, the memories in both
export CORNER = WC
export CORNERS = slow fast
MEMORIES = fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The memory views have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*

# stage floorplan

# Sized for 63% of the core: 19,645 um2 of cells with scan flops, 6,483 um2 of memories and
# 2,878 um2 of halos give a core of 303.48 x 151.74 um at 2:1 (flow/die_size.py on the two-row netlist).
export DIE_AREA = 0 0 306.18 154.44
export CORE_AREA = 1.35 1.35 304.83 153.09

# the platform's barred cells from the first repair on
export PRE_FLOORPLAN_TCL = $(HHD_FLOW_DIR)/floorplan_pre.tcl

# ports on M5 tracks, north pins 0.96 um apart
export FOOTPRINT_TCL = $(HHD_FLOW_DIR)/pins.tcl
export HHD_NORTH_PIN_PITCH = 0.96

# scan flops in place of plain ones, before placement
export POST_FLOORPLAN_TCL = $(HHD_FLOW_DIR)/scan_swap.tcl

# Bank pairs face 18 um channels, so the rows between their 2 um halos are 14 um long and get taps.
export MACRO_PLACEMENT_TCL = $(HHD_FLOW_DIR)/macro_place.tcl
export HHD_BANK_CHANNEL = 18
export HHD_ROW_BAND = 36
export HHD_NORTH_BAND = 20
export HHD_CENTRE_WIDTH = 80
export HHD_MOUTH_DEPTH = 4
export HHD_TABLE_PIN_STRIP = 8
export POST_MACRO_PLACE_TCL = $(HHD_FLOW_DIR)/regions.tcl
export HHD_INGRESS_DEPTH = 30
export HHD_TABLE_CLEARANCE = 4
export HHD_DISPATCH_WIDTH = 60
export HHD_DISPATCH_HEIGHT = 50
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid up to M9, signals on M2 to M7
export PDN_TCL = $(HHD_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# stage place
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.70
export TNS_END_PERCENT = 100

# chains stitched by location once the cells have places, then the spare clusters placed
export POST_GLOBAL_PLACE_TCL = $(HHD_FLOW_DIR)/global_place_post.tcl

# Spare clusters of LVT cells for metal-only changes, about 1% of the cells. The AO22 with one
# of the inverters on its select stands in for a two-input mux, which the kit lacks.
export HHD_SPARE_CELLS = INVx2 INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 AND2x2 OR2x2 AOI21x1 OAI21x1 \
  AOI22x1 OAI22x1 XOR2x1 XNOR2x1 AO22x1 TIELOx1
export HHD_SPARE_SHARE = 0.01
export HHD_SPARE_UNITS = collector candidate_table regs core_config g_row[0].sketch_row.xbar g_row[1].sketch_row.xbar

# setup repair after the electrical repair, before detailed placement
export POST_RESIZE_TCL = $(HHD_FLOW_DIR)/place_repair.tcl

# stage cts

# clock wires estimated on M5 from the tree on; ideal clocks before it
export LAYER_PARASITICS_FILE = $(HHD_FLOW_DIR)/set_rc.tcl

# unit gates onto the trunks, memory clock pins off the tree until it is built
export PRE_CTS_TCL = $(HHD_FLOW_DIR)/cts_pre.tcl

# LVT buffers up to x12 for the tree, skew bounded for the port registers and hold. A slew
# of 50 ps at the slow corner keeps clock pins under 60 ps at the typical one with fewer leaves.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 60 -max_slew 50

# Port budgets follow the built tree, so the constraints are read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export SDC_FILE_AGAIN = $(HHD_ROOT)/constraints/hhd_func.sdc
export POST_CTS_TCL = $(HHD_FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10

# stage route

# stage eco

# aims of the repair on the routed layout, in ps
export HHD_ECO_SETUP_MARGIN = 5
export HHD_ECO_HOLD_MARGIN = 5

# stage final
export PRE_FINAL_REPORT_TCL = $(HHD_FLOW_DIR)/final_pre.tcl

# The flow checks of the routed layout time the typical corner too, as sign-off does.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HHD_REPORT_CORNERS = slow typical fast
