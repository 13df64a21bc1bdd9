# ==========================================================================
# clock_tree_report.tcl: clk insertion by branch, hold buffers by endpoint
# ==========================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "CLOCK TREE FAIL: $message"
    exit 1
}

# ==========================================================================
# Inputs
# ==========================================================================

# CLOCK_PARASITICS is an extracted SPEF, or "placement" for the flow's own
# estimate on a database before routing
foreach name {CLOCK_ODB CLOCK_PARASITICS CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner      $::env(CLOCK_CORNER)
set parasitics  $::env(CLOCK_PARASITICS)
set sdc         [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : [file join $root constraints/rxbf_slice_func.sdc]}]
set sinks_file  [expr {[info exists ::env(CLOCK_SINKS_CSV)] ? $::env(CLOCK_SINKS_CSV) : ""}]
set holds_file  [expr {[info exists ::env(CLOCK_HOLDS_CSV)] ? $::env(CLOCK_HOLDS_CSV) : ""}]
set inputs [list $::env(CLOCK_ODB) $sdc]
if {$parasitics ne "placement"} {
    lappend inputs $parasitics
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]
set kit      [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram     RM_IHPSG13_2P_1024x32_c2_bm_bist
switch -- $corner {
    slow {
        set libs   [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/${sram}_slow_1p08V_125C.lib]
        set factor 1.12
    }
    fast {
        set libs   [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/${sram}_fast_1p32V_m55C.lib]
        set factor 0.88
    }
    default {
        fail "corner $corner is neither slow nor fast"
    }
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

# ==========================================================================
# Parasitics
# ==========================================================================

# The placement estimate takes the platform's layer values with the
# sign-off capacitance factor of this corner only
if {$parasitics eq "placement"} {
    set handle [open $platform/setRC.tcl]
    set rc_text [read $handle]
    close $handle
    set count 0
    foreach line [split $rc_text "\n"] {
        set line [string trim $line]
        if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line -> command]} {
            continue
        }
        set words [lrange $line 1 end]
        set index [lsearch $words -capacitance]
        if {$index >= 0} {
            lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $factor}]
        }
        $command {*}$words
        incr count
    }
    if {$count == 0} {
        fail "no layer values in $platform/setRC.tcl"
    }
    estimate_parasitics -placement
} elseif {[catch {read_spef $parasitics} message]} {
    fail "SPEF could not be read: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  [$block findBTerm clk]
if {$port eq "NULL"} {
    fail "no clk port"
}
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# ==========================================================================
# Tree above each sink
# ==========================================================================

proc arrival_of {pin_name} {
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        fail "no pin $pin_name"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "no arrival at $pin_name"
    }
    return $value
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walks from a clock pin to the port, counting buffer levels and gates, and
# keeps the gate nearest to the sink
proc trace_clock {iterm} {
    set net     [$iterm getNet]
    set levels  0
    set gates   0
    set leaf    ""
    set split   0
    set top     ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [list $levels $gates $leaf $split $top]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            fail "clock net [$net getName] above [iterm_name $iterm] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*_split*" [$inst getName]]} {
            set split 1
        }
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            incr gates
            if {$leaf eq ""} {
                set leaf [$inst getName]
            }
            set input [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            incr levels
            set input [$inst findITerm A]
            if {[regexp {^clkbuf_0_(\S+)$} [$inst getName] -> tree]} {
                set top $tree
            }
        } else {
            fail "clock path of [iterm_name $iterm] passes $master [$inst getName]"
        }
        set net [$input getNet]
    }
    fail "clock path of [iterm_name $iterm] ends without a port"
}

set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        fail "no database pin $name"
    }
    set master [[[$iterm getInst] getMaster] getName]
    lassign [trace_clock $iterm] levels gates leaf split top
    lassign [[$iterm getInst] getLocation] x y
    set gate_arrival ""
    if {$leaf ne ""} {
        set gate_arrival [arrival_of $leaf/CLK]
    }
    dict set sinks $name [dict create \
        kind       [expr {$master eq $::sram ? "sram" : "flop"}] \
        levels     $levels \
        gates      $gates \
        leaf       $leaf \
        split      $split \
        top        $top \
        x          [expr {$x / double($dbu)}] \
        y          [expr {$y / double($dbu)}] \
        arrival    [arrival_of $name] \
        gate       $gate_arrival]
}
if {[dict size $sinks] == 0} {
    fail "clk has no register clock pins"
}

# ==========================================================================
# Insertion tables
# ==========================================================================

