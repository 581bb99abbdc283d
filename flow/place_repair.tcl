# Setup repair after placement

source [file join $::env(HHD_FLOW_DIR) scan_procs.tcl]

# Size, buffer and swap threshold on failing paths before legalization; hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# the repair removes buffers of the scan enable tree too
source [file join $::env(HHD_FLOW_DIR) scan_enable.tcl]
