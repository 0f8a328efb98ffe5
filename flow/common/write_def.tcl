# ---------------------------------------------------------------
# write_def.tcl : one stage's database written as DEF
# ---------------------------------------------------------------
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
