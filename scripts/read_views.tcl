# ==========================================================================
# read_views.tcl: hand-off views read back against the port budgets
# ==========================================================================

proc fail {message} {
    puts "READ FAIL: $message"
    exit 1
}

foreach name {READ_DIR READ_MODEL READ_LIMITS READ_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set dir   $::env(READ_DIR)
set model $::env(READ_MODEL)
if {![regexp {^(func|shift)_(slow|fast|typ)$} $model -> mode corner]} {
    fail "model $model is not MODE_CORNER"
}
set name     rxbf_slice_$model
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set lef      [file join $dir rxbf_slice.lef]
set netlist  [file join $dir rxbf_slice.v]
set lib      [file join $dir $name.lib]
foreach file [list $tech_lef $lef $netlist $lib $::env(READ_LIMITS) $::env(READ_CONFIG)] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
puts "READ $name: mode $mode, corner $corner"

# ==========================================================================
# Budgets of the specification
# ==========================================================================

set reader {
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
timing = limits.get("timing", {})
def words(entry, key):
    value = entry.get(key, "-")
    return " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
for entry in timing.get("clock", []):
    hold, setup = entry.get("uncertainty_ns", ["-", "-"])
    print("clock {%s} {%s} %s %s %s" % (words(entry, "name"), words(entry, "modes"), entry.get("period_ns", "-"), hold, setup))
for entry in timing.get("port", []):
    inputs = entry.get("input_ns", ["-", "-"])
    outputs = entry.get("output_ns", ["-", "-"])
    print("port {%s} {%s} %s %s %s %s %s" % (words(entry, "name"), words(entry, "modes"), *inputs, *outputs, entry.get("load_ff", "-")))
config = tomllib.load(open(sys.argv[2], "rb"))
for entry in config.get("allow", []):
    if entry.get("what") in ("constant_output", "unread_input"):
        print("allow %s {%s}" % (entry["what"], words(entry, "names")))
}
if {[catch {exec python3 -c $reader $::env(READ_LIMITS) $::env(READ_CONFIG)} text]} {
    fail "cannot read $::env(READ_LIMITS) or $::env(READ_CONFIG): $text"
}
set clock_entries {}
set port_entries  {}
set unused        {}
foreach line [split $text "\n"] {
    switch -- [lindex $line 0] {
        clock   { lappend clock_entries [lrange $line 1 end] }
        port    { lappend port_entries [lrange $line 1 end] }
        allow   { foreach port [lindex $line 2] { dict set unused $port [lindex $line 1] } }
        default { fail "unexpected line from the limits reader: $line" }
    }
}

# The first entry that names the object in this mode and gives the value
# binds, as in sign-off
proc binding {entries object mode column} {
    foreach entry $entries {
        lassign $entry names modes
        if {$modes ne "-" && $mode ni $modes} {
            continue
        }
        if {[lindex $entry $column] eq "-"} {
            continue
        }
        foreach pattern $names {
            if {[string match $pattern $object]} {
                return $entry
            }
        }
    }
    return {}
}

# ==========================================================================
# Abstract
# ==========================================================================

read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster rxbf_slice]
if {$master eq "NULL"} {
    fail "no macro rxbf_slice in $lef"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

set lef_pins    {}
set supply_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_pins [$term getName]
    } else {
        lappend lef_pins [$term getName]
    }
}

set outline {}
set shapes  {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "OVERLAP"} {
        lappend outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend shapes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [list "pin [$term getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# The L is the full-width rectangle below the notch and the one west of it
set outline [lsort -integer -decreasing -index 2 $outline]
if {[llength $outline] != 2} {
    fail "the OVERLAP outline has [llength $outline] rectangles instead of 2"
}
lassign [lindex $outline 0] x1 y1 x2 notch_y
lassign [lindex $outline 1] x3 y3 notch_x y4
if {$x1 != 0 || $y1 != 0 || $x2 != [$master getWidth] || $x3 != 0 || $y3 != $notch_y || $y4 != [$master getHeight]} {
    fail "the OVERLAP outline is not an L with its notch at the northeast corner"
}
foreach shape $shapes {
    lassign $shape what xmin ymin xmax ymax
    if {$xmax > $notch_x && $ymax > $notch_y} {
        fail "$what enters the notch"
    }
}
set notch_width  [expr {$width - double($notch_x) / $dbu}]
set notch_height [expr {$height - double($notch_y) / $dbu}]
set l_area       [expr {$width * $height - $notch_width * $notch_height}]

# ==========================================================================
# Netlist
# ==========================================================================

set handle [open $netlist]
set netlist_ports {}
set directions    {}
set header        {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb port]} {
        lappend header [list $direction $msb $lsb $port]
        if {$msb eq ""} {
            lappend netlist_ports $port
            dict set directions $port $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend netlist_ports "$port\[$bit\]"
                dict set directions "$port\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13)} $line]} {
        break
    }
}
close $handle
if {[llength $netlist_ports] == 0} {
    fail "no ports read from $netlist"
}

# ==========================================================================
# Timing model
# ==========================================================================

if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
}
if {[catch {get_lib_cells $name/rxbf_slice} cell] || [llength $cell] != 1} {
    fail "no cell rxbf_slice in library $name of $lib"
}
set lib_area [get_property $cell area]

