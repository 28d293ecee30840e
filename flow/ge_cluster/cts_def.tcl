# DEF of a stage's database, for OpenROAD's viewer, which reads no database of the router

read_db $::env(ODB)
write_def $::env(DEF)
