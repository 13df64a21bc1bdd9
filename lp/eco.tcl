# ==========================================================================
# eco.tcl: release 1.2 timing ECO on the routed slice, both modes
# ==========================================================================

# Release 1.0's ECO stage, with the hold of the shift mode repaired after
# the function's, as in the clock tree stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.08}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.15}]
set cap_margin  [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 10}]

# Parasitics extracted from the routed wires with the platform's one rule
# set, which is nominal, scaled per corner as sign-off scales them
source $::env(RXBF_FLOW_DIR)/extract.tcl
rxbf_extract $::env(RESULTS_DIR)/eco_before
rxbf_stage_slack route extracted

proc eco_report {title} {
    puts "\n== $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -group_path_count 2 -format end -digits 3
    report_checks -path_delay min -group_path_count 2 -format end -digits 3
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

# Release 1.2 databases whose tree stage left buffers without a load
source $::env(RXBF_LP_DIR)/sram_clock.tcl
puts "ECO: [rxbf_remove_empty_clock_buffers] clock buffers without a load removed"

remove_fillers
global_route -start_incremental

# Nets that the repair creates have no extracted parasitics (EST-0027), so
# setup is repaired by sizing and pin swaps only, with a margin, and
# buffers are left to the electrical and hold repairs, whose new nets are
# short
repair_design -cap_margin $cap_margin -slew_margin 10 -verbose
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose

# Scan hops are timed in shift mode only
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
read_sdc $::env(RXBF_SHIFT_SDC)
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
unset_case_analysis [get_ports rst_n]
read_sdc $::env(RXBF_SDC)

# A repair that put a buffer before an SRAM pin, or after an SRAM output,
# left that pin's diode on the other net: the pin gets a new one
source $::env(RXBF_LP_DIR)/diodes.tcl
rxbf_sram_diodes
detailed_placement
rxbf_release_diodes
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
puts "ECO: [dict size $touched] nets touched by the repair"

# The detailed router cannot take the routed slice back as it stands: on
# IHP SG13G2 it reads some of its own wires at SRAM and block pins as
# non-orthogonal (DRT-1010), and with the touched nets alone removed it
# counted over 500,000 shorts and minimum-area faults on the kept wires and
# did not converge. So when the repair touched any net, every signal wire is
# removed and the slice is routed again from its guides, which the touched
# nets get anew from the incremental global route.
set destroyed 0
if {[dict size $touched] > 0} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
}
puts "ECO: $destroyed routed wires removed"

global_route -end_incremental
global_connect

if {[dict size $touched] > 0} {
    # The same router settings as the flow's detailed route
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    detailed_route {*}$route_args

    # Diodes and a new route until no antenna violation is left, as the
    # flow's detailed route does (one round left two nets in run 07)
    for {set round 0} {$round < 4} {incr round} {
        if {![check_antennas]} {
            break
        }
        repair_antennas
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
if {[rxbf_sram_diodes 1] > 0} {
    error "ECO: SRAM pins or the gates they drive are without a diode beside them"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# extract_parasitics drops the router's minimum-area patches from the wires
# it reads (run 07's sign-off found 9,697 minimum-area faults), so the
# database is written before the wires are extracted again. With nothing
# touched the routed database is taken as it came.
if {[dict size $touched] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
} else {
    file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.odb $::env(RESULTS_DIR)/5_route.odb
}

# Timing on the new wires, extracted and scaled as before the repair
rxbf_extract $::env(RESULTS_DIR)/eco_after
eco_report "after the ECO, extracted (report only; the database is written)"
rxbf_stage_slack eco extracted
