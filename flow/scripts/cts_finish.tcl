# Clock tree completion

# The hook runs inside a procedure, and the procedures below share these
global root_point spacing branches branch_shifts
source build/flow/grade/long_life.tcl
set block [ord::get_db_block]
set database [ord::get_db]
set ::clock_cell_count 0

# Return to the design's own clocks and limits
# No fanout limit can be removed, so the tree's one is raised out of reach.
delete_clock [get_clocks {lane_tree_* region_tree_*}]
set_max_fanout 10000 [current_design]

proc add_cell {master_name point} {
    lassign $point x y
    set name clock_trunk_[incr ::clock_cell_count]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_clock_net {} {
    set net [odb::dbNet_create [ord::get_db_block] clock_trunk_net_[incr ::clock_cell_count]]
    $net setSigType CLOCK
    return $net
}

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
    return [format "(%.1f %.1f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

# Push a point out of any memory, to the nearest edge
proc clear_of_macros {point} {
    lassign $point x y
    set halo [ord::microns_to_dbu 1.5]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - $halo || $x >= $x1 + $halo || $y <= $y0 - $halo || $y >= $y1 + $halo} {
            continue
        }
        set moves [list [list [expr {$x - $x0 + $halo}] [expr {$x0 - $halo}] $y] \
            [list [expr {$x1 + $halo - $x}] [expr {$x1 + $halo}] $y] \
            [list [expr {$y - $y0 + $halo}] $x [expr {$y0 - $halo}]] \
            [list [expr {$y1 + $halo - $y}] $x [expr {$y1 + $halo}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] shift x y
    }
    return [list $x $y]
}

# Whether an axis-parallel segment passes through a memory
proc segment_crosses_memory {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] low_x high_x low_y high_y
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$low_x < $bx1 && $high_x > $bx0 && $low_y < $by1 && $high_y > $by0} {
            return 1
        }
    }
    return 0
}

# Whether both L-shaped routes between two points pass through a memory
proc routes_blocked {from to} {
    foreach corner [list [list [lindex $to 0] [lindex $from 1]] [list [lindex $from 0] [lindex $to 1]]] {
        if {![segment_crosses_memory $from $corner] && ![segment_crosses_memory $corner $to]} {
            return 0
        }
    }
    return 1
}

# Buffer sites along a path, at most a run apart
# A site is added where the path has run that far since the last one, or where
# every L-shaped route from the last one would pass through a memory, so that no
# trunk net crosses a memory. The path keeps off the memories, so a site beside
# a memory's side sees the path past the memory's corner.
proc path_sites {path run_limit} {
    set sites [list [lindex $path 0]]
    set last [lindex $path 0]
    set previous $last
    set run 0
    foreach point [lrange $path 1 end] {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        incr run $step
        if {$previous ne $last && ($run > $run_limit || [routes_blocked $last $point])} {
            lappend sites $previous
            set last $previous
            set run $step
        }
        set previous $point
    }
    return $sites
}

# Buffer sites along a path around the memories
# The trunk takes the fewest sites that the spacing allows, with its nets as
# short as that number allows. With a site wherever a memory spanned the gap to
# the last one, and a site at every full spacing, the trunk to the size unit
# took five buffers and its nets ran up to the full 100 um, at 44.9 ps of
# estimated slew.
proc trunk_points {from to spacing} {
    set path [grid_path $from $to]
    set count [llength [path_sites $path $spacing]]
    set low [expr {$spacing / 2.0}]
    set high [expr {double($spacing)}]
    for {set step 0} {$step < 10} {incr step} {
        set middle [expr {($low + $high) / 2.0}]
        if {[llength [path_sites $path $middle]] <= $count} {
            set high $middle
        } else {
            set low $middle
        }
    }
    return [path_sites $path $high]
}

# Drive pins from a net through buffers at the given sites, the first site nearest the net
proc buffer_chain {source loads points master_name} {
    set cells {}
    foreach point [lreverse $points] {
        set inst [add_cell $master_name $point]
        set net [add_clock_net]
        [$inst findITerm Y] connect $net
        foreach load $loads {
            move_pin $load $net
        }
        set loads [list [$inst findITerm A]]
        set cells [linsert $cells 0 $inst]
    }
    foreach load $loads {
        move_pin $load $source
    }
    return $cells
}

# Collect the nets of a tree below a net, through buffers
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[tree_nets $output]
        }
    }
    return $nets
}

