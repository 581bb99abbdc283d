# Timing summary of a stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB_NAME) $::env(STAGE_SDC_NAME)
estimate_parasitics -placement

report_wns
report_tns

# Return the unit of a pin: its first level, or the port itself.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  set dot [string first . $name]
  expr {$dot < 0 ? "(ports and top)" : [string range $name 0 [expr {$dot - 1}]]}
}

# failing endpoints by unit of start and end
set counts {}
set worst {}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  dict incr counts $key
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start $end]
  }
}
puts "\nFailing endpoints: [llength $ends]"
puts [format "%-50s %8s %10s  %s" "start unit -> end unit" endpoints "worst ps" "worst path"]
foreach key [lsort -command {apply {{a b} {
  upvar counts counts
  expr {[dict get $counts $b] - [dict get $counts $a]}
}}} [dict keys $counts]] {
  lassign [dict get $worst $key] slack start end
  puts [format "%-50s %8d %10.1f  %s -> %s" $key [dict get $counts $key] $slack $start $end]
}
