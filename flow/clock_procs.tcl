# Clock tree helpers for the repair after the tree

# Return the clock pins of the flops that drive a net, through at most a few levels of logic.
proc launch_pins {net depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set clock_pin [$driver findITerm CLK]
  if {$clock_pin ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
    return [list $clock_pin]
  }
  if {$depth == 0} {
    return {}
  }
  set pins {}
  foreach input [input_nets $driver] {
    if {$input ne "NULL"} {
      lappend pins {*}[launch_pins $input [expr {$depth - 1}]]
    }
  }
  return $pins
}

# Return the nets of a clock net's own tree, itself and those behind its buffers but not behind
# its gates, each with its depth in buffers.
proc tree_nets {net} {
  set nets [dict create [$net getName] 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set depth [dict get $nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $nets [$next getName]]} {
          dict set nets [$next getName] [expr {$depth + 1}]
          lappend queue $next
        }
      }
    }
  }
  return $nets
}

# Return the net of a clock net's own tree, and its estimated arrival, whose driver's arrival
# plus a leaf delay and 0.8 ps a micrometre to a point comes nearest a target arrival in ps.
proc nearest_tree_net {own pin_x pin_y leaf_delay target} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set best ""
  set best_error inf
  set best_estimate ""
  foreach name [dict keys [tree_nets $own]] {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "NULL"} {
      continue
    }
    set output ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_property [sta::db_to_sta_pin $iterm] arrival_max]
      }
    }
    if {![string is double -strict $output]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$output + $leaf_delay + 0.8 * $distance}]
    set error [expr {abs($estimate - $target)}]
    if {$error < $best_error} {
      set best $name
      set best_error $error
      set best_estimate $estimate
    }
  }
  return [list $best $best_estimate]
}

# Return the late arrival of a clock pin at its rising edge.
proc clock_pin_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Return the root net of a node's unit tree: up through buffers to a gate's or a port's net.
proc tree_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Return the mean late arrival of each clock over all its register clock pins.
proc clock_means {} {
  set sums {}
  set counts {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $sums $clock]} {
      dict set sums $clock 0.0
      dict set counts $clock 0
    }
    dict incr counts $clock
    dict set sums $clock [expr {[dict get $sums $clock] + [get_property $pin arrival_max_rise]}]
  }
  set means {}
  dict for {clock sum} $sums {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
  }
  return $means
}

# Return, for each register among some timer instances, its clock pin, its clock and its arrival
# less its clock's mean arrival.
proc port_offsets {port_cells means} {
  set offsets {}
  dict for {name cell} $port_cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set clocks [get_property [sta::db_to_sta_pin $clock_pin] clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    dict set offsets $name [list $clock_pin $clock [expr {[clock_pin_arrival $clock_pin] - [dict get $means $clock]}]]
  }
  return $offsets
}

# Return the pins of a clock net's own tree within a reach in um of a point, each as its net,
# its late arrival and its distance.
proc tree_taps {own x y reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set taps {}
  foreach name [dict keys [tree_nets $own]] {
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set arrival [clock_pin_arrival $iterm]
      if {[string is double -strict $arrival]} {
        lappend taps [list $name $arrival $distance]
      }
    }
  }
  return $taps
}

# Return the timer instances on port paths, by name: the registers that inputs other than clocks,
# test controls and the core reset reach first, and those that reach an output. Inputs take the
# endpoints of the timer's paths, which end at the first register, because a fan-out walk goes
# on through register and reset arcs; outputs take the fan-in walk, which stops at register
# clock pins. The asynchronous core reset reaches every register through the synchronizer.
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {![dict exists $clock_ports [get_full_name $port]] && [get_name $port] ni {scan_en test_mode rst_core_n}} {
      lappend data_inputs $port
    }
  }
  set cells {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max \
      -group_path_count [llength [all_registers -clock_pins]] -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_property $pin instance]] [get_property $pin instance]
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {![get_property $pin is_port]} {
        dict set cells [get_full_name [get_property $pin instance]] [get_property $pin instance]
      }
    }
  }
  if {![dict size $cells]} {
    error "no register on a port path"
  }
  return $cells
}

# Return the port registers later than a window after their clock's mean, latest first, each as
# its name, clock pin, clock and offset.
proc late_port_registers {cells means window} {
  set late {}
  dict for {name entry} [port_offsets $cells $means] {
    lassign $entry clock_pin clock offset
    if {$offset > $window} {
      lappend late [list $name $clock_pin $clock $offset]
    }
  }
  return [lsort -real -decreasing -index 3 $late]
}

