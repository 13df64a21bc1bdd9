# ==========================================================================
# scan_flops.tcl: every flop replaced by its scan twin
# ==========================================================================

# This runs before the power grid, since the tool's own scan_replace fails on
# this kit once the grid exists. Scan inputs stay open until the chains are
# stitched by location after global placement.
set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $plain_flops} {
        if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
            error "flop [$inst getName] of [$master getName] has no scan twin"
        }
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
}

puts "Scan flops: $replaced flops replaced by [$scan_master getName]"
