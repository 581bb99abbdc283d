# Layout tool procedures

# Extract a routed layout, passing over the opens that the router left. laypnr keeps the result
# in the database only (LPN-0014): the timer sees it once write_spef and read_spef bring it back,
# and until then times every wire as absent.
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Repair setup, hold, slew and capacitance on extracted wires, routing each round again and
# taking back rounds that lose. The repair extracts for itself and leaves its own working
# parasitics in the timer (RCX-0916), so reports after it need a fresh extraction read back.
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -allow_connection_faults]
}
