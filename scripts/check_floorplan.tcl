# ==========================================================================
# check_floorplan.tcl: placed slice against floorplan and scan targets
# ==========================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

# Database from openroad -db, else $FLOORPLAN_ODB, else the placed one
if {[ord::get_db_block] eq "NULL"} {
    if {[info exists ::env(FLOORPLAN_ODB)]} {
        set odb $::env(FLOORPLAN_ODB)
    } else {
        set odb build/flow/results/ihp-sg13g2/rxbf_slice/base/3_3_place_gp.odb
    }
    if {![file exists $odb]} {
        puts "FLOORPLAN FAIL: no database $odb"
        exit 1
    }
    read_db $odb
}

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set misses 0

proc miss {message} {
    incr ::misses
    puts "MISS: $message"
}

proc um {value} {
    return [format "%.2f" [expr {double($value) / $::dbu}]]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# ==========================================================================
# Flow settings
# ==========================================================================

set settings {}
set config [open [file join $root flow/config.mk]]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach {name wanted} {MIN_ROUTING_LAYER {Metal1 Metal2} MAX_ROUTING_LAYER {Metal5}} {
    if {![dict exists $settings $name] || [dict get $settings $name] ni $wanted} {
        miss "flow setting $name is not one of $wanted"
    }
}
if {![dict exists $settings MACRO_PLACE_HALO] || [dict get $settings MACRO_PLACE_HALO] ne "20 20"} {
    miss "flow setting MACRO_PLACE_HALO is not 20 um"
}

# ==========================================================================
# Outline and notch
# ==========================================================================

set width  [expr {double([$die dx])}]
set height [expr {double([$die dy])}]
if {abs($width / $height - 1.6) > 0.016} {
    miss [format "outline is %s x %s um, aspect %.3f instead of 1.6 east-west" [um $width] [um $height] [expr {$width / $height}]]
}

# The notch as the plan states it, a quarter of the width by a third of the
# height at the northeast corner
set notch_x [expr {[$die xMin] + round(0.75 * $width)}]
set notch_y [expr {[$die yMin] + round(2.0 * $height / 3.0)}]
set notch_x2 [$die xMax]
set notch_y2 [$die yMax]

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y \
        && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        set covered 1
    }
}
if {!$covered} {
    miss "no hard placement blockage covers the notch"
}

foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y \
            && [$box xMax] >= $notch_x2 && [$box yMax] >= $notch_y2} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "no routing blockage covers the notch on [$layer getName]"
    }
}

set inside 0
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $notch_x $notch_y $notch_x2 $notch_y2]} {
        incr inside
        if {$inside <= 5} {
            miss "instance [$inst getName] lies in the notch"
        }
    }
}
if {$inside > 5} {
    miss "[expr {$inside - 5}] more instances lie in the notch"
}

foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch_x $notch_y $notch_x2 $notch_y2]} {
        miss "row [$row getName] enters the notch"
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $notch_x $notch_y $notch_x2 $notch_y2]} {
                miss "supply wire of [$net getName] enters the notch"
                break
            }
        }
    }
}

# Routed signal wires, read from a DEF of the database: decoding every wire
# through the database's Tcl interface took over 15 minutes on the routed
# slice. scripts/def_wires.py reports each net that enters the notch or
# uses a layer outside the signal layers, and fails on a line it cannot read.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] "check_floorplan_[pid]"]
    file mkdir $scratch
    set def [file join $scratch wires.def]
    write_def $def
    set status [catch {exec python3 [file join $root scripts/def_wires.py] $def \
        [um $notch_x] [um $notch_y] [um $notch_x2] [um $notch_y2] [join $signal_layers ,]} report]
    file delete -force $scratch
    set read 0
    set wire_misses 0
    foreach line [split $report "\n"] {
        switch -- [lindex $line 0] {
            NOTCH   { incr wire_misses; if {$wire_misses <= 10} { miss "wires of [lindex $line 1] enter the notch" } }
            LAYER   { incr wire_misses; if {$wire_misses <= 10} { miss "signal [lindex $line 1] routed on [lindex $line 2]" } }
            VIA     { incr wire_misses; if {$wire_misses <= 10} { miss "signal [lindex $line 1] uses via [lindex $line 2]" } }
            WIRES   { set read 1; puts "Routed wires read: [lindex $line 1] nets, [lindex $line 2] shapes" }
            default { if {[string trim $line] ne ""} { miss "wire reader: $line" } }
        }
    }
    if {$wire_misses > 10} {
        miss "[expr {$wire_misses - 10}] more wire misses"
    }
    if {$status || !$read} {
        miss "routed wires could not be read in full from the DEF"
    }
}

