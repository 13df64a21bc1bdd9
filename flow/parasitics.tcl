# ==========================================================================
# parasitics.tcl: per-layer parasitics of the flow's estimates, by corner
# ==========================================================================

# The platform's per-layer values are nominal, and so is its one extraction
# rule set. The sign-off run takes the extracted capacitance times 1.12 at
# the slow corner and times 0.88 at the fast one, which left run 07 short of
# setup by up to 0.46 ns where the flow saw its paths met. The flow's
# estimates therefore take the platform's values with the same factors, one
# corner each. The platform's file is read, not copied: its commands are
# evaluated with the capacitance scaled and the corner named.

set rxbf_platform_rc [file join $::env(PLATFORM_DIR) setRC.tcl]
set rxbf_handle [open $rxbf_platform_rc]
set rxbf_rc_text [read $rxbf_handle]
close $rxbf_handle

proc rxbf_scaled_rc {command factor corner args} {
    set scaled {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-capacitance -h_capacitance -v_capacitance}} {
            incr i
            lappend scaled $word [expr {[lindex $args $i] * $factor}]
        } else {
            lappend scaled $word
        }
    }
    $command {*}$scaled -corner $corner
}

# set_layer_rc fails on a corner that the session has not defined, so a
# one-corner session names its own list
if {![info exists ::rxbf_rc_corners]} {
    set ::rxbf_rc_corners {slow 1.12 fast 0.88}
}
foreach {corner factor} $::rxbf_rc_corners {
    interp alias {} rxbf_layer_rc {} rxbf_scaled_rc set_layer_rc $factor $corner
    interp alias {} rxbf_wire_rc  {} rxbf_scaled_rc set_wire_rc  $factor $corner
    set count 0
    foreach line [split $rxbf_rc_text "\n"] {
        set line [string trim $line]
        if {[regexp {^set_layer_rc\s} $line]} {
            rxbf_layer_rc {*}[lrange $line 1 end]
            incr count
        } elseif {[regexp {^set_wire_rc\s} $line]} {
            rxbf_wire_rc {*}[lrange $line 1 end]
            incr count
        } elseif {$line ne "" && ![string match "#*" $line]} {
            error "parasitics.tcl: cannot read '$line' of $rxbf_platform_rc"
        }
    }
    if {$count == 0} {
        error "parasitics.tcl: no layer values in $rxbf_platform_rc"
    }
    puts "Parasitics: $count platform values at the $corner corner, capacitance times $factor"
}
