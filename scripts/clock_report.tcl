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
# arrival cannot be read.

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
puts ""
puts "CLOCKS DONE at the $corner corner"
exit $status
