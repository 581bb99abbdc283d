# After global placement

# chains stitched by location, then the spare clusters among the placed cells
source [file join $::env(HHD_FLOW_DIR) scan_stitch.tcl]
source [file join $::env(HHD_FLOW_DIR) spares.tcl]
