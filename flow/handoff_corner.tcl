# Timing views of one corner

source $::env(LAYOUT_PROCS)
set started [clock seconds]
proc progress {text} {
  puts "handoff $::env(HANDOFF_CORNER): $text ([expr {[clock seconds] - $::started}] s)"
}

# read the corner's libraries and the layout
if {![llength $::env(HANDOFF_LIBS)]} {
  error "no Liberty files for corner $::env(HANDOFF_CORNER)"
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
progress "libraries and layout read"

# Extract with the flow's rules, which hold one model, so every corner gets the same wires. The
# routed layout has router faults that the flow's own reports also extract through.
define_process_corner -ext_model_index 0 X
extract_routed $::env(HANDOFF_RCX)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)
progress "parasitics extracted into $::env(HANDOFF_SPEF)"

# Read the constraints once the tree's latencies can be measured, since port budgets count from them.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
progress "constraints read"

# report the corner's slack and report stream timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -to [get_ports rpt_data*] -digits 1
report_checks -path_delay min -to [get_ports rpt_data*] -digits 1

# write the corner's model
write_timing_model -library_name hhd_$::env(HANDOFF_CORNER) -cell_name hhd $::env(HANDOFF_LIB)
progress "timing model written to $::env(HANDOFF_LIB)"
