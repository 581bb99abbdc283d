# Netlist from a layout DEF

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# physical cells carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"
