# ==========================================================================
# write_views.tcl: hand-off views of the final database
# ==========================================================================

set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram   RM_IHPSG13_2P_1024x32_c2_bm_bist

# Libraries of this corner alone, because with several corners loaded
# write_timing_model gives every view the slow clock to output
array set cell_lib {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
}
read_liberty $cells/$cell_lib($corner).lib
read_liberty $srams/${sram}_$sram_lib($corner).lib
read_db $::env(VIEW_ODB)

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/rxbf_slice_$corner.spef
read_spef $out/rxbf_slice_$corner.spef

# Constraints after the clock tree
set ::clock_tree_built 1
read_sdc constraints/rxbf_slice_func.sdc
set_propagated_clock [all_clocks]

# The model holds the insertion delay inside the slice only
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rxbf_slice_$corner $out/rxbf_slice_$corner.lib

# Corner-free views, written once with the slow corner
if {$corner eq "slow"} {
    write_verilog $out/rxbf_slice.v
    write_abstract_lef -bloat_occupied_layers $out/rxbf_slice.abstract.lef

    # Notch corner for the L-shaped outline: the hard blockage that reaches
    # the northeast corner of the die
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set notch {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
    }
    if {$notch eq {}} {
        puts "VIEWS FAIL: no notch blockage at the northeast corner"
        exit 1
    }
    set file [open $out/notch.txt w]
    puts $file $notch
    close $file

    # Chain-edge pin order: partial-sum pins with their edge and height
    set file [open $out/rxbf_slice_chain_pins.txt w]
    puts $file "# pin edge y_um layer"
    foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
        if {![string match psum_* $bterm]} {
            continue
        }
        set bpin [lindex [[$block findBTerm $bterm] getBPins] 0]
        set box  [lindex [$bpin getBoxes] 0]
        set edge [expr {[string match psum_in* $bterm] ? "west" : "east"}]
        set y    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        puts $file [format "%-20s %-5s %9.3f %s" $bterm $edge $y [[$box getTechLayer] getName]]
    }
    close $file
}
