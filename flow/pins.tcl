# ==========================================================================
# pins.tcl: pins by interface and edge
# ==========================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [lindex $::env(MACRO_PLACE_HALO) 0]

set vertical_pitch   0.48
set horizontal_pitch 0.42
set pin_width        0.24
set pin_length       1.00

# Bits of a port from bit 0 upwards, or the scalar port itself
proc port_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
        lappend bits "$name\[$i\]"
    }
    if {![llength $bits]} {
        error "port $name not found"
    }
    return $bits
}

# Pins spread along the north or south edge from x_start (um), west to east
proc place_row {names edge x_start pitch} {
    upvar #0 ::pin_geometry geometry
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set inset [expr {$geometry(pin_length) / 2.0}]
    set y     [expr {$edge eq "north" ? double([$die yMax]) / $dbu - $inset : double([$die yMin]) / $dbu + $inset}]
    set x     $x_start
    foreach name $names {
        set track [expr {round($x / $geometry(vertical_pitch)) * $geometry(vertical_pitch)}]
        place_pin -pin_name $name -layer Metal2 -location [list $track $y] \
            -pin_size [list $geometry(pin_width) $geometry(pin_length)] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Pins up the west or east edge from y_start (um), south to north
proc place_column {names edge y_start pitch} {
    upvar #0 ::pin_geometry geometry
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set inset [expr {$geometry(pin_length) / 2.0}]
    set x     [expr {$edge eq "east" ? double([$die xMax]) / $dbu - $inset : double([$die xMin]) / $dbu + $inset}]
    set y     $y_start
    foreach name $names {
        set track [expr {round($y / $geometry(horizontal_pitch)) * $geometry(horizontal_pitch)}]
        place_pin -pin_name $name -layer Metal3 -location [list $x $track] \
            -pin_size [list $geometry(pin_length) $geometry(pin_width)] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# Widest pitch, in whole tracks up to a limit, that fits count pins in span
proc fit_pitch {span count track most} {
    set tracks [expr {min($most, int(floor($span / $count / $track)))}]
    if {$tracks < 2} {
        error [format "%d pins do not fit in %.1f um" $count $span]
    }
    return [expr {$tracks * $track}]
}

array set ::pin_geometry [list vertical_pitch $vertical_pitch horizontal_pitch $horizontal_pitch \
    pin_width $pin_width pin_length $pin_length]

# SRAM outlines in um as {x1 y1 x2 y2}
set sram_master [[ord::get_db] findMaster $::env(SRAM_NAME)]
foreach channel {0 1} {
    foreach copy {0 1} {
        lassign [sram_site $channel $copy] x y
        set sram($channel,$copy) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($x + [$sram_master getWidth]) / $dbu}] [expr {double($y + [$sram_master getHeight]) / $dbu}]]
    }
}
lassign [slice_notch] notch_x notch_y

# ==========================================================================
# North edge: samples, clock and reset between the north SRAMs
# ==========================================================================

set north_pins [concat \
    [port_bits adc0_data] [port_bits adc0_valid] [port_bits adc0_start] \
    [port_bits rst_n] [port_bits clk] \
    [port_bits adc1_data] [port_bits adc1_valid] [port_bits adc1_start]]

set pocket_west [expr {[lindex $sram(0,0) 2] + $halo}]
set pocket_east [expr {[lindex $sram(0,1) 0] - $halo}]
set pitch       [fit_pitch [expr {$pocket_east - $pocket_west}] [llength $north_pins] $vertical_pitch 10]
set start       [expr {($pocket_west + $pocket_east - $pitch * ([llength $north_pins] - 1)) / 2.0}]
place_row $north_pins north $start $pitch

# ==========================================================================
# South edge: test, delay stream and AHB-Lite between the south SRAMs
# ==========================================================================

set test_pins [concat [port_bits scan_in] [port_bits scan_en] [port_bits test_mode] [port_bits scan_out]]
set dly_pins  [concat [port_bits dly_data] [port_bits dly_valid]]
set ahb_pins  [concat \
    [port_bits hresetn] [port_bits hsel] [port_bits haddr] [port_bits htrans] [port_bits hwrite] \
    [port_bits hsize] [port_bits hready] [port_bits hwdata] [port_bits hclk] \
    [port_bits hrdata] [port_bits hreadyout] [port_bits hresp]]

# Four empty pitches separate the groups
set group_gap   4
set south_count [expr {[llength $test_pins] + [llength $dly_pins] + [llength $ahb_pins] + 2 * $group_gap}]
set gap_west    [expr {[lindex $sram(1,0) 2] + $halo}]
set gap_east    [expr {[lindex $sram(1,1) 0] - $halo}]
set pitch       [fit_pitch [expr {$gap_east - $gap_west}] $south_count $vertical_pitch 8]
set start       [expr {($gap_west + $gap_east - $pitch * ($south_count - 1)) / 2.0}]

place_row $test_pins south $start $pitch
set start [expr {$start + $pitch * ([llength $test_pins] + $group_gap)}]
place_row $dly_pins south $start $pitch
set start [expr {$start + $pitch * ([llength $dly_pins] + $group_gap)}]
place_row $ahb_pins south $start $pitch

# ==========================================================================
# West and east edges: partial sums in the band between the SRAM rows
# ==========================================================================

# Bit i of psum_in_data and of psum_out_data sit at the same height, bit 0
# lowest and the valid pins above bit 223, so that slices abut. The pins keep
# 20 um from the SRAM rows and stay below the notch on the east edge.
set clearance 20.0
set band_low  [expr {[lindex $sram(1,0) 3] + $clearance}]
set band_high [expr {min([lindex $sram(0,0) 1], $notch_y / double($dbu)) - $clearance}]
set psum_in   [concat [port_bits psum_in_data] [port_bits psum_in_valid]]
set psum_out  [concat [port_bits psum_out_data] [port_bits psum_out_valid]]
set pitch     [fit_pitch [expr {$band_high - $band_low}] [llength $psum_in] $horizontal_pitch 6]
set start     [expr {($band_low + $band_high - $pitch * ([llength $psum_in] - 1)) / 2.0}]

place_column $psum_in  west $start $pitch
place_column $psum_out east $start $pitch
