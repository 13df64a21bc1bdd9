# ==========================================================================
# post_cts.tcl: release 1.2 clock fanout, spares, repair in both modes
# ==========================================================================

source $::env(RXBF_FLOW_DIR)/geometry.tcl
source $::env(RXBF_LP_DIR)/spares.tcl
source $::env(RXBF_LP_DIR)/sram_clock.tcl
source $::env(RXBF_LP_DIR)/clock_reach.tcl

# ==========================================================================
# Clock nets over the fanout limit
# ==========================================================================

# The tree builder clusters the sinks of a small gated net only coarsely:
# behind the stream register's clock gate it left two buffers with 16 sinks
# each, against the kit's fanout limit of 8. Such a driver is copied, and
# its sinks are shared among the copies by position, so that each copy
# drives at most 8 pins and the number of levels stays the same.
proc rxbf_clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A net that reaches the clock pin of a flop or clock gate
proc rxbf_drives_clock_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}

proc rxbf_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc rxbf_split_clock_net {net limit} {
    set block  [ord::get_db_block]
    set driver [rxbf_clock_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]} {
        puts "WARNING: clock net [$net getName] has [llength [rxbf_clock_loads $net]] loads behind [$master getName], left as is"
        return 0
    }

    # Sinks in order along the longer side of their spread
    set sinks {}
    foreach iterm [rxbf_clock_loads $net] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $x $y $iterm]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $sinks]

    set count [expr {int(ceil(double([llength $sinks]) / $limit))}]
    set per   [expr {int(ceil(double([llength $sinks]) / $count))}]
    for {set part 1} {$part < $count} {incr part} {
        set group [lrange $sinks [expr {$part * $per}] [expr {($part + 1) * $per - 1}]]
        set name  "[$inst getName]_split$part"
        set copy  [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set new_net [odb::dbNet_create $block "[$net getName]_split$part"]
        $new_net setSigType CLOCK
        [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $new_net
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
    puts "Clock net [$net getName]: [llength $sinks] sinks shared by $count copies of [$inst getName]"
    return 1
}

set rxbf_limit 8
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] ne "CLOCK" && ![rxbf_drives_clock_pin $net]} {
            continue
        }
        if {[llength [rxbf_clock_loads $net]] > $rxbf_limit} {
            incr changed [rxbf_split_clock_net $net $rxbf_limit]
        }
    }
    if {!$changed} {
        break
    }
}
global_connect
detailed_placement

# ==========================================================================
# SRAM clock pins and spare cells
# ==========================================================================

set ::clock_tree_built 1
read_sdc $::env(RXBF_SDC)
estimate_parasitics -placement
rxbf_shorten_clock_nets
rxbf_remove_empty_clock_buffers
estimate_parasitics -placement
rxbf_advance_sram_clocks

rxbf_place_spares
global_connect
rxbf_hold_spares
detailed_placement

# ==========================================================================
# Timing repair, function then shift
# ==========================================================================

# Port budgets count from the mean clock arrival, which exists only now
read_sdc $::env(RXBF_SDC)
estimate_parasitics -placement
repair_timing_helper

# Sizing recovery on the paths with slack, after hold repair, so that the
# worst paths keep their cells. Its margin covers the setup that the global
# routes take from the placement estimate.
set recover [expr {[info exists ::env(RXBF_RECOVER_POWER)] ? $::env(RXBF_RECOVER_POWER) : 0}]
if {$recover > 0} {
    repair_timing -recover_power $recover -setup_margin $::env(RXBF_RECOVER_MARGIN) -verbose
}
detailed_placement

# Shift mode times the scan hops, which the functional mode holds off, at
# 40 ns: only hold can miss there. read_sdc adds to the constraints in
# force, so each mode's case analysis is taken off before the other's.
unset_case_analysis [get_ports scan_en]
read_sdc $::env(RXBF_SHIFT_SDC)
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

unset_case_analysis [get_ports rst_n]
read_sdc $::env(RXBF_SDC)
estimate_parasitics -placement

source $::env(RXBF_FLOW_DIR)/extract.tcl
rxbf_stage_slack cts placement
