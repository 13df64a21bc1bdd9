# ==========================================================================
# mute_connect.tcl: channel mute joined from release 1.2's spare cells
# ==========================================================================

read_db $::env(MUTE_START)
set block [ord::get_db_block]

# ==========================================================================
# Lookup
# ==========================================================================

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "MUTE: no instance $name"
    }
    return $inst
}

# The spare cells are dont_touch, which also bars their pins from any
# connection change, so the mark is lifted for the edit and set again
proc pin {name} {
    set split [string last / $name]
    set inst [instance [string range $name 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "MUTE: no pin $name"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::held $inst
    }
    return $iterm
}

proc existing_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "MUTE: no net $name"
    }
    return $net
}

# Nets whose pins change, with the count of each kind
set changed [dict create]
set created 0
set held {}
set held_nets {}

proc touch {net} {
    global changed
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
    }
}

# A spare pin leaves its tie net, a 1.2 pin leaves its old net
proc cut_pin {name} {
    set iterm [pin $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "MUTE: $name is not connected"
    }
    touch $net
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_nets $net
    }
    $iterm disconnect
    puts "MUTE: cut  $name from [$net getName]"
}

proc join_pin {name net_name} {
    global created
    set iterm [pin $name]
    if {[$iterm getNet] ne "NULL"} {
        error "MUTE: $name is still on [[$iterm getNet] getName]"
    }
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $net_name]
        incr created
    }
    $iterm connect $net
    touch $net
    puts "MUTE: join $name to $net_name"
}

# Every input of a used spare leaves its tie net, except those named
proc release {inst_name {tied {}}} {
    set inst [instance $inst_name]
    if {![string match spare_* $inst_name]} {
        error "MUTE: $inst_name is not a spare cell"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in $tied} continue
        if {![string match spare_*_low_* [$net getName]]} {
            error "MUTE: [$inst_name]/[[$iterm getMTerm] getName] is on [$net getName], not a tie net"
        }
        cut_pin "$inst_name/[[$iterm getMTerm] getName]"
    }
}

# ==========================================================================
# MUTE0 and MUTE1 registers
# ==========================================================================

# Spare cluster 13 stands 100 to 140 um from the two leaves of the ELEM
# register's gated clock, which drive seven flops each, so each mute flop
# takes one leaf and the ELEM write loads it with no hold multiplexer.
set mute_flop(0) spare_13_sdfrbp_0
set mute_flop(1) spare_13_sdfrbp_1

release $mute_flop(0)
release $mute_flop(1)

join_pin $mute_flop(0)/D       net5818
join_pin $mute_flop(1)/D       {req_wdata\[23\]}
join_pin $mute_flop(0)/CLK     {clknet_1_0__leaf_u_config_regs.elem_clk}
join_pin $mute_flop(1)/CLK     {clknet_1_1__leaf_u_config_regs.elem_clk}
join_pin $mute_flop(0)/RESET_B net8025
join_pin $mute_flop(1)/RESET_B net8025
join_pin $mute_flop(0)/SCE     net9652
join_pin $mute_flop(1)/SCE     net9652
join_pin $mute_flop(0)/Q       mute0
join_pin $mute_flop(1)/Q       mute1

# Chain link: weight entry 23 bit 1 to bit 3, with both mute flops between
set link_from {u_config_regs.u_weight_table/g_entry\[23\].value\[1\]$_DFF_PN0_}
set link_to   {u_config_regs.u_weight_table/g_entry\[23\].value\[3\]$_DFF_PN0_}
set link_net  [[[instance $link_from] findITerm Q] getNet]

cut_pin $link_to/SCD
join_pin $mute_flop(0)/SCD [$link_net getName]
join_pin $mute_flop(1)/SCD mute0

# The hop out to the next chain flop holds by 0.10 ns at the fast corner
# without the cluster's delay cell (placement estimate), and by 0.38 ns with it
release spare_13_dlygate4sd3_0
join_pin spare_13_dlygate4sd3_0/A mute1
join_pin spare_13_dlygate4sd3_0/X mute_scan_hop
join_pin $link_to/SCD mute_scan_hop

# ==========================================================================
# Repeaters towards the lanes
# ==========================================================================

set repeater(0) spare_23_buf_0
set repeater(1) spare_14_buf_0

