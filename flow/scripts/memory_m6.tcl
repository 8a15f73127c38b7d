# M6 capacity over the memories

set block [ord::get_db_block]
set database [ord::get_db]

# M6 over each memory: take off the tracks that the memory grid's stack pads block
# The memory grid's M7 straps reach the macros' M4 pins through stacked vias,
# and each stack leaves an M6 pad of 0.396 x 0.054 um, one row of pads every
# 0.384 um over a symbol memory. A pad lies inside one global-route cell
# (0.57 um), so the global router's model takes no M6 capacity for it, and the
# full capacity that the flow gives M6 holds over the macros. On run full-pass-k the global
# route put up to 65 of the 89 M6 tracks of a 5.7 um band across lane 2's
# symbol memory (y 45 to 68 um), and detailed routing did not converge: every
# violation left lay on M5 and M6 at those pads. Each macro's M6 capacity is
# cut by the share of its M6 tracks whose centre lies within one spacing and
# half a wire width of a pad, counted here from the power grid's shapes.
set m6 [[$database getTech] findLayer M6]
set pad_halo [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
set pad_rows {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set shapes {}
                $box getViaBoxes shapes
            } else {
                set shapes [list $box]
            }
            foreach shape $shapes {
                # A pad is a short M6 shape; the grid's M6 stripes are long and
                # already take capacity in the global router's model.
                if {[$shape getTechLayer] eq $m6 && [$shape getDX] < [ord::microns_to_dbu 1.0]} {
                    lappend pad_rows [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
}
set m6_tracks [[$block findTrackGrid $m6] getGridY]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set spans {}
    foreach pad $pad_rows {
        lassign $pad x0 y0 x1 y1
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
            lappend spans [list [expr {$y0 - $pad_halo}] [expr {$y1 + $pad_halo}]]
        }
    }
    set spans [lsort -unique $spans]
    set tracks 0
    set blocked 0
    foreach y $m6_tracks {
        if {$y < [$box yMin] || $y > [$box yMax]} {
            continue
        }
        incr tracks
        foreach span $spans {
            if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
                incr blocked
                break
            }
        }
    }
    if {$tracks == 0 || $blocked == 0} {
        continue
    }
    set share [expr {double($blocked) / $tracks}]
    set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    set_global_routing_region_adjustment $area -layer M6 -adjustment [format %.2f $share]
    puts "memory_m6: M6 over [$inst getName]: $blocked of $tracks tracks at a pad, capacity cut by [format %.2f $share]"
}
