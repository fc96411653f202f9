# Routed DEF

read_db $::env(ODB_FILE)
write_def $::env(OUTPUT_DEF)
