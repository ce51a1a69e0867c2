# DEF of a routed database, for the antenna stage's stream (antenna.sh)
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
puts "write_def: done"