# Return the clock gate nearest above a clock pin, through buffers, else NULL.
proc nearest_gate {clock_pin} {
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      return "NULL"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Return the pins that a gate clocks through its own tree's buffers.
proc gate_sinks {gate} {
  set block [ord::get_db_block]
  set sinks 0
  foreach name [dict keys [tree_nets [[$gate findITerm GCLK] getNet]]] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
  }
  return $sinks
}

# Return the late arrival at each port register's clock pin, by name.
proc port_arrivals {cells} {
  set arrivals {}
  dict for {name entry} [port_offsets $cells [dict map {clock mean} [clock_means] { expr 0.0 }]] {
    dict set arrivals $name [lindex $entry 2]
  }
  return $arrivals
}

# Bring a late port register toward its clock's mean. The register's own clock pin is tried on
# the nets of its gate's tree; then, if the lateness lies above the gate, the gate's clock pin
# on the nets of the tree above it, where the gate clocks at most 64 pins and has not been
# moved already. A node hangs by a buffer of its own from a net of the tree within 100 um that
# a buffer drives, not a gate or the port: the eight nets whose pins there, plus the buffer's
# 20 ps and 0.3 ps a micrometre of distance, come nearest its target are tried, on wires
# estimated again for each trial, and each port register's change of arrival in the trial is
# added to its offset. The trial that brings the register nearest the mean is kept if it wins
# 5 ps and moves no other port register beyond the window or its offset before. Return the
# node, the net, the register's offset foreseen and every port register's offset foreseen, or
# an empty list. The timer is left on estimated wires.
proc balance_port_register {register offsets cells window moved_gates name} {
  set block [ord::get_db_block]
  set clock_pin [[sta::sta_to_db_inst [dict get $cells $register]] findITerm CLK]
  set offset [dict get $offsets $register]
  estimate_parasitics -placement
  set base [port_arrivals $cells]
  set nodes [list $clock_pin]
  set gate [nearest_gate $clock_pin]
  if {$gate ne "NULL" && [$gate getName] ni $moved_gates && [gate_sinks $gate] <= 64} {
    lappend nodes [$gate findITerm CLK]
  }
  set best {}
  set best_offset $offset
  foreach node $nodes {
    set target [expr {[clock_pin_arrival $node] - $offset - 20.0}]
    lassign [[$node getInst] getLocation] x y
    set ranked {}
    foreach tap [tree_taps [tree_root $node] $x $y 100.0] {
      lassign $tap net arrival distance
      set driver [net_driver [$block findNet $net]]
      if {$net ne [[$node getNet] getName] && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend ranked [list $net [expr {abs($arrival + 0.3 * $distance - $target)}]]
      }
    }
    set tried {}
    foreach tap [lsort -real -index 1 $ranked] {
      set net [lindex $tap 0]
      if {$net in $tried} {
        continue
      }
      if {[llength $tried] == 8} {
        break
      }
      lappend tried $net
      set original [$node getNet]
      set buffer [hang_node $node [$block findNet $net] $name]
      estimate_parasitics -placement
      set foreseen {}
      set spoilt 0
      dict for {other arrival} [port_arrivals $cells] {
        set before [dict get $offsets $other]
        set after [expr {$before + $arrival - [dict get $base $other]}]
        dict set foreseen $other $after
        if {$other ne $register && abs($after) > max($window, abs($before)) + 0.5} {
          set spoilt 1
        }
      }
      set leaf [[$buffer findITerm Y] getNet]
      $node disconnect
      $node connect $original
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
      set after [dict get $foreseen $register]
      if {!$spoilt && abs($after) < abs($best_offset) - 5.0} {
        set best [list $node $net $after $foreseen]
        set best_offset $after
      }
    }
  }
  if {[llength $best]} {
    lassign $best node net
    hang_node $node [$block findNet $net] $name
  }
  estimate_parasitics -placement
  return $best
}

# Hang a clock node from a net by a buffer of its own placed on it; return the buffer.
proc hang_node {node net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  lassign [[$node getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $node disconnect
  $node connect $leaf
  return $buffer
}

# Print the port registers outside a window of their clock's mean and the worst offset.
proc report_port_offsets {cells window} {
  set worst 0.0
  set outside 0
  set offsets [port_offsets $cells [clock_means]]
  dict for {name entry} $offsets {
    set offset [lindex $entry 2]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $window} {
      incr outside
      puts [format "Port register %s stays %+.1f ps from its clock's mean" $name $offset]
    }
  }
  puts [format "%d of %d port registers lie over %.0f ps from their clock's mean, the worst %+.1f ps" \
    $outside [dict size $offsets] $window $worst]
}