foreach channel {0 1} {
    release $repeater($channel)
    join_pin $repeater($channel)/A mute$channel
    join_pin $repeater($channel)/X mute${channel}_lanes
}

# ==========================================================================
# Stage-7 accept of each lane
# ==========================================================================

# stage7_accept <= stage6_accept & ~mute, as NOR2 of the stage-6 register's
# unused Q_N and the mute bit. Lane 1's Q_N pin has no Via1 landing clear
# of the Metal2 of its neighbour _07073_, which shorts to it however that
# net is routed, so lane 1 takes a MUX2 that selects its A1 input, left on
# its tie net, while the mute bit is set.
set lane_gate(0) spare_20_nor2_2
set lane_gate(1) spare_23_mux2_1
set lane_gate(2) spare_10_nor2_2
set lane_gate(3) spare_25_nor2_3

foreach lane {0 1 2 3} {
    set channel [expr {$lane / 2}]
    set stage6 "g_lane\\\[$lane\\\].u_lane/stage6_accept\$_DFF_PN0_"
    set stage7 "g_lane\\\[$lane\\\].u_lane/stage7_accept\$_DFF_PN0_"
    set accept [[[instance $stage6] findITerm Q] getNet]
    cut_pin $stage7/D
    if {[string match *mux2* $lane_gate($lane)]} {
        release $lane_gate($lane) {A1}
        join_pin $lane_gate($lane)/A0 [$accept getName]
        join_pin $lane_gate($lane)/S  mute${channel}_lanes
        join_pin $lane_gate($lane)/X  lane${lane}_stage7_next
    } else {
        release $lane_gate($lane)
        join_pin $stage6/Q_N          lane${lane}_stage6_inverse
        join_pin $lane_gate($lane)/A  lane${lane}_stage6_inverse
        join_pin $lane_gate($lane)/B  mute${channel}_lanes
        join_pin $lane_gate($lane)/Y  lane${lane}_stage7_next
    }
    join_pin $stage7/D lane${lane}_stage7_next
}

# ==========================================================================
# Read-back into ELEM bits 7 and 23
# ==========================================================================

# The read data of bits 7 and 23 is an AOI21 whose A2 input is low when a
# selected register has the bit set. That input is ANDed with NOT (ELEM
# index and MUTE), so an ELEM read returns the mute bit. _3134_ is the
# decoded ELEM index, and the AOI's B1 already holds the bit low outside the
# register space.
set read_bit(0) 7
set read_bit(1) 23
set read_aoi(0) _6807_
set read_aoi(1) _7270_
set read_inverter(0) spare_13_inv_3
set read_inverter(1) spare_13_inv_0
set read_gate(0) spare_13_a21oi_0
set read_gate(1) spare_13_a21oi_1

foreach channel {0 1} {
    set bit $read_bit($channel)
    set old_term [[pin $read_aoi($channel)/A2] getNet]
    release $read_inverter($channel)
    release $read_gate($channel)
    cut_pin $read_aoi($channel)/A2
    join_pin $read_inverter($channel)/A [$old_term getName]
    join_pin $read_inverter($channel)/Y elem_read${bit}_inverse
    join_pin $read_gate($channel)/A1    _3134_
    join_pin $read_gate($channel)/A2    mute$channel
    join_pin $read_gate($channel)/B1    elem_read${bit}_inverse
    join_pin $read_gate($channel)/Y     elem_read${bit}_term
    join_pin $read_aoi($channel)/A2     elem_read${bit}_term
}

# ==========================================================================
# Check and write
# ==========================================================================

foreach inst [lsort -unique $held] {
    $inst setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 1
}

# Load counts against the kit's fanout limit
set over 0
dict for {name net} $changed {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 8} {
        puts "MUTE: $name has $loads loads"
        incr over
    }
}
if {$over > 0} {
    error "MUTE: $over nets above the fanout limit"
}

# A tie net left without loads keeps its tie cell and loses its wire
set emptied 0
dict for {name net} $changed {
    if {![string match spare_*_low_* $name]} continue
    if {[llength [$net getITerms]] == 1} {
        incr emptied
    }
}

set names [lsort [dict keys $changed]]
set file [open $::env(MUTE_NETS) w]
puts $file [join $names \n]
close $file
puts "MUTE: [llength $names] nets change ($created new, [expr {[llength $names] - $created}] of release 1.2, $emptied tie nets left without loads)"

write_db $::env(MUTE_OUT)
