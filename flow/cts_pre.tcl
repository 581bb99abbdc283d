# Clock structure before the tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

source [file join $::env(HHD_FLOW_DIR) scan_procs.tcl]

# Drop the unit regions once their cells are placed. The tree builder keeps its buffers out
# of a region whose group they are not in, so a gated branch inside the report or an ingress
# region was driven from a buffer beyond the region's edge, up to 49 um away, and its
# registers came up to 104 ps after the mean clock arrival. The repairs' buffers gain the
# same room.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Dropped region [$region getName]"
  odb::dbRegion_destroy $region
}

# Return the flop behind a net, through single-input cells such as the inverter on QN.
proc source_flop {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[$driver findITerm CLK] ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inputs [input_nets $driver]
    if {[llength $inputs] != 1} {
      return "NULL"
    }
    set net [lindex $inputs 0]
  }
  return "NULL"
}

# Return the centre of the placed cells whose names start with a prefix.
proc unit_centre {block prefix} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Each trunk runs south from its clock port at the north edge down the centre column to the
# middle of the core, and from there east and west across it, past the rows and the centre.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_x {}
foreach port {clk_core clk_fabric} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  dict set trunk_x $port [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Return the point of a trunk nearest to a point.
proc trunk_point {spine_x middle core x y} {
  set down [list $spine_x [expr {max($middle, min([$core yMax], $y))}]]
  set across [list [expr {max([$core xMin], min([$core xMax], $x))}] $middle]
  set down_distance [expr {abs($x - [lindex $down 0]) + abs($y - [lindex $down 1])}]
  set across_distance [expr {abs($x - [lindex $across 0]) + abs($y - [lindex $across 1])}]
  expr {$down_distance <= $across_distance ? $down : $across}
}

# Move each unit gate, found as a design clock gate fed straight from a clock port, to the
# point of its trunk nearest the middle of its unit, and its enable flop beside it. The flop
# stays on the balanced tree, because the enable is computed from registers behind the gate.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *.gate [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set ports [lmap bterm [$clock_net getBTerms] { $bterm getName }]
  if {[llength $ports] != 1 || ![dict exists $trunk_x [lindex $ports 0]]} {
    continue
  }
  set name [$inst getName]
  set prefix [string range $name 0 [string last . [string range $name 0 end-5]]]
  set centre [unit_centre $block $prefix]
  if {![llength $centre]} {
    error "clock gate $name has no unit cells under $prefix"
  }
  lassign [trunk_point [dict get $trunk_x [lindex $ports 0]] $core_middle $core {*}$centre] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set flop [source_flop [[$inst findITerm ENA] getNet]]
  if {$flop ne "NULL"} {
    $flop setLocation [expr {$x + round(2 * $dbu)}] $y
    $flop setPlacementStatus PLACED
  } else {
    puts "Clock gate $name has no enable flop to move"
  }
  puts [format "Unit gate %s on the %s trunk at (%.1f, %.1f) um" $name [lindex $ports 0] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr moved
}
puts "Moved $moved unit gates onto the trunks"

# Take the memory clock gates off their nets, so the tree is built for the registers alone.
# Each gate drives one memory clock pin and goes back on a leaf of that register tree after it
# is built (flow/cts_post.tcl). A gate left on the net would join the memories' own tree.
#
# Each gate is sized up to ICGx4. An ICGx1 takes about 135 ps into the 25 fF memory clock pin at
# the slow corner, and with it the table's read path missed setup by 181 ps after the tree.
set ::hhd_memory_clocks {}
set memory_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # a memory without a gate of its own hangs by its pin
    set gate [net_driver $net]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]
        || [llength [$net getITerms]] != 2} {
      lappend ::hhd_memory_clocks [list [$inst getName] pin [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
      continue
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::hhd_memory_clocks [list [$inst getName] gate [$gate getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
    $gate swapMaster $memory_gate_master

    # move the gate beside the pin, outside the memory
    set pin_box [$iterm getBBox]
    set memory_box [$inst getBBox]
    if {[$pin_box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$pin_box xMax]} {
      set x [expr {[$memory_box xMin] - round(2 * $dbu)}]
    } else {
      set x [expr {[$memory_box xMax] + round(1 * $dbu)}]
    }
    $gate setLocation $x [$pin_box yMin]
    $gate setPlacementStatus PLACED
  }
}
puts "Took [llength $::hhd_memory_clocks] memory clock gates and pins off the tree"

# legalize the moved cells
detailed_placement
