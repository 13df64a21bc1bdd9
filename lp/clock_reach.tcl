# ==========================================================================
# clock_reach.tcl: far sinks of a clock net moved to a nearer leaf
# ==========================================================================

# The tree builder ends some branches of the ungated register tree on a
# buffer whose sinks lie up to 970 um apart. Behind a buf_4 such a net gave
# 224 ps of clock-pin slew at the typical corner, against 150 ps. A sink
# farther than RXBF_CLOCK_REACH um from its driver moves to the nearest
# buffer of the same clock domain within that reach that has room under the
# fanout limit and starts within RXBF_CLOCK_REACH_SKEW ns of its own buffer.
# Without that bound, a port register moved to a shallower leaf arrived
# 0.507 ns ahead of the mean in run 16, against 0.5 ns. Far sinks without
# such a leaf whose clock slew at the slow corner passes RXBF_CLOCK_SLEW ns
# get a buffer of their own.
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
            set arrival [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
            dict set leaves [$inst getName] [list $inst $x $y $loads [rxbf_clock_domain $net] $arrival]
        }
    }

    set moved 0
    set far {}
    dict for {name leaf} $leaves {
        lassign $leaf inst x y
        set net [[$inst findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [[$iterm getInst] getLocation] sx sy
            set own [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$own <= $reach} {
                continue
            }
            lassign [dict get $leaves $name] - - - - domain arrival
            set best ""
            set best_distance 0
            dict for {other entry} $leaves {
                lassign $entry other_inst ox oy loads other_domain other_arrival
                set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
                if {$other ne $name && $other_domain eq $domain && $loads < 8 && $distance <= $reach
                        && abs($other_arrival - $arrival) <= $::env(RXBF_CLOCK_REACH_SKEW)
                        && ($best eq "" || $distance < $best_distance)} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                set pin [get_pins "[[$iterm getInst] getName]/CLK"]
                if {[get_property $pin slew_max_rise] > $::env(RXBF_CLOCK_SLEW)} {
                    dict lappend far [$net getName] $iterm
                }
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
    # Sinks with no such leaf get a buf_4 of their own at their centre. Fed
    # from their leaf's net, the buffer put them one level later: the
    # column-sum valid registers then reached +0.39 ns from the mean at the
    # slow corner after the tree, where 0.5 ns is allowed at sign-off. The
    # buffer is fed from the leaf's own input net instead, so that the far
    # sinks sit at the depth of the leaf's other sinks. Far sinks of one
    # leaf share a buffer only where they lie within the reach of the
    # group's first sink: one buffer for two sinks 690 um apart left 144 ps
    # of clock-pin slew in the estimate, against 150 ps.
    set groups {}
    dict for {net_name iterms} $far {
        set heads {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] sx sy
            set joined 0
            for {set k 0} {$k < [llength $heads]} {incr k} {
                lassign [lindex $heads $k] hx hy
                if {abs($sx - $hx) + abs($sy - $hy) <= $reach} {
                    dict lappend groups [list $net_name $k] $iterm
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                dict lappend groups [list $net_name [llength $heads]] $iterm
                lappend heads [list $sx $sy]
            }
        }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set added 0
    dict for {group iterms} $groups {
        set net_name [lindex $group 0]
        set leaf_driver [rxbf_net_driver_inst [$block findNet $net_name]]
        set net [[$leaf_driver findITerm A] getNet]
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] sx sy
            incr sum_x $sx
            incr sum_y $sy
        }
        set buffer [odb::dbInst_create $block $master "clkreach_$added"]
        set new_net [odb::dbNet_create $block "clkreach_net_$added"]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $new_net
        }
        $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        puts "CLOCK REACH: [llength $iterms] far sinks of $net_name behind the new buffer clkreach_$added, fed from [$net getName]"
        incr added
    }
    puts "CLOCK REACH: $moved sinks moved to a nearer leaf of their domain and arrival"
    return $moved
}