proc row {label values} {
    if {[llength $values] == 0} {
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts [format "  %-34s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

proc header {title} {
    puts ""
    puts $title
    puts [format "  %-34s %6s %8s %8s %8s %8s" class sinks "min ns" "mean ns" "max ns" spread]
}

proc grouped {key_script} {
    set groups {}
    dict for {name sink} $::sinks {
        set key [apply [list {sink} $key_script] $sink]
        if {$key ne ""} {
            dict lappend groups $key [dict get $sink arrival]
        }
    }
    foreach key [lsort -dictionary [dict keys $groups]] {
        row $key [dict get $groups $key]
    }
}

puts "Clock tree of clk at the $corner corner"
puts "  database   $::env(CLOCK_ODB)"
puts "  parasitics $parasitics"
puts [format "  clk port   %.1f, %.1f um" $port_x $port_y]

header "Insertion by gating"
grouped {
    if {[dict get $sink kind] eq "sram"} { return "SRAM clock pin" }
    return "flop behind [dict get $sink gates] gate(s)"
}
grouped { return "all sinks" }

header "Insertion by tree below the root buffer"
grouped { return "[dict get $sink kind] under clkbuf_0_[dict get $sink top]" }

header "Insertion behind copied drivers"
grouped { return [expr {[dict get $sink split] ? "behind a _split copy" : "no copy on the path"}] }

header "Insertion by buffer levels"
grouped { return [format "%2d levels, %d gate(s)" [dict get $sink levels] [dict get $sink gates]] }

header "Insertion by distance from the clk port"
grouped {
    set distance [expr {abs([dict get $sink x] - $::port_x) + abs([dict get $sink y] - $::port_y)}]
    set band [expr {int($distance / 250) * 250}]
    return [format "%4d to %4d um" $band [expr {$band + 250}]]
}

header "Insertion by distance from the north edge"
set north [expr {[[$block getDieArea] yMax] / double($dbu)}]
grouped {
    set band [expr {int(($::north - [dict get $sink y]) / 250) * 250}]
    return [format "%4d to %4d um" $band [expr {$band + 250}]]
}

# Arrival at the gate and below it, per gated flop
puts ""
puts "Gated flops, arrival at the nearest gate and delay below it"
puts [format "  %-34s %6s %8s %8s %8s %8s" part sinks "min ns" "mean ns" "max ns" spread]
set at_gate {}
set below {}
dict for {name sink} $sinks {
    if {[dict get $sink gate] ne ""} {
        lappend at_gate [dict get $sink gate]
        lappend below [expr {[dict get $sink arrival] - [dict get $sink gate]}]
    }
}
row "arrival at the gate CLK pin" $at_gate
row "gate CLK pin to flop" $below

# Spread inside one gate's sinks, against the spread between gates
set by_gate {}
dict for {name sink} $sinks {
    if {[dict get $sink leaf] ne ""} {
        dict lappend by_gate [dict get $sink leaf] [dict get $sink arrival]
    }
}
set inner {}
foreach gate [dict keys $by_gate] {
    set values [dict get $by_gate $gate]
    lappend inner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
if {[llength $inner]} {
    puts ""
    puts "Spread among the flops of one gate"
    puts [format "  %-34s %6s %8s %8s %8s" part gates "min ns" "mean ns" "max ns"]
    puts [format "  %-34s %6d %8.3f %8.3f %8.3f" "spread inside a gate group" [llength $inner] \
        [tcl::mathfunc::min {*}$inner] [expr {[tcl::mathop::+ {*}$inner] / double([llength $inner])}] \
        [tcl::mathfunc::max {*}$inner]]
}

puts ""
puts "Skew of clk"

# report_clock_skew fails with -clock here, so it reports every clock and
# the block of clk is picked out
foreach kind {setup hold} {
    with_output_to_variable text "report_clock_skew -$kind -digits 3"
    set clock ""
    set skew ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Clock\s+(\S+)\s*$} $line -> clock]} {
            continue
        }
        if {$clock eq "clk" && [regexp "^\\s*(-?\[0-9\]+\\.\[0-9\]+)\\s+$kind skew" $line -> skew]} {
            break
        }
    }
    if {$skew eq ""} {
        fail "report_clock_skew -$kind gave no skew for clk"
    }
    puts [format "  %-34s %8.3f" "$kind skew" $skew]
}

if {$sinks_file ne ""} {
    set handle [open $sinks_file w]
    puts $handle "pin,kind,levels,gates,leaf,split,top,x,y,arrival,gate_arrival"
    dict for {name sink} $sinks {
        puts $handle [join [list $name {*}[dict values $sink]] ,]
    }
    close $handle
}

# ==========================================================================
# Hold buffers
# ==========================================================================