set lib_pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend lib_pins [[$members next] name]
        }
        $members finish
    } elseif {[$port name] ni {VDD VSS}} {
        lappend lib_pins [$port name]
    }
}
$iterator finish

proc left_out {names others} {
    set found {}
    foreach name $names {
        if {$name ni $others} {
            lappend found $name
        }
    }
    return $found
}

foreach {label pins} [list LEF $lef_pins Liberty $lib_pins] {
    set missing [left_out $netlist_ports $pins]
    set extra   [left_out $pins $netlist_ports]
    if {[llength $missing] || [llength $extra]} {
        fail "$label pins differ from the netlist ports: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    }
}

# Clocks related to each port by the model's arcs
set related {}
foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {$role in {"min clock tree path" "max clock tree path"}} {
        continue
    }
    set from [[$arc_set from] name]
    set to   [[$arc_set to] name]
    if {$role in {setup hold recovery removal "Reg Clk to Q"}} {
        dict lappend related $to $from
    } elseif {$role ni {"min pulse width" "min period"}} {
        fail "arc $from to $to of role $role has no budget to compare with"
    }
}

# The clock arrival from which the budgets count, as the model's comment
# states it, and the insertion delay of its clock tree paths
set handle [open $lib]
set text   [read $handle]
close $handle
set arrival {}
foreach clock {clk hclk} {
    if {![regexp "Mean clock arrival at the registers\[^\"\]*\\m$clock (-?\[0-9.\]+) ns" $text -> time]} {
        fail "no mean arrival of $clock in the comment of $lib"
    }
    dict set arrival $clock $time
}
if {![regexp {held ([^.]*)\.} $text -> held_text]} {
    fail "no held pins in the comment of $lib"
}
set held {}
foreach item [split $held_text ,] {
    dict set held [lindex $item 0] [lindex $item 1]
}

set insertion {}
foreach clock {clk hclk} {
    set start [string first "pin(\"$clock\")" $text]
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path;" $text $start]
        if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> time]} {
            fail "no $side clock tree path of $clock in $lib"
        }
        dict set insertion $clock $side $time
    }
}

# ==========================================================================
# Model in a wrapper, timed with the budgets
# ==========================================================================

set work [file join $dir readback]
file mkdir $work
set wrapper [file join $work rxbf_readback_$model.v]
set handle  [open $wrapper w]
puts $handle "module rxbf_readback ([join [lmap port $header {lindex $port 3}] {, }]);"
foreach port $header {
    lassign $port direction msb lsb port_name
    puts $handle [expr {$msb eq "" ? "  $direction $port_name;" : "  $direction \[$msb:$lsb\] $port_name;"}]
}
puts $handle "  rxbf_slice u_slice ([join [lmap port $header {format ".%s(%s)" [lindex $port 3] [lindex $port 3]}] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design rxbf_readback

foreach clock {clk hclk} {
    set entry [binding $clock_entries $clock $mode 2]
    if {$entry eq {}} {
        fail "no period of $clock in mode $mode in the limits"
    }
    lassign $entry names modes period hold setup
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold  $hold  [get_clocks $clock]
    dict set periods $clock $period
}

# The models carry the slice's clock tree as clock tree path arcs, which
# count from the clock pin only with propagated clocks. With an ideal clock
# the timer takes its latency as the arrival at the registers and subtracts
# the slice's tree instead.
set_propagated_clock [all_clocks]

# The clocks are asynchronous, and every port is budgeted against its own
set_false_path -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -to [get_clocks clk]

