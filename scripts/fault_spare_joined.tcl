# ==========================================================================
# fault_spare_joined.tcl: deliberate test bug, a spare flop drives logic
# ==========================================================================

# Moves the B input of one NAND2 of the logic onto the Q output of a spare
# flop, in the final database and in its netlist, so that check_floorplan.tcl
# and scan_shift.sh must both report a spare flop that drives logic
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set odb $::env(FLOORPLAN_ODB)
} else {
    set odb build/lp/flow/results/ihp-sg13g2/rxbf_slice/eco/6_final.odb
}
read_db $odb

set block [ord::get_db_block]
set spare ""
set gate  ""
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$spare eq "" && [string match "spare_*" $name] && [string match "sg13g2_sdfrbp_*" $master]
        && [[$inst findITerm Q] getNet] eq "NULL"} {
        set spare $inst
    }
    if {$gate eq "" && ![string match "spare_*" $name] && $master eq "sg13g2_nand2_1" && ![$inst isDoNotTouch]} {
        set input [$inst findITerm B]
        if {[$input getNet] ne "NULL" && ![[$input getNet] isDoNotTouch]} {
            set gate $inst
        }
    }
}
if {$spare eq "" || $gate eq ""} {
    puts "FAULT: no spare flop or no NAND2 in $odb"
    exit 1
}

# The spare cells are do-not-touch, and the database refuses to connect one
$spare setDoNotTouch 0
set net [odb::dbNet_create $block "[$spare getName]_joined"]
[$spare findITerm Q] connect $net
[$gate findITerm B] disconnect
[$gate findITerm B] connect $net
puts "FAULT: [$gate getName]/B now on [$spare getName]/Q"
write_db $odb

# Netlist beside the database, without physical-only cells as the flow
# writes it
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} \
            || [string match "ENDCAP*" [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file rootname $odb].v