# Collect the register clock pins below a net, through buffers and clock gates
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[tree_sinks $output]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Latest clock arrival at a pin, in picoseconds, as last timed
proc clock_arrival {pin_name} {
    if {[info exists ::arrival_cache($pin_name)]} {
        return $::arrival_cache($pin_name)
    }
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    set ::arrival_cache($pin_name) [expr {$latest * 1e12}]
    return $::arrival_cache($pin_name)
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Time the tree with the design's constraints
# The constraints time the design once they are read, with the mean clock
# arrival for the port budgets, so the parasitics are estimated first. Those
# of a global route need the same: on the first try of run clock-slew-grt the
# buffers added since the constraints were last read showed no slew at all.
proc time_tree {{parasitics -placement}} {
    puts "cts_finish: timing the tree ([clock format [clock seconds] -format %H:%M:%S])"
    set ::clock_tree_built 1
    estimate_parasitics $parasitics
    source $::env(FLOW_SDC)
    sta::worst_slack_cmd max
    array unset ::arrival_cache
}

# Hang a pin on the net whose clock arrival is nearest the target
# The candidates are nets with the offset to add to their arrival as last timed.
# A net beyond 25 um of the pin costs 1.5 ps for each further micron, for the
# slew of the longer wire. Nets that clock registers, and nets whose driver
# would have a memory between it and the pin, are taken only when nothing else
# is left: the first would become trunk nets with registers on them, the second
# cross a memory.
proc hang_by_arrival {iterm candidates target} {
    lassign [center [$iterm getBBox]] x y
    set best ""
    foreach {net offset} $candidates {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$driver getInst] eq [$iterm getInst]} {
            continue
        }
        set reach -1
        foreach other [$net getITerms] {
            lassign [center [[$other getInst] getBBox]] other_x other_y
            set span [ord::dbu_to_microns [expr {abs($other_x - $x) + abs($other_y - $y)}]]
            if {$reach < 0 || $span < $reach} {
                set reach $span
            }
        }
        set arrival [expr {[clock_arrival [pin_name $driver]] + $offset}]
        set cost [expr {abs($arrival - $target) + 1.5 * max(0.0, $reach - 25.0)}]
        if {[drives_registers $net] || [memory_between [center [[$driver getInst] getBBox]] [list $x $y]]} {
            set cost [expr {$cost + 1000.0}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
        }
    }
    move_pin $iterm $best
    puts "cts_finish: [pin_name $iterm] on [$best getName], [format %.1f $best_arrival] ps for [format %.1f $target] ps[expr {$best_cost >= 1000.0 ? ", NOTE on a register or crossing net" : ""}]"
}

# Site just off the memory edge nearest a point
proc beside_macro {inst point gap} {
    lassign $point x y
    set box [$inst getBBox]
    set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# Cells that carry the clock on
proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] || \
        [$inst getName] eq "u_clock_reset/u_clock_mux/u_mux"}]
}

# A dummy load of the tree builder drives nothing and carries no clock on
proc drives_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![tree_cell [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# Give the other pins on nets that drive tree cells a buffer of their own
# The global router takes a clock net with a register on it for a leaf net and
# routes it on the signal layers, so a net that drives tree cells must drive
# nothing else (on run full-pass-d the port net with the divider flop and a lane
# 2 net with one input flop left M6 and M7).
proc isolate_registers {nets} {
    set count 0
    foreach net $nets {
        set tree_loads 0
        set others {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![tree_cell $inst]} {
                lappend others $iterm
            } elseif {[drives_net $inst]} {
                incr tree_loads
            }
        }
        if {!$tree_loads || ![llength $others]} {
            continue
        }
        set x 0
        set y 0
        foreach iterm $others {
            lassign [center [[$iterm getInst] getBBox]] other_x other_y
            incr x $other_x
            incr y $other_y
        }
        set site [clear_of_macros [list [expr {$x / [llength $others]}] [expr {$y / [llength $others]}]]]
        buffer_chain $net $others [list $site] $::env(CTS_LEAF_CELL)
        puts "cts_finish: [$net getName] drives $tree_loads tree cells and [llength $others] other pins ([join [lmap iterm [lrange $others 0 2] {pin_name $iterm}] {, }]), leaf buffer at [microns $site]"
        incr count
    }
    return $count
}

# Clock nets whose slew is over the target
# The tree is built, balanced and timed on M6 wire estimates, which held the
# buffer nets of run full-pass-c within about 10% of the routed extraction for
# most pins. Leaf nets, which reach registers on the lower layers, are judged on
# the platform's clock wire estimate of 51 ohm/um with 4 ps less: there the size
# unit's leaf nets read 40 ps and the extraction 45 to 49.7 ps at SS (sign-off
# clocks at TT up to 48.1 ps). Given a limit, every net is judged on the
# parasitics in place, which are a global route's, and a net with one load
# against the limit itself: on run full-pass-d the 5 trunk buffer inputs at 38 ps
# or more on the global route read 2.3 to 4.7 ps less after detailed routing.
proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] && \
            ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::get_port_pin_error pin [pin_name $iterm]] slew_max])}]
        }
    }
    return $worst
}

