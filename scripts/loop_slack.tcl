# ==========================================================================
# loop_slack.tcl: worst setup slack of each filter pole loop
# ==========================================================================

set root  [file normalize [file join [file dirname [info script]] ..]]
set sram  RM_IHPSG13_2P_1024x32_c2_bm_bist
set kit   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Database or netlist from $LOOP_DESIGN, else the placed database
if {[info exists ::env(LOOP_DESIGN)]} {
    set design $::env(LOOP_DESIGN)
} else {
    set design build/flow/results/ihp-sg13g2/rxbf_slice/base/3_3_place_gp.odb
}
if {![file exists $design]} {
    puts "LOOP FAIL: no design $design"
    exit 1
}

# ==========================================================================
# Design at the slow corner
# ==========================================================================

define_corners slow
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/${sram}_slow_1p08V_125C.lib

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $kit/lef/sg13g2_tech.lef
    read_lef $kit/lef/sg13g2_stdcell.lef
    read_lef $srams/lef/$sram.lef
    read_verilog $design
    link_design rxbf_slice
}

# A database from clock tree synthesis on is timed on its tree
set placed 0
if {[ord::get_db_block] ne "NULL"} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "clkbuf_*" [$inst getName]]} {
            set ::clock_tree_built 1
        }
        if {[$inst isPlaced]} {
            set placed 1
        }
    }
}
# Constraints of one sign-off mode; function holds scan_en low as the
# sign-off run does
set mode [expr {[info exists ::env(LOOP_MODE)] ? $::env(LOOP_MODE) : "func"}]
set sdc_files [list [file join $root constraints/rxbf_slice_$mode.sdc]]
if {[info exists ::env(LOOP_EXTRA_SDC)]} {
    lappend sdc_files $::env(LOOP_EXTRA_SDC)
}
foreach sdc $sdc_files {
    if {![file exists $sdc]} {
        puts "LOOP FAIL: no constraints $sdc for mode $mode"
        exit 1
    }
}
if {$mode eq "func"} {
    set ::SIGNOFF_MODE func
}
foreach sdc $sdc_files {
    read_sdc $sdc
}

# Every exception of the mode, listed for the record
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path
    set_case_analysis set_disable_timing set_clock_groups}
foreach sdc $sdc_files {
    set handle [open $sdc]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[lindex [split [string trim $line]] 0] in $exception_commands} {
            puts "LOOP exception $mode [file tail $sdc]:$number [string trim $line]"
        }
    }
    close $handle
}

# Routed: the slow corner's extraction, at sign-off's capacitance factor.
# Placed: the flow's estimate at the same factor.
if {[info exists ::env(LOOP_SPEF)]} {
    set parasitics $::env(LOOP_SPEF)
} else {
    set parasitics [file rootname $design]_slow.spef
}
if {[file exists $parasitics]} {
    read_spef $parasitics
    puts "LOOP parasitics $parasitics"
} elseif {[info exists ::env(LOOP_SPEF)]} {
    puts "LOOP FAIL: no parasitics $parasitics"
    exit 1
} elseif {$placed} {
    if {![info exists ::env(PLATFORM_DIR)]} {
        set ::env(PLATFORM_DIR) $kit
    }
    set ::rxbf_rc_corners {slow 1.12}
    source [file join $root flow/parasitics.tcl]
    estimate_parasitics -placement
    puts "LOOP parasitics placement estimate"
}

# ==========================================================================
# Loops
# ==========================================================================

# The loop runs from the w[n-1] registers (state1) of each hpf_channel
# through the pole recursion back to themselves

set channels {}
foreach cell [get_cells -quiet *state1*] {
    set name [get_full_name $cell]
    if {[regexp {^(.*hpf[^./]*)[./]state1} $name -> channel]} {
        dict lappend channels $channel $cell
    }
}
if {[dict size $channels] != 2} {
    puts "LOOP FAIL: found [dict size $channels] filter channels with state1 registers, not 2"
    exit 1
}

set failed 0
foreach channel [lsort [dict keys $channels]] {
    set cells [dict get $channels $channel]
    set label [regsub {^u_} [lindex [split $channel ./] end] ""]
    set paths [find_timing_paths -path_delay max -group_path_count 1 \
        -from [get_pins -of_objects $cells -filter "name == CLK"] \
        -to   [get_pins -of_objects $cells -filter "name == D"]]
    if {![llength $paths]} {
        puts "LOOP FAIL: no path from $channel state1 back to itself"
        set failed 1
        continue
    }
    set end   [lindex $paths 0]
    set slack [get_property $end slack]
    puts [format "LOOP %s mode %s slack_ns %.3f" $label $mode $slack]

    # The loop must be an ordinary one-cycle setup check: no false path,
    # maximum delay or multicycle may reach its registers
    if {![$end is_check] || [$end is_path_delay] || [$end is_unconstrained] || [$end check_role] ne "setup"} {
        puts "LOOP FAIL: $label loop is not an ordinary setup check in mode $mode, so an exception reaches it"
        set failed 1
        continue
    }
    set period [get_property [get_clocks clk] period]
    set window [expr {1e9 * ([$end data_required_time] - [$end target_clk_delay] + [$end margin])}]
    if {$window < 0.5 * $period || $window > 1.5 * $period} {
        puts [format "LOOP FAIL: %s loop is captured %.3f ns after launch in mode %s, not within one %.1f ns period" \
            $label $window $mode $period]
        set failed 1
    }
}
exit $failed
