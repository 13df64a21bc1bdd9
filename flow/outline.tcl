# ==========================================================================
# outline.tcl: fixed L-shaped outline and starting utilization
# ==========================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ABC's buffers go first, so that the area counts the logic alone
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# ==========================================================================
# Synthesized area
# ==========================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ==========================================================================
# Outline
# ==========================================================================

set ::env(DIE_AREA)  [join $::rxbf_die]
set ::env(CORE_AREA) [join $::rxbf_core]

lassign $::rxbf_notch notch_x notch_y
set core_area   [l_core_area $::rxbf_core $notch_x $notch_y]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Outline: die %s x %s um, notch from (%s, %s), L core %.0f um2" \
    [lindex $::rxbf_die 2] [lindex $::rxbf_die 3] $notch_x $notch_y $core_area]
puts [format "Outline: cells %.0f um2 (frozen %d), macros %.0f um2 (frozen %d), starting utilization %.1f%%" \
    $cell_area $::rxbf_cell_area $macro_area $::rxbf_macro_area $utilization]

# A netlist that no longer fits the fixed outline stops the run here
if {abs($utilization - $::rxbf_utilization) > $::rxbf_utilization_tolerance} {
    error [format "outline.tcl: starting utilization %.1f%% lies more than %.1f points from %.1f%%" \
        $utilization $::rxbf_utilization_tolerance $::rxbf_utilization]
}
