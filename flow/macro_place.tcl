# Macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set bank_master fakeregfile_128x64
set table_master fakeram7_64x256
set channel $::env(HHD_BANK_CHANNEL)
set row_band $::env(HHD_ROW_BAND)
set north_band $::env(HHD_NORTH_BAND)

# Round to a grid, in microns.
proc on_grid {value step} {
  expr {round($value / $step) * $step}
}

# Return the first number that one of the patterns captures from the name, else -1.
proc index_in {name patterns} {
  foreach pattern $patterns {
    if {[regexp -- $pattern $name -> index]} {
      return $index
    }
  }
  return -1
}

# Return x moved by at most one M5 pitch, inside the core, so that the memory's pin edge falls between
# two M5 tracks. The router then leaves each M4 pin sideways on M4. Where a track crossed the
# pins, it dropped vias into them between the memory's own supply bars and left some hundred
# spacing faults at each such memory.
set m5 [[[ord::get_db] getTech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set ::m5_origin [expr {[lindex [$m5_grid getGridX] 0] / double($dbu)}]
set ::m5_pitch [expr {([lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]) / double($dbu)}]
proc between_tracks {x master orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {[$master getWidth] / double($dbu)}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      set pin_left [expr {$orient eq "MY" ? $width - [$box xMax] / double($dbu) : [$box xMin] / double($dbu)}]
      break
    }
  }
  set aim [expr {($::m5_pitch - $pin_width) / 2.0}]
  set offset [expr {fmod($x + $pin_left - $::m5_origin, $::m5_pitch)}]
  set shift [expr {fmod($aim - $offset + 2 * $::m5_pitch, $::m5_pitch)}]
  if {$shift > $::m5_pitch / 2.0} {
    set shift [expr {$shift - $::m5_pitch}]
  }
  set core [[ord::get_db_block] getCoreArea]
  if {$x + $shift < [$core xMin] / double($dbu)} {
    set shift [expr {$shift + $::m5_pitch}]
  } elseif {$x + $shift + $width > [$core xMax] / double($dbu)} {
    set shift [expr {$shift - $::m5_pitch}]
  }
  expr {round(($x + $shift) * $dbu) / double($dbu)}
}

# find the memories by master, and each bank's row and place by its name
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq $bank_master} {
    set row [index_in $name {{rows\[(\d+)\]} {u_row_(\d+)} {row_(\d+)\.} {row\[(\d+)\]}}]
    set bank [index_in $name {{banks\[(\d+)\]} {u_bank_(\d+)} {bank_(\d+)\.} {bank\[(\d+)\]}}]
    if {$row < 0 || $bank < 0} {
      error "bank memory $name names no row or bank"
    }
    lappend banks [list $row $bank $inst]
  } elseif {$master eq $table_master} {
    lappend tables [list $name $inst]
  }
}
puts "Found [llength $banks] bank memories and [llength $tables] table memories"

set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master_db getHeight] / double($dbu)}]

# The channel is widened to the next width at which the pin edges of both members fall
# between M5 tracks once the west member's do.
foreach mterm [$bank_master_db getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set bank_pin_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    break
  }
}
set channel [expr {ceil(($channel + $bank_pin_width) / $::m5_pitch - 1e-6) * $::m5_pitch - $bank_pin_width}]
set pair_width [expr {2 * $bank_width + $channel}]

