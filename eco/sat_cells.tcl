# ==========================================================================
# sat_cells.tcl: saturation flag cells on the release 1.0 database
# ==========================================================================

read_db $::env(SAT_START)
set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "SAT: no instance $name in the start database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "SAT: no net $name in the start database"
    }
    return $net
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ==========================================================================
# Taps in the release 1.0 netlist
# ==========================================================================

# Each net below was found by tracing the 1.0 netlist and proved against
# the RTL for every input value: the equivalence check of the sign-off run
# proves the ECO's registers again. Channel 0's output stage forms the clamp
# condition as one net. Channel 1's keeps the positive clamp and the
# complement of the negative clamp apart, so its event takes one more gate.
set taps [dict create \
    valid0      [pin_net [find_inst {u_hpf0.valid_stage\[2\]$_DFF_PN0_}] Q] \
    valid1      [pin_net [find_inst {u_hpf1.valid_stage\[2\]$_DFF_PN0_}] Q] \
    clamp0      [find_net _3075_] \
    positive1   [find_net _3044_] \
    not_negative1 [find_net _3040_] \
    write_status_n [find_net _3234_] \
    status_index [find_net net2500] \
    register_select [find_net _3153_] \
    wdata10     [pin_net [find_inst {u_ahb_slave.req_wdata\[10\]$_DFF_P_}] Q] \
    wdata11     [pin_net [find_inst {u_ahb_slave.req_wdata\[11\]$_DFF_P_}] Q] \
]
set response10 [find_inst {u_config_regs.ack_rdata\[10\]$_SDFF_PN0_}]
set response11 [find_inst {u_config_regs.ack_rdata\[11\]$_SDFF_PN0_}]
set reference [find_inst {u_config_regs.status_flags\[1\]$_DFF_PN0_}]

dict for {name net} $taps {
    puts [format "SAT: tap %-16s %-40s fanout %d" $name [$net getName] [fanout $net]]
}

# ==========================================================================
# Start state
# ==========================================================================

set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_count [dict size $start_status]

# ==========================================================================
# New cells and nets
# ==========================================================================

set new_cells {}
set loaded_nets [dict create]

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "SAT: net $name exists already"
    }
    return $net
}

# Connections are checked against the fanout limit as they are made
proc new_cell {master_name name connections} {
    global new_cells loaded_nets fanout_limit
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "SAT: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "SAT: instance $name exists already"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm isInputSignal] && [fanout $net] >= $fanout_limit} {
            error "SAT: [$net getName] drives [fanout $net] pins, no room for $name/$pin"
        }
        $iterm connect $net
        dict set loaded_nets [$net getName] 1
    }
    lappend new_cells $inst
    return $inst
}

set flag_net(0)   [new_net {u_config_regs.sat_flags\[0\]}]
set flag_net(1)   [new_net {u_config_regs.sat_flags\[1\]}]
set event_net(0)  [new_net sat_event0]
set event_net(1)  [new_net sat_event1]
set clamp1_net    [new_net sat_clamp1]
set keep_net(0)   [new_net sat_keep0]
set keep_net(1)   [new_net sat_keep1]
set next_net(0)   [new_net sat_next0]
set next_net(1)   [new_net sat_next1]
set read_net      [new_net sat_status_read]
set data_net(0)   [new_net sat_rdata10]
set data_net(1)   [new_net sat_rdata11]

# Events, driven hard because they cross the core from the filters
new_cell sg13g2_nand2b_1 sat_clamp1_gate [list A_N [dict get $taps positive1] B [dict get $taps not_negative1] Y $clamp1_net]
new_cell sg13g2_and2_2 sat_event0_gate [list A [dict get $taps valid0] B [dict get $taps clamp0] X $event_net(0)]
new_cell sg13g2_and2_2 sat_event1_gate [list A [dict get $taps valid1] B $clamp1_net X $event_net(1)]

# Channel 0's event net runs about 700 um from the filter to the flags,
# which breaks the antenna ratio at the next-state gate's input (run 12)
new_cell sg13g2_antennanp sat_event0_diode [list A $event_net(0)]

# STATUS read decode
new_cell sg13g2_and2_1 sat_status_read_gate [list A [dict get $taps status_index] B [dict get $taps register_select] X $read_net]

# Flags: keep unless cleared by a write of 1, set by an event
foreach channel {0 1} wdata {wdata10 wdata11} response [list $response10 $response11] {
    new_cell sg13g2_nand2b_1 sat_keep${channel}_gate \
        [list A_N [dict get $taps write_status_n] B [dict get $taps $wdata] Y $keep_net($channel)]
    new_cell sg13g2_a21o_1 sat_next${channel}_gate \
        [list A1 $flag_net($channel) A2 $keep_net($channel) B1 $event_net($channel) X $next_net($channel)]

    # The old read-data bit joins the flag through a new gate
    set old_data [pin_net $response D]
    [$response findITerm D] disconnect
    new_cell sg13g2_a21o_1 sat_rdata[expr {10 + $channel}]_gate \
        [list A1 $read_net A2 $flag_net($channel) B1 $old_data X $data_net($channel)]
    [$response findITerm D] connect $data_net($channel)
    dict set loaded_nets [$old_data getName] 1
}

