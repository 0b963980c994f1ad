# DEF of a saved layout step, for the checks that read DEF
read_db $::env(CHECK_ODB)
write_def $::env(CHECK_DEF)
