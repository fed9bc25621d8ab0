# Cluster abstract

read_db $::env(HANDOFF_ODB)

# Block every routing layer in use over the die
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "abstract: $::env(HANDOFF_LEF)"
