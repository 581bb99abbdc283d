# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_PROCS)
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# time the layout as routed, on extracted wires, at both corners
define_process_corner -ext_model_index 0 X
extract_routed $::env(RCX_RULES)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fillers come out so that repairs find room, and go back once the rounds are routed.
remove_fillers

# Repair on extracted wires, with a hold margin that covers the sign-off's own extraction.
repair_routed $::env(HHD_ECO_SETUP_MARGIN) $::env(HHD_ECO_HOLD_MARGIN) $::env(RCX_RULES)

# fillers back, supplies of new cells joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# slack after the rounds
extract_routed $::env(RCX_RULES)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
