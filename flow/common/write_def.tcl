# Placed layout as DEF, for the tools that cannot read the database

read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