# ==========================================================================
# Flag registers: clock leaf, reset and scan enable with spare fanout
# ==========================================================================

# Nets of one buffer tree, from the net of a reference pin up to the root
# and down again through buffers only
proc buffer_tree {net} {
    set root $net
    while 1 {
        set drive [driver $root]
        if {$drive eq ""} break
        set master [[$drive getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} break
        set root [[[$drive getInst] findITerm A] getNet]
    }
    set nets {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

# The nearest net of a tree whose driver can take the flags
proc nearest_spare {nets place room} {
    global fanout_limit
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[fanout $net] + $room > $fanout_limit} continue
        set drive [driver $net]
        if {$drive eq ""} continue
        set d [distance [center [$drive getInst]] $place]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# Clock leaves of clk that no clock gate drives: nets that clock only
# registers, so that the flags see the same insertion delay as their
# neighbours
proc ungated_leaves {} {
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
        set net [pin_net $inst CLK]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                set leaf 0
            }
        }
        if {!$leaf} continue
        set root $net
        while 1 {
            set drive [driver $root]
            if {$drive eq ""} break
            set master [[$drive getInst] getMaster]
            if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} break
            set root [[[$drive getInst] findITerm A] getNet]
        }
        if {[driver $root] eq "" && [$root getName] eq "clk"} {
            dict set leaves [$net getName] $net
        }
    }
    return [dict values $leaves]
}

# Placement targets: each new cell at the centre of the 1.0 cells it joins
proc join_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
                lappend points [center $peer]
            }
        }
    }
    return $points
}

set placed_cells {}
proc place_at {inst point} {
    global placed_cells
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend placed_cells $inst
}

foreach inst $new_cells {
    set name [$inst getName]
    if {[string match sat_next* $name] || [string match *_diode $name]} continue
    place_at $inst [centroid [join_points $inst]]
}

set flag_place(0) [centroid [list [center [$block findInst sat_keep0_gate]] [center [$block findInst sat_rdata10_gate]]]]
set flag_place(1) [centroid [list [center [$block findInst sat_keep1_gate]] [center [$block findInst sat_rdata11_gate]]]]
set flags_place [centroid [list $flag_place(0) $flag_place(1)]]

# ==========================================================================
# Scan: the two flags join the nearest compute chain
# ==========================================================================

# Root of a register's clock, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    while 1 {
        set drive [driver $net]
        if {$drive eq ""} {
            return [$net getName]
        }
        set cell [$drive getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [pin_net $cell A]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [pin_net $cell CLK]
        } else {
            return [$net getName]
        }
    }
}

# A link of a clk chain: a register whose output feeds the next register's
# scan input
set link_from ""
set link_distance 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
    set q [pin_net $inst Q]
    if {$q eq "NULL"} continue
    set next ""
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} continue
    set d [distance [center $inst] $flags_place]
    if {$link_from eq "" || $d < $link_distance} {
        if {[clock_root $inst] ne "clk" || [clock_root $next] ne "clk"} continue
        set link_from $inst
        set link_to $next
        set link_distance $d
    }
}
if {$link_from eq ""} {
    error "SAT: no scan link found"
}
puts "SAT: chain link [$link_from getName] -> [$link_to getName]"

# Link, first flag, second flag, old next register
set link_net [pin_net $link_from Q]
[$link_to findITerm SCD] disconnect
foreach channel {0 1} {
    set scan_in [expr {$channel == 0 ? $link_net : $flag_net(0)}]
    set register [new_cell sg13g2_sdfrbp_1 "u_config_regs.sat_flags\\\[$channel\\\]\$_DFF_PN0_" \
        [list D $next_net($channel) SCD $scan_in Q $flag_net($channel)]]
    place_at $register $flag_place($channel)
}
[$link_to findITerm SCD] connect $flag_net(1)

foreach channel {0 1} {
    place_at [$block findInst sat_next${channel}_gate] \
        [centroid [list $flag_place($channel) [center [$block findInst sat_keep${channel}_gate]]]]
}
place_at [$block findInst sat_event0_diode] [center [$block findInst sat_next0_gate]]

# ==========================================================================
# Placement: 1.0 cells locked, new cells legalized into free sites
# ==========================================================================

foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        $inst setPlacementStatus LOCKED
    }
}
# A new cell next to a 1.0 cell, in its row or in the rows above and below,
# meets pins whose routed access it cannot share: abutted or stacked on
# 1.0 cells, the new pins kept 10 to 16 shorts through three routing rounds
# (run 12). Each new cell therefore goes to the nearest gap that is free in
# its own row and in both neighbouring rows, two sites wider on either side.
remove_fillers

set row_height 0
set site_width 0
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set site [$row getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}

set occupied [dict create]
proc occupy {box} {
    global occupied row_height
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    occupy [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    occupy [$blockage getBBox]
}

# Metal2 of the 1.0 wires over each row, from eco/wire_map.py. A new pin
# under a held Metal2 wire has no access that the router can use, so the
# cell's own row must be free of them as well.
set wired [dict create]
set file [open $::env(SAT_WIRES)]
while {[gets $file line] >= 0} {
    lassign $line y low high
    dict lappend wired $y [list $low $high]
}
close $file

# Free intervals of a row span once the cells of rows y - 1 to y + 1, shrunk
# by the padding, and the Metal2 wires of row y are taken out
proc free_gaps {y span pad} {
    global occupied wired row_height
    set taken {}
    foreach row_y [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
        if {[dict exists $occupied $row_y]} {
            foreach interval [dict get $occupied $row_y] {
                lappend taken [list [expr {[lindex $interval 0] - $pad}] [expr {[lindex $interval 1] + $pad}]]
            }
        }
    }
    if {[dict exists $wired $y]} {
        lappend taken {*}[dict get $wired $y]
    }
    set taken [lsort -integer -index 0 $taken]
    set gaps {}
    lassign $span start end
    set start [expr {$start + $pad}]
    set end [expr {$end - $pad}]
    foreach interval $taken {
        lassign $interval low high
        if {$high <= $start} continue
        if {$low >= $end} break
        if {$low > $start} {
            lappend gaps [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {$end > $start} {
        lappend gaps [list $start $end]
    }
    return $gaps
}

proc free_place {inst target} {
    global row_spans row_height site_width
    set width [[$inst getMaster] getWidth]
    set pad [expr {2 * $site_width}]
    lassign $target target_x target_y
    set best ""
    set best_cost 0
    foreach y [lsort -integer [dict keys $row_spans]] {
        set dy [expr {abs($y - $target_y)}]
        if {$best ne "" && $dy >= $best_cost} continue
        foreach span [dict get $row_spans $y] {
            foreach gap [free_gaps $y $span $pad] {
                lassign $gap low high
                if {$high - $low < $width} continue
                set x [expr {min(max($target_x - $width / 2, $low), $high - $width)}]
                set origin [lindex $span 0]
                set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
                if {$x + $width > $high} {
                    set x [expr {$x - $site_width}]
                }
                if {$x < $low} continue
                set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $x $y]
                    set best_cost $cost
                }
            }
        }
    }
    if {$best eq ""} {
        error "SAT: no free gap for [$inst getName]"
    }
    return $best
}

foreach inst $new_cells {
    lassign [center $inst] x y
    set point [free_place $inst [list $x $y]]
    $inst setOrient [dict get $row_orient [lindex $point 1]]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    occupy [$inst getBBox]
}

detailed_placement

# Clock leaf, reset and scan enable nearest to the placed flags
set registers [list [$block findInst "u_config_regs.sat_flags\\\[0\\\]\$_DFF_PN0_"] \
    [$block findInst "u_config_regs.sat_flags\\\[1\\\]\$_DFF_PN0_"]]
set flags_place [centroid [list [center [lindex $registers 0]] [center [lindex $registers 1]]]]
set clock_net [nearest_spare [ungated_leaves] $flags_place 2]
set reset_net [nearest_spare [buffer_tree [pin_net $reference RESET_B]] $flags_place 2]
set enable_net [nearest_spare [buffer_tree [pin_net $reference SCE]] $flags_place 2]
foreach kind {clock reset enable} {
    if {[set ${kind}_net] eq ""} {
        error "SAT: no $kind net with room for two flag registers"
    }
    set net [set ${kind}_net]
    foreach register $registers pin [dict get {clock {CLK CLK} reset {RESET_B RESET_B} enable {SCE SCE}} $kind] {
        [$register findITerm $pin] connect $net
    }
    dict set loaded_nets [$net getName] 1
    set place [center [[driver $net] getInst]]
    puts [format "SAT: %-6s %-40s fanout %d, driver at %8.2f %8.2f" $kind [$net getName] [fanout $net] \
        [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
}

filler_placement [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) : {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}}]
check_placement

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
global_connect

foreach inst $new_cells {
    set point [center $inst]
    puts [format "SAT: cell %-36s %-18s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
}
puts "SAT: [llength $new_cells] cells added, [dict size $loaded_nets] 1.0 nets joined"

write_db $::env(SAT_OUT)
