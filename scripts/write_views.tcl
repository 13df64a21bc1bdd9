# ==========================================================================
# write_views.tcl: layout views and parasitics of the final database
# ==========================================================================

proc fail {message} {
    puts "VIEWS FAIL: $message"
    exit 1
}

foreach name {VIEW_ODB VIEW_DIR FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set out      $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set rules    $platform/rcx_patterns.rules
foreach file [list $::env(VIEW_ODB) $tech_lef $rules] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Parasitics
# ==========================================================================

# The platform's setRC.tcl leaves its own via values in the database (2 ohm
# a cut on Via1 to Via4, a tenth of the kit's). Extraction takes each cut
# layer's resistance from the technology LEF instead, as sign-off does.
set handle [open $tech_lef]
set layer_name ""
set layer_type ""
set cuts {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
        set layer_type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        set layer_type $type
    } elseif {$layer_type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cuts $layer_name $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    }
}
close $handle
if {[dict size $cuts] < 5} {
    fail "read only [dict size $cuts] cut resistances from $tech_lef"
}
dict for {name ohms} $cuts {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "cut layer $name of the technology LEF is not in the database"
    }
    puts [format "Via resistance %-8s %6.2f ohm (database %.2f)" $name $ohms [$layer getResistance]]
    $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

set work [file join $out work]
file mkdir $work
set nominal [file join $work rxbf_slice_nominal.spef]
write_spef $nominal

# Each corner's file differs from the nominal one in its capacitance unit
# only, the factors by which sign-off scales its single extraction. The
# date line is cleared so that two runs give the same files.
proc write_corner_spef {nominal target unit} {
    set source [open $nominal]
    set sink   [open $target.tmp w]
    set units  0
    while {[gets $source line] >= 0} {
        if {[string match {\*DATE *} $line]} {
            set line {*DATE ""}
        } elseif {$line eq {*C_UNIT 1 PF}} {
            set line "*C_UNIT $unit PF"
            incr units
        }
        puts $sink $line
        if {[string match {\*L_UNIT *} $line]} {
            break
        }
    }
    if {$units != 1} {
        close $source
        close $sink
        fail "no line '*C_UNIT 1 PF' in the header of $nominal"
    }
    fcopy $source $sink
    close $source
    close $sink
    file rename -force $target.tmp $target
}

foreach {corner unit} {slow 1.12 fast 0.88 typ 1} {
    write_corner_spef $nominal [file join $out rxbf_slice_$corner.spef] $unit
}
file delete $nominal

# ==========================================================================
# Netlist and abstract
# ==========================================================================

write_verilog [file join $out rxbf_slice.v]
write_verilog -include_pwr_gnd [file join $out rxbf_slice.pg.v]
write_abstract_lef -bloat_occupied_layers [file join $work rxbf_slice.abstract.lef]

# Notch corner for the L-shaped outline: the hard blockage that reaches the
# northeast corner of the die
set die   [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [format "%.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
if {$notch eq {}} {
    fail "no notch blockage at the northeast corner"
}
set handle [open [file join $work notch.txt] w]
puts $handle $notch
close $handle

# Cell pins on each port's net, from which the abstract's antenna figures
# are summed
set handle [open [file join $work port_pins.txt] w]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    puts $handle "[$term getName] - -"
    foreach iterm [[$term getNet] getITerms] {
        puts $handle "[$term getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    }
}
close $handle

# ==========================================================================
# Chain-edge pin order
# ==========================================================================

source [file join [file dirname [info script]] chain_pins.tcl]
if {[catch {write_chain_pins $block [file join $out chain_pins.rst]} message]} {
    fail $message
}

puts "VIEWS DONE: parasitics, netlist, abstract and chain pins in $out"
