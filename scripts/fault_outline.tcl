# ==========================================================================
# fault_outline.tcl: deliberate test bug, outline grown north
# ==========================================================================

# Grows the die and the core of the placed database by 200 um to the north,
# so that check_floorplan.tcl must report the starting utilization and the
# outline as off their fixed values
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set odb $::env(FLOORPLAN_ODB)
} else {
    set odb build/flow/results/ihp-sg13g2/rxbf_slice/base/3_3_place_gp.odb
}
read_db $odb

set block [ord::get_db_block]
set grow  [expr {round(200.0 * [$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $grow}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $grow}]]
write_db $odb
