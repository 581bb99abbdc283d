# Port placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# M5 carries every pin, on its own tracks
set ::pin_layer M5
set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set ::pin_size {0.024 0.48}

# Return the ports that match each pattern in turn, buses by ascending bit.
proc ports_in_order {block patterns} {
  set names [lmap bterm [$block getBTerms] { $bterm getName }]
  set ordered {}
  foreach pattern $patterns {
    set found [lsearch -all -inline -glob $names $pattern]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend ordered {*}[lsort -dictionary $found]
  }
  return $ordered
}

# Put each port of the list on the edge at the x that follows, one pitch apart.
proc place_row {names first_x pitch y} {
  set x $first_x
  foreach name $names {
    set track_x [expr {$::pin_track_offset + round(($x - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $track_x $y] -pin_size $::pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# south edge in the neighbour's order: pipe 0, pipe 1, report stream, pipe 2, pipe 3
set south_groups {}
foreach pipe {0 1 report 2 3} {
  if {$pipe eq "report"} {
    lappend south_groups [ports_in_order $block {rpt_valid rpt_data* rpt_ready}]
  } else {
    lappend south_groups [ports_in_order $block [list dig${pipe}_valid dig${pipe}_len* dig${pipe}_key* dig${pipe}_credit]]
  }
}
set south_count 0
foreach group $south_groups {
  incr south_count [llength $group]
}

# each group spreads over its share of the edge, in proportion to its pin count
set group_left $die_left
foreach group $south_groups {
  set share [expr {$die_width * [llength $group] / double($south_count)}]
  set pitch [expr {$share / [llength $group]}]
  place_row $group [expr {$group_left + $pitch / 2.0}] $pitch 0.0
  set group_left [expr {$group_left + $share}]
}
puts "Placed $south_count pins on the south edge"

# north edge, centred: AHB-Lite, clocks, reset, scan and test
set north [ports_in_order $block {ahb_* clk_core clk_fabric rst_core_n scan_en scan_in* scan_out* test_mode}]
set north_pitch $::env(HHD_NORTH_PIN_PITCH)
set north_span [expr {[llength $north] * $north_pitch}]
set north_left [expr {$die_left + ($die_width - $north_span + $north_pitch) / 2.0}]
place_row $north $north_left $north_pitch $die_height
puts "Placed [llength $north] pins on the north edge"

# every port must have a place
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place"
  }
}
