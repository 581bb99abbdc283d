# Wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, a blend of the lower layers. The tree is
# routed on M4 and up and mostly on M5, so its wires are estimated with M5's values.
set_wire_rc -clock -layer M5