set groups {}
foreach port $netlist_ports {
    if {$port in {clk hclk}} {
        continue
    }
    set clocks [lsort -unique [expr {[dict exists $related $port] ? [dict get $related $port] : {}}]]
    set input  [expr {[dict get $directions $port] eq "input"}]
    set entry  [binding $port_entries $port $mode [expr {$input ? 2 : 4}]]
    if {$entry eq {}} {
        if {[llength $clocks]} {
            fail "$port has arcs on [join $clocks { and }] but no budget in mode $mode"
        }
        dict lappend groups [list "no budget, no arc" [expr {$input ? "in" : "out"}] -] $port
        continue
    }
    # Constant outputs and unread inputs, as the sign-off configuration
    # lists them, and the pins that the mode holds have no arc
    if {![llength $clocks]} {
        if {[dict exists $held $port]} {
            dict lappend groups [list "no arc, held at [dict get $held $port]" [expr {$input ? "in" : "out"}] -] $port
            continue
        }
        if {![dict exists $unused $port]} {
            fail "$port has a budget in mode $mode but no arc in the model"
        }
        dict lappend groups [list "no arc, [string map {_ { }} [dict get $unused $port]]" [expr {$input ? "in" : "out"}] -] $port
        continue
    }
    lassign $entry names modes input_min input_max output_min output_max load

    # Shift budgets every port alike, so its rows take the names of the
    # functional budgets
    if {$names eq "*"} {
        set label [lindex [binding $port_entries $port func [expr {$input ? 2 : 4}]] 0]
        set names [expr {$label ne {} ? $label : [regsub {\[[0-9]+\]$} $port {}]}]
    }
    foreach clock $clocks {
        set offset [dict get $arrival $clock]
        if {$input} {
            set_input_delay -clock $clock -max [expr {$input_max + $offset}] -add_delay [get_ports $port]
            set_input_delay -clock $clock -min [expr {$input_min + $offset}] -add_delay [get_ports $port]
            dict lappend groups [list $names in $clock $input_min $input_max] $port
        } else {
            set_output_delay -clock $clock -max [expr {$output_max - $offset}] -add_delay [get_ports $port]
            set_output_delay -clock $clock -min [expr {$output_min - $offset}] -add_delay [get_ports $port]
            dict lappend groups [list $names out $clock $output_min $output_max] $port
        }
    }
    set load_entry [binding $port_entries $port $mode 6]
    if {!$input && $load_entry ne {}} {
        set_load [expr {[lindex $load_entry 6] / 1000.0}] [get_ports $port]
    }
}

# Worst slack of a port's paths against one clock
proc port_slack {port clock input side} {
    set ends [find_timing_paths {*}[expr {$input ? "-from" : "-to"}] [get_ports $port] \
                  -path_delay $side -group_path_count 100 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
        set capture [get_property [get_property $end endpoint_clock] name]
        set launch  [get_property [get_property $end startpoint_clock] name]
        if {($input ? $launch : $capture) ne $clock} {
            continue
        }
        set slack [get_property $end slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ==========================================================================
# Report
# ==========================================================================

puts [format "  LEF      %d signal and %d supply pins, %.3f x %.3f um, L outline %.1f um2, notch %.3f x %.3f um free" \
          [llength $lef_pins] [llength $supply_pins] $width $height $l_area $notch_width $notch_height]
puts [format "  netlist  %d ports" [llength $netlist_ports]]
puts [format "  Liberty  %d signal pins, VDD and VSS as inputs without arcs, area %.1f um2" [llength $lib_pins] $lib_area]
puts [format "  arrival  clk %.3f ns, hclk %.3f ns (mean at the registers, the budgets' reference)" \
          [dict get $arrival clk] [dict get $arrival hclk]]
foreach clock {clk hclk} {
    puts [format "  %-8s insertion %.3f to %.3f ns (the model's clock tree paths, rising edge)" \
              $clock [dict get $insertion $clock min] [dict get $insertion $clock max]]
}
puts [format "  %-34s %5s %-4s %-5s %13s %17s %8s %8s" budget ports dir clock "budget ns" "accepted ns" setup hold]

set failed 0
foreach key [lsort -dictionary [dict keys $groups]] {
    set ports [dict get $groups $key]
    lassign $key names direction clock budget_min budget_max
    if {[string match "no *" $names]} {
        puts [format "  %-34s %5d %-4s %-5s %13s   %s" $names [llength $ports] $direction - - [join $ports]]
        continue
    }
    set setup {}
    set hold  {}
    foreach port $ports {
        set port_setup [port_slack $port $clock [expr {$direction eq "in"}] max]
        set port_hold  [port_slack $port $clock [expr {$direction eq "in"}] min]
        if {$port_setup eq {} || $port_hold eq {}} {
            fail "no path from $port against $clock in the model"
        }
        set setup [expr {$setup eq {} ? $port_setup : min($setup, $port_setup)}]
        set hold  [expr {$hold eq {} ? $port_hold : min($hold, $port_hold)}]
    }
    puts [format "  %-34s %5d %-4s %-5s %6.2f %6.2f %8.2f %8.2f %8.3f %8.3f" \
              [expr {[llength $names] > 2 ? "[lindex $names 0] ... [lindex $names end]" : $names}] \
              [llength $ports] $direction $clock $budget_min $budget_max \
              [expr {$budget_min - $hold}] [expr {$budget_max + $setup}] $setup $hold]
    if {$setup < 0 || $hold < 0} {
        puts "  budget missed by $names against $clock"
        set failed 1
    }
}

if {$failed} {
    fail "$name misses a port budget of the specification"
}
puts "READ PASS: $name"
