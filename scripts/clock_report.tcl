# Clock insertion delay and skew

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB_NAME) $::env(STAGE_SDC_NAME)
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_SPEF)] && [file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
  puts "Parasitics from $::env(STAGE_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

# Return the unit of an instance: its first level of hierarchy.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  set dot [string first . $name]
  expr {$dot < 0 ? "(top)" : [string range $name 0 [expr {$dot - 1}]]}
}

# Print count, earliest, mean, latest and spread of a list of arrivals in ps.
proc summary {label values} {
  if {![llength $values]} {
    puts [format "%-44s %7d" $label 0]
    return
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%-44s %7d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# gather late arrivals at register and memory clock pins, by clock and unit
set registers {}
set memories {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  set inst [get_property $pin instance]
  if {[string match fake* [get_property [get_property $inst liberty_cell] name]]} {
    dict lappend memories $clock [list [get_full_name $pin] $arrival]
  } else {
    dict lappend registers $clock [list [unit_of [get_full_name $inst]] $arrival]
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    puts "Memory clock pin [get_full_name $pin] has no clock"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set full [get_full_name $pin]
  if {![dict exists $memories $clock] || [lsearch -exact -index 0 [dict get $memories $clock] $full] < 0} {
    dict lappend memories $clock [list $full [get_property $pin arrival_max_rise]]
  }
}

# insertion delay at the slow corner, late edge
puts "\nClock arrival at the rising edge, slow corner (ps)"
puts [format "%-44s %7s %8s %8s %8s %8s" "clock and sinks" pins earliest mean latest spread]
dict for {clock entries} $registers {
  summary "$clock registers" [lmap entry $entries { lindex $entry 1 }]
  if {[dict exists $memories $clock]} {
    summary "$clock memories" [lmap entry [dict get $memories $clock] { lindex $entry 1 }]
  }
  set units {}
  foreach entry $entries {
    dict lappend units [lindex $entry 0] [lindex $entry 1]
  }
  foreach unit [lsort -dictionary [dict keys $units]] {
    summary "  $unit" [dict get $units $unit]
  }
}

# each memory clock pin against the mean of its clock's registers
puts "\nMemory clock pins against the register mean (ps)"
dict for {clock entries} $memories {
  set values [lmap entry [dict get $registers $clock] { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  foreach entry [lsort -index 0 -dictionary $entries] {
    lassign $entry pin arrival
    puts [format "%-64s %8.1f %+8.1f" $pin $arrival [expr {$arrival - $mean}]]
  }
}

# Registers on port paths against the mean of their clock, as the port budgets count from it.
puts "\nPort registers against the register mean (ps)"
source [file join $::env(HHD_FLOW_DIR) clock_procs.tcl]
set port_cells [port_registers]
puts "Port paths reach [dict size $port_cells] cells"
set means {}
dict for {clock entries} $registers {
  set values [lmap entry $entries { lindex $entry 1 }]
  dict set means $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set offsets {}
foreach inst [dict values $port_cells] {
  foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    dict lappend offsets $clock [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
  }
}
dict for {clock values} $offsets {
  summary "$clock port registers" $values
}

# skew between registers joined by a path, as the timer reports it
report_clock_skew
report_clock_skew -hold
report_clock_latency
