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

# Reroute the pins around each marker that the repair's routing leaves. A bank macro's read
# data pins end 0.024 um short of its supply bars on M4, and once their access is blocked,
# each later pass keeps the same wires and the same faults. Their wires are removed and routed
# again from the guides, with the other pins of the macro within 0.7 um.
proc mend_markers {report rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  for {set round 1} {$round <= $rounds} {incr round} {
    drt::check_drc -output_file $report
    set text [read [set file [open $report]]][close $file]
    set nets [dict create]
    set markers 0
    foreach {all sources x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
      incr markers
      set low [expr {round(($y1 - 0.7) * $dbu)}]
      set high [expr {round(($y2 + 0.7) * $dbu)}]
      set left [expr {round(($x1 - 0.7) * $dbu)}]
      set right [expr {round(($x2 + 0.7) * $dbu)}]
      foreach source $sources {
        if {[string match net:* $source]} {
          set net [$block findNet [string range $source 4 end]]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
          }
        } elseif {[string match inst:* $source]} {
          set inst [$block findInst [string range $source 5 end]]
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
              continue
            }
            set box [$iterm getBBox]
            if {[$box yMax] >= $low && [$box yMin] <= $high && [$box xMax] >= $left && [$box xMin] <= $right} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
    if {$markers != [regexp -all {violation type} $text]} {
      error "unread router markers in $report"
    }
    puts "Mending round $round: $markers router markers, [dict size $nets] nets to route again"
    if {$markers == 0} {
      return
    }
    if {[dict size $nets] == 0} {
      error "router markers without a signal net: $report"
    }

    # route the nets again from their guides
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 16 -verbose 1 \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  }
  drt::check_drc -output_file $report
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
mend_markers $::env(REPORTS_DIR)/5_route_eco_drc.rpt 5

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
