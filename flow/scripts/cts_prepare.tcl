# Clock tree preparation

# Stitch the scan chains
source $::env(FLOW_DIR)/scripts/scan_chains.tcl
global_connect

set block [ord::get_db_block]
set database [ord::get_db]

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "cts_prepare: [[$iterm getNet] getName] has no driver"
}

# Find the clock gates
# A lane gate hangs on the port net, a bank gate on the tree of a lane gate.
set ::lane_gates {}
set ::bank_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[llength [[[$inst findITerm CLK] getNet] getBTerms]]} {
        lappend ::lane_gates [$inst getName]
    } else {
        lappend ::bank_gates [$inst getName]
    }
}
puts "cts_prepare: [llength $::lane_gates] lane gates, [llength $::bank_gates] bank gates"

# Size the clock gates
# The wrapper's ICGx2 gives 120 ps of slew into 20 fF at SS. A bank gate drives
# four memory clock buffers, a lane gate the root buffer of its tree.
set gate_master [$database findMaster $::env(CTS_GATE_CELL)]
foreach name [concat $::lane_gates $::bank_gates] {
    [$block findInst $name] swapMaster $gate_master
}

# Place the cfg_clk source beside the clock root, sized for clock slew
# The divider is then clocked from the root, and cfg_clk runs to its flops on
# a trunk of its own. At the far end of the core tree the divider came 150 ps
# after the root and cfg_clk 430 ps. The cells on the divider's output go
# along, so that its QN net stays short. The synthesized INVx1 and the mux's
# AO22x2 gave 120 ps of slew.
set port_box [[$block findBTerm core_clk] getBBox]
set site_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + [ord::microns_to_dbu 2.0]}]
set site_y [expr {[$port_box yMax] + [ord::microns_to_dbu 4.0]}]
set mux [$block findInst u_clock_reset/u_clock_mux/u_mux]
set divider [$block findInst [get_full_name [get_cells u_clock_reset/u_divider_flop*]]]
set source_cells [list $divider SDFHx4_ASAP7_75t_SL]
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $divider} {
        lappend source_cells $inst [expr {$inst eq [driver_of [$mux findITerm B1]] ? "INVx3_ASAP7_75t_SL" : ""}]
    }
}
lappend source_cells $mux AO22x2_ASAP7_75t_SL [driver_of [$mux findITerm B2]] ""
foreach {inst master} $source_cells {
    if {$master ne ""} {
        $inst swapMaster [$database findMaster $master]
    }
    $inst setLocation $site_x $site_y
    incr site_x [expr {[[$inst getMaster] getWidth] + [ord::microns_to_dbu 0.5]}]
    puts "cts_prepare: [$inst getName] ([[$inst getMaster] getName]) beside the clock root"
}
set ::mux_location [$mux getLocation]

# Size the buffer of the forwarded clock port
set ::port_buffer ""
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && \
        [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
        $inst swapMaster [$database findMaster $::env(CTS_TRUNK_CELL)]
        set ::port_buffer [$inst getName]
        puts "cts_prepare: [$inst getName] ([[$inst getMaster] getName]) drives the forwarded clock"
    }
}

# Take every pin off the clock nets that the tree builder must not see
# The builder gives clock gates and memories a tree of their own and pads the
# register tree to meet them, which put 225 ps of delay buffers on every flop.
# Gates, memories, the divider, the mux's test input and the forwarded clock's
# buffer are hung on the built trees in the finishing step. With that buffer
# gone, cfg_clk also loses a root stage that the builder put ahead of its flops.
set ::detached_clock_pins {}
proc detach_clock_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return
    }
    lappend ::detached_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        foreach pin {clk rclk wclk} {
            detach_clock_pin $inst $pin
        }
    } elseif {$inst eq $divider || $name in [concat $::lane_gates $::bank_gates]} {
        detach_clock_pin $inst CLK
    } elseif {$inst eq $mux} {
        detach_clock_pin $inst A1
    } elseif {$name eq $::port_buffer} {
        detach_clock_pin $inst A
    }
}
puts "cts_prepare: [llength $::detached_clock_pins] clock pins detached"

