# ==========================================================================
# diodes.tcl: antenna diodes at the SRAMs' inputs and at the gates that the
# SRAMs drive
# ==========================================================================

# The abstract of an SRAM holds only part of its own wire and gate area, so
# a net into an SRAM pin, or out of one to a gate, can break the kit's
# antenna rule in the GDS, with the metal and gates inside the macro, while
# check_antennas passes. Which nets do so depends on the route, so every
# such pin gets a diode of its own beside it, joined before the net climbs:
#   - each SRAM input on a signal or clock net: a diode in one of the first
#     rows past the SRAM's halo, as near the pin's x as those rows allow
#     (the halo is a placement blockage, so the diode is the halo's depth
#     from the pin). The diodes are put in place first and held there,
#     and legalization moves the cells that they cover;
#   - each cell input on a net that an SRAM output drives: a diode at the
#     cell, placed by legalization.
# A pin that already has a diode on its net within reach is left as it is,
# so that the procedure can run again after timing repair, which can move
# an SRAM pin onto a new net behind a buffer.

# Reach from the pin to its diode, in um, along x and y: for an SRAM pin
# the halo and 30 um more, since an SRAM has about 11 inputs in every 20 um
# of its edge and their diodes (1.44 um wide) take up to four rows; 30 um
# for a cell input, whose diode legalization can push past the SRAM
# diodes when the cell stands by an SRAM edge
set ::rxbf_diode_master     sg13g2_antennanp
set ::rxbf_diode_reach_sram [expr {$::env(RXBF_SRAM_HALO) + 30.0}]
set ::rxbf_diode_reach_cell 30.0

proc rxbf_is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc rxbf_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether the net has a diode whose centre lies within reach (um) of x y
proc rxbf_has_diode {net x y reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limit [expr {$reach * $dbu}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![rxbf_is_diode $inst]} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$dx + $dy <= $limit} {
            return 1
        }
    }
    return 0
}

proc rxbf_new_diode {net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::rxbf_diode_master]
    while {[$block findInst "sram_diode_$::rxbf_diode_count"] ne "NULL"} {
        incr ::rxbf_diode_count
    }
    set inst [odb::dbInst_create $block $master "sram_diode_$::rxbf_diode_count"]
    incr ::rxbf_diode_count
    [$inst findITerm A] connect $net
    return $inst
}

# Rows past an SRAM's halo on one side, nearest first, as lists of
# {y x1 x2 orient site_width}
proc rxbf_diode_rows {box halo side count} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] - $halo || [$rbox xMin] >= [$box xMax] + $halo} {
            continue
        }
        if {$side eq "below" && [$rbox yMax] <= [$box yMin] - $halo} {
            lappend rows [list [$rbox yMin] [$rbox xMin] [$rbox xMax] [$row getOrient] [[$row getSite] getWidth] [expr {[$box yMin] - [$rbox yMax]}]]
        } elseif {$side eq "above" && [$rbox yMin] >= [$box yMax] + $halo} {
            lappend rows [list [$rbox yMin] [$rbox xMin] [$rbox xMax] [$row getOrient] [[$row getSite] getWidth] [expr {[$rbox yMin] - [$box yMax]}]]
        }
    }
    set rows [lsort -integer -index 5 $rows]
    return [lrange $rows 0 [expr {$count - 1}]]
}

# Whether a box overlaps a hard blockage or a held cell
proc rxbf_diode_blocked {x1 y1 x2 y2 obstacles} {
    foreach obstacle $obstacles {
        lassign $obstacle ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
            return 1
        }
    }
    return 0
}

