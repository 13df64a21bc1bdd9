# ==========================================================================
# eco.tcl: timing and electrical ECO on the routed slice
# ==========================================================================
#
# Runs in the flow's environment (make run, FLOW_VARIANT=eco) on a copy of
# the routed and filled database, 5_route_pre_eco.odb, with parasitics
# extracted from its wires. It repairs the
# capacitance, slew and fanout misses and the hold misses that extraction
# shows, with the margins ECO_HOLD_MARGIN and ECO_CAP_MARGIN, re-routes only
# the nets that the repair touched, fills again and writes 5_route.odb for
# the flow's final stage. With nothing to repair the database is written
# unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
set cap_margin  [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 10}]

# Parasitics extracted from the routed wires, as the final report does
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc eco_report {title} {
    puts "\n== $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_capacitance -max_slew -max_fanout -violators -digits 3
}

eco_report "before the ECO, extracted"

# ==========================================================================
# State before the repair
# ==========================================================================

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set before_insts [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before_nets [$net getName] [net_signature $net]
}

# ==========================================================================
# Repair
# ==========================================================================

remove_fillers
global_route -start_incremental

repair_design -cap_margin $cap_margin -slew_margin 10 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
detailed_placement
check_placement

# ==========================================================================
# Touched nets lose their wires and are routed again
# ==========================================================================

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
        dict set touched $name 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO: [dict size $touched] nets touched, $destroyed routed wires removed"

global_route -end_incremental
global_connect

if {[dict size $touched] > 0} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
    if {[info exists ::env(OR_SEED)]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Timing on the new wires, extracted as the final report does
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report "after the ECO, extracted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
