# ==========================================================================
# floorplan.tcl: notch keep-out, pins and scan flops
# ==========================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
lassign [slice_notch] notch_x1 notch_y1 notch_x2 notch_y2

# ==========================================================================
# Notch keep-out
# ==========================================================================

# Rows are cut back to the notch, so that neither cells nor followpins
# enter it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y1 || [$box xMax] <= $notch_x1} {
        continue
    }
    set name      [$row getName]
    set site      [$row getSite]
    set origin    [$row getOrigin]
    set orient    [$row getOrient]
    set spacing   [$row getSpacing]
    set sites     [expr {($notch_x1 - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

odb::dbBlockage_create $block $notch_x1 $notch_y1 $notch_x2 $notch_y2

foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $notch_x1 $notch_y1 $notch_x2 $notch_y2
    }
}

# ==========================================================================
# Pins and scan flops
# ==========================================================================

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_flops.tcl]
