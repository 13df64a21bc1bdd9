# ==========================================================================
# extract.tcl: corner parasitics and stage slack
# ==========================================================================

# Sign-off extracts once and takes the capacitance of each corner by the
# SPEF's C_UNIT, 1.12 pF at the slow corner and 0.88 pF at the fast one, with
# resistance as extracted. The flow writes its corner files the same way.
# adjust_rc is not used, because it scales relative to its own previous call:
# a second corner in one session got 0.88/1.12 of the nominal capacitance,
# and a second extraction 1.12/0.88.
set ::rxbf_cap_scale {slow 1.12 fast 0.88}

proc rxbf_scale_spef {nominal scaled factor} {
    set in  [open $nominal r]
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out "*C_UNIT $factor PF"
            set found 1
            break
        }
        puts $out $line
        if {[string match "*D_NET*" $line]} {
            break
        }
    }
    if {!$found} {
        close $in
        close $out
        error "extract.tcl: $nominal has no '*C_UNIT 1 PF' header"
    }
    fcopy $in $out
    close $in
    close $out
}

# Corner files PREFIX_slow.spef and PREFIX_fast.spef from PREFIX.spef,
# each read into its own corner
proc rxbf_read_corner_spefs {prefix} {
    foreach {corner factor} $::rxbf_cap_scale {
        rxbf_scale_spef $prefix.spef ${prefix}_$corner.spef $factor
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# The platform's setRC.tcl leaves 2 ohm a cut on Via1 to Via4 in the
# database, a tenth of the technology LEF's. Sign-off extracts with the
# LEF's values, and so does the flow.
proc rxbf_kit_via_resistance {} {
    set tech_lef $::env(TECH_LEF)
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
        }
    }
    close $handle
    if {[dict size $cuts] < 5} {
        error "extract.tcl: read only [dict size $cuts] cut resistances from $tech_lef"
    }
    dict for {name ohms} $cuts {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "extract.tcl: cut layer $name of $tech_lef is not in the database"
        }
        $layer setResistance $ohms
    }
    puts "Extraction: cut resistances of [join [dict keys $cuts] {, }] from the technology LEF"
}

proc rxbf_extract {prefix} {
    rxbf_kit_via_resistance
    if {![info exists ::rxbf_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::rxbf_process_corner 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $prefix.spef
    rxbf_read_corner_spefs $prefix
}

# Setup at the slow corner and hold at the fast one, on the parasitics that
# the stage has, in the stage's own slack_STAGE.txt
proc rxbf_stage_slack {stage parasitics} {
    set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set hold  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    set line  [format "STAGE %-10s setup_slow %+.3f hold_fast %+.3f parasitics %s" $stage $setup $hold $parasitics]
    puts $line
    set file [open [file join $::env(REPORTS_DIR) slack_$stage.txt] w]
    puts $file $line
    close $file
}
