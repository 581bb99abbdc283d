# Report buffer region

# The report buffer turns rpt_ready into the load enable of 128 output flops within 318 ps,
# so it is kept in a box over its own pins, found by the unit that drives rpt_valid.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set driver "NULL"
foreach iterm [[[$block findBTerm rpt_valid] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "NULL"} {
  error "nothing drives rpt_valid"
}
set unit [lindex [split [$driver getName] .] 0]

# the box spans the report pins and reaches 40 um north of the core edge
set low inf
set high -inf
foreach bterm [$block getBTerms] {
  if {[string match rpt_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
}
set margin [expr {round(10.0 * $dbu)}]
set region [odb::dbRegion_create $block report_buffer]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$low - $margin}] [$core yMin] [expr {$high + $margin}] [expr {[$core yMin] + round(40.0 * $dbu)}]
set group [odb::dbGroup_create $region report_buffer]
set members 0
foreach inst [$block getInsts] {
  if {[string match "$unit.*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "Region report_buffer holds $members cells of $unit"
