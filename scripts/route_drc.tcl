# ==========================================================================
# route_drc.tcl: router's own check of the final wires, with the clock NDR
# ==========================================================================

read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

# Clock nets under the tree builder's non-default rules
set clock_nets 0
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
        if {[$net getNonDefaultRule] ne "NULL"} {
            incr ndr_nets
        }
    }
}
puts "ROUTE: $clock_nets clock nets, $ndr_nets of them under a non-default rule"

# Whole die, so that the check does not fall back to an empty box
set die [$block getDieArea]
file delete -force $::env(ROUTE_REPORT)
drt::check_drc -output_file $::env(ROUTE_REPORT) -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {![file exists $::env(ROUTE_REPORT)]} {
    puts "ROUTE FAIL: the router wrote no report"
    exit 1
}

set counts {}
set handle [open $::env(ROUTE_REPORT)]
while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        dict incr counts $type
    }
}
close $handle
set total 0
dict for {type count} $counts {
    puts "ROUTE: $count $type"
    incr total $count
}
puts [expr {$total == 0 ? "ROUTE PASS: no marker" : "ROUTE FAIL: $total markers"}]
exit [expr {$total > 0}]
