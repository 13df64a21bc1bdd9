# ==========================================================================
# scan_stitch.tcl: scan chains by clock domain and location
# ==========================================================================

# Chains 0 to 2 take the flops on clk and chain 3 those on hclk. Each chain
# snakes through upright columns of its strip, so that neighbours in the
# chain are neighbours on the die, and takes the flops of one clock gate in
# a row.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set buffer       [[ord::get_db] findMaster sg13g2_buf_2]
set column_width [expr {round(40.0 * $dbu)}]
set chain_clocks {clk clk clk hclk}

# ==========================================================================
# Clock domain of each flop
# ==========================================================================

# Driver of a net, as an instance terminal or a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return "NULL"
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match "*dbBTerm" $driver]} {
            return [$driver getName]
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Clock gate behind a clock pin, empty for a flop on the free clock
proc clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match "*dbBTerm" $driver]} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock ni $chain_clocks} {
            error "flop [$inst getName] is clocked by '$clock', which has no chain"
        }
        dict lappend flops $clock $inst
    }
}

# ==========================================================================
# Synchronizer pairs
# ==========================================================================

# A first stage drives only the data input of its second stage on the same
# clock, and takes its data from the other clock, a port or a tie cell. It is
# chained straight into its second stage, so that no chain ends on it and its
# output reaches no other flop.
proc source_clock {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm" $driver]} {
        return "port"
    }
    set inst [$driver getInst]
    if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        return "tie"
    }
    if {[is_scan_flop $inst]} {
        return [clock_port [$inst findITerm CLK]]
    }
    return "logic"
}

set second_stage {}
dict for {clock members} $flops {
    foreach inst $members {
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} {
            continue
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {![is_scan_flop $next] || [[$load getMTerm] getName] ne "D"} {
            continue
        }
        set origin [source_clock [[$inst findITerm D] getNet]]
        if {$origin in {port tie} || ($origin in $chain_clocks && $origin ne $clock)} {
            dict set second_stage [$inst getName] $next
        }
    }
}

# ==========================================================================
# Chain order
# ==========================================================================

# Units are flops, or synchronizer pairs that move together
proc chain_units {members second_stage} {
    set seconds {}
    dict for {first second} $second_stage {
        lappend seconds [$second getName]
    }
    set units {}
    foreach inst $members {
        set name [$inst getName]
        if {$name in $seconds} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $second_stage $name]} {
            lappend unit [dict get $second_stage $name]
        }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

# Snake through upright columns, up the first and down the next, so that an
# even number of columns ends at the south edge where the scan pins are
proc snake_order {units column_width} {
    set units [lsort -integer -index 0 $units]
    set x_min [lindex $units 0 0]
    set x_max [lindex $units end 0]
    set count [expr {max(2, 2 * int(ceil(($x_max - $x_min + 1) / (2.0 * $column_width))))}]
    set width [expr {($x_max - $x_min + 1.0) / $count}]
    set columns {}
    foreach unit $units {
        set column [expr {min($count - 1, int(([lindex $unit 0] - $x_min) / $width))}]
        dict lappend columns $column $unit
    }
    set snake {}
    for {set column 0} {$column < $count} {incr column} {
        if {![dict exists $columns $column]} {
            continue
        }
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend snake {*}[lsort -integer $direction -index 1 [dict get $columns $column]]
    }

    # The flops of one clock gate stay together, in the order in which the
    # snake first reaches them. A scan hop between the trees of two gates
    # carries the derate of their unshared clock path, and run 08 needed a
    # hold buffer on more than half of its 4,509 such hops.
    set groups {}
    foreach unit $snake {
        dict lappend groups [clock_gate [[lindex $unit 2 0] findITerm CLK]] $unit
    }
    set order {}
    dict for {gate members} $groups {
        foreach unit $members {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set strips  [llength [lsearch -all $chain_clocks $clock]]
    set units   [lsort -integer -index 0 [chain_units [dict get $flops $clock] $second_stage]]
    set per     [expr {int(ceil(double([llength $units]) / $strips))}]
    set indices [lsearch -all $chain_clocks $clock]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $units [expr {$strip * $per}] [expr {($strip + 1) * $per - 1}]]
        dict set chains [lindex $indices $strip] [snake_order $part $column_width]
    }
}

# ==========================================================================
# Chain ends
# ==========================================================================

# A chain's last flop drives scan_out in function too, so that output is
# known after reset only if that flop has a reset. A flop without one has
# its reset pin on a tie cell. The nearest flop with a reset from the end
# of the chain, outside a synchronizer pair, is moved to the end.
proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
        return 0
    }
    if {[string match "*dbBTerm" $driver]} {
        return 1
    }
    return [expr {![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]}]
}

set paired {}
dict for {first second} $second_stage {
    lappend paired $first [$second getName]
}
dict for {index order} $chains {
    set last [lindex $order end]
    if {[has_reset $last] && [$last getName] ni $paired} {
        continue
    }
    set moved -1
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i]
        if {[has_reset $inst] && [$inst getName] ni $paired} {
            set moved $i
            break
        }
    }
    if {$moved < 0} {
        error "chain $index has no flop with a reset outside a synchronizer to end on"
    }
    set inst [lindex $order $moved]
    dict set chains $index [linsert [lreplace $order $moved $moved] end $inst]
    puts "Scan chain $index ends on [$inst getName], moved from position $moved of [llength $order]"
}

# ==========================================================================
# Stitching
# ==========================================================================

# A buffer next to a scan pin, between the port's net and the chain
proc pin_buffer {bterm name master} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set inst  [odb::dbInst_create $block $master $name]
    set x     [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y     [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Removes cells left without loads, such as the tie cells behind scan_out
proc remove_dangling {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [net_driver $net]
        if {$driver ne "NULL" && ![string match "*dbBTerm" $driver]} {
            remove_dangling [$driver getInst]
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

dict for {index order} $chains {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # Chain input
    set input_buffer [pin_buffer $scan_in "scan_in_buffer_$index" $buffer]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block "scan_chain_${index}_0"]
    [$input_buffer findITerm X] connect $net

    # Flop to flop
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "flop [$inst getName] has no output net"
        }
    }

    # Chain output, in place of the tie-low value of the RTL
    set old_net    [$scan_out getNet]
    set old_driver [net_driver $old_net]
    $scan_out disconnect
    if {$old_driver ne "NULL" && ![string match "*dbBTerm" $old_driver]} {
        remove_dangling [$old_driver getInst]
    }
    if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    set output_buffer [pin_buffer $scan_out "scan_out_buffer_$index" $buffer]
    [$output_buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$output_buffer findITerm X] connect $out_net
    $scan_out connect $out_net

    puts "Scan chain $index: [llength $order] flops on [lindex $chain_clocks $index]"
}

# Port buffers and the chain buffers join the grid
global_connect
