# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set ::spare_flavour _ASAP7_75t_L
set spare_kinds $::env(HHD_SPARE_CELLS)
set named_units $::env(HHD_SPARE_UNITS)

# Return the unit of a cell: the longest named unit that its name starts with, else its first level.
proc spare_unit {name named_units} {
  set name [string map {\\ ""} $name]
  set found ""
  foreach unit $named_units {
    if {[string first "$unit." $name] == 0 && [string length $unit] > [string length $found]} {
      set found $unit
    }
  }
  if {$found ne ""} {
    return $found
  }
  set dot [string first . $name]
  expr {$dot < 0 ? "(top)" : [string range $name 0 [expr {$dot - 1}]]}
}

# Return k centres of a list of points, by Lloyd's iterations from quantiles along the longer side.
proc spare_centres {points k} {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set count [llength $sorted]
  set centres {}
  for {set index 0} {$index < $k} {incr index} {
    set part [lrange $sorted [expr {$index * $count / $k}] [expr {($index + 1) * $count / $k - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $k {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sum_x sum_y members
      if {$members} {
        lset centres $index [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
      incr index
    }
  }
  return $centres
}

# count the standard cells of each unit, with their places, and of every 2 um bin
set unit_cells {}
set unit_points {}
set group_members {}
set occupancy {}
set occupancy_bin [expr {2 * $dbu}]
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set unit [spare_unit [$inst getName] $named_units]
  dict incr unit_cells $unit
  lassign [$inst getLocation] x y
  dict lappend unit_points $unit [list $x $y]
  dict incr occupancy [list [expr {$x / $occupancy_bin}] [expr {$y / $occupancy_bin}]]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    dict incr group_members [list $unit [$group getName]]
  }
  incr total
}

# A unit held in a placement region takes its spares into the region's group, so that they
# stay inside the region with the unit's cells.
set unit_groups {}
dict for {key members} $group_members {
  lassign $key unit group
  if {2 * $members > [dict get $unit_cells $unit]} {
    dict set unit_groups $unit $group
  }
}

# The spares make up the given share of the cells. Each unit gets clusters in proportion to its
# cells, rounded up for the named units and down for the others, and a named unit gets one more
# while its share of the clusters stays below its share of the cells.
set cluster_size [llength $spare_kinds]
set base [expr {int(ceil($::env(HHD_SPARE_SHARE) * $total / $cluster_size))}]
set allotment {}
dict for {unit cells} $unit_cells {
  set quota [expr {double($base) * $cells / $total}]
  dict set allotment $unit [expr {$unit in $named_units ? int(ceil($quota)) : int(floor($quota))}]
}
set clusters [tcl::mathop::+ {*}[dict values $allotment]]
foreach unit $named_units {
  if {![dict exists $unit_cells $unit]} {
    error "no cells of the spare unit $unit"
  }
  while {[dict get $allotment $unit] * $total < [dict get $unit_cells $unit] * $clusters} {
    dict incr allotment $unit
    incr clusters
  }
}
puts "Spare clusters: $clusters of $cluster_size cells for $total cells, base $base at $::env(HHD_SPARE_SHARE)"

# index the placement rows by their lower edge
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Keep 1 um off the blockages, since the detailed placement moves the cells of a cluster a
# row or two and heeds no soft blockage.
set blockages {}
set margin [expr {1 * $dbu}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# pack the cells of a cluster west to east in three rows
set masters {}
set widths {}
foreach kind $spare_kinds {
  set master [$db findMaster $kind$::spare_flavour]
  if {$master eq "NULL"} {
    error "no spare master $kind$::spare_flavour"
  }
  lappend masters $master
  lappend widths [$master getWidth]
}
set footprint_rows 3
set row_sites [expr {int(ceil(double([tcl::mathop::+ {*}$widths]) / $footprint_rows / $site_width))}]
set footprint_width [expr {($row_sites + 2) * $site_width}]
set offsets {}
set row 0
set x 0
foreach width $widths {
  if {$x + $width > $footprint_width} {
    incr row
    set x 0
  }
  lappend offsets [list $x $row]
  incr x $width
}
set footprint_rows [expr {$row + 1}]

# Return whether a footprint with its lower left corner at x y lies on rows, clear of the
# blockages and of the clusters placed before.
proc spare_fits {x y width rows height count blockages taken} {
  for {set row 0} {$row < $count} {incr row} {
    set row_y [expr {$y + $row * $height}]
    if {![dict exists $rows $row_y]} {
      return 0
    }
    set covered 0
    foreach span [dict get $rows $row_y] {
      if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  set top [expr {$y + $count * $height}]
  foreach box [concat $blockages $taken] {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $top} {
      return 0
    }
  }
  return 1
}

# Return the number of cells in the 2 um bins under a footprint and 1 um around it.
proc spare_crowd {occupancy bin x y width height} {
  set margin [expr {$bin / 2}]
  set cells 0
  for {set column [expr {($x - $margin) / $bin}]} {$column <= ($x + $width + $margin) / $bin} {incr column} {
    for {set row [expr {($y - $margin) / $bin}]} {$row <= ($y + $height + $margin) / $bin} {incr row} {
      if {[dict exists $occupancy [list $column $row]]} {
        incr cells [dict get $occupancy [list $column $row]]
      }
    }
  }
  return $cells
}

# Split each unit's cells into as many groups as it has clusters, around k-means centres, and
# put each cluster where its group is densest: the 5 um bin that holds most of the group's cells
# with its eight neighbours. A unit spread over the die, such as a row crossbar, has few cells at
# its centre. Within 5 um of that spot, the cluster then takes the place of a unit cell where it
# fits and finds the fewest cells around it, so that it displaces little of the placed logic.
set core [$block getCoreArea]
set reach [expr {5 * $dbu}]
set core_y [$core yMin]
set bin_size [expr {5 * $dbu}]
set taken {}
set cluster 0
set served {}
set kind_counts {}
set tie_nets {}
set spares {}
foreach unit [lsort -dictionary [dict keys $allotment]] {
  set count [dict get $allotment $unit]
  if {!$count} {
    continue
  }
  set points [dict get $unit_points $unit]
  set step [expr {max(1, [llength $points] / 3000)}]
  set sample {}
  for {set index 0} {$index < [llength $points]} {incr index $step} {
    lappend sample [lindex $points $index]
  }
  set centres [spare_centres $sample $count]

  # count the unit's cells by bin and by group
  set bins {}
  set group_counts {}
  foreach point $points {
    lassign $point x y
    set bin [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
    dict lappend bins $bin $point
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
      set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict incr group_counts [list $best {*}$bin]
  }

  set keys [lsort -dictionary [dict keys $group_counts]]
  for {set group 0} {$group < $count} {incr group} {
    set peak {}
    set peak_density 0
    foreach key $keys {
      lassign $key owner column row
      if {$owner != $group} {
        continue
      }
      set sum 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set near [list $group [expr {$column + $dx}] [expr {$row + $dy}]]
          if {[dict exists $group_counts $near]} {
            incr sum [dict get $group_counts $near]
          }
        }
      }
      if {$sum > $peak_density} {
        set peak [list $column $row]
        set peak_density $sum
      }
    }
    if {![llength $peak]} {
      error "spare group $group of $unit holds no cells"
    }
    set sum_x 0
    set sum_y 0
    foreach point [dict get $bins $peak] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set target_x [expr {$sum_x / [llength [dict get $bins $peak]]}]
    set target_y [expr {$sum_y / [llength [dict get $bins $peak]]}]
    set ranked [lsort -real -index 0 [lmap point $points {
      list [expr {hypot([lindex $point 0] - $target_x, [lindex $point 1] - $target_y)}] {*}$point
    }]]
    set spot {}
    set spot_cells inf
    foreach candidate $ranked {
      lassign $candidate distance x y
      if {[llength $spot] && $distance > $reach} {
        break
      }
      set x [expr {(($x - $footprint_width / 2 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
      set y [expr {(($y - $row_height - $core_y) / $row_height) * $row_height + $core_y}]
      if {![spare_fits $x $y $footprint_width $rows $row_height $footprint_rows $blockages $taken]} {
        continue
      }
      set cells [spare_crowd $occupancy $occupancy_bin $x $y $footprint_width [expr {$footprint_rows * $row_height}]]
      if {$cells < $spot_cells} {
        set spot [list $x $y]
        set spot_cells $cells
      }
    }
    if {![llength $spot]} {
      error "no room for a spare cluster of $unit"
    }
    lassign $spot x y
    lappend taken [list $x $y [expr {$x + $footprint_width}] [expr {$y + $footprint_rows * $row_height}]]

    # create the cells, each input on the cluster's tie net and each output open
    set prefix [format "spare_c%02d" $cluster]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    lappend tie_nets [$tie_net getName]
    set numbers {}
    set insts {}
    foreach master $masters offset $offsets {
      set kind [string tolower [regsub {x\d+$} [regsub $::spare_flavour$ [$master getName] ""] ""]]
      set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      dict set numbers $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      lassign $offset offset_x offset_row
      set row_y [expr {$y + $offset_row * $row_height}]
      set orient [lindex [dict get $rows $row_y] 0 2]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $site_width + $offset_x}] $row_y
      $inst setPlacementStatus PLACED
      if {[dict exists $unit_groups $unit]} {
        [$block findGroup [dict get $unit_groups $unit]] addInst $inst
      }
      lappend insts $inst
      dict incr kind_counts [$master getName]
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {[[$inst getMaster] getType] eq "CORE_TIELOW" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spares [$inst getName]
    }
    if {[$tie_net getFirstOutput] eq "NULL"} {
      error "spare cluster $prefix has no tie cell"
    }
    dict incr served $unit
    incr cluster
  }
}

# keep the spares and their ties from every repair
set_dont_touch [get_cells $spares]
set_dont_touch [get_nets $tie_nets]
global_connect

# report the clusters by kind and unit
puts "Placed $cluster spare clusters, [llength $spares] cells"
dict for {master count} $kind_counts {
  puts [format "  %-24s %5d" $master $count]
}
puts [format "  %-28s %7s %7s %9s" unit cells share clusters]
foreach unit [lsort -dictionary [dict keys $served]] {
  set cells [dict get $unit_cells $unit]
  puts [format "  %-28s %7d %6.2f%% %4d %5.2f%%%s" $unit $cells [expr {100.0 * $cells / $total}] \
    [dict get $served $unit] [expr {100.0 * [dict get $served $unit] / $cluster}] \
    [expr {$unit in $named_units ? " named" : ""}]]
}