# Give each lane gate output a clock of its own, so that its tree is built
# The finishing step deletes these clocks before it reads the constraints again.
set period [get_property [get_clocks core_clk] period]
foreach name $::lane_gates {
    create_clock -name "lane_tree_[llength [get_clocks -quiet lane_tree_*]]" -period $period \
        [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

# Record the memories' outlines
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A memory lies between two points when it spans the gap between them in one
# direction and overlaps their range in the other
proc memory_between {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set low_x [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {($bx0 >= $low_x && $bx1 <= $high_x && $by1 >= $low_y && $by0 <= $high_y) ||
            ($by0 >= $low_y && $by1 <= $high_y && $bx1 >= $low_x && $bx0 <= $high_x)} {
            return 1
        }
    }
    return 0
}

# Grid of the placeable area, 2 um a cell
# Trunk paths and the join points of the clock groups below are found on it, so
# that they go around the memories and stay out of the notch. The finishing step
# uses it too.
set ::grid_step [ord::microns_to_dbu 2.0]
array unset ::grid_free
foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {int(ceil(double([$box yMin]) / $::grid_step - 0.5))}]
    for {} {($j + 0.5) * $::grid_step < [$box yMax]} {incr j} {
        set i [expr {int(ceil(double([$box xMin]) / $::grid_step - 0.5))}]
        for {} {($i + 0.5) * $::grid_step <= [$box xMax]} {incr i} {
            set ::grid_free($i,$j) 1
        }
    }
}

# Cells within 4 um of a memory, which trunk paths keep out of where they can
# Along a memory's edge the global router found no room on M7 beside the
# memory's own straps and laid trunk runs of 10 to 16 um on M3 to M5 (first
# try of run clock-tree-f, around lane 2's symbol buffer).
set margin [ord::microns_to_dbu 4.0]
array unset ::grid_near
foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {($x0 - $margin) / $::grid_step}]} {$i <= ($x1 + $margin) / $::grid_step} {incr i} {
        for {set j [expr {($y0 - $margin) / $::grid_step}]} {$j <= ($y1 + $margin) / $::grid_step} {incr j} {
            if {[info exists ::grid_free($i,$j)]} {
                set ::grid_near($i,$j) 1
            }
        }
    }
}

proc grid_point {i j} {
    return [list [expr {int(($i + 0.5) * $::grid_step)}] [expr {int(($j + 0.5) * $::grid_step)}]]
}

# Free cell nearest a point
proc grid_cell {point} {
    set i0 [expr {int([lindex $point 0] / $::grid_step)}]
    set j0 [expr {int([lindex $point 1] / $::grid_step)}]
    for {set radius 0} {$radius < 20} {incr radius} {
        for {set di -$radius} {$di <= $radius} {incr di} {
            for {set dj -$radius} {$dj <= $radius} {incr dj} {
                if {max(abs($di), abs($dj)) == $radius && [info exists ::grid_free([expr {$i0 + $di}],[expr {$j0 + $dj}])]} {
                    return [list [expr {$i0 + $di}] [expr {$j0 + $dj}]]
                }
            }
        }
    }
    error "cts_prepare: no placeable cell near [lindex $point 0] [lindex $point 1]"
}

# Steps from a point to every free cell
# Given the other end of a path, the search keeps out of the cells beside the
# memories, except within 6 um of either end.
proc grid_search {point {other ""}} {
    array unset ::grid_distance
    lassign [grid_cell $point] i j
    set ends [list [list $i $j]]
    if {$other ne ""} {
        lappend ends [grid_cell $other]
    }
    set ::grid_distance($i,$j) 0
    set queue [list [list $i $j]]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        lassign [lindex $queue $head] i j
        set next [expr {$::grid_distance($i,$j) + 1}]
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set key "[expr {$i + $di}],[expr {$j + $dj}]"
            if {$other ne "" && [info exists ::grid_near($key)]} {
                set open 0
                foreach end $ends {
                    if {abs($i + $di - [lindex $end 0]) + abs($j + $dj - [lindex $end 1]) <= 3} {
                        set open 1
                    }
                }
                if {!$open} {
                    continue
                }
            }
            if {[info exists ::grid_free($key)] && ![info exists ::grid_distance($key)]} {
                set ::grid_distance($key) $next
                lappend queue [list [expr {$i + $di}] [expr {$j + $dj}]]
            }
        }
    }
}

# Shortest path between two points over free cells, with as few turns as the search allows
proc grid_path {from to} {
    grid_search $to $from
    lassign [grid_cell $from] i j
    if {![info exists ::grid_distance($i,$j)]} {
        grid_search $to
    }
    if {![info exists ::grid_distance($i,$j)]} {
        error "cts_prepare: no path from [lindex $from 0] [lindex $from 1] to [lindex $to 0] [lindex $to 1]"
    }
    set path [list $from]
    set heading {0 0}
    while {$::grid_distance($i,$j) > 0} {
        foreach step [list $heading {1 0} {-1 0} {0 1} {0 -1}] {
            lassign $step di dj
            set key "[expr {$i + $di}],[expr {$j + $dj}]"
            if {($di || $dj) && [info exists ::grid_distance($key)] && $::grid_distance($key) < $::grid_distance($i,$j)} {
                set heading $step
                incr i $di
                incr j $dj
                break
            }
        }
        lappend path [grid_point $i $j]
    }
    lappend path $to
    return $path
}

