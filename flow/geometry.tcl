# ==========================================================================
# geometry.tcl: notch and lane procedures shared by the hooks
# ==========================================================================

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "site $name not found"
}

# ==========================================================================
# Outline fixed at RTL freeze
# ==========================================================================

# Die, core and notch in microns (specification, section 8.1). They were
# derived once from the frozen netlist, whose standard cells and SRAMs take
# the area below, at a starting utilization of 52%.
set ::rxbf_die        {0.00 0.00 2503.68 1564.92}
set ::rxbf_core       {4.80 3.78 2498.88 1561.14}
set ::rxbf_notch      {1877.28 1043.28}
set ::rxbf_cell_area  787566
set ::rxbf_macro_area 1056669

# Starting utilization and the distance from it that fails a run
set ::rxbf_utilization           52.0
set ::rxbf_utilization_tolerance 1.0

# Core area in um2 of the L: the core rectangle less the notch
proc l_core_area {core notch_x notch_y} {
    lassign $core x1 y1 x2 y2
    return [expr {($x2 - $x1) * ($y2 - $y1) - max(0.0, $x2 - $notch_x) * max(0.0, $y2 - $notch_y)}]
}

# Notch of the loaded block as {x1 y1 x2 y2} in database units
proc slice_notch {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    lassign $::rxbf_notch x y
    return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [$die xMax] [$die yMax]]
}

# Channel and copy of an SRAM from the lane number in its instance path.
# Lane k of the slice is copy k % 2 of channel k / 2, and a path that names
# both numbers (lane1_0) gives the channel first.
proc sram_lane {name} {
    foreach part [split $name "./"] {
        if {[string match -nocase "*lane*" $part]} {
            set numbers [regexp -all -inline {[0-9]+} $part]
            if {[llength $numbers] == 1} {
                set lane [lindex $numbers 0]
                return [list [expr {$lane / 2}] [expr {$lane % 2}]]
            } elseif {[llength $numbers] == 2} {
                return $numbers
            }
        }
    }
    error "no lane number in $name"
}

# Planned lower left corner and orientation of each SRAM in database units.
# Channel 0 lies against the north edge with its pins facing south, lane 0 at
# the west corner and lane 1 just west of the notch. Channel 1 lies against
# the south edge, mirrored so that its pins face north, with lane 0 at the
# west corner and lane 1 at the east corner.
proc sram_site {channel copy} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set master [[ord::get_db] findMaster $::env(SRAM_NAME)]
    set width  [$master getWidth]
    set height [$master getHeight]
    set halo   [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
    set site   [expr {[[find_site $::env(PLACE_SITE)] getWidth]}]
    lassign [slice_notch] notch_x

    if {$channel == 0} {
        set y      [expr {[$core yMax] - $height}]
        set orient R0
        if {$copy == 0} {
            set x [$core xMin]
        } else {
            set x [expr {$notch_x - $halo - $width}]
        }
    } else {
        set y      [$core yMin]
        set orient MX
        if {$copy == 0} {
            set x [$core xMin]
        } else {
            set x [expr {[$core xMax] - $width}]
        }
    }

    # Keep the edges facing the logic on the site grid
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    return [list $x $y $orient]
}
