# ==========================================================================
# spares.tcl: spare cell clusters next to clock leaves
# ==========================================================================

# One cluster, with its inputs tied low. Its outputs are open, and the
# flops' clocks are tied so that they draw no clock power.
set ::rxbf_spare_cells {
    sdfrbp_1 2
    mux2_1 2
    nand2_1 4
    nor2_1 4
    a21oi_1 2
    o21ai_1 2
    inv_1 4
    dlygate4sd3_1 1
    buf_4 1
}
set ::rxbf_spare_pitch 250.0
set ::rxbf_spare_leaf_sinks 6
set ::rxbf_tie_fanout 8

# ==========================================================================
# Cluster centres
# ==========================================================================

# Points of a 250 um grid over the core, less the SRAMs with their halos
# and the notch, so that every logic cell has a cluster within about 200 um
proc rxbf_spare_points {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set pitch [expr {round($::rxbf_spare_pitch * $dbu)}]
    set halo  [expr {round(20.0 * $dbu)}]
    lassign [slice_notch] notch_x1 notch_y1
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    lappend blocked [list [expr {$notch_x1 - $halo}] [expr {$notch_y1 - $halo}] [$core xMax] [$core yMax]]
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    set rows    [expr {int(ceil(double([$core dy]) / $pitch))}]
    set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
    set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + $column * $pitch}]
            set y [expr {$y0 + $row * $pitch}]
            set free 1
            foreach box $blocked {
                lassign $box bx1 by1 bx2 by2
                if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
                    set free 0
                }
            }
            if {$free} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# ==========================================================================
# Clock leaves
# ==========================================================================

# A leaf is a clock buffer whose output net reaches flop clock pins. The
# list holds {instance x y sinks}.
proc rxbf_clock_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks 0
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
                if {[[$iterm getMTerm] getName] eq "CLK" && [string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]]} {
                    incr flops
                }
            }
        }
        if {$flops > 0} {
            lassign [$inst getLocation] x y
            lappend leaves [list $inst $x $y $sinks]
        }
    }
    return $leaves
}

proc rxbf_sinks {inst} {
    set sinks {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Sinks beyond the limit go to sibling leaves (same input net) with room,
# nearest first, so that every flop stays in its own clock gate's domain
proc rxbf_relieve_leaf {inst limit} {
    set sinks [rxbf_sinks $inst]
    set excess [expr {[llength $sinks] - $limit}]
    if {$excess <= 0} {
        return 1
    }
    set parent [[$inst findITerm A] getNet]
    set siblings {}
    lassign [$inst getLocation] lx ly
    foreach iterm [$parent getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![$iterm isInputSignal] || ![string match "sg13g2_buf_*" [[$other getMaster] getName]]} {
            continue
        }
        set room [expr {8 - [llength [rxbf_sinks $other]]}]
        if {$room > 0} {
            lassign [$other getLocation] ox oy
            lappend siblings [list $other $room [expr {abs($ox - $lx) + abs($oy - $ly)}]]
        }
    }
    set siblings [lsort -integer -index 2 $siblings]
    set room 0
    foreach sibling $siblings {
        incr room [lindex $sibling 1]
    }
    if {$room < $excess} {
        return 0
    }
    foreach sibling $siblings {
        lassign $sibling other room
        lassign [$other getLocation] ox oy
        set order {}
        foreach iterm [rxbf_sinks $inst] {
            lassign [[$iterm getInst] getLocation] sx sy
            lappend order [list $iterm [expr {abs($sx - $ox) + abs($sy - $oy)}]]
        }
        foreach entry [lsort -integer -index 1 $order] {
            if {$excess == 0 || $room == 0} {
                break
            }
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect [[$other findITerm X] getNet]
            incr excess -1
            incr room -1
        }
        if {$excess == 0} {
            return 1
        }
    }
    return [expr {$excess == 0}]
}

# ==========================================================================
# Clusters
# ==========================================================================

proc rxbf_add_cluster {index x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set db    [ord::get_db]
    set inputs {}
    set cells {}
    foreach {type number} $::rxbf_spare_cells {
        set master [$db findMaster sg13g2_$type]
        for {set n 0} {$n < $number} {incr n} {
            set inst [odb::dbInst_create $block $master "spare_${index}_[lindex [split $type _] 0]_$n"]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }

    # Tie cells, each holding at most the kit's fanout of inputs
    set tie_master [$db findMaster sg13g2_tielo]
    set ties [expr {int(ceil(double([llength $inputs]) / $::rxbf_tie_fanout))}]
    for {set n 0} {$n < $ties} {incr n} {
        set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie_$n"]
        lappend cells $tie
        set net [odb::dbNet_create $block "spare_${index}_low_$n"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$n * $::rxbf_tie_fanout}] [expr {($n + 1) * $::rxbf_tie_fanout - 1}]] {
            $iterm connect $net
        }
    }

    # Four columns centred on the point, legalized later
    set rows [expr {([llength $cells] + 3) / 4}]
    set count 0
    foreach inst $cells {
        set column [expr {$count % 4}]
        set row    [expr {$count / 4}]
        $inst setLocation [expr {$x + round(($column - 2) * 9.0 * $dbu)}] \
                          [expr {$y + round(($row - $rows / 2) * 3.78 * $dbu)}]
        $inst setPlacementStatus PLACED
        incr count
    }
    return [llength $cells]
}

# Spares are held through every later repair once global_connect has given
# them their supplies, which it skips on held cells
proc rxbf_hold_spares {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "spare_*" [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    foreach net [$block getNets] {
        if {[string match "spare_*" [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "SPARE: $count cells held"
}

# Each grid point takes the nearest leaf with at most six sinks within
# 100 um, or else the nearest leaf relieved to six. The cluster is centred
# on that leaf, so that the leaf is also the cluster's nearest.
proc rxbf_place_spares {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round(100.0 * $dbu)}]
    set leaves [rxbf_clock_leaves]
    set taken {}
    set index 0
    set cells 0
    foreach point [rxbf_spare_points] {
        lassign $point px py
        set best ""
        set best_distance 0
        set nearest ""
        set nearest_distance 0
        foreach leaf $leaves {
            lassign $leaf inst x y
            if {[dict exists $taken [$inst getName]]} {
                continue
            }
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            set sinks [llength [rxbf_sinks $inst]]
            if {$sinks <= $::rxbf_spare_leaf_sinks && $distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                set best $inst
                set best_distance $distance
            }
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $inst
                set nearest_distance $distance
            }
        }
        if {$best eq "" && $nearest ne "" && [rxbf_relieve_leaf $nearest $::rxbf_spare_leaf_sinks]} {
            set best $nearest
        }
        if {$best eq ""} {
            puts "SPARE: no leaf with at most $::rxbf_spare_leaf_sinks sinks for the point at [expr {$px / $dbu}] [expr {$py / $dbu}] um"
            continue
        }
        dict set taken [$best getName] 1
        lassign [$best getLocation] x y
        incr cells [rxbf_add_cluster $index $x $y]
        puts [format "SPARE: cluster %d at %.1f %.1f um, leaf %s with %d sinks" $index \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$best getName] [llength [rxbf_sinks $best]]]
        incr index
    }
    puts "SPARE: $index clusters, $cells cells"
}
