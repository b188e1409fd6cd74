# DEF of a saved database, for the Python reports

read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
