# ==========================================================================
# mute_route.tcl: route the changed nets, 1.2 wires held
# ==========================================================================

read_db $::env(MUTE_START)
set block [ord::get_db_block]

# ==========================================================================
# Nets whose pins changed
# ==========================================================================

# A tie net left with its tie cell alone loses its wire and is not routed
set changed [dict create]
set emptied [dict create]
set file [open $::env(MUTE_NETS)]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "MUTE: no net $name"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        dict set emptied $name $net
        continue
    }
    dict set changed $name $net
}
close $file
dict for {name net} $emptied {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "MUTE: [dict size $changed] nets to route, [dict size $emptied] wires removed"

# ==========================================================================
# Held wires kept aside
# ==========================================================================

# The router writes every net's wires back, and drops the TAPER marks of
# the clock tree's rule at their pins as it does (754 nets counted as
# rerouted in run 12). A copy of each held wire is kept detached, out of the
# router's sight, and put back afterwards.
set kept [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $changed [$net getName]] || [dict exists $emptied [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set spare [odb::dbNet_create $block mute_kept_wire]
    set copy [odb::dbWire_create $spare]
    $copy append $wire
    $copy detach
    odb::dbNet_destroy $spare
    dict set kept [$net getName] $copy
}
puts "MUTE: [dict size $kept] held wires kept aside"

# ==========================================================================
# Route: guides for the changed nets only
# ==========================================================================

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Held nets named in the router's violations
# Read back from the database, the clock tree's wires break their own
# double spacing against the rails and their neighbours at 1,194 places
# (run 12), which sign-off's deck does not count. Only violations that name
# a changed net are the route's own.
proc report_entries {report} {
    set entries {}
    set file [open $report]
    set names {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:} $line]} {
            set names {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net "NULL"
                foreach candidate [list $name [string map {\\/ /} $name]] {
                    set net [[ord::get_db_block] findNet $candidate]
                    if {$net ne "NULL"} break
                }
                if {$net eq "NULL"} {
                    error "MUTE: violation report names an unknown net $name"
                }
                lappend names $net
            }
            lappend entries $names
        }
    }
    close $file
    return $entries
}

proc changed_violations {report} {
    global changed
    set count 0
    foreach nets [report_entries $report] {
        foreach net $nets {
            if {[dict exists $changed [$net getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}

proc blocking_nets {report} {
    global changed
    set found [dict create]
    foreach nets [report_entries $report] {
        set touches 0
        foreach net $nets {
            if {[dict exists $changed [$net getName]]} {
                set touches 1
            }
        }
        if {!$touches} continue
        foreach net $nets {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {![dict exists $changed [$net getName]]} {
                dict set found [$net getName] $net
            }
        }
    }
    return $found
}

# Each round routes the changed nets. A held wire that blocks a new pin or
# a changed net's only path is named in the router's violations, and that
# net joins the changed ones in the next round.
set report $::env(MUTE_REPORTS)/mute_route_drc.rpt
set round 0
proc route_changed {} {
    global changed report round block
    for {set try 1} {$try <= 3} {incr try} {
        incr round
        dict for {name net} $changed {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -verbose
        set guided 0
        foreach net [$block getNets] {
            if {[dict exists $changed [$net getName]]} {
                incr guided
            } else {
                $net clearGuides
            }
        }
        puts "MUTE: round $round, guides on $guided nets"

        file delete -force $report
        detailed_route -output_drc $report -verbose 1 -droute_end_iter 5
        if {![file exists $report]} {
            error "MUTE: the router wrote no violation report"
        }
        set violations [changed_violations $report]
        set blockers [blocking_nets $report]
        file copy -force $report $::env(MUTE_REPORTS)/mute_route_drc_$round.rpt
        puts "MUTE: round $round, $violations violations, [dict size $blockers] held nets among them: [dict keys $blockers]"
        if {$violations == 0} {
            return
        }
        set changed [dict merge $changed $blockers]
    }
    write_db $::env(MUTE_OUT).failed
    error "MUTE: $violations violations left after three rounds"
}
route_changed

# No diode can be added in a metal-only change, so a violation here stops
# the stage and is repaired by the route of the named net
set antenna_report $::env(MUTE_REPORTS)/mute_antennas.log
set antenna_nets [check_antennas -report_file $antenna_report]
puts "MUTE: $antenna_nets nets break the antenna rule"

set restored 0
dict for {name copy} $kept {
    if {[dict exists $changed $name]} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $copy attach $net
    incr restored
}
puts "MUTE: $restored held wires put back as they were"

set unrouted 0
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        puts "MUTE: $name has no wire"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "MUTE: $unrouted nets left unrouted"
}
puts "MUTE: [dict size $changed] nets routed: [lsort [dict keys $changed]]"

global_connect
if {$antenna_nets > 0} {
    write_db $::env(MUTE_OUT).antenna
    error "MUTE: $antenna_nets nets break the antenna rule, see $antenna_report"
}
write_db $::env(MUTE_OUT)
