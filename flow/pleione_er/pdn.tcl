# Pleione-ER top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Align a TopMetal1 pair with the vertical channel
# The channel's rows have no other way to TopMetal1, so the strap pitch is
# offset to put one VDD and VSS pair inside the 40 um between partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set center_x [expr {[[$block getDieArea] xCenter] / double($dbu)}]
set strap_width 2.2
set strap_spacing 8.0
set strap_pitch 75.6
set pair_west [expr {$center_x - $strap_spacing / 2 - $strap_width / 2 - [$core_box xMin] / double($dbu)}]
set strap_offset [expr {fmod($pair_west, $strap_pitch)}]

# Build the top grid: rails, TopMetal1 straps and the chip's TopMetal2 straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Cross the ingress table's Metal4 supply pins with Metal5
# A pair sits within the lowest 38 um, where the short VDD! pins end.
define_pdn_grid -name ingress -macro -cells RM_IHPSG13_1P_1024x32_c2_bm_bist -starts_with POWER -halo 2.0
add_pdn_stripe -grid ingress -layer Metal5 -width 2.0 -spacing 10.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid ingress -layers {Metal4 Metal5}
add_pdn_connect -grid ingress -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 straps to the chip straps
define_pdn_grid -name partitions -macro -cells core_router
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