# A buffer net whose driver and some load have a memory between them
# On run full-pass-d all 20 tree buffer inputs over the limit after routing sat
# on such nets, at 1.1 to 2.1 times the M6 estimate, while the median pin of
# the tree read 1.0.
proc crosses_memory {net} {
    set driver [center [[[net_driver $net] getInst] getBBox]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [memory_between $driver [center [[$iterm getInst] getBBox]]]} {
            return 1
        }
    }
    return 0
}

proc slow_nets {nets target {limit ""}} {
    set slow {}
    set leaves {}
    foreach net $nets {
        if {[net_driver $net] eq "NULL"} {
            continue
        }
        if {$limit eq "" && [leaf_net $net]} {
            lappend leaves $net
            continue
        }
        set bound [expr {$limit ne "" && [llength [$net getITerms]] == 2 ? $limit : $target}]
        if {[set worst [worst_load_slew $net]] > $bound} {
            lappend slow [list $net $worst]
        }
    }
    if {$limit ne ""} {
        return $slow
    }
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    foreach net $leaves {
        if {[set worst [worst_load_slew $net]] > $target - 4.0} {
            lappend slow [list $net $worst]
        }
    }
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    return $slow
}

# Take the far loads off tree nets whose slew is over the target
# The far loads are those beyond half the reach of the farthest, or the far half
# of a net with more than eight. A copy of the driving buffer halfway to them
# takes them over, so that they keep their number of buffers. A buffer that only
# has far loads moves there itself, and a gate gets a buffer of its own.
proc repair_slew {nets target master_name {limit ""}} {
    set count 0
    foreach item [slow_nets $nets $target $limit] {
        lassign $item net worst
        set driver [[net_driver $net] getInst]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [center [$driver getBBox]] x y
        set reaches {}
        foreach iterm $loads {
            lassign [center [[$iterm getInst] getBBox]] load_x load_y
            lappend reaches [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm $load_x $load_y]
        }
        set reaches [lsort -integer -index 0 $reaches]
        set farthest [lindex $reaches end 0]
        set far {}
        set far_x 0
        set far_y 0
        foreach item [lreverse $reaches] {
            lassign $item reach iterm load_x load_y
            if {[llength $loads] > 8 ? [llength $far] < [llength $loads] / 2 : $reach * 2 >= $farthest} {
                lappend far $iterm
                incr far_x $load_x
                incr far_y $load_y
            }
        }
        # Take the far loads' middle instead where a memory would come between
        # the new driver and its own driver or loads
        set parent_point [list $x $y]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set parent [net_driver [[$driver findITerm A] getNet]]
            if {$parent ne "NULL"} {
                set parent_point [center [[$parent getInst] getBBox]]
            }
        }
        set middle [clear_of_macros [list [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]]]
        # Where neither is clear the new driver stays at the old one's site.
        set clear 0
        foreach site [list [clear_of_macros [list [expr {($x + $far_x / [llength $far]) / 2}] [expr {($y + $far_y / [llength $far]) / 2}]]] $middle] {
            set clear [expr {![memory_between $parent_point $site]}]
            foreach iterm $far {
                if {[memory_between $site [center [[$iterm getInst] getBBox]]]} {
                    set clear 0
                }
            }
            if {$clear} {
                break
            }
        }
        if {!$clear} {
            set site [$driver getLocation]
        }
        set master [$driver getMaster]
        if {![string match BUF* [$master getName]]} {
            buffer_chain $net $far [list $site] $master_name
            set action "buffered"
        } elseif {[llength $far] == [llength $loads]} {
            $driver setLocation {*}$site
            set action [expr {$clear ? "driver moved" : "driver kept"}]
        } else {
            set copy [add_cell [$master getName] $site]
            [$copy findITerm A] connect [[$driver findITerm A] getNet]
            set copy_net [add_clock_net]
            [$copy findITerm Y] connect $copy_net
            foreach iterm $far {
                move_pin $iterm $copy_net
            }
            set action "driver copied"
        }
        puts "cts_finish: [$net getName] at [format %.1f $worst] ps of slew, [llength $far] of [llength $loads] loads, $action to [microns $site]"
        incr count
    }
    return $count
}

# Give the slow nets' buffers the trunk cell, which drives twice the load
proc upsize_slow {nets target master_name {limit ""}} {
    set count 0
    foreach item [slow_nets $nets $target $limit] {
        set inst [[net_driver [lindex $item 0]] getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $master_name} {
            $inst swapMaster [[ord::get_db] findMaster $master_name]
            incr count
        }
    }
    return $count
}

