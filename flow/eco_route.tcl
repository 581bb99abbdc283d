# ECO route of the changed nets

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)

# Only the changed nets are regular nets here, so only they get guides and wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
