# ECO database from its DEF

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Give the layers the flow's resistance, as the base's database has it. The LEF holds none, and
# the extraction of the hand-off views would otherwise guess it from the wire sizes. No Liberty
# is read here, so the units that the flow's Liberty sets are stated first.
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
source flow/set_rc.tcl
source flow/final_pre.tcl
write_db $::env(STAGE_ODB)
