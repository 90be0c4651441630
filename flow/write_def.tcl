# Write a saved database (ODB_FILE) as DEF (DEF_FILE)
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
