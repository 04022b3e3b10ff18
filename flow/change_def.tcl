read_db $::env(CHANGE_ODB)
write_def $::env(CHANGE_DEF)