# Hold repair names its buffers hold<N>, inside the hierarchy of the load
set holds {}
if {[info exists ::env(CLOCK_HOLDS)] && $::env(CLOCK_HOLDS) eq "0"} {
    puts ""
    puts "CLOCK TREE DONE at the $corner corner, hold buffers left out"
    exit 0
}
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        lappend holds $inst
    }
}
puts ""
puts "Hold buffers: [llength $holds]"
if {[llength $holds] == 0} {
    puts ""
    puts "CLOCK TREE DONE at the $corner corner"
    exit 0
}

proc is_hold {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

# A chain starts at a hold buffer whose input is not driven by another one
set heads {}
set buffers_of {}
foreach inst $holds {
    set net [[$inst findITerm A] getNet]
    set driver "NULL"
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
        lappend heads $inst
    }
}

# Capture side of each chain from the worst hold path through its head
proc endpoint_class {pin_name} {
    if {[get_ports -quiet $pin_name] ne ""} {
        return "output port"
    }
    set pin    [get_pins $pin_name]
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port   [get_property $pin lib_pin_name]
    if {$master eq $::sram} {
        return "SRAM input"
    }
    if {[regexp {lgcp} $master]} {
        return "clock gate enable"
    }
    switch -- $port {
        SCD     { return "scan data" }
        D       { return "flop data" }
        SCE     { return "scan enable" }
        default { return "flop $port" }
    }
}

# Clock pin of the register behind a data pin, by the port side on an SRAM
proc clock_pin_of {pin_name} {
    if {[get_ports -quiet $pin_name] ne ""} {
        return ""
    }
    set cell [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
    set port [get_property [get_pins $pin_name] lib_pin_name]
    if {[regexp {^([AB])_} $port -> side]} {
        return "$cell/${side}_CLK"
    }
    return "$cell/CLK"
}

proc chain_length {head} {
    set count 1
    set inst $head
    while {1} {
        set next ""
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $count
        }
        set inst $next
        incr count
    }
}

set classes {}
set records {}
foreach head $heads {
    set paths [find_timing_paths -path_delay min -through [get_pins [$head getName]/A] -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "no hold path through [$head getName]"
    }
    set path   [lindex $paths 0]
    set end    [get_full_name [get_property $path endpoint]]
    set start  [get_full_name [get_property $path startpoint]]
    set slack  [get_property $path slack]
    set class  [endpoint_class $end]
    set length [chain_length $head]

    # Launch and capture clock arrival, and the gates they sit behind
    set launch_pin  [clock_pin_of $start]
    set capture_pin [clock_pin_of $end]
    set difference ""
    if {$launch_pin eq ""} {
        set relation "from an input port"
    } elseif {$capture_pin eq ""} {
        set relation "to an output port"
    } else {
        set relation "from another clock"
    }
    if {[dict exists $sinks $launch_pin] && [dict exists $sinks $capture_pin]} {
        set launch  [dict get $sinks $launch_pin]
        set capture [dict get $sinks $capture_pin]
        set difference [expr {[dict get $capture arrival] - [dict get $launch arrival]}]
        if {[dict get $launch leaf] eq [dict get $capture leaf]} {
            set relation [expr {[dict get $launch leaf] eq "" ? "both ungated" : "same gate branch"}]
        } elseif {[dict get $launch leaf] eq "" || [dict get $capture leaf] eq ""} {
            set relation "ungated and gated"
        } else {
            set relation "across gate branches"
        }
    }
    set key "$class, $relation"
    dict lappend classes $key [list $length $difference]
    lappend records [list [$head getName] $length $start $end $class $relation $difference $slack]
}

puts [format "  %-44s %6s %7s %9s %9s %9s" "endpoint class" chains buffers "min skew" "mean skew" "max skew"]
foreach key [lsort [dict keys $classes]] {
    set items [dict get $classes $key]
    set buffers 0
    set differences {}
    foreach item $items {
        incr buffers [lindex $item 0]
        if {[lindex $item 1] ne ""} {
            lappend differences [lindex $item 1]
        }
    }
    if {[llength $differences]} {
        puts [format "  %-44s %6d %7d %9.3f %9.3f %9.3f" $key [llength $items] $buffers \
            [tcl::mathfunc::min {*}$differences] \
            [expr {[tcl::mathop::+ {*}$differences] / double([llength $differences])}] \
            [tcl::mathfunc::max {*}$differences]]
    } else {
        puts [format "  %-44s %6d %7d %9s %9s %9s" $key [llength $items] $buffers - - -]
    }
}
puts "  skew is the capture clock arrival less the launch clock arrival, in ns"

if {$holds_file ne ""} {
    set handle [open $holds_file w]
    puts $handle "head,buffers,startpoint,endpoint,class,relation,skew,slack"
    foreach record $records {
        puts $handle [join $record ,]
    }
    close $handle
}

puts ""
puts "CLOCK TREE DONE at the $corner corner"

exit 0
