# Layout carried into a release unchanged

# Read the DEF and write it again, as the database of the new release
foreach lef $::env(CARRY_LEFS) {
  read_lef $lef
}
read_def $::env(CARRY_DEF)
set block [ord::get_db_block]
write_def $::env(CARRY_OUTPUT).def
write_db $::env(CARRY_OUTPUT).odb
puts "carry: [$block getName], [llength [$block getInsts]] cells and [llength [$block getNets]] nets written again"