# Pull in the leaves that end late
# The branches are balanced on their means, and a leaf buffer that hangs far
# from its parent ends well past them: on run full-pass-o a leaf of region 1,
# 60 um from its parent, clocked the latest flops 19.8 ps past the region's
# mean, after the slew repairs on the global route. A leaf whose registers come
# more than the margin past the latest branch moves to the net of its own
# branch, trunks aside, whose arrival brings it nearest that branch. cfg_clk
# keeps its tree.
proc pull_in_late_leaves {margin} {
    global branches
    set latest 0.0
    foreach branch $branches {
        if {[lindex $branch 0] ne "divider"} {
            set latest [expr {max($latest, [mean_arrival [lindex $branch 3]])}]
        }
    }
    set moved 0
    foreach branch $branches {
        lassign $branch name input nets
        if {$name eq "divider"} {
            continue
        }
        set branch_nets [tree_nets [lindex $nets 0]]
        set candidates {}
        foreach net $branch_nets {
            if {![string match clock_trunk_net_* [$net getName]]} {
                lappend candidates $net 0.0
            }
        }
        foreach net $branch_nets {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![drives_registers $net]} {
                continue
            }
            set registers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![tree_cell [$iterm getInst]]} {
                    lappend registers [pin_name $iterm]
                }
            }
            set excess [expr {[mean_arrival $registers] - $latest}]
            if {$excess > $margin} {
                set leaf_input [[$driver getInst] findITerm A]
                hang_by_arrival $leaf_input $candidates [expr {[clock_arrival [pin_name $leaf_input]] - $excess}]
                incr moved
            }
        }
    }
    return $moved
}

# Collect every net of the clock tree below a net
proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || !([string match BUF* $master] || [string match ICG* $master])} {
            continue
        }
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[clock_nets $output]
        }
    }
    return $nets
}

# Take delay buffers off the branches that ended late
# The steps after balancing raise some branches, and a branch that took delay
# buffers then sets the mark for the others: on run full-pass-h lane 1's branch
# rose from 298 ps over its one delay buffer to 338 ps, and core_clk's latest
# flop passed 350 ps. The mark is the latest branch that took no delay buffer.
proc trim_late_branches {} {
    global branches branch_shifts
    set step $::env(CTS_DELAY_STEP)
    set mark 0.0
    foreach branch $branches {
        lassign $branch name input nets sinks
        if {$name ne "divider" && [dict get $branch_shifts $name] == 0} {
            set mark [expr {max($mark, [mean_arrival $sinks])}]
        }
    }
    set removed 0
    foreach branch $branches {
        lassign $branch name input nets sinks
        set mean [mean_arrival $sinks]
        set count [expr {int(round(($mean - $mark) / $step))}]
        while {$count > 0} {
            set net [$input getNet]
            set driver [net_driver $net]
            if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] getName] ne $::env(CTS_DELAY_CELL) || ![string match clock_trunk_* [$inst getName]]} {
                break
            }
            move_pin $input [[$inst findITerm A] getNet]
            puts "cts_finish: branch $name at [format %.1f $mean] ps, [format %.1f [expr {$mean - $mark}]] ps late, [$inst getName] taken off"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr count -1
            incr removed
        }
    }
    return $removed
}

# Sort the detached pins
set lane_gate_pins {}
set bank_gate_pins {}
set memory_pins {}
foreach detached $::detached_clock_pins {
    lassign $detached inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$inst_name in $::lane_gates} {
        lappend lane_gate_pins $iterm
    } elseif {$inst_name in $::bank_gates} {
        lappend bank_gate_pins $iterm
    } elseif {[[$inst getMaster] isBlock]} {
        lappend memory_pins [list $iterm $net_name]
    } elseif {$inst_name eq $::port_buffer} {
        set port_buffer_pin $iterm
    } elseif {$pin eq "A1"} {
        set mux_test_pin $iterm
    } else {
        set divider_pin $iterm
    }
}

# Put the clock mux, the lane gates and the group buffers back
# The tree builder moves the driver of each clock net to its tree's root.
set mux [$block findInst u_clock_reset/u_clock_mux/u_mux]
$mux setLocation {*}$::mux_location
dict for {name site} $::clock_sites {
    [$block findInst $name] setLocation {*}$site
}

# Buffer the port at its pin
set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [center [$port getBBox]] port_x port_y
set root_point [list $port_x [expr {$port_y + [ord::microns_to_dbu 2.0]}]]
set root [add_cell $::env(CTS_TRUNK_CELL) $root_point]
set root_net [add_clock_net]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
puts "cts_finish: root buffer [$root getName] at the core_clk pin [microns $root_point]"

