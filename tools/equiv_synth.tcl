# Synthesis with a hierarchical netlist for equivalence

# Run the flow's own synthesis script unchanged, so that the flat netlist is the one laid out.
source [file join [file dirname [info script]] synth.tcl]

write_netlist $out/$::env(SYNTH_TOP)_hier.v
