# Database to DEF

puts "write_def: $::env(ODB_IN) -> $::env(DEF_OUT)"
read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
