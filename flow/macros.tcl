# ==========================================================================
# macros.tcl: SRAM placement, halos and channel blockages
# ==========================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# ==========================================================================
# SRAMs by lane
# ==========================================================================

set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
        continue
    }
    set name [$inst getName]
    lassign [sram_lane $name] channel copy
    if {[dict exists $placed $channel,$copy]} {
        error "$name and [dict get $placed $channel,$copy] both claim lane $copy of channel $channel"
    }
    lassign [sram_site $channel $copy] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set placed $channel,$copy $name
    puts "SRAM: $name is lane $copy of channel $channel, $orient at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
}
if {[dict size $placed] != 4} {
    error "found [dict size $placed] SRAMs of $::env(SRAM_NAME), not 4"
}

# ==========================================================================
# Halos
# ==========================================================================

set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_create $block \
            [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
            [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
    }
}

# ==========================================================================
# Channels
# ==========================================================================

# A gap wider than the halo but narrower than this, between two SRAMs or
# between an SRAM and the core edge or notch, holds too few rows to route out
# of and is kept free of cells by a soft blockage
set narrowest [expr {round(60.0 * $dbu)}]

lassign [slice_notch] notch_x notch_y
set edges [list \
    [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
    [list [$core xMax] [$core yMin] [$core xMax] $notch_y] \
    [list $notch_x $notch_y $notch_x [$core yMax]] \
    [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
    [list [$core xMin] [$core yMax] $notch_x [$core yMax]]]

set channels 0
foreach outline [concat $outlines $edges] {
    lassign $outline ax1 ay1 ax2 ay2
    foreach other [concat $outlines $edges] {
        if {$other eq $outline || ($outline in $edges && $other in $edges)} {
            continue
        }
        lassign $other bx1 by1 bx2 by2

        # Gap east of this outline
        set gap [expr {$bx1 - $ax2}]
        set y1  [expr {max($ay1, $by1)}]
        set y2  [expr {min($ay2, $by2)}]
        if {$gap > $halo + $dbu && $gap < $narrowest && $y2 > $y1} {
            [odb::dbBlockage_create $block $ax2 $y1 $bx1 $y2] setSoft
            incr channels
        }

        # Gap north of this outline
        set gap [expr {$by1 - $ay2}]
        set x1  [expr {max($ax1, $bx1)}]
        set x2  [expr {min($ax2, $bx2)}]
        if {$gap > $halo + $dbu && $gap < $narrowest && $x2 > $x1} {
            [odb::dbBlockage_create $block $x1 $ay2 $x2 $by1] setSoft
            incr channels
        }
    }
}
puts "SRAM: $channels narrow channels blocked softly"
