# Outline figures

# The block is an L: the northeast corner of its bounding box belongs to the rate-control block.
set ::footprint_aspect 1.6
set ::footprint_notch_width 0.40
set ::footprint_notch_height 0.45
set ::footprint_utilization 0.52
set ::footprint_margin 1.08
set ::footprint_column_floor 156.0
set ::footprint_channel 10.0
set ::footprint_row_height 0.270
set ::footprint_site_width 0.054

# Return {x0 y0 x1 y1} of the notch in the die, from the die box
proc notch_box {die} {
    lassign $die x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set left [expr {$x0 + round((1.0 - $::footprint_notch_width) * $width / $::footprint_site_width) * $::footprint_site_width}]
    set bottom [expr {$y0 + round((1.0 - $::footprint_notch_height) * $height / $::footprint_row_height) * $::footprint_row_height}]
    return [list $left $bottom $x1 $y1]
}

# Return {wall orientation} of each lane column; pairs of lanes put their macro walls back to back
# A lane left without a partner stands at the west edge of its column with its
# pins facing east, so that its logic lies in one piece between its memories and
# the shared units. Facing west, its logic took both sides of its symbol buffer,
# and the nets between the two crossed the memory on M6 or went round its end.
proc lane_walls {zone_x0 zone_x1 lanes} {
    set column [expr {($zone_x1 - $zone_x0) / $lanes}]
    set site $::footprint_site_width
    set walls {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set paired [expr {$lane % 2 == 1 || $lane + 1 < $lanes}]
        set edge [expr {$lane % 2 == 0 && $paired ? $lane + 1 : $lane}]
        set wall [expr {$zone_x0 + round($edge * $column / $site) * $site}]
        lappend walls [list $wall [expr {$lane % 2 == 0 && $paired ? "R0" : "MY"}]]
    }
    return $walls
}

# Return the instances of one macro master, sorted by name
proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
