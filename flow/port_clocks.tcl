# Port registers near their clock's mean arrival
#
# Bring the registers on port paths near their clock's mean arrival, from which the port budgets
# count; sign-off holds them within 5% of the period of it. The tree builder leaves some far
# from it: in one tree the ingress 2 lane gate's enable, valid and credit registers hung ten
# buffers deep on the main tree and came 80 to 97 ps after the mean. Each late register is hung
# by a buffer of its own on a net of its tree that brings it near the mean (port_clock_choice),
# and keeps it where the estimated wires show it winning 5 ps. The registers behind a moved
# gate move with it, and the repair below times them. Early registers are only reported.
set port_window_ps 20.0
set port_cells [port_registers]
set offsets [dict map {name entry} [port_offsets $port_cells [clock_means]] { lindex $entry 2 }]
set moved_gates {}
set moved 0
foreach entry [late_port_registers $port_cells [clock_means] $port_window_ps] {
  lassign $entry name clock_pin
  set gate [nearest_gate $clock_pin]
  if {[dict get $offsets $name] <= $port_window_ps || ($gate ne "NULL" && [$gate getName] in $moved_gates)} {
    continue
  }
  set choice [balance_port_register $name $offsets $port_cells $port_window_ps $moved_gates "port_clock_$moved"]
  if {![llength $choice]} {
    puts [format "Port register %s stays %+.1f ps from the mean: no net within reach wins 5 ps" $name [dict get $offsets $name]]
    continue
  }
  lassign $choice node net foreseen offsets_after
  if {[string match ICG* [[[$node getInst] getMaster] getName]]} {
    lappend moved_gates [[$node getInst] getName]
  }
  puts [format "Port register %s, %+.1f ps from the mean, hung by its %s from %s: %+.1f ps" \
    $name [dict get $offsets $name] [[$node getInst] getName] $net $foreseen]
  set offsets $offsets_after
  incr moved
}
puts "Hung $moved clock nodes of port registers by buffers of their own"
detailed_placement
global_connect
estimate_parasitics -placement
report_port_offsets $port_cells $port_window_ps
