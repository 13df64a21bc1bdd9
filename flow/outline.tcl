# ==========================================================================
# outline.tcl: L-shaped outline sized from the synthesized area
# ==========================================================================

# Utilization counts standard cells and macros over the core less the notch.
# The outline is 1.6:1 with the long side east-west, and the notch at the
# northeast corner takes a quarter of the width and a third of the height.
set target_utilization 0.52
set aspect_ratio       1.6
set margin_x           4.80
set margin_y           3.78

source [file join [file dirname [info script]] geometry.tcl]

# ABC's buffers go first, so that the outline follows the logic alone
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# ==========================================================================
# Synthesized area
# ==========================================================================

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set cell_area 0.0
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
set needed_core [expr {($cell_area + $macro_area) / $target_utilization}]

# ==========================================================================
# Outline
# ==========================================================================

set site       [find_site $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Rows are added until the L-shaped core holds the area; the width follows
# from the aspect ratio on the site grid
set rows 100
while {1} {
    set die_height  [expr {($rows * $row_height) + 2 * $margin_y}]
    set die_width   [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
    set core_width  [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$rows * $row_height}]
    lassign [notch_corner $die_width $die_height $margin_y $site_width $row_height] notch_x notch_y
    set core_l_area [expr {$core_width * $core_height - ($die_width - $margin_x - $notch_x) * ($die_height - $margin_y - $notch_y)}]
    if {$core_l_area >= $needed_core} {
        break
    }
    incr rows
}

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, L core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_l_area [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
puts [format "Outline: die %.2f x %.2f um, notch from (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]
