# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_PROCS)
source [file join $::env(HHD_FLOW_DIR) scan_procs.tcl]
source [file join $::env(HHD_FLOW_DIR) clock_procs.tcl]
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
# again from the guides, with the other pins of the macro within 0.7 um in the first round and
# 0.7 um more in each later one: with the same 11 nets freed in every round, one layout kept
# its 3 markers at a register file's read data pin through all five.
proc mend_markers {report rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  for {set round 1} {$round <= $rounds} {incr round} {
    drt::check_drc -output_file $report
    set text [read [set file [open $report]]][close $file]
    set nets [dict create]
    set markers 0
    set reach [expr {0.7 * $round}]
    foreach {all sources x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
      incr markers
      set low [expr {round(($y1 - $reach) * $dbu)}]
      set high [expr {round(($y2 + $reach) * $dbu)}]
      set left [expr {round(($x1 - $reach) * $dbu)}]
      set right [expr {round(($x2 + $reach) * $dbu)}]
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
    # Free the nets of the cells beside each marker too. A register file pin that lies across a
    # supply bar can only be reached by a planar wire from the west, and the wires of nearby
    # cells can hold that track through every round.
    foreach {all sources x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
      set cell_reach [expr {2.0 * $round}]
      set low [expr {round(($y1 - $cell_reach) * $dbu)}]
      set high [expr {round(($y2 + $cell_reach) * $dbu)}]
      set left [expr {round(($x1 - $cell_reach) * $dbu)}]
      set right [expr {round(($x2 + $cell_reach) * $dbu)}]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box yMax] < $low || [$box yMin] > $high || [$box xMax] < $left || [$box xMin] > $right} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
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

# Bring the port registers that the routed tree left late back toward their clock's mean, as
# the tree's step does on estimated wires. Routed clock wires can run far longer than their
# estimate: in one layout a net of the collector's unit tree spread over 113 by 55 um was
# routed in 240 um, its west end saw 149 ps of slew, and a chain head behind it, on time after
# the tree, came 39 ps after the mean. Each late register is hung as balance_port_register
# finds, from its offset on extracted wires; only the new buffers are legalized, the changed
# nets are routed again, and the timer is left on estimated wires.
proc balance_port_clocks {window} {
  set block [ord::get_db_block]
  set cells [port_registers]
  report_port_offsets $cells $window
  set offsets [dict map {name entry} [port_offsets $cells [clock_means]] { lindex $entry 2 }]
  set late [late_port_registers $cells [clock_means] $window]
  if {![llength $late]} {
    return
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  set changed {}
  set buffers {}
  set moved_gates {}
  foreach entry $late {
    lassign $entry name clock_pin
    set gate [nearest_gate $clock_pin]
    if {[dict get $offsets $name] <= $window || ($gate ne "NULL" && [$gate getName] in $moved_gates)} {
      continue
    }
    set net_before [[$clock_pin getNet] getName]
    set gate_net_before [expr {$gate eq "NULL" ? "" : [[[$gate findITerm CLK] getNet] getName]}]
    set name_new "port_clock_eco_[llength $buffers]"
    set choice [balance_port_register $name $offsets $cells $window $moved_gates $name_new]
    if {![llength $choice]} {
      puts [format "Port register %s stays %+.1f ps from the mean: no net within reach wins 5 ps" \
        $name [dict get $offsets $name]]
      continue
    }
    lassign $choice node net foreseen offsets_after
    if {[string match ICG* [[[$node getInst] getMaster] getName]]} {
      lappend moved_gates [[$node getInst] getName]
      dict set changed $gate_net_before 1
    } else {
      dict set changed $net_before 1
    }
    dict set changed $net 1
    lappend buffers [$block findInst $name_new]
    puts [format "Port register %s, %+.1f ps from the mean, hung by its %s from %s: about %+.1f ps" \
      $name [dict get $offsets $name] [[$node getInst] getName] $net $foreseen]
    set offsets $offsets_after
  }
  if {![llength $buffers]} {
    global_route -end_incremental
    return
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 16 -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  puts "Hung [llength $buffers] clock nodes of port registers by buffers of their own"
}

# Hang the port registers that lie early on one clock net together from a buffer of their own on
# that net, which delays them by the buffer. Such registers sit on a tree net with no gate above
# them, and hung apart, each one would leave its partner on the net earlier still.
proc delay_early_port_clocks {window} {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {name entry} [port_offsets [port_registers] [clock_means]] {
    lassign $entry clock_pin clock offset
    if {$offset < -$window} {
      dict lappend groups [[$clock_pin getNet] getName] $clock_pin
    }
  }
  if {![dict size $groups]} {
    return
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  set buffers {}
  set changed {}
  dict for {net pins} $groups {
    set name "port_clock_early_[llength $buffers]"
    set buffer [hang_node [lindex $pins 0] [$block findNet $net] $name]
    set leaf [[$buffer findITerm Y] getNet]
    foreach pin [lrange $pins 1 end] {
      $pin disconnect
      $pin connect $leaf
    }
    lappend buffers $buffer
    lappend changed $net [$leaf getName]
    puts "Hung [llength $pins] early port registers of $net by $name"
  }

  # legalize the new buffers alone and route the changed nets again
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 16 -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

# Delay the core reset into the clear pins of its synchronizer by a chain of buffers of their own.
# In shift mode the tester drives rst_core_n as a clocked input, with its budget counted from the
# clock's mean arrival, and the synchronizer's flops take a late leaf of the tree: on one layout
# their removal check missed by 10.5 ps at SS, 9.9 at TT and 4.6 at FF. The functional constraints
# bound the reset by set_max_delay alone, with no removal check, so the flow's hold repair cannot
# see that miss. Two small buffers add about 30 ps at SS and 18 at FF; the functional bound keeps
# over 500 ps.
proc delay_reset_clears {count} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match {reset_sync.stages*} [$inst getName]]} {
      set pin [$inst findITerm RESETN]
      if {$pin ne "NULL"} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "no clear pin of the reset synchronizer found"
  }
  set net [[lindex $pins 0] getNet]
  foreach pin $pins {
    if {[[$pin getNet] getName] ne [$net getName]} {
      error "the reset synchronizer's clear pins lie on more than one net"
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set changed [list [$net getName]]
  set buffers {}
  set source $net
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master "reset_clear_delay_$i"]
    set leaf [odb::dbNet_create $block "reset_clear_delay_${i}_net"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $leaf
    lappend buffers $buffer
    lappend changed [$leaf getName]
    set source $leaf
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $source
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "Delayed the [llength $pins] clear pins of the reset synchronizer by $count buffers"

  # legalize the new buffers alone and route the changed nets again
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 16 -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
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

# Port registers toward their clock's mean where one lies over 30 ps from it: 5% of the period
# less the 4 ps by which the flow's extraction read such registers later than sign-off's. The
# routing that a move needs again can leave markers at the bank macros' pins that the mending
# does not clear, so the step waits for a register that would break the rule.
balance_port_clocks 30.0
delay_early_port_clocks 30.0
delay_reset_clears 2
time_extracted $spef
report_corners balanced

# Repair on extracted wires, aiming past the last few ps by which the flow and sign-off differ.
# scan_en is left free here, since held at 0 it gives each net of its tree an ideal input: one
# report buffer SE pin read 176 ps so and 358 ps with scan_en free, against the 320 ps limit.
unset_case_analysis [get_ports scan_en]
repair_routed $::env(HHD_ECO_SETUP_MARGIN) $::env(HHD_ECO_HOLD_MARGIN) $::env(RCX_RULES)
set_case_analysis 0 [get_ports scan_en]
mend_markers $::env(REPORTS_DIR)/5_route_eco_drc.rpt 5

# fillers back, supplies of new cells joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# slack after the rounds, on a fresh extraction
time_extracted $spef
report_corners repaired
report_port_offsets [port_registers] 30.0
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis [get_ports scan_en]
puts "Limits with scan_en free:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
