# Macro columns

source $::env(FLOW_DIR)/scripts/footprint.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
lassign [notch_box $die_box] notch_x notch_y
set keep_x [expr {$notch_x - $::footprint_margin}]
set keep_y [expr {$notch_y - $::footprint_margin}]
set channel $::footprint_channel

proc width_of {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Place a macro with its pins on the tracks
# place_macro moves it up to one M4 track to put its pins on the tracks, so a macro
# that hangs from an edge is placed one track lower when the move crosses that edge.
proc place {inst x y orientation {ceiling ""}} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {$ceiling ne "" && [ord::dbu_to_microns [[$inst getBBox] yMax]] > $ceiling + 0.0005} {
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orientation
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-18s %-50s at (%8.3f, %8.3f) %s" [[$inst getMaster] getName] [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation]
}

proc common_prefix {a b} {
    set length 0
    while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
        incr length
    }
    return $length
}

# Count the lanes
set symbol_buffers [macro_instances fakeram_256x128]
set lanes [llength $symbol_buffers]
set large_files [macro_instances fakeregfile_128x64]
set small_files [macro_instances fakeregfile_64x64]
set size_stores [macro_instances fakeram7_256x32]
if {$lanes < 1 || [llength $large_files] != 2 * $lanes || [llength $small_files] != 2 * $lanes + 1 || [llength $size_stores] != 1} {
    error "macros: expected per lane 1 symbol buffer, 2 + 2 register files, and 1 size store with 1 register file; found\
        [llength $symbol_buffers], [llength $large_files], [llength $small_files], [llength $size_stores]"
}
puts "macros: $lanes lanes"

# Give each lane the register files whose names share most with its symbol buffer
proc lane_members {symbol_buffers files per_lane} {
    set members {}
    set taken {}
    foreach buffer $symbol_buffers {
        set ranked {}
        foreach file $files {
            lappend ranked [list [common_prefix [$buffer getName] [$file getName]] [$file getName] $file]
        }
        set chosen {}
        foreach entry [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $ranked]] {
            if {[llength $chosen] == $per_lane} {
                break
            }
            lappend chosen [lindex $entry 2]
        }
        set chosen [lmap pair [lsort -dictionary -index 0 [lmap file $chosen {list [$file getName] $file}]] {lindex $pair 1}]
        lappend members $chosen
        lappend taken {*}$chosen
    }
    set rest {}
    foreach file $files {
        if {$file ni $taken} {
            lappend rest $file
        }
    }
    if {[llength [lsort -unique $taken]] != [llength $taken]} {
        error "macros: register files could not be told apart by lane from their names"
    }
    return [list $members $rest]
}
lassign [lane_members $symbol_buffers $large_files 2] lane_large
lassign [lane_members $symbol_buffers $small_files 2] lane_small size_bins

# Place each lane column
# The symbol buffer stands on the south edge and the register files hang from the north edge,
# bank 0 against the macro wall and bank 1 one channel further into the lane.
set walls [lane_walls $core_x0 $keep_x $lanes]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [lindex $walls $lane] wall orientation
    set direction [expr {$orientation eq "R0" ? -1 : 1}]
    set buffer [lindex $symbol_buffers $lane]
    set buffer_x [expr {$direction < 0 ? $wall - [width_of $buffer] : $wall}]
    place $buffer $buffer_x $core_y0 $orientation

    set column_x $wall
    foreach large [lindex $lane_large $lane] small [lindex $lane_small $lane] {
        set width [width_of $large]
        set x [expr {$direction < 0 ? $column_x - $width : $column_x}]
        set small_y [expr {$core_y1 - [height_of $small]}]
        place $small $x $small_y $orientation $core_y1
        place $large $x [expr {[ord::dbu_to_microns [[$small getBBox] yMin]] - [height_of $large]}] $orientation \
            [ord::dbu_to_microns [[$small getBBox] yMin]]
        set column_x [expr {$column_x + $direction * ($width + $channel)}]
    }
}

# Place the size unit's macros under the notch
# The two stand back to back in the middle of the lower arm's shared part, pins facing out.
set size_store [lindex $size_stores 0]
set size_file [lindex $size_bins 0]
set middle [expr {($keep_x + $core_x1) / 2.0}]
set middle [expr {round($middle / $::footprint_site_width) * $::footprint_site_width}]
place $size_store [expr {$middle - [width_of $size_store]}] [expr {$keep_y - [height_of $size_store]}] R0 $keep_y
place $size_file $middle [expr {$keep_y - [height_of $size_file]}] MY $keep_y
