# Port unit regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Return the unit of the cells that an input port feeds, the first level of their names. The
# output ports are driven by top-level gates that hold them low in reset, so they name no unit.
proc port_unit {block port} {
  set units {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [string first . $name] > 0} {
      lappend units [lindex [split $name .] 0]
    }
  }
  set units [lsort -unique $units]
  if {[llength $units] != 1} {
    error "$port feeds [llength $units] units: $units"
  }
  return [lindex $units 0]
}

# Keep the cells of a unit in a box over its own south pins, from the core edge to a depth.
proc unit_region {block name unit pattern margin depth} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set low inf
  set high -inf
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
  }
  set low [expr {max([$core xMin], $low - round($margin * $dbu))}]
  set high [expr {min([$core xMax], $high + round($margin * $dbu))}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low [$core yMin] $high [expr {[$core yMin] + round($depth * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "region $name would hold no cell of $unit"
  }
  puts [format "Region %s holds %d cells of %s over %.1f to %.1f um" $name $members $unit \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# The report buffer turns rpt_ready into the load enable of 128 output flops within 318 ps,
# so it is kept over its own pins.
unit_region $block report_buffer [port_unit $block rpt_ready] rpt_* 0.0 40.0

# Each ingress buffer stays over its pipe's pins, in the neighbour's order along the south
# edge. Left free, the placer drew pipes 0 and 1 to the east beside the dispatcher, and their
# 236 digest wires crossed the report region under the table memories, where global routing
# overflowed.
for {set pipe 0} {$pipe < 4} {incr pipe} {
  unit_region $block ingress_$pipe [port_unit $block dig${pipe}_valid] dig${pipe}_* 0.0 $::env(HHD_INGRESS_DEPTH)
}

# Keep the dispatcher west of the table memories, on the side of their pins, since its key buffer
# feeds the table's read stage directly. Left free, the placer drew it east of the memories, and
# the key paths into the read stage crossed them.
set table_west inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set table_west [expr {min($table_west, [[$inst getBBox] xMin])}]
  }
}
set high [expr {$table_west - round($::env(HHD_TABLE_CLEARANCE) * $dbu)}]
set low [expr {$high - round($::env(HHD_DISPATCH_WIDTH) * $dbu)}]
set bottom [expr {[$core yMin] + round($::env(HHD_INGRESS_DEPTH) * $dbu)}]
set top [expr {$bottom + round($::env(HHD_DISPATCH_HEIGHT) * $dbu)}]
set region [odb::dbRegion_create $block dispatch]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $low $bottom $high $top
set group [odb::dbGroup_create $region dispatch]
set members 0
foreach inst [$block getInsts] {
  if {[string first "dispatch." [$inst getName]] == 0} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "region dispatch would hold no cell"
}
puts [format "Region dispatch holds %d cells over %.1f to %.1f um by %.1f to %.1f um" $members \
  [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
