# ECO database from its DEF

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
write_db $::env(STAGE_ODB)
