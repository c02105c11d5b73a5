# DEF of a database, for flow/lib/picture.py

read_db $::env(NLC_DB)
write_def $::env(NLC_DEF)
