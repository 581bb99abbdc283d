# Netlist and abstract of the final layout

read_db $::env(HANDOFF_ODB)

# Write every cell with its supply pins, so that the netlist serves layout versus schematic.
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
puts "handoff: wrote $::env(HANDOFF_NETLIST)"

# abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: wrote $::env(HANDOFF_LEF)"
