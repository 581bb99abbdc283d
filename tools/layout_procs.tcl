# Layout tool procedures

# Extract a routed layout, passing over the opens that the router left.
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Repair setup, hold, slew and capacitance on extracted wires, routing each round again and
# taking back rounds that lose.
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -allow_connection_faults]
}