# Run a trunk from the root to each core group, each lane gate and the divider
# Each branch is listed with the input that takes its delay buffers, the nets
# that may clock its memories, bank gates or forwarded clock, its sinks and the
# net that it starts from. Below a lane gate those nets are the gated ones. A
# load beside the root goes straight on that net. The divider starts from the
# port net, ahead of the root buffer, which takes 25 ps off cfg_clk. A lane
# gate drives its groups' buffers itself.
set spacing [ord::microns_to_dbu $::env(CTS_TRUNK_SPACING)]
set branches {}
proc add_branch {name source loads target tree_net sinks} {
    global root_point spacing branches
    lassign $root_point x y
    if {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y) < $spacing / 4} {
        foreach load $loads {
            move_pin $load $source
        }
        set input [lindex $loads 0]
        set count 0
        if {$tree_net eq ""} {
            set tree_net [[[$input getInst] findITerm Y] getNet]
        }
    } else {
        set cells [buffer_chain $source $loads [trunk_points $root_point $target $spacing] $::env(CTS_TRUNK_CELL)]
        set input [[lindex $cells 0] findITerm A]
        set count [llength $cells]
        if {$tree_net eq ""} {
            set tree_net [[[lindex $cells 0] findITerm Y] getNet]
        }
        # Let a last trunk buffer that stands beside a group's buffer drive the
        # group itself. A trunk takes a site where a memory would come between
        # it and the path, which can fall just short of the group's buffer (the
        # core's eastern group, under the size unit's memories: 23 ps less).
        set last [lindex $cells end]
        set group [[lindex $loads 0] getInst]
        lassign [center [$last getBBox]] last_x last_y
        lassign [center [$group getBBox]] group_x group_y
        if {[llength $loads] == 1 && [string match clock_region_* [$group getName]] &&
            abs($last_x - $group_x) + abs($last_y - $group_y) < $spacing / 5} {
            set group_net [[$group findITerm Y] getNet]
            set trunk_net [[$last findITerm Y] getNet]
            foreach iterm [$group_net getITerms] {
                if {[$iterm isInputSignal]} {
                    move_pin $iterm $trunk_net
                }
            }
            puts "cts_finish: [$last getName] drives the group of [$group getName], which is removed"
            odb::dbInst_destroy $group
            odb::dbNet_destroy $group_net
        }
    }
    lappend branches [list $name $input [tree_nets $tree_net] $sinks $source]
    puts "cts_finish: branch $name, trunk of $count buffers to [microns $target], [llength $sinks] sinks"
}
foreach region $::clock_regions {
    lassign $region name parent parent_net
    set buffer [$block findInst $name]
    set region_net [[$buffer findITerm Y] getNet]
    if {$parent eq "core"} {
        # Run the trunk on to the tree builder's first buffer where the group
        # buffer drives only that one. The builder puts it in the middle of
        # the group, up to 100 um from the group buffer (region 1 on run
        # clock-tree-o2, 47.8 ps of slew on the global route), and the net
        # between them can be neither split nor shortened.
        set sinks [tree_sinks $region_net]
        set loads {}
        foreach iterm [$region_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set first [lindex $loads 0]
        if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
            add_branch core/$name $root_net [list $first] [center [[$first getInst] getBBox]] "" $sinks
            puts "cts_finish: trunk of $name runs on to [[$first getInst] getName], and $name is removed"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $region_net
        } else {
            add_branch core/$name $root_net [list [$buffer findITerm A]] [center [$buffer getBBox]] "" $sinks
        }
    } else {
        [$buffer findITerm A] connect [$block findNet $parent_net]
    }
}
foreach iterm $lane_gate_pins {
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    add_branch [$gate getName] $root_net [list $iterm] [center [$gate getBBox]] $gated_net [tree_sinks $gated_net]
}

# Run cfg_clk from the mux to its tree
set mux_net [[$mux findITerm Y] getNet]
set mux_loads {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend mux_loads $iterm
    }
}
set cfg_sinks [tree_sinks $mux_net]
set cfg_root [[lindex $mux_loads 0] getInst]
set cells [buffer_chain $mux_net $mux_loads \
    [trunk_points [center [$mux getBBox]] [center [[lindex $mux_loads 0] getBBox]] $spacing] $::env(CTS_TRUNK_CELL)]
puts "cts_finish: cfg_clk trunk of [llength $cells] buffers, [llength $cfg_sinks] sinks"
add_branch divider $port_net [list $divider_pin] [center [[$divider_pin getInst] getBBox]] $mux_net $cfg_sinks

