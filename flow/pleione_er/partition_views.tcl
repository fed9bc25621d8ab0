# Core router views for the top

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Read one corner only
# With several corners loaded, every view takes the slow clock-to-output.
set suffix [dict get {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }
read_liberty $platform/lib/sg13g2_stdcell_${corner}_[lindex $suffix 0].lib
foreach memory $memories { read_liberty $platform/lib/${memory}_${corner}_[lindex $suffix 1].lib }
read_db $::env(PARTITION_DB)

# Time the partition from its own constraints
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced == 0} {
    estimate_parasitics -placement
} else {
    puts "partition views: $unplaced cells are not placed yet, so the views carry no wire loads"
}

# Write the views
puts "partition views: $corner corner from $::env(PARTITION_DB)"
write_timing_model -library_name core_router_$corner -cell_name core_router $out/core_router_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/core_router.lef
}
