read_db $::env(LAYOUT)
write_def $::env(DEF)
