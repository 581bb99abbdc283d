# Repair after the clock tree

set block [ord::get_db_block]

source [file join $::env(HHD_FLOW_DIR) scan_procs.tcl]
source [file join $::env(HHD_FLOW_DIR) clock_procs.tcl]

# Budgets count against the mean arrival of the built tree, so the constraints are read again.
#
# Hang each memory's clock gates on the net of its own clock tree whose arrival, through a
# buffer and the gate beside the memory, comes nearest the median arrival at the flops that
# launch into it, less 15 ps for the 50 ps of hold that the memory needs. Clocked from its own
# net's root, a memory sat up to 130 ps behind those flops; clocked from the first gate, a
# table memory sat 170 ps ahead of them and its long enable path failed. A net behind a
# register-level gate is never taken, since it stops with that gate's enable.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE_AGAIN)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set memories {}
foreach entry $::hhd_memory_clocks {
  lassign $entry inst_name kind name net_name
  dict lappend memories $inst_name [list $kind $name $net_name]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set hung 0
dict for {inst_name pins} $memories {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] kind name net_name
  set own [$block findNet $net_name]
  if {$own eq "NULL"} {
    error "clock net $net_name of $inst_name is gone after the tree"
  }
  set arrivals {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach clock_pin [launch_pins $net 3] {
      set arrival [get_property [sta::db_to_sta_pin $clock_pin] arrival_max]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  if {![llength $arrivals]} {
    error "no clocked flop launches into $inst_name"
  }
  set arrivals [lsort -real $arrivals]
  set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - 15.0}]

  # The tree net whose estimated arrival at the memory comes nearest. The buffer and a gate
  # together take about 35 ps, the buffer alone into both pins of an ungated memory 20 ps.
  if {$kind eq "gate"} {
    lassign [[$block findInst $name] getLocation] pin_x pin_y
    set leaf_delay 35.0
  } else {
    set pin_box [[$inst findITerm $name] getBBox]
    set pin_x [expr {[$pin_box xMin] - round(2 * $dbu)}]
    set pin_y [$pin_box yMin]
    set leaf_delay 20.0
  }
  lassign [nearest_tree_net $own $pin_x $pin_y $leaf_delay $target] best best_estimate
  if {$best eq ""} {
    error "no net of the clock tree of $inst_name has a timed driver"
  }

  # a buffer beside the gates drives the last stretch
  set buffer [odb::dbInst_create $block $buffer_master "memory_clock_$hung"]
  set leaf [odb::dbNet_create $block "memory_clock_${hung}_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $best]
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set gates {}
  foreach pin $pins {
    lassign $pin kind name
    if {$kind eq "gate"} {
      [[$block findInst $name] findITerm CLK] connect $leaf
      lappend gates [$block findInst $name]
    } else {
      [$inst findITerm $name] connect $leaf
    }
  }
  # The gates and their buffer switch every cycle into the memory's clock pins. Side by side on
  # one VDD rail, at the top row of the north-east bank channel, they drew that rail 2.2 mV below
  # the rest of the channel. Each goes on a rail of its own, two rail pitches below the last,
  # from the highest gate down.
  if {[llength $gates]} {
    set top [lindex [lsort -integer -decreasing [lmap gate $gates {lindex [$gate getLocation] 1}]] 0]
    set step [expr {4 * $row_height}]
    set order 0
    foreach cell [concat [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] \
        [list $buffer]] {
      $cell setLocation [lindex [$cell getLocation] 0] [expr {max($core_bottom, $top - $order * $step)}]
      incr order
    }
  }
  puts [format "Memory %s clocked from %s, about %.0f ps against a target of %.0f ps (launch %.0f to %.0f)" \
    $inst_name $best $best_estimate $target [lindex $arrivals 0] [lindex $arrivals end]]
  incr hung
}
puts "Hung $hung memories on their own register trees"
detailed_placement

# join the new buffers' supply pins to the grid
global_connect

# wires again with the memories on the tree
estimate_parasitics -placement

# Size the small buffers of the scan enable tree up to BUFx6f and keep every buffer of it as it
# is. The functional constraints hold scan_en at 0, so the repairs see no slew on that tree and
# shrank its buffers as if idle: BUFx2 drivers on nets of 100 um left scan-enable pins at up to
# 382 ps against 320 ps at sign-off.
set scan_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set queue [list [port_net $block scan_en]]
set kept 0
set resized 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {^BUFx[2-5]_} [[$inst getMaster] getName]]} {
      $inst swapMaster $scan_buffer_master
      incr resized
    }
    $inst setDoNotTouch 1
    incr kept
    lappend queue [[$inst findITerm Y] getNet]
  }
}
puts "Kept $kept scan enable buffers, $resized of them sized up to BUFx6f"
detailed_placement
global_connect
estimate_parasitics -placement

source [file join $::env(HHD_FLOW_DIR) port_clocks.tcl]

# slack of the built tree before repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -through [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] -format full_clock
report_checks -path_delay max -format full_clock
repair_timing_helper
detailed_placement
