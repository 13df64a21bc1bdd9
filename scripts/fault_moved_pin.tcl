# ==========================================================================
# fault_moved_pin.tcl: deliberate test bug, one partial-sum pin moved
# ==========================================================================

# Moves psum_out_data[17] one pin pitch north in the placed database, so
# that check_floorplan.tcl must report that it no longer faces its input pin
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set odb $::env(FLOORPLAN_ODB)
} else {
    set odb build/flow/results/ihp-sg13g2/rxbf_slice/base/3_3_place_gp.odb
}
read_db $odb

set block [ord::get_db_block]
set bpin  [lindex [[$block findBTerm "psum_out_data\[17\]"] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(2.52 * [$block getDbUnitsPerMicron])}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2

odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]
write_db $odb