# Pairs stand flush with the outer core edge. The gap between pairs is kept only where its
# rows, between the halos, are 14 um or longer and get taps; else the pairs stand back to back.
set least_gap [expr {14.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]
set side_width [expr {($core_right - $core_left - $::env(HHD_CENTRE_WIDTH)) / 2.0}]
set gap [expr {($side_width - 3 * $pair_width) / 3.0}]
if {$gap < $least_gap} {
  set gap 0.216
}
puts [format "Bank pairs %.2f um wide with %.2f um channels, %.2f um apart" $pair_width $channel $gap]

# rows 0 and 1 flush with the north edge, rows 2 and 3 below their row bands
set upper_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
set lower_y [on_grid [expr {$upper_y - $row_band - $bank_height}] 0.048]

set soft_blockages {}
foreach entry $banks {
  lassign $entry row bank inst
  set pair [expr {$bank / 2}]
  set west_member [expr {$bank % 2 == 0}]
  set y [expr {$row < 2 ? $upper_y : $lower_y}]

  # rows 0 and 2 on the west side, 1 and 3 on the east side, pair 0 outermost
  if {$row % 2 == 0} {
    set pair_x [expr {$core_left + $pair * ($pair_width + $gap)}]
  } else {
    set pair_x [expr {$core_right - ($pair + 1) * $pair_width - $pair * $gap}]
  }
  set pair_x [between_tracks [on_grid $pair_x 0.054] [$inst getMaster] MY]
  if {$pair_x + $pair_width > $core_right} {
    set pair_x [expr {$pair_x - $::m5_pitch}]
  }

  # the west member is flipped so both face the channel
  if {$west_member} {
    set x $pair_x
    set orient MY
  } else {
    set x [expr {$pair_x + $bank_width + $channel}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

  # keep the mouths of each channel free for the wires that leave it
  if {$west_member} {
    set channel_left [expr {$pair_x + $bank_width}]
    set channel_right [expr {$channel_left + $channel}]
    set mouth $::env(HHD_MOUTH_DEPTH)
    if {$row >= 2} {
      lappend soft_blockages [list $channel_left [expr {$y + $bank_height}] $channel_right [expr {$y + $bank_height + $mouth}]]
    }
    lappend soft_blockages [list $channel_left [expr {$y - $mouth}] $channel_right $y]
  }
}

# table memories stacked in the centre column, under the north band
set table_master_db [[ord::get_db] findMaster $table_master]
set table_width [expr {[$table_master_db getWidth] / double($dbu)}]
set table_height [expr {[$table_master_db getHeight] / double($dbu)}]
set table_x [on_grid [expr {($core_left + $core_right - $table_width) / 2.0}] 0.054]
set table_y [on_grid [expr {$core_top - $north_band - [llength $tables] * $table_height}] 0.048]

# Stack them 0.48 um apart, the gap taken from the north band. Abutted, the upper memory's
# lowest pin (rd_out[0], M4) lay on the lower one's edge, and its wire broke M4 spacing to
# that memory's obstruction, the one router fault left. The gap is too narrow for a row.
set table_gap 0.48
set table_bottom $table_y
foreach entry [lsort -index 0 -dictionary $tables] {
  lassign $entry name inst
  set x [between_tracks $table_x [$inst getMaster] R0]
  place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation R0
  $inst setPlacementStatus FIRM
  set table_y [expr {$table_y + $table_height + $table_gap}]
}

# Keep cells out of a strip in front of the tables' pin column, so that their 1,030 M4 pins
# spread out before the wires drop to the cells. With only the halo there, the router left
# unrouted nets within 20 um west of that column in three of seven layouts. The rows are cut
# there, as a halo cuts them, so that taps and end caps stand outside the strip.
set strip_x0 [expr {round(($x - $::env(HHD_TABLE_PIN_STRIP)) * $dbu)}]
set strip_x1 [expr {round($x * $dbu)}]
set strip_y0 [expr {round($table_bottom * $dbu)}]
set strip_y1 [expr {round(($table_y - $table_gap) * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_y0 || [$box yMin] >= $strip_y1 || [$box xMax] <= $strip_x0 || [$box xMin] >= $strip_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($strip_x0 - $row_x0) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$row_x0 + (($strip_x1 - $row_x0 + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_x1 - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
  incr cut
}
puts [format "Cut %d rows %.2f to %.2f um west of the table pins" $cut \
  [expr {$strip_x0 / double($dbu)}] [expr {$strip_x1 / double($dbu)}]]

# soft blockages over the channel mouths
foreach box $soft_blockages {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
puts "Placed [expr {[llength $banks] + [llength $tables]}] memories, [llength $soft_blockages] soft blockages at channel mouths"
