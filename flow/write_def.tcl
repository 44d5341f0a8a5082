# Stage database to DEF

read_db $::env(PNR_IN)
write_def $::env(PNR_OUT)
puts "wrote $::env(PNR_OUT)"