# Put the bank gates beside their memories, and give every memory clock pin a buffer
# A bank gate then drives four buffers close by. The other memory buffers are
# hung on their tree by arrival below.
set gap [ord::microns_to_dbu 3.0]
set memory_buffers {}
set bank_sites {}
foreach item $memory_pins {
    lassign $item iterm net_name
    set site [beside_macro [$iterm getInst] [center [$iterm getBBox]] $gap]
    set source [$block findNet $net_name]
    set driver [net_driver $source]
    if {$driver ne "NULL" && [[$driver getInst] getName] in $::bank_gates} {
        buffer_chain $source [list $iterm] [list $site] $::env(CTS_MEMORY_CELL)
        dict lappend bank_sites [[$driver getInst] getName] $site
        continue
    }
    set buffer [lindex [buffer_chain NULL [list $iterm] [list $site] $::env(CTS_MEMORY_CELL)] 0]
    set branch_name core
    if {$driver ne "NULL"} {
        set branch_name [[$driver getInst] getName]
    }
    lappend memory_buffers [list [$buffer findITerm A] $branch_name [list [pin_name $iterm]]]
}
dict for {name sites} $bank_sites {
    set x 0
    set y 0
    foreach site $sites {
        set x [expr {$x + [lindex $site 0]}]
        set y [expr {$y + [lindex $site 1]}]
    }
    set gate [$block findInst $name]
    $gate setLocation [expr {$x / [llength $sites]}] [expr {$y / [llength $sites]}]
    puts "cts_finish: $name at [microns [$gate getLocation]] beside its memories"
}
time_tree

# Upsize the buffers of slow nets
set slew_target [expr {$grade_clock_transition - 3.0}]
set tree [concat [clock_nets $port_net] [clock_nets $mux_net]]
puts "cts_finish: [upsize_slow $tree $slew_target $::env(CTS_TRUNK_CELL)] buffers upsized for slew"

# Time again before the arrivals are read
# The slew check estimates the parasitics anew, after which every arrival read
# 0 ps and no branch took a delay buffer (run full-pass-e).
time_tree

# Delay the early groups below each lane gate to its latest one
# The delay buffers sit beside the group's buffer. A small group has a shallow
# tree of its own, and reads up to three buffer stages early.
set delay_step $::env(CTS_DELAY_STEP)
foreach gate_name $::lane_gates {
    set group_means {}
    set latest 0.0
    foreach region $::clock_regions {
        lassign $region name parent
        if {$parent eq $gate_name} {
            set mean [mean_arrival [tree_sinks [[[$block findInst $name] findITerm Y] getNet]]]
            dict set group_means $name $mean
            set latest [expr {max($latest, $mean)}]
        }
    }
    dict for {name mean} $group_means {
        set buffer [$block findInst $name]
        set count [expr {int(round(($latest - $mean) / $delay_step))}]
        puts "cts_finish: group $name at [format %.1f $mean] ps, $count delay buffers"
        if {$count > 0} {
            buffer_chain [[$buffer findITerm A] getNet] [list [$buffer findITerm A]] \
                [lrepeat $count [center [$buffer getBBox]]] $::env(CTS_DELAY_CELL)
        }
    }
}
time_tree

# Delay the early branches to the latest core_clk branch
# The delay buffers sit beside the root, ahead of the branch's trunk. The
# divider's branch is delayed when it is early but does not set the mark: its
# trunk runs from the root around lane 2's symbol buffer to the register slave,
# and delaying core_clk to it would put the latest flop past 350 ps.
set latest 0.0
foreach branch $branches {
    lassign $branch name input nets sinks
    dict set branch_means $name [mean_arrival $sinks]
    if {$name ne "divider"} {
        set latest [expr {max($latest, [dict get $branch_means $name])}]
    }
}
foreach branch $branches {
    lassign $branch name input nets sinks source
    set count [expr {max(0, int(round(($latest - [dict get $branch_means $name]) / $delay_step)))}]
    dict set branch_shifts $name [expr {$count * $delay_step}]
    puts "cts_finish: branch $name at [format %.1f [dict get $branch_means $name]] ps, $count delay buffers"
    if {$count > 0} {
        buffer_chain $source [list $input] [lrepeat $count $root_point] $::env(CTS_DELAY_CELL)
    }
}

