# Static IR drop of the power grid

set started [clock seconds]
proc progress {text} {
  puts "ir: $text ([expr {[clock seconds] - $::started}] s)"
}

# layout, libraries and constraints
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $::env(IR_RC)
progress "layout and constraints read"

# wires and activity of the full-load run
extract_parasitics -ext_model_file $::env(IR_RCX)
progress "parasitics extracted from the routed wires"
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_activity_annotation
progress "activity read"

# The platform gives M8 and M9 no resistance, and set_layer_rc leaves them at about 1e-10 ohm
# a piece in the grid analysis. They get the extraction rules' 8.4e-3 and 8.9e-3 kohm/um at
# the 0.04 um minimum width instead, as a resistance per square.
set tech [[ord::get_db] getTech]
[$tech findLayer M8] setResistance 0.336
[$tech findLayer M9] setResistance 0.356

# memories by master
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(IR_MEMORY_POWER) $master]} {
    lappend memories [list [$inst getName] [dict get $::env(IR_MEMORY_POWER) $master]]
  }
}
progress "[llength $memories] memories"
if {![llength $memories]} {
  error "no memory of [dict keys $::env(IR_MEMORY_POWER)] in the layout"
}

# Solve each net twice, with the memories at no power and at their estimates. The caller
# scales the standard cells' part of the drop, since the drop is linear in current.
foreach net {VDD VSS} {
  foreach {part scale} {cells 0 all 1} {
    foreach memory $memories {
      lassign $memory name power
      set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    }
    analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc -voltage_file $::env(IR_OUT)/$net.$part.csv
    progress "$net solved with the memories' power in $part"
  }
}
