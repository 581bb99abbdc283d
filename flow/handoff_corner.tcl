# Parasitics of one corner

source $::env(LAYOUT_PROCS)
set started [clock seconds]

# read the corner's libraries and the layout
if {![llength $::env(HANDOFF_LIBS)]} {
  error "no Liberty files for corner $::env(HANDOFF_CORNER)"
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
puts "handoff $::env(HANDOFF_CORNER): libraries and layout read ([expr {[clock seconds] - $started}] s)"

# Extract with the flow's rules, which hold one model, so every corner gets the same wires. The
# routed layout has router faults that the flow's own reports also extract through.
define_process_corner -ext_model_index 0 X
extract_routed $::env(HANDOFF_RCX)
write_spef $::env(HANDOFF_SPEF)
puts "handoff $::env(HANDOFF_CORNER): parasitics written to $::env(HANDOFF_SPEF) ([expr {[clock seconds] - $started}] s)"
