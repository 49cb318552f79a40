read_db $::env(IN)
write_def $::env(OUT)
