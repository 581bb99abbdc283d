# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count 16
set ::scan_band_height [expr {round(2.16 * $dbu)}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

source [file join $::env(HHD_FLOW_DIR) scan_procs.tcl]

# Return the flop that drives a net directly or through one buffer or inverter, else NULL.
proc driving_flop {net} {
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[[$driver getMaster] isSequential]} {
      return [expr {[$driver findITerm CLK] ne "NULL" ? $driver : "NULL"}]
    }
    set inputs [input_nets $driver]
    if {[llength $inputs] != 1} {
      return "NULL"
    }
    set net [lindex $inputs 0]
  }
  return "NULL"
}

# Order flops along horizontal bands, west to east and back.
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $::scan_band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no clock from a port"
    }
    dict lappend domains $root $inst
  }
}
dict for {root flops} $domains {
  puts "Scan flops on $root: [llength $flops]"
}

# A synchronizer's first stage is a flop loaded straight from a flop of another clock.
set first_stages {}
dict for {root flops} $domains {
  foreach flop $flops {
    set data [[$flop findITerm D] getNet]
    set source [expr {$data eq "NULL" ? "NULL" : [driving_flop $data]}]
    if {$source ne "NULL" && [clock_root [[$source findITerm CLK] getNet]] ne $root} {
      dict set first_stages $flop 1
    } elseif {[string match *first_stage* [$flop getName]]} {
      dict set first_stages $flop 1
    }
  }
}
puts "Synchronizer first stages: [dict size $first_stages]"

# The largest domain runs along the serpentine. Each smaller one goes in as one block
# where the serpentine passes nearest its centre.
set ranked [lsort -integer -decreasing -index 1 [lmap {root flops} $domains { list $root [llength $flops] }]]
set order [serpentine [dict get $domains [lindex $ranked 0 0]]]
set inserts {}
foreach entry [lrange $ranked 1 end] {
  set flops [serpentine [dict get $domains [lindex $entry 0]]]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $flops]}]
  set centre_y [expr {$sum_y / [llength $flops]}]
  set best 0
  set best_distance inf
  set index 0
  foreach flop $order {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend inserts [list $best $flops]
}

# chain lengths balanced within one flop
set total [expr {[llength $order] + [tcl::mathop::+ 0 {*}[lmap insert $inserts { llength [lindex $insert 1] }]]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# Keep each inserted block inside one chain, with flops of the main domain at both ends, so that
# every chain starts and ends on the clock of its scan ports.
foreach insert $inserts {
  lassign $insert best flops
  set start 0
  foreach length $lengths {
    if {$best < $start + $length} {
      break
    }
    incr start $length
  }
  set last_start [expr {$start + $length - 1 - [llength $flops]}]
  if {$last_start > $start} {
    set best [expr {min(max($best, $start + 1), $last_start)}]
  }
  set order [linsert $order $best {*}$flops]
}

# cut into chains
set chains {}
set start 0
foreach length $lengths {
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Keep a synchronizer's first stage off the end of the chain, and bank registers off both
  # ends. Bank registers hang below the bank gates, over 100 ps after the mean arrival of the
  # port registers, so a chain end there breaks the port register rule.
  set last [expr {[llength $members] - 1}]
  set index $last
  while {$index > 0 && ([dict exists $first_stages [lindex $members $index]] ||
                        [string match *.banks*.bank_unit.* [[lindex $members $index] getName]])} {
    incr index -1
  }
  if {$index != $last} {
    set keeper [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $keeper
  }
  set index 0
  while {$index < $last && [string match *.banks*.bank_unit.* [[lindex $members $index] getName]]} {
    incr index
  }
  if {$index != 0} {
    set keeper [lindex $members $index]
    set members [linsert [lreplace $members $index $index] 0 $keeper]
  }
  lappend chains $members
}

# stitch, with a lockup latch where the clock changes
set lockups 0
set chain 0
set record {}
foreach members $chains {
  set previous_net [port_net $block "scan_in\[$chain\]"]
  set previous_flop "NULL"
  set names {}
  foreach flop $members {
    if {$previous_flop ne "NULL"} {
      set previous_clock [[$previous_flop findITerm CLK] getNet]
      if {[clock_root $previous_clock] ne [clock_root [[$flop findITerm CLK] getNet]]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
        [$latch findITerm CLK] connect $previous_clock
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
        [$latch findITerm Q] connect $previous_net
        lassign [$previous_flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend names [$latch getName]
        incr lockups
      }
    }
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous_net

    # a flop whose output nothing reads still drives the chain
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous_net [$output getNet]
    set previous_flop $flop
    lappend names [$flop getName]
  }

  # the last flop drives the scan output in place of its tie
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    drop_idle_tie $tie_net
  }
  $out_port connect $previous_net
  lappend record [concat $chain [llength $members] $names]
  incr chain
}

# join the lockup latches' supply pins to the grid
global_connect
puts "Stitched $chain chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}] flops, with $lockups lockup latches"

# keep the chains for the shift simulation
set handle [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $handle [join $record \n]
close $handle
