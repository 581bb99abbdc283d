# Standard-cell power from bench activity

set started [clock seconds]
proc progress {text} {
  puts "power: $text ([expr {[clock seconds] - $::started}] s)"
}

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $::env(POWER_RC)
progress "layout and constraints read"

# parasitics of the layout: read, extracted from its wires, or estimated from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  progress "parasitics read from $::env(POWER_SPEF)"
} elseif {$::env(POWER_RCX) ne ""} {
  extract_parasitics -ext_model_file $::env(POWER_RCX)
  progress "parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  progress "parasitics estimated from placement"
}

# activity of one bench run
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
progress "activity read"
report_activity_annotation
progress "activity annotation reported"
report_power -digits 6
progress "power reported"
