# ==========================================================================
# clock_reach.tcl: far sinks of a clock net moved to a nearer leaf
# ==========================================================================

# The tree builder ends some branches of the ungated register tree on a
# buffer whose sinks lie up to 970 um apart. Behind a buf_4 such a net gave
# 224 ps of clock-pin slew at the typical corner, against 150 ps. A sink
# farther than RXBF_CLOCK_REACH um from its driver moves to the nearest
# buffer of the same clock domain (same gate or port above the buffers)
# that has room under the fanout limit.
proc rxbf_net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# First driver above the buffers: a clock gate, or the port
proc rxbf_clock_domain {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [rxbf_net_driver_inst $net]
        if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc rxbf_shorten_clock_nets {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($::env(RXBF_CLOCK_REACH) * $dbu)}]

    # Buffers that drive clock pins, with their domain and load count
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads 0
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    incr flops
                }
            }
        }
        if {$flops > 0} {
            lassign [$inst getLocation] x y
            dict set leaves [$inst getName] [list $inst $x $y $loads [rxbf_clock_domain $net]]
        }
    }

    set moved 0
    dict for {name leaf} $leaves {
        lassign $leaf inst x y
        set net [[$inst findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [[$iterm getInst] getLocation] sx sy
            if {abs($sx - $x) + abs($sy - $y) <= $reach} {
                continue
            }
            set domain [lindex [dict get $leaves $name] 4]
            set best ""
            set best_distance 0
            dict for {other entry} $leaves {
                lassign $entry other_inst ox oy loads other_domain
                set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
                if {$other ne $name && $other_domain eq $domain && $loads < 8 && $distance <= $reach
                        && ($best eq "" || $distance < $best_distance)} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts "CLOCK REACH: [[$iterm getInst] getName] stays on [$net getName], no leaf of its domain within reach"
                continue
            }
            set target [lindex [dict get $leaves $best] 0]
            $iterm disconnect
            $iterm connect [[$target findITerm X] getNet]
            dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
            dict set leaves $name [lreplace [dict get $leaves $name] 3 3 [expr {[lindex [dict get $leaves $name] 3] - 1}]]
            incr moved
        }
    }
    puts "CLOCK REACH: $moved sinks moved to a leaf within $::env(RXBF_CLOCK_REACH) um"
    return $moved
}
