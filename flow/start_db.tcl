# a released layout as a database for the sign-off's frozen check, whose reader takes an
# older schema than the router writes, so the database is rebuilt from the released DEF
foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DB)