# Hang the bank gates, the other memory buffers and the forwarded clock by arrival
# A bank gate is aimed at the latest branch less its own delay and that of a
# memory buffer, the other buffers at it less their own delay.
# The core's branches are its groups, core/NAME, and each takes its own shift.
proc hang_on_branch {iterm branch_name target shifted} {
    global branches branch_shifts
    set candidates {}
    foreach branch $branches {
        set name [lindex $branch 0]
        if {$name eq $branch_name || [string match $branch_name/* $name]} {
            set offset [expr {$shifted ? [dict get $branch_shifts $name] : 0.0}]
            foreach net [lindex $branch 2] {
                lappend candidates $net $offset
            }
        }
    }
    if {![llength $candidates]} {
        error "cts_finish: no branch $branch_name"
    }
    hang_by_arrival $iterm $candidates $target
}
set memory_delay $::env(CTS_MEMORY_DELAY)
set gate_delay $::env(CTS_GATE_DELAY)
foreach iterm $bank_gate_pins {
    set lane_prefix "[lindex [split [[$iterm getInst] getName] /] 0]/"
    foreach lane_gate $::lane_gates {
        if {[string first $lane_prefix $lane_gate] == 0} {
            break
        }
    }
    set pins {}
    foreach buffer_input [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
        if {![$buffer_input isInputSignal]} {
            continue
        }
        foreach load [[[[$buffer_input getInst] findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend pins [pin_name $load]
            }
        }
    }
    lappend memory_buffers [list $iterm $lane_gate $pins]
    hang_on_branch $iterm $lane_gate [expr {$latest - $gate_delay - $memory_delay}] 1
}
foreach item $memory_buffers {
    lassign $item iterm branch_name pins
    if {[[$iterm getInst] getName] ni $::bank_gates} {
        hang_on_branch $iterm $branch_name [expr {$latest - $memory_delay}] 1
    }
}
# The forwarded clock's buffer moves halfway from its port to the root of cfg_clk's tree,
# where it finds nets of every arrival within reach.
set port_buffer [$port_buffer_pin getInst]
set forwarded_port [lindex [[[$port_buffer findITerm Y] getNet] getBTerms] 0]
lassign [center [$forwarded_port getBBox]] x y
lassign [center [$cfg_root getBBox]] root_x root_y
$port_buffer setLocation {*}[clear_of_macros [list [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}]]]
lappend memory_buffers [list $port_buffer_pin divider [list [$forwarded_port getName]]]
hang_on_branch $port_buffer_pin divider [expr {$latest - $memory_delay}] 1

# Hang the mux's test input where the divider's clock reaches the other input
# In scan shift it passes core_clk as cfg_clk, which then keeps its balance.
hang_on_branch $mux_test_pin core \
    [expr {[clock_arrival [pin_name [$mux findITerm B1]]] + [dict get $branch_shifts divider]}] 1
time_tree

# Measure the branches
# The mark is the latest branch that took no delay buffer. A delayed branch that
# came out late by part of a step would otherwise raise every other branch by a
# whole one (run clock-tree-f's second tree: lane 1 at 330.1 ps against 319.1 ps).
set latest 0.0
foreach branch $branches {
    lassign $branch name input nets sinks
    dict set branch_means $name [mean_arrival $sinks]
    if {$name ne "divider" && [dict get $branch_shifts $name] == 0} {
        set latest [expr {max($latest, [dict get $branch_means $name])}]
    }
    puts "cts_finish: branch $name at [format %.1f [dict get $branch_means $name]] ps"
}

# Give a branch that still runs early one more delay buffer
# It goes between the branch's input and the delay buffers already ahead of it.
foreach branch $branches {
    lassign $branch name input nets sinks source
    if {$latest - [dict get $branch_means $name] > 0.6 * $delay_step} {
        buffer_chain [$input getNet] [list $input] [list $root_point] $::env(CTS_DELAY_CELL)
        puts "cts_finish: branch $name, one more delay buffer"
    }
}

# Split the nets that are still slow
set tree [concat [clock_nets $port_net] [clock_nets $mux_net]]
puts "cts_finish: [repair_slew $tree $slew_target $::env(CTS_TRUNK_CELL)] nets split for slew"
time_tree
if {[trim_late_branches]} {
    time_tree
}

# Correct the hung pins by their measured error
# A bank gate is judged by its memory pins, the forwarded clock's buffer by the
# port, a memory buffer by its pin.
set latest 0.0
foreach branch $branches {
    if {[lindex $branch 0] ne "divider"} {
        set latest [expr {max($latest, [mean_arrival [lindex $branch 3]])}]
    }
}
foreach item $memory_buffers {
    lassign $item iterm branch_name pins
    set driver [net_driver [$iterm getNet]]
    set tap [clock_arrival [pin_name $driver]]
    set error [expr {[mean_arrival $pins] - $latest}]
    if {abs($error) > $delay_step / 3.0} {
        hang_on_branch $iterm $branch_name [expr {$tap - $error}] 0
    }
}
time_tree

# Upsize, then split, what the last changes slowed down
set tree [concat [clock_nets $port_net] [clock_nets $mux_net]]
puts "cts_finish: [upsize_slow $tree $slew_target $::env(CTS_TRUNK_CELL)] buffers upsized for slew"
time_tree
puts "cts_finish: [repair_slew $tree $slew_target $::env(CTS_TRUNK_CELL)] nets split for slew"
set tree [concat [clock_nets $port_net] [clock_nets $mux_net]]
puts "cts_finish: [isolate_registers $tree] nets that drive tree cells had other pins on them"
detailed_placement

# Upsize, then split, the nets that are slow on a global route
# The M6 estimate leaves out the via stacks at the pins and the router's
# detours. On run full-pass-h's second tree a global route alone read the
# cfg_clk tree's root net at 1.29 times the estimate (50.4 ps against 39.0 ps
# at clkbuf_3_5_0_net228/A), with no tree pin over 45 ps on the estimate. The
# same target holds: on run full-pass-d every tree pin over 45 ps after detailed
# routing read 43.5 ps or more on the flow's global route. The route takes the
# global route stage's layer settings, the last one only judges, and the guides
# are cleared after it, since the global route stage routes from scratch.
set technology [$database getTech]
set adjustments {}
foreach name {M6 M7} {
    lappend adjustments $name [[$technology findLayer $name] getLayerAdjustment]
}
set_global_routing_layer_adjustment M6-M7 0

# Cut M6 over each memory, as the global route stage does
# On run full-pass-l the tree was judged without the cut and read no net over
# 42 ps, while the routed tree, laid out on the global route stage's guides
# with the cut, had 15 pins over 45 ps, worst 61.1 ps at a leaf buffer of
# region 21, whose nets the first judging route had read worst.
source $::env(FLOW_DIR)/scripts/memory_m6.tcl
# Once no net is slow, or at the last route but one, the late leaves are pulled
# in on the route's timing, and the route is judged again.
set routes 5
set pulled_in 0
for {set route 1} {$route <= $routes} {incr route} {
    puts "cts_finish: global route $route ([clock format [clock seconds] -format %H:%M:%S])"
    global_route -congestion_iterations 30
    time_tree -global_routing
    set tree [concat [clock_nets $port_net] [clock_nets $mux_net]]
    lassign [lindex [lsort -real -decreasing -index 1 [slow_nets $tree 0.0 0.0]] 0] worst_net worst
    set over [llength [slow_nets $tree $slew_target $grade_clock_transition]]
    puts "cts_finish: global route $route, $over nets over $slew_target ps of slew (one load: $grade_clock_transition ps), worst [format %.1f $worst] ps on [$worst_net getName]"
    if {(!$over && $pulled_in) || $route == $routes} {
        break
    }
    if {!$pulled_in && (!$over || $route == $routes - 1)} {
        puts "cts_finish: [pull_in_late_leaves $::env(CTS_LATE_MARGIN)] late leaves pulled in"
        set pulled_in 1
    }
    if {$over} {
        puts "cts_finish: [upsize_slow $tree $slew_target $::env(CTS_TRUNK_CELL) $grade_clock_transition] buffers upsized for slew on the global route"
        puts "cts_finish: [repair_slew $tree $slew_target $::env(CTS_TRUNK_CELL) $grade_clock_transition] nets split for slew on the global route"
    }
    detailed_placement
}
foreach {name adjustment} $adjustments {
    set_global_routing_layer_adjustment $name $adjustment
}
foreach net [$block getNets] {
    $net clearGuides
}
time_tree
if {[trim_late_branches]} {
    time_tree
}

# Check the tree
foreach branch $branches {
    lassign $branch name input nets sinks
    puts "cts_finish: branch $name at [format %.1f [mean_arrival $sinks]] ps"
}
foreach item $memory_buffers {
    lassign $item iterm branch_name pins
    puts "cts_finish: [pin_name $iterm] on [[$iterm getNet] getName], [format %+.1f [expr {[mean_arrival $pins] - $latest}]] ps from the branches"
}
set tree [concat [clock_nets $port_net] [clock_nets $mux_net]]
puts "cts_finish: [llength [slow_nets $tree $grade_clock_transition]] nets over $grade_clock_transition ps of slew left"
set crossing {}
foreach net $tree {
    if {[net_driver $net] ne "NULL" && [crosses_memory $net]} {
        lappend crossing $net
        puts "cts_finish: [$net getName], driven by [[[net_driver $net] getInst] getName] at [microns [center [[[net_driver $net] getInst] getBBox]]], has a memory between driver and load"
    }
}
puts "cts_finish: [llength $crossing] buffer nets with a memory between driver and load"
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Repair setup and hold at both corners
# Setup repair is bounded: past about 200 iterations it stopped gaining on the
# lane input paths, which global routing repairs again with better parasitics.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_iterations 200 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
