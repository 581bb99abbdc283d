# Scan enable tree fan-out

# After the setup repair that follows global placement, one buffer of the scan_en tree drove 113
# pins. The functional constraints hold scan_en at 0, so no repair looks at that tree's fan-out.
# Each net of the tree with more loads than the limit has its loads halved along the longer side
# of their box until every part fits, and each part but the first gets a copy of the driver at
# its centre, fed from the driver's own input. The detailed placement that follows legalizes the
# copies.
set scan_enable_limit 96

# nets of the tree from the port down, through buffers and inverters
proc scan_enable_nets {block} {
  set nets {}
  set queue [list [port_net $block scan_en]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

proc scan_enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_position {iterm} {
  set location [[$iterm getInst] getLocation]
  return $location
}

# halve a set of pins along the longer side of their box until each part fits the limit
proc split_by_position {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [load_position $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [load_position $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_position [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set split_nets 0
set copies 0
foreach net [lreverse [scan_enable_nets $block]] {
  set loads [scan_enable_loads $net]
  if {[llength $loads] <= $scan_enable_limit} {
    continue
  }
  # the copies take the driver's master and input; a net driven by the port takes BUFx6f
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set source $net
  } else {
    set master [[$driver getInst] getMaster]
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set parts [split_by_position $loads $scan_enable_limit]
  foreach part [lrange $parts 1 end] {
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [load_position $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "scan_en_split_$copies"
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $copy setPlacementStatus PLACED
    set part_net [odb::dbNet_create $block "${name}_net"]
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $part_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $part_net
    }
    incr copies
  }
  puts "Split scan enable net [$net getName] of [llength $loads] loads into [llength $parts] parts"
  incr split_nets
}
puts "Split $split_nets scan enable nets with $copies driver copies, at most $scan_enable_limit loads a net"
global_connect
