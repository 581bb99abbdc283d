# Flow checks of a stage

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_PROCS)
set out $::env(CHECK_DIR)
file mkdir $out

# Time every corner that sign-off times, the typical one too.
set ::env(CORNERS) $::env(HHD_REPORT_CORNERS)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB_NAME)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set routed [expr {[llength [lsearch -all -inline -not [lmap net [$block getNets] { $net getWire }] NULL]] > 0}]

# Write lines to a report file.
proc write_report {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts "Wrote $path"
}

# Each object that the committed constraints name must exist. They are read before timing, so that
# no port budget takes a reference pin that a later read would replace. The functional ones come
# last, and the shift mode's exceptions are a subset of theirs. The shift mode delays a port that
# the functional mode leaves to set_max_delay alone (rst_core_n), so every port delay is removed
# before each file is read.
foreach sdc [lsort -decreasing [glob [file dirname $::env(HHD_FLOW_DIR)]/constraints/*.sdc]] {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  tee -variable text -quiet [list read_sdc $sdc]
  set misses [lsearch -all -inline -regexp [split $text \n] {(?i)not found|matches nothing|no such|unknown}]
  write_report $out/sdc_[file rootname [file tail $sdc]].rpt [concat [list "sdc $sdc" "misses [llength $misses]"] $misses]
}

# Parasitics of a routed stage are extracted and read back at each corner, since the extraction
# alone leaves the timer without wires. The committed constraints are then read, so that port
# budgets count from the routed tree as at sign-off. A placed stage keeps its own constraints.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_routed $::env(RCX_RULES)
  set spef $out/stage.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(SDC_FILE_AGAIN)
  set parasitics extracted
} else {
  log_cmd read_sdc $::env(RESULTS_DIR)/$::env(STAGE_SDC_NAME)
  estimate_parasitics -placement
  set parasitics placement
}
set_propagated_clock [all_clocks]

# slack at each corner and over all, and endpoints without a check
tee -file $out/check_setup.rpt -quiet { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set lines [list "parasitics $parasitics"]
set ends {}
foreach {kind delay} {setup max hold min} {
  set worst {}
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "no $kind path at corner $corner"
    }
    set slack [format %.2f [get_property $path slack]]
    lappend worst $slack
    lappend lines "${kind}_$corner $slack"
    lappend ends "$kind $corner $slack [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  lappend lines "$kind [tcl::mathfunc::min {*}$worst]"
}
foreach {kind delay} {setup max hold min} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  lappend lines "${kind}_failing $count"
}
write_report $out/slack.rpt [concat $lines $ends]

# Registers on port paths against their clock's mean arrival at its registers, from which the
# port budgets count, at the slow corner's late edge; sign-off's rule for ASAP7 holds them
# within 5% of the period or 30 ps, whichever is more.
if {$routed} {
  source [file join $::env(HHD_FLOW_DIR) scan_procs.tcl]
  source [file join $::env(HHD_FLOW_DIR) clock_procs.tcl]
  set lines {}
  set worst {}
  set counts {}
  set offsets [port_offsets [port_registers] [clock_means]]
  dict for {name entry} $offsets {
    lassign $entry clock_pin clock offset
    dict incr counts $clock
    if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
      dict set worst $clock [list $offset $name]
    }
  }
  lappend lines "port_registers [dict size $offsets]"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $worst $name]} {
      continue
    }
    lassign [dict get $worst $name] offset register
    lappend lines "port_registers_$name [dict get $counts $name]"
    lappend lines [format "port_offset_%s %.2f" $name $offset]
    lappend lines [format "port_limit_%s %.2f" $name [expr {max(0.05 * [get_property $clock period], 30.0)}]]
    lappend lines "latest $name $register"
  }
  write_report $out/ports.rpt $lines
}

# macros: inside the core, on the placement grid, in a legal orientation, clear of each other
set core [$block getCoreArea]
set macros {}
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set faults {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults outside_core
  }
  lassign [$inst getLocation] x y
  set grid [expr {[[$block getTech] hasManufacturingGrid] ? [[$block getTech] getManufacturingGrid] : 1}]
  if {$x % $grid || $y % $grid} {
    lappend faults off_grid
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults orientation
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  lappend lines [format "macro %s %.3f %.3f %s %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$inst getOrient] [expr {[llength $faults] ? [join $faults ,] : "ok"}]]
}
set illegal [llength [lsearch -all -not $lines "* ok"]]
write_report $out/macros.rpt [concat [list "macros [llength $macros]" "illegal $illegal"] $lines]

# supplies: every supply pin on a net of its kind, and each grid joined up
set lines {}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 50} {
        lappend lines "open [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
    incr grid_faults
    lappend lines "grid $net: $message"
  }
}
write_report $out/supply.rpt [concat [list "unconnected_supply_pins $open" "grid_faults $grid_faults"] $lines]

# placement legality
set placement_faults [catch {check_placement -verbose} message]
write_report $out/placement.rpt [list "placement_faults $placement_faults" $message]

# routing: signal nets of two or more pins without wires, and opens by metal
if {$routed} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set opens [check_wiring]
  write_report $out/routing.rpt [concat [list "unrouted_nets [llength $unrouted]" "wiring_faults $opens"] \
    [lrange $unrouted 0 49]]
}
