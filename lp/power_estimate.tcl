# ==========================================================================
# power_estimate.tcl: typical-corner power of a flow stage, by group
# ==========================================================================

# Inputs: POWER_ODB, POWER_SDC, and POWER_SPEF (placement estimate when
# empty). Data inputs toggle at 0.1 a cycle, clocks as defined, so that
# the figures compare trees and sizes between runs. The sign-off run's
# workload activity gives the release figure.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(POWER_ODB)
source /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}
set_power_activity -input -activity 0.1 -duty 0.5
set_power_activity -input_port scan_en -activity 0 -duty 0
set_power_activity -input_port test_mode -activity 0 -duty 0

# ==========================================================================
# Groups
# ==========================================================================

set groups {clock 0 sequential 0 combinational 0 macro 0}
set clock_cells {}
set clock_power {}
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[string match RM_* $cell]} {
        set group macro
    } elseif {[dict exists $registers $name]} {
        set group sequential
    } else {
        set group combinational
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[llength [get_property $pin clocks]]} {
                set group clock
                dict incr clock_cells $cell
                if {![dict exists $clock_power $cell]} {
                    dict set clock_power $cell 0.0
                }
                dict set clock_power $cell [expr {[dict get $clock_power $cell] + $power}]
            }
        }
    }
    dict set groups $group [expr {[dict get $groups $group] + $power}]
}

set total 0.0
foreach {group power} $groups {
    set total [expr {$total + $power}]
}
puts [format "POWER total %8.3f mW" [expr {$total * 1e3}]]
foreach {group power} $groups {
    puts [format "POWER %-13s %8.3f mW" $group [expr {$power * 1e3}]]
}
foreach cell [lsort [dict keys $clock_cells]] {
    puts [format "POWER clock cell %-16s %5d %8.3f mW" $cell [dict get $clock_cells $cell] [expr {[dict get $clock_power $cell] * 1e3}]]
}
