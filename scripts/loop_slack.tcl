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

# The loop is the recursion of each hpf_channel: the w[n-1] registers
# (state1) and the w[n-2] registers (state2) feed the a1 and a2 Booth rows
# of one carry-save tree, whose sum is rounded, saturated and written back
# to state1 in the same cycle (specification, section 3.2). Both paths into
# state1 are timed and tested for exceptions, and the channel's figure is
# the worst of the two.

set channels {}
foreach state {state1 state2} {
    foreach cell [get_cells -quiet *${state}*] {
        set name [get_full_name $cell]
        if {[regexp "^(.*hpf\[^./\]*)\[./\]${state}" $name -> channel]} {
            dict lappend channels $channel $state $cell
        }
    }
}
if {[dict size $channels] != 2} {
    puts "LOOP FAIL: found [dict size $channels] filter channels with state registers, not 2"
    exit 1
}

set failed 0
set period [get_property [get_clocks clk] period]
foreach channel [lsort [dict keys $channels]] {
    set label [regsub {^u_} [lindex [split $channel ./] end] ""]
    set cells {state1 {} state2 {}}
    foreach {state cell} [dict get $channels $channel] {
        dict lappend cells $state $cell
    }
    set worst {}
    foreach state {state1 state2} {
        if {![llength [dict get $cells $state]]} {
            puts "LOOP FAIL: $channel has no $state registers"
            set failed 1
            continue
        }
        set paths [find_timing_paths -path_delay max -group_path_count 1 \
            -from [get_pins -of_objects [dict get $cells $state] -filter "name == CLK"] \
            -to   [get_pins -of_objects [dict get $cells state1] -filter "name == D"]]
        if {![llength $paths]} {
            puts "LOOP FAIL: no path from $channel $state to state1"
            set failed 1
            continue
        }
        set end   [lindex $paths 0]
        set slack [get_property $end slack]
        puts [format "LOOP %s mode %s from %s slack_ns %.3f" $label $mode $state $slack]

        # Each path of the loop must be an ordinary one-cycle setup check:
        # no false path, maximum delay or multicycle may reach it
        if {![$end is_check] || [$end is_path_delay] || [$end is_unconstrained] || [$end check_role] ne "setup"} {
            puts "LOOP FAIL: $label loop from $state is not an ordinary setup check in mode $mode, so an exception reaches it"
            set failed 1
            continue
        }
        set window [expr {1e9 * ([$end data_required_time] - [$end target_clk_delay] + [$end margin])}]
        if {$window < 0.5 * $period || $window > 1.5 * $period} {
            puts [format "LOOP FAIL: %s loop from %s is captured %.3f ns after launch in mode %s, not within one %.1f ns period" \
                $label $state $window $mode $period]
            set failed 1
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne ""} {
        puts [format "LOOP %s mode %s slack_ns %.3f" $label $mode $worst]
    }
}
exit $failed