# ==========================================================================
# SRAMs
# ==========================================================================

# Lane k of the slice (g_lane[k]) is copy k % 2 of channel k / 2
set tolerance [expr {round(1.0 * $dbu)}]
set halo      [expr {round(20.0 * $dbu)}]
set srams     {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
        miss "macro [$inst getName] has no lane number"
        continue
    }
    dict set srams [expr {$lane / 2}],[expr {$lane % 2}] $inst
}

foreach {key orient edge side} {
    0,0 R0 north west
    0,1 R0 north notch
    1,0 MX south west
    1,1 MX south east
} {
    if {![dict exists $srams $key]} {
        miss "no SRAM for channel [lindex [split $key ,] 0] lane [lindex [split $key ,] 1]"
        continue
    }
    set inst [dict get $srams $key]
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orient} {
        miss "$name is [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is not fixed"
    }
    if {$edge eq "north" && abs([$box yMax] - [$core yMax]) > $tolerance} {
        miss "$name is not against the north edge"
    }
    if {$edge eq "south" && abs([$box yMin] - [$core yMin]) > $tolerance} {
        miss "$name is not against the south edge"
    }
    if {$side eq "west" && abs([$box xMin] - [$core xMin]) > $tolerance} {
        miss "$name is not at the west corner"
    }
    if {$side eq "east" && abs([$box xMax] - [$core xMax]) > $tolerance} {
        miss "$name is not at the east corner"
    }
    if {$side eq "notch" && ([$box xMax] > $notch_x || $notch_x - [$box xMax] > 3 * $halo)} {
        miss "$name is not just west of the notch"
    }

    # Halo
    set covered 0
    foreach blockage [$block getBlockages] {
        set hold [$blockage getBBox]
        if {![$blockage isSoft] \
            && [$hold xMin] <= max([$core xMin], [$box xMin] - $halo) && [$hold yMin] <= max([$core yMin], [$box yMin] - $halo) \
            && [$hold xMax] >= min([$core xMax], [$box xMax] + $halo) && [$hold yMax] >= min([$core yMax], [$box yMax] + $halo)} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "$name has no 20 um halo"
    }

    # Metal5 straps join both supplies, and VDD also along the pin edge
    # where the periphery's VDD! pins end
    set pin_edge [expr {$orient eq "R0" ? [$box yMin] + round(47.0 * $dbu) : [$box yMax] - round(47.0 * $dbu)}]
    foreach net {VDD VSS} {
        set vias 0
        set edge_vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] || ![overlaps $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    continue
                }
                set layers {}
                if {[$shape getTechVia] ne "NULL"} {
                    set via [$shape getTechVia]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } elseif {[$shape getBlockVia] ne "NULL"} {
                    set via [$shape getBlockVia]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                }
                if {$layers ne {Metal4 Metal5}} {
                    continue
                }
                incr vias
                if {($orient eq "R0" && [$shape yMax] <= $pin_edge) || ($orient eq "MX" && [$shape yMin] >= $pin_edge)} {
                    incr edge_vias
                }
            }
        }
        if {$vias == 0} {
            miss "no Metal5 strap joins $net on $name"
        }
        if {$net eq "VDD" && $edge_vias == 0} {
            miss "no Metal5 strap joins the VDD! pins along the pin edge of $name"
        }
    }

    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set want [expr {[string match VSS* $pin] ? "VSS" : "VDD"}]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $want} {
                miss "$name pin $pin is not on $want"
            }
        }
    }
}

# ==========================================================================
# Utilization
# ==========================================================================

# The starting utilization counts the frozen netlist's cells, before scan
# flops, port buffers and repair, over the L core of this database
source [file join $root flow/geometry.tcl]
foreach {name box} [list die $die core $core] {
    set fixed [lmap value [set ::rxbf_$name] {expr {round($value * $dbu)}}]
    if {$fixed ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        miss "$name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] differs from the fixed outline ([set ::rxbf_$name])"
    }
}
set l_core [l_core_area [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
    {*}$::rxbf_notch]
set starting [expr {100.0 * ($::rxbf_cell_area + $macro_area / $dbu / $dbu) / $l_core}]
puts [format "Starting utilization: cells %d um2 (frozen netlist), macros %.0f um2, L core %.0f um2, %.1f%%" \
    $::rxbf_cell_area [expr {$macro_area / $dbu / $dbu}] $l_core $starting]
if {abs($starting - $::rxbf_utilization) > $::rxbf_utilization_tolerance} {
    miss [format "starting utilization %.1f%% lies more than %.1f points from %.1f%%" \
        $starting $::rxbf_utilization_tolerance $::rxbf_utilization]
}

# Scan flops, port buffers, the clock tree and repair add to it
set notch_in_core [expr {double(max(0, [$core xMax] - $notch_x)) * max(0, [$core yMax] - $notch_y)}]
set core_area     [expr {double([$core dx]) * [$core dy] - $notch_in_core}]
set cell_area     0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization of this database: cells %.0f um2, macros %.0f um2, L core %.0f um2, %.1f%%" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $utilization]

# ==========================================================================
# Pins
# ==========================================================================

# Edge of each port from the interface document's port table
set edges {
    clk north rst_n north adc* north
    psum_in* west psum_out* east
    dly* south h* south scan_en south test_mode south scan_in* south scan_out* south
}

set north_srams [list [dict get $srams 0,0] [dict get $srams 0,1]]
set south_srams [list [dict get $srams 1,0] [dict get $srams 1,1]]
set band_low    [expr {[[[dict get $srams 1,0] getBBox] yMax] + $halo}]
set band_high   [expr {min([[[dict get $srams 0,0] getBBox] yMin], $notch_y) - $halo}]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge ""
    foreach {pattern side} $edges {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {$edge eq "" || ![llength $pins]} {
        miss "port $name has no edge or no pin"
        continue
    }
    set box   [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni $signal_layers} {
        miss "pin $name is on $layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        north {
            set ok [expr {[$box yMax] == [$die yMax] && $x < $notch_x}]
            foreach sram $north_srams {
                set s [$sram getBBox]
                if {$x >= [$s xMin] - $halo && $x <= [$s xMax] + $halo} {
                    set ok 0
                }
            }
        }
        south {
            set ok [expr {[$box yMin] == [$die yMin]}]
            foreach sram $south_srams {
                set s [$sram getBBox]
                if {$x >= [$s xMin] - $halo && $x <= [$s xMax] + $halo} {
                    set ok 0
                }
            }
        }
        west {
            set ok [expr {[$box xMin] == [$die xMin] && $y >= $band_low && $y <= $band_high}]
        }
        east {
            set ok [expr {[$box xMax] == [$die xMax] && $y >= $band_low && $y <= $band_high}]
        }
    }
    if {!$ok} {
        miss "pin $name at ([um $x], [um $y]) is not on the $edge edge where the plan puts it"
    }
    set pin_y($name) $y
}

# Partial sums in and out at the same heights and in the same bit order
set previous ""
for {set i 0} {[$block findBTerm "psum_in_data\[$i\]"] ne "NULL"} {incr i} {
    set in  "psum_in_data\[$i\]"
    set out "psum_out_data\[$i\]"
    if {![info exists pin_y($in)] || ![info exists pin_y($out)]} {
        miss "$in or $out has no pin"
        continue
    }
    if {$pin_y($in) != $pin_y($out)} {
        miss "$in at [um $pin_y($in)] and $out at [um $pin_y($out)] differ in height"
    }
    if {$previous ne "" && $pin_y($in) <= $previous} {
        miss "$in is out of bit order"
    }
    set previous $pin_y($in)
}
if {$i != 224} {
    miss "found $i partial-sum bits, not 224"
}
if {[info exists pin_y(psum_in_valid)] && [info exists pin_y(psum_out_valid)] && $pin_y(psum_in_valid) != $pin_y(psum_out_valid)} {
    miss "psum_in_valid and psum_out_valid differ in height"
}