# Per memory, the group's points on each side of it, with their range across
proc group_sides {points} {
    set sides {}
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set side [dict create]
        foreach point $points {
            lassign $point x y
            foreach {name beyond across} [list west [expr {$x <= $bx0}] $y east [expr {$x >= $bx1}] $y \
                south [expr {$y <= $by0}] $x north [expr {$y >= $by1}] $x] {
                if {!$beyond} {
                    continue
                }
                if {[dict exists $side $name]} {
                    lassign [dict get $side $name] low high
                    dict set side $name [list [expr {min($low, $across)}] [expr {max($high, $across)}]]
                } else {
                    dict set side $name [list $across $across]
                }
            }
        }
        lappend sides $side
    }
    return $sides
}

# Whether no memory lies between a point and any point of a group
proc sees_group {point sides} {
    lassign $point x y
    foreach box $::macro_boxes side $sides {
        lassign $box bx0 by0 bx1 by1
        foreach {beyond far along low_edge high_edge} [list [expr {$x <= $bx0}] east $y $by0 $by1 \
            [expr {$x >= $bx1}] west $y $by0 $by1 [expr {$y <= $by0}] north $x $bx0 $bx1 \
            [expr {$y >= $by1}] south $x $bx0 $bx1] {
            if {!$beyond || ![dict exists $side $far]} {
                continue
            }
            lassign [dict get $side $far] low high
            if {!(($along < $low_edge && $high < $low_edge) || ($along > $high_edge && $low > $high_edge))} {
                return 0
            }
        }
    }
    return 1
}

# Split a group of points where a memory stands between two of them
# Of the memories in the way, the cut through the middle of the one that
# leaves the larger smaller part is taken, and both parts are split again.
proc split_at_memories {points} {
    set best ""
    set sides [group_sides $points]
    foreach box $::macro_boxes side $sides {
        lassign $box bx0 by0 bx1 by1
        foreach {first second index position low_edge high_edge} [list west east 1 [expr {($bx0 + $bx1) / 2}] $by0 $by1 \
            south north 0 [expr {($by0 + $by1) / 2}] $bx0 $bx1] {
            if {![dict exists $side $first] || ![dict exists $side $second]} {
                continue
            }
            set low [expr {min([lindex [dict get $side $first] 0], [lindex [dict get $side $second] 0])}]
            set high [expr {max([lindex [dict get $side $first] 1], [lindex [dict get $side $second] 1])}]
            if {$high < $low_edge || $low > $high_edge} {
                continue
            }
            set axis [expr {1 - $index}]
            set before {}
            set after {}
            foreach point $points {
                if {[lindex $point $axis] < $position} {
                    lappend before $point
                } else {
                    lappend after $point
                }
            }
            set smaller [expr {min([llength $before], [llength $after])}]
            if {$best eq "" || $smaller > [lindex $best 0]} {
                set best [list $smaller $before $after]
            }
        }
    }
    if {$best eq ""} {
        return [list $points]
    }
    return [concat [split_at_memories [lindex $best 1]] [split_at_memories [lindex $best 2]]]
}

# Free cell nearest a parent point, by path, that sees the whole group and, if asked, the parent
proc join_point {points parent sees_parent} {
    set sides [group_sides $points]
    grid_search $parent
    lassign $parent x0 y0
    set x1 $x0
    set y1 $y0
    foreach point $points {
        set x0 [expr {min($x0, [lindex $point 0])}]
        set y0 [expr {min($y0, [lindex $point 1])}]
        set x1 [expr {max($x1, [lindex $point 0])}]
        set y1 [expr {max($y1, [lindex $point 1])}]
    }
    set best ""
    for {set i [expr {$x0 / $::grid_step}]} {$i <= $x1 / $::grid_step} {incr i} {
        for {set j [expr {$y0 / $::grid_step}]} {$j <= $y1 / $::grid_step} {incr j} {
            if {![info exists ::grid_distance($i,$j)] || ($best ne "" && $::grid_distance($i,$j) >= [lindex $best 0])} {
                continue
            }
            set point [grid_point $i $j]
            if {!($sees_parent && [memory_between $point $parent]) && [sees_group $point $sides]} {
                set best [list $::grid_distance($i,$j) $point]
            }
        }
    }
    return [lindex $best 1]
}

