# Pleione-ER top stage figures

set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set corner $::env(STAGE_CORNER)

# Read one corner only
# With both corners loaded, the fast corner would be reported with the slow arrivals at the partition pins.
set suffix [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $platform/lib/sg13g2_stdcell_${corner}_[lindex $suffix 0].lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_${corner}_[lindex $suffix 1].lib
read_liberty $views/core_router_$corner.lib
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Take parasitics from the most advanced source at hand
set source $::env(STAGE_PARASITICS)
if {$source in {placement global_routing}} {
    estimate_parasitics -$source
} else {
    read_spef $source
}
puts "stage: $corner corner, parasitics from $source"

# Report slack
puts [format "stage: setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "stage: hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3

# Report the clock latency at the partition pins and at the top's registers
# A partition's own registers follow its pin by the internal latency in its timing model.
foreach core {0 1 2 3} {
    set pin [get_pins u_core$core/clk]
    puts [format "stage: latency at u_core%d/clk %.3f ns" $core [get_property $pin arrival_max_rise]]
}
foreach clock {clk reg_clk} {
    set early 1e9
    set late -1e9
    set count 0
    set unclocked 0
    set registers [get_cells -quiet -filter "ref_name != core_router" [all_registers -clock $clock]]
    foreach pin [get_pins -of_objects $registers -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
            if {[incr unclocked] <= 5} { puts "stage: no $clock arrival at [get_full_name $pin]" }
            continue
        }
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
        incr count
    }
    puts [format "stage: latency at the top's %d %s register and macro pins %.3f to %.3f ns, %d pins without an arrival" \
        $count $clock $early $late $unclocked]
}

# Walks a buffer tree from a net and returns buffers, depth and loads
proc walk_tree {net depth} {
    set buffers 0
    set deepest $depth
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [walk_tree [$output getNet] [expr {$depth + 1}]] below_buffers below_depth below_loads
                    incr buffers [expr {$below_buffers + 1}]
                    set deepest [expr {max($deepest, $below_depth)}]
                    incr loads $below_loads
                }
            }
        } elseif {$master ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return [list $buffers $deepest $loads]
}

# Report the scan enable tree
set block [ord::get_db_block]
lassign [walk_tree [[$block findBTerm scan_en] getNet] 0] buffers depth loads
puts "stage: scan_en drives $loads loads through $buffers buffers in $depth levels"

# Report where the register clock tree lies
set low 1e9
set high -1e9
set buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_*reg_clk* [$inst getName]] && ![string match *reg_clk*clkbuf* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
    incr buffers
}
set dbu [$block getDbUnitsPerMicron]
puts [format "stage: reg_clk tree of %d buffers between x = %.0f and %.0f um" $buffers \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]

# Report limits
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
puts "stage: $slew slew, $capacitance capacitance and $fanout fanout violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators
