# ==========================================================================
# clock_report.tcl: insertion delay and skew of each clock at one corner
# ==========================================================================
#
# CLOCK_ODB     routed database (6_final.odb)
# CLOCK_SPEF    its extracted parasitics (6_final.spef)
# CLOCK_CORNER  slow or fast; one corner a session, so that no figure mixes
#               the delays of two corners
# CLOCK_SDC     functional constraints
#
# For each clock of the functional mode it prints the number of sinks (flop,
# clock gate and SRAM clock pins), the least, mean and largest insertion
# delay (arrival of the rising edge from the clock port, with the SDC's
# derates), their spread, and the skew of report_clock_skew for setup and
# hold. It fails when a file, a clock or its sinks are missing, or when an
# arrival cannot be read. It also lists the clock buffers and the leaves of
# each clock, and fails on a leaf above the kit's fanout limit of 8 and on
# a spare cluster whose nearest leaf could not take the cluster's unused
# spare flops within that limit.

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "CLOCKS FAIL: $message"
    exit 1
}

foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : [file join $root constraints/rxbf_slice_func.sdc]}]
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $sdc] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]
set kit      [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram     RM_IHPSG13_2P_1024x32_c2_bm_bist
switch -- $corner {
    slow    { set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/${sram}_slow_1p08V_125C.lib] }
    fast    { set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/${sram}_fast_1p32V_m55C.lib] }
    default { fail "corner $corner is neither slow nor fast" }
}
foreach lib $libs {
    if {![file exists $lib]} {
        fail "no Liberty file $lib"
    }
    read_liberty $lib
}

read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $sdc
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    fail "SPEF could not be read: $message"
}

puts "Clock report at the $corner corner"
puts "  database $::env(CLOCK_ODB)"
puts "  parasitics $::env(CLOCK_SPEF)"
puts ""

set clocks [get_clocks *]
if {[llength $clocks] == 0} {
    fail "the SDC defines no clock"
}

# report_clock_skew (which takes no clock list here) gives a block per
# clock, from "Clock NAME" to "SKEW setup skew"
set skew_of {}
foreach kind {setup hold} {
    with_output_to_variable text "report_clock_skew -$kind -digits 3"
    set clock ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Clock\s+(\S+)\s*$} $line -> clock]} {
            continue
        }
        if {[regexp "^\\s*(-?\[0-9\]+\\.\[0-9\]+)\\s+$kind skew" $line -> skew]} {
            if {$clock eq ""} {
                fail "report_clock_skew -$kind gave a skew before a clock name"
            }
            dict set skew_of $kind $clock $skew
            set clock ""
        }
    }
}

set status 0
puts [format "%-6s %6s %9s %9s %9s %9s %10s %10s" clock sinks "min ns" "mean ns" "max ns" "spread" "skew setup" "skew hold"]
foreach clock $clocks {
    set name  [get_name $clock]
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $name] {
        lappend sinks $pin
    }
    if {[llength $sinks] == 0} {
        fail "clock $name has no register clock pins"
    }
    set arrivals {}
    foreach pin $sinks {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            fail "no arrival at [get_full_name $pin] on $name"
        }
        lappend arrivals $value
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

    set skews {}
    foreach kind {setup hold} {
        if {![dict exists $skew_of $kind $name]} {
            fail "report_clock_skew -$kind gave no skew for $name"
        }
        lappend skews [dict get $skew_of $kind $name]
    }
    puts [format "%-6s %6d %9.3f %9.3f %9.3f %9.3f %10s %10s" $name [llength $sinks] $low $mean $high \
        [expr {$high - $low}] {*}$skews]

    # The SRAM clock pins and the registers' mean, as the plan balances them
    set macro {}
    foreach pin $sinks {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
            lappend macro [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $macro]} {
        puts [format "       SRAM clock pins: %d, %.3f to %.3f ns" [llength $macro] \
            [tcl::mathfunc::min {*}$macro] [tcl::mathfunc::max {*}$macro]]
    }
}

# ==========================================================================
# Clock leaves
# ==========================================================================

# The kit's fanout limit of 8 binds clock nets too. A leaf is a buffer of
# the tree that drives flop clock pins, and every input on its output net
# counts as a sink.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set fanout_limit 8

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc leaf_sinks {inst} {
    set sinks 0
    set flops 0
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr sinks
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![$master isBlock] \
            && [$master findMTerm GCLK] eq "NULL"} {
            incr flops
        }
    }
    return [list $sinks $flops]
}

# Buffers from the clock port down, through clock gates
proc clock_buffers {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port has no net"
    }
    set buffers {}
    set seen {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set buffer [regexp {^sg13g2_(buf|inv)_} [$master getName]]
            set gate   [expr {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
            if {$buffer} {
                lappend buffers $inst
            }
            if {($buffer || $gate) && [output_net $inst] ne "NULL"} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $buffers
}

set leaves {}
foreach clock $clocks {
    set name    [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        fail "clock $name has [llength $sources] sources, not one port"
    }
    set buffers [clock_buffers [get_full_name [lindex $sources 0]]]
    set types   {}
    set sizes   {}
    set count   0
    set loads   0
    set largest ""
    set most    0
    foreach inst $buffers {
        if {[output_net $inst] eq "NULL"} {
            incr loads
            continue
        }
        dict incr types [[$inst getMaster] getName]
        lassign [leaf_sinks $inst] sinks flops
        if {$flops == 0} {
            continue
        }
        incr count
        dict incr sizes $sinks
        lassign [$inst getLocation] x y
        lappend leaves [list [$inst getName] $x $y $sinks]
        if {$sinks > $most} {
            set largest [$inst getName]
            set most    $sinks
        }
        if {$sinks > $fanout_limit} {
            puts "CLOCKS FAIL: leaf [$inst getName] of $name drives $sinks sinks, above the fanout limit of $fanout_limit"
            set status 1
        }
    }

    puts ""
    puts [format "Clock buffers of %s: %d, and %d dummy loads with open outputs" $name \
        [expr {[llength $buffers] - $loads}] $loads]
    puts [format "  %-18s %6s" cell count]
    foreach type [lsort [dict keys $types]] {
        puts [format "  %-18s %6d" $type [dict get $types $type]]
    }
    if {$count == 0} {
        fail "clock $name has no buffer that drives flop clock pins"
    }
    puts [format "Leaves of %s: %d buffers that drive flop clock pins, the largest %s with %d sinks" \
        $name $count $largest $most]
    puts [format "  %6s %6s" sinks leaves]
    foreach sinks [lsort -integer [dict keys $sizes]] {
        puts [format "  %6d %6d" $sinks [dict get $sizes $sinks]]
    }
}

# ==========================================================================
# Spare clusters
# ==========================================================================

# A cluster must stay within reach of a leaf that can still take its
# unused spare flops (Q open), so the nearest leaf to its centre keeps at
# most eight sinks with them. The distance is Manhattan, as the spare
# placement measures it.
set spare_leaf_limit 8
set clusters {}
set unused_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster [$inst getLocation]
        if {![dict exists $unused_flops $cluster]} {
            dict set unused_flops $cluster 0
        }
        set output [$inst findITerm Q]
        if {$output ne "NULL" && [$output getNet] eq "NULL"} {
            dict incr unused_flops $cluster
        }
    }
}

puts ""
if {[dict size $clusters] == 0} {
    puts "Spare clusters: none"
} else {
    puts "Spare clusters: [dict size $clusters]"
    puts [format "  %-10s %9s %9s %11s %6s %6s  %s" cluster "x um" "y um" "distance um" sinks unused "nearest leaf"]
    foreach cluster [lsort -dictionary [dict keys $clusters]] {
        set points [dict get $clusters $cluster]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
        set nearest ""
        foreach leaf $leaves {
            lassign $leaf leaf_name leaf_x leaf_y sinks
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $leaf_name $distance $sinks]
            }
        }
        lassign $nearest leaf_name distance sinks
        set unused [dict get $unused_flops $cluster]
        puts [format "  %-10s %9.1f %9.1f %11.1f %6d %6d  %s" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] \
            [expr {$distance / $dbu}] $sinks $unused $leaf_name]
        if {$sinks + $unused > $spare_leaf_limit} {
            puts "CLOCKS FAIL: spare cluster $cluster lies nearest to leaf $leaf_name with $sinks sinks and $unused unused spare flops, above $spare_leaf_limit"
            set status 1
        }
    }
}

puts ""
if {$status} {
    puts "CLOCKS FAIL at the $corner corner"
} else {
    puts "CLOCKS DONE at the $corner corner"
}
exit $status