# ==========================================================================
# Routing layers and grid
# ==========================================================================

foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {Metal1 Metal5 TopMetal1}} {
                    miss "supply wire of [$net getName] on $layer"
                    break
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                        miss "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
    }
}
# The layers of signal wires are read with the notch above
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL" || ![llength [[$block findNet $net] getBTerms]]} {
        miss "supply $net has no block pin"
    }
}

# Every supply pin of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {[incr unconnected] <= 5} {
                miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$unconnected > 5} {
    miss "[expr {$unconnected - 5}] more unconnected supply pins"
}

# ==========================================================================
# Scan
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

# Clock port behind a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs reached from a net through buffers
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    if {![regexp {^sg13g2_sdfrbp_[0-9]+$} [$master getName]]} {
        miss "flop [$inst getName] is [$master getName], not a sg13g2_sdfrbp scan flop"
        continue
    }
    dict set flops [$inst getName] [clock_port [$inst findITerm CLK]]
}

set chained {}
foreach {index clock} {0 clk 1 clk 2 clk 3 hclk} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set loads [chain_loads [$port getNet]]
    set length 0
    set last ""
    while {1} {
        if {[llength $loads] != 1} {
            miss "chain $index forks or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        set next [lindex $loads 0]
        if {[string match "*dbBTerm" $next]} {
            if {[$next getName] ne "scan_out\[$index\]"} {
                miss "chain $index ends on [$next getName]"
            }
            break
        }
        set name [$next getName]
        if {[dict exists $chained $name]} {
            miss "chain $index meets [$name] twice"
            break
        }
        dict set chained $name $index
        if {[dict exists $flops $name] && [dict get $flops $name] ne $clock} {
            miss "chain $index on $clock holds $name on [dict get $flops $name]"
        }
        incr length
        set last $next
        set loads [chain_loads [[$next findITerm Q] getNet]]
    }

    # The last flop must not be a synchronizer's first stage, which drives
    # only the data input of a flop on its own clock
    if {$last ne ""} {
        set output [[$last findITerm Q] getNet]
        set data_loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
                lappend data_loads $iterm
            }
        }
        if {[llength $data_loads] == 1 && [[[lindex $data_loads 0] getMTerm] getName] eq "D"} {
            set source [net_driver [[$last findITerm D] getNet]]
            set origin "logic"
            if {$source eq "NULL" || [string match "*dbBTerm" $source]} {
                set origin "port"
            } elseif {[string match "sg13g2_tie*" [[[$source getInst] getMaster] getName]]} {
                set origin "tie"
            } elseif {[[[$source getInst] getMaster] isSequential]} {
                set origin [clock_port [[$source getInst] findITerm CLK]]
            }
            if {$origin in {port tie} || ($origin in {clk hclk} && $origin ne $clock)} {
                miss "chain $index ends on synchronizer first stage [$last getName]"
            }
        }
    }
    puts "Scan chain $index: $length flops on $clock"
}

# Spare flops stay off the chains, so that a metal-only change can still
# take them. One passes only with open outputs and every input on a tie
# cell, because its clock is tied too and a shift would not reach it.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm" $driver]} {
        return 0
    }
    return [expr {[[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}

set spares 0
dict for {name clock} $flops {
    if {[dict exists $chained $name]} {
        continue
    }
    if {![string match "spare_*" $name]} {
        miss "flop $name on $clock is on no chain"
        continue
    }
    set good 1
    foreach iterm [[$block findInst $name] getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            miss "spare flop $name drives logic from $pin (net [$net getName])"
            set good 0
        } elseif {[$iterm isInputSignal] && ![tied $iterm]} {
            miss "spare flop $name has input $pin not on a tie cell"
            set good 0
        }
    }
    incr spares $good
}
puts "Spare flops off the chains, with open outputs and tied inputs: $spares"

# ==========================================================================
# Verdict
# ==========================================================================

# Every miss has been printed, and any one of them fails the run

if {$misses} {
    puts "FLOORPLAN FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
