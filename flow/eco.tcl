# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_PROCS)
set spef $::env(RESULTS_DIR)/5_route_eco.spef

# Extract the routed wires and read them at every corner. The extraction alone leaves the
# timer without wires, so its figures come only from the SPEF read back.
proc time_extracted {spef} {
  extract_routed $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report the worst setup and hold slack at each corner.
proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      puts [format "%s %s %s %.2f %s" $label $kind $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# libraries, layout and wire values, without the stage's own constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The committed constraints are read on extracted wires, as sign-off reads them, so that the
# port budgets count from the routed tree's mean arrival and not from the estimate after CTS.
define_process_corner -ext_model_index 0 X
time_extracted $spef
set ::clock_tree_built 1
log_cmd read_sdc $::env(SDC_FILE_AGAIN)
set_propagated_clock [all_clocks]
report_corners routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fillers come out so that repairs find room, and go back once the rounds are routed.
remove_fillers

# repair on extracted wires, aiming past the last few ps by which the flow and sign-off differ
repair_routed $::env(HHD_ECO_SETUP_MARGIN) $::env(HHD_ECO_HOLD_MARGIN) $::env(RCX_RULES)

# fillers back, supplies of new cells joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# slack after the rounds, on a fresh extraction
time_extracted $spef
report_corners repaired
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
