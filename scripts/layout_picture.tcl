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
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set unit macro
    } elseif {[info exists ::env(PICTURE_MODE)] && $::env(PICTURE_MODE) eq "clock"} {
        # Clock cells by size and spare clusters over grey logic
        set unit other
        set output [$inst findITerm X]
        if {[string match "spare_*" [$inst getName]]} {
            set unit spare
        } elseif {[string match "sg13g2_slgcp_*" $master]} {
            set unit clock_gate
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            set unit [string map {sg13g2_ clock_} $master]
        }
    } elseif {[info exists ::env(PICTURE_MODE)] && $::env(PICTURE_MODE) eq "spares"} {
        # Spare cells, those in use apart, over grey logic
        set unit other
        if {[string match "spare_*" [$inst getName]] && ![string match "sg13g2_tie*" $master]} {
            set unit spare
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set unit spare_used
                }
            }
        }
    } elseif {[info exists ::env(PICTURE_MODE)] && $::env(PICTURE_MODE) eq "diodes"} {
        # Diodes at the SRAM pins and the flow's own, over grey logic
        set unit other
        if {[string match "sram_diode_*" [$inst getName]]} {
            set unit sram_diode
        } elseif {$master eq "sg13g2_antennanp"} {
            set unit diode
        }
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
