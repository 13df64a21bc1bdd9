# ==========================================================================
# sram_clock.tcl: SRAM clock pins taken earlier in the tree
# ==========================================================================

# An earlier SRAM clock eases the read paths and the hold at the SRAM inputs
# together, and the SRAM input setup bounds it. The specification allows
# up to 0.5 ns.
proc rxbf_sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc rxbf_report_sram_clocks {title} {
    foreach iterm [rxbf_sram_clock_pins] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $name]
        puts [format "SRAM clock %-12s %-60s net %-40s arrival %s" $title $name [[$iterm getNet] getName] \
            [get_property $pin arrival_max_rise]]
    }
}

proc rxbf_net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            return [get_property $pin arrival_max_rise]
        }
    }
    return ""
}

# Each pin climbs while the net above starts at most RXBF_SRAM_ADVANCE ns
# before its own leaf, with room under the kit's fanout limit for both
# clock pins of the macro
proc rxbf_advance_sram_clocks {} {
    set advance [expr {[info exists ::env(RXBF_SRAM_ADVANCE)] ? $::env(RXBF_SRAM_ADVANCE) : 0.0}]
    rxbf_report_sram_clocks before
    if {$advance <= 0.0} {
        return
    }
    set moves {}
    foreach iterm [rxbf_sram_clock_pins] {
        set leaf [$iterm getNet]
        set start [rxbf_net_arrival $leaf]
        set net $leaf
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
                break
            }
            set upper [[$driver findITerm A] getNet]
            set loads 0
            foreach other [$upper getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            set arrival [rxbf_net_arrival $upper]
            if {$loads > 6 || $arrival eq "" || $start - $arrival > $advance} {
                break
            }
            set net $upper
        }
        lappend moves $iterm $net
    }

    # Pins of one macro that share a leaf move together, after every walk
    foreach {iterm net} $moves {
        if {$net ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    rxbf_remove_empty_clock_buffers
    estimate_parasitics -placement
    rxbf_report_sram_clocks after
}

# A leaf or delay buffer that drove only SRAM clock pins is left without a
# load once the pins move up. It is removed, and so is each buffer above it
# that this leaves without a load.
proc rxbf_remove_empty_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set empty {}
        foreach inst [$block getInsts] {
            if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                lappend empty $inst
            }
        }
        if {[llength $empty] == 0} {
            break
        }
        foreach inst $empty {
            set net [[$inst findITerm X] getNet]
            puts "CLOCK: [$inst getName] removed, no load left on [$net getName]"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return $removed
}
