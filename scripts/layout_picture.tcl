# ==========================================================================
# layout_picture.tcl: dump placed boxes by unit for the picture
# ==========================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out   [open $::env(PICTURE_DUMP) w]

# Outline and blockages
set die [$block getDieArea]
puts $out "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
    set box  [$blockage getBBox]
    set kind [expr {[$blockage isSoft] ? "soft" : "blockage"}]
    puts $out "$kind - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Instances by top-level unit
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set unit macro
    } else {
        regsub {[./].*} [$inst getName] "" unit
        regsub -all {\\} $unit "" unit
    }
    puts $out "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $out "pin - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
