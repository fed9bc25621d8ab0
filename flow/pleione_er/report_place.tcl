# Pleione-ER placed top report

set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set out $::env(PLACED_DIR)

# Read the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_lef $views/core_router.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $views/core_router_slow.lib
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Report the outline and the channels
set die [$block getDieArea]
set boxes {}
foreach name {u_core0 u_core1 u_core2 u_core3} { dict set boxes $name [[$block findInst $name] getBBox] }
set north_channel [microns [expr {[[dict get $boxes u_core1] xMin] - [[dict get $boxes u_core0] xMax]}]]
set south_channel [microns [expr {[[dict get $boxes u_core3] xMin] - [[dict get $boxes u_core2] xMax]}]]
set west_band [microns [expr {[[dict get $boxes u_core0] yMin] - [[dict get $boxes u_core2] yMax]}]]
set east_band [microns [expr {[[dict get $boxes u_core1] yMin] - [[dict get $boxes u_core3] yMax]}]]
puts [format "placed: die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
puts [format "placed: vertical channel %.2f um (north), %.2f um (south)" $north_channel $south_channel]
puts [format "placed: band %.2f um (west), %.2f um (east)" $west_band $east_band]

# Count the top's own cells
set counts {cells 0 registers 0 clock_gates 0 buffers 0 area 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_*df* $name]} { dict incr counts registers }
    if {[string match sg13g2_*lgcp* $name]} { dict incr counts clock_gates }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} { dict incr counts buffers }
}
puts [format "placed: %d cells of the top's own logic, %d registers, %d clock gates, %d buffers and inverters, %.0f um2" \
    [dict get $counts cells] [dict get $counts registers] [dict get $counts clock_gates] [dict get $counts buffers] [dict get $counts area]]

# Report slack at the slow corner
puts "placed: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts "placed: hold WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -format end
report_tns
report_wns
check_setup -verbose

# Write the DEF
write_def $out/pleione_er.def
puts "placed: wrote $out/pleione_er.def"
