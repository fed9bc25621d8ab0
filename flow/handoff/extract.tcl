# Hand-off parasitics

read_db $::env(HANDOFF_ODB)

# Extract with the kit's rules
# The rules hold one nominal model, so this is the typical corner; the slow and fast files are scaled from it.
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "extract: [llength [get_nets *]] nets of [[ord::get_db_block] getName] into $::env(HANDOFF_SPEF)"
