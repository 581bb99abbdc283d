# Netlist of a layout stage for equivalence checking

read_db $::env(STAGE_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
