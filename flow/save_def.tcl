read_db $::env(SAVE_ODB)
write_def $::env(SAVE_DEF)
