# DEF of a stage database, for the clock picture

read_db $::env(DB)
write_def $::env(DEF)