# Free cell that sees the most sinks of a set of groups, nearest their middle
# Cells are tried every 4 um over the groups' outline.
proc hub_point {groups} {
    set x0 ""
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    set all_sides {}
    foreach group $groups {
        lappend all_sides [group_sides $group]
        foreach point $group {
            lassign $point x y
            if {$x0 eq ""} {
                lassign [list $x $y $x $y] x0 y0 x1 y1
            }
            lassign [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]] x0 y0 x1 y1
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set middle_x [expr {$sum_x / $count}]
    set middle_y [expr {$sum_y / $count}]
    set best ""
    for {set i [expr {$x0 / $::grid_step}]} {$i <= $x1 / $::grid_step} {incr i 2} {
        for {set j [expr {$y0 / $::grid_step}]} {$j <= $y1 / $::grid_step} {incr j 2} {
            if {![info exists ::grid_free($i,$j)]} {
                continue
            }
            set point [grid_point $i $j]
            set seen 0
            foreach group $groups sides $all_sides {
                if {[sees_group $point $sides]} {
                    incr seen [llength $group]
                }
            }
            set distance [expr {abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y)}]
            if {$best eq "" || $seen > [lindex $best 0] || ($seen == [lindex $best 0] && $distance < [lindex $best 1])} {
                set best [list $seen $distance $point]
            }
        }
    }
    return [lindex $best 2]
}

# Load pins of a net with their cells' centres
proc clock_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    return $points
}

# Cut each register tree at the memories
# After routing, buffer nets with a memory between driver and load read up to
# 2.1 times the estimated slew (run full-pass-d), where M6 over a memory is
# shared with its supply stacks and the buses. The sinks of each clock net are
# split into groups with no memory between any two of them, and each group gets
# a buffer and a tree of its own. A lane gate moves to the cell that sees the
# most of its sinks with no memory between, and drives its groups' buffers,
# each placed nearest the gate where it sees the gate and its whole group. The
# core's group buffers are placed nearest the clock root by path; the finishing
# step runs a trunk to each around the memories and balances the groups.
# The group buffers' inputs stay unconnected until then, since the tree
# builder would take them for sinks and build a tree above them too.
set port_box [[$block findBTerm core_clk] getBBox]
set root_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2 + [ord::microns_to_dbu 2.0]}]]
set region_master [$database findMaster $::env(CTS_TRUNK_CELL)]
set ::clock_regions {}
set ::clock_sites {}
set parents [list core [[$block findBTerm core_clk] getNet]]
foreach name $::lane_gates {
    lappend parents $name [[[$block findInst $name] findITerm GCLK] getNet]
}
foreach {parent net} $parents {
    set groups [split_at_memories [clock_points $net]]
    if {$parent eq "core"} {
        set parent_point $root_point
    } else {
        set gate [$block findInst $parent]
        set parent_point [hub_point $groups]
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        $gate setLocation [expr {[lindex $parent_point 0] - $width / 2}] [expr {[lindex $parent_point 1] - $height / 2}]
        dict set ::clock_sites $parent [$gate getLocation]
        puts "cts_prepare: $parent at ([format %.1f [ord::dbu_to_microns [lindex $parent_point 0]]] [format %.1f [ord::dbu_to_microns [lindex $parent_point 1]]]), [llength $groups] groups below"
    }
    foreach group $groups {
        set site [join_point $group $parent_point [expr {$parent ne "core"}]]
        set note ""
        if {$site eq ""} {
            set site [join_point $group $parent_point 0]
            set note ", NOTE a memory lies between it and its parent"
        }
        set index [llength $::clock_regions]
        set buffer [odb::dbInst_create $block $region_master clock_region_$index]
        $buffer setLocation {*}$site
        $buffer setPlacementStatus PLACED
        dict set ::clock_sites clock_region_$index $site
        set region_net [odb::dbNet_create $block clock_region_net_$index]
        $region_net setSigType CLOCK
        [$buffer findITerm Y] connect $region_net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $region_net
        }
        create_clock -name region_tree_$index -period $period [get_pins clock_region_$index/Y]
        lappend ::clock_regions [list clock_region_$index $parent [$net getName]]
        puts "cts_prepare: clock_region_$index at ([format %.1f [ord::dbu_to_microns [lindex $site 0]]] [format %.1f [ord::dbu_to_microns [lindex $site 1]]]) for [llength $group] sinks of [$net getName]$note"
    }
}

# Limit the fanout of every tree buffer
# The builder otherwise lets its last level drive 15 leaf buffers up to 100 um
# apart, at 80 to 140 ps of slew. The finishing step lifts the limit.
set_max_fanout 8 [current_design]

# Estimate clock wires on the trunk layers
set_wire_rc -clock -layer M6