# Puts the diodes of one SRAM edge in the first four rows past the halo:
# each pin, in order of x, takes the row where its diode lands nearest the
# pin (along x and y), the nearer row on a tie. The diodes are FIRM, so that legalization
# moves the cells under them instead.
proc rxbf_pack_sram_diodes {box side pins obstacles} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set halo   [expr {round($::env(RXBF_SRAM_HALO) * $dbu)}]
    set master [[ord::get_db] findMaster $::rxbf_diode_master]
    set width  [$master getWidth]
    set height [$master getHeight]
    set rows   [rxbf_diode_rows $box $halo $side 4]
    set cursor {}
    foreach row $rows {
        lappend cursor [lindex $row 1]
    }
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin px net
        set best ""
        for {set k 0} {$k < [llength $rows]} {incr k} {
            lassign [lindex $rows $k] y x1 x2 orient site
            set x [expr {max([lindex $cursor $k], $px - $width / 2)}]
            set x [expr {$x1 + int(ceil(double($x - $x1) / $site)) * $site}]
            while {$x + $width <= $x2 && [rxbf_diode_blocked $x $y [expr {$x + $width}] [expr {$y + $height}] $obstacles]} {
                incr x $site
            }
            if {$x + $width > $x2} {
                continue
            }
            set miss [expr {abs($x + $width / 2 - $px) + [lindex $rows $k 5]}]
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $k $miss $x $y $orient]
            }
        }
        if {$best eq ""} {
            error "DIODES: no row past the halo takes a diode for the pin at x [expr {$px / double($dbu)}]"
        }
        lassign $best k miss x y orient
        set inst [rxbf_new_diode $net]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lset cursor $k [expr {$x + $width}]
    }
}

# Adds the missing diodes and returns their number; the caller connects
# their supplies, legalizes, and calls rxbf_release_diodes. With check
# set, adds nothing and returns the number of pins without a diode.
proc rxbf_sram_diodes {{check 0}} {
    if {![info exists ::rxbf_diode_count]} {
        set ::rxbf_diode_count 0
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round($::env(RXBF_SRAM_HALO) * $dbu)}]

    # Hard blockages and the diodes already placed stand in the way
    set obstacles {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set b [$blockage getBBox]
            lappend obstacles [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[rxbf_is_diode $inst]} {
            set b [$inst getBBox]
            lappend obstacles [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        }
    }

    set sram_pins 0
    set cell_pins 0
    set added 0
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} {
            continue
        }
        set box [$sram getBBox]
        set pins(below) {}
        set pins(above) {}
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                incr sram_pins
                lassign [rxbf_pin_centre $iterm] x y
                if {[rxbf_has_diode $net $x $y $::rxbf_diode_reach_sram]} {
                    continue
                }
                incr added
                if {$check} {
                    puts "DIODES: no diode within $::rxbf_diode_reach_sram um of [$sram getName]/[[$iterm getMTerm] getName]"
                    continue
                }
                set side [expr {$y - [$box yMin] < [$box yMax] - $y ? "below" : "above"}]
                lappend pins($side) [list $x $net]
            } elseif {$io eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set inst [$sink getInst]
                    if {![$sink isInputSignal] || [rxbf_is_diode $inst] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    incr cell_pins
                    lassign [rxbf_pin_centre $sink] x y
                    if {[rxbf_has_diode $net $x $y $::rxbf_diode_reach_cell]} {
                        continue
                    }
                    incr added
                    if {$check} {
                        puts "DIODES: no diode within $::rxbf_diode_reach_cell um of [$inst getName]/[[$sink getMTerm] getName]"
                        continue
                    }
                    set diode [rxbf_new_diode $net]
                    set ibox [$inst getBBox]
                    $diode setLocation [$ibox xMin] [$ibox yMin]
                    $diode setPlacementStatus PLACED
                }
            }
        }
        foreach side {below above} {
            if {[llength $pins($side)] > 0} {
                rxbf_pack_sram_diodes $box $side $pins($side) $obstacles
            }
        }
    }
    set what [expr {$check ? "without a diode" : "diodes added"}]
    puts "DIODES: $sram_pins SRAM inputs and $cell_pins cell inputs behind SRAM outputs, $added $what"
    return $added
}

# After legalization, the held diodes become ordinary placed cells
proc rxbf_release_diodes {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[rxbf_is_diode $inst] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}
