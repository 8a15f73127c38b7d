# Clock tree completion

# The hook runs inside a procedure, and the procedures below share these
global root_point spacing branches branch_shifts
source build/flow/grade/long_life.tcl
set block [ord::get_db_block]
set database [ord::get_db]
set ::clock_cell_count 0

# Return to the design's own clocks and limits
# No fanout limit can be removed, so the tree's one is raised out of reach.
delete_clock [get_clocks lane_tree_*]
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

# Spread buffer sites along a path that runs north or south first, then east or west
# The first site is at the start, the last one spacing or less short of the end.
proc trunk_points {from to spacing} {
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set reach [expr {double($length) * $index / $count}]
        if {$reach <= $rise} {
            set point [list $x0 [expr {int($y0 + ($y1 > $y0 ? $reach : -$reach))}]]
        } else {
            set point [list [expr {int($x0 + ($x1 > $x0 ? 1 : -1) * ($reach - $rise))}] $y1]
        }
        lappend points [clear_of_macros $point]
    }
    return $points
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
# arrival for the port budgets, so the parasitics are estimated first.
proc time_tree {} {
    puts "cts_finish: timing the tree ([clock format [clock seconds] -format %H:%M:%S])"
    set ::clock_tree_built 1
    estimate_parasitics -placement
    source $::env(FLOW_SDC)
    sta::worst_slack_cmd max
    array unset ::arrival_cache
}

# Hang a pin on the net whose clock arrival is nearest the target
# The arrivals are those last timed plus the offset. A net beyond 25 um of the
# pin costs 1.5 ps for each further micron, for the slew of the longer wire.
proc hang_by_arrival {iterm nets target offset} {
    lassign [center [$iterm getBBox]] x y
    set best ""
    foreach net $nets {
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
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
        }
    }
    move_pin $iterm $best
    puts "cts_finish: [pin_name $iterm] on [$best getName], [format %.1f $best_arrival] ps for [format %.1f $target] ps"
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

# Clock nets whose slew is over the target
# The tree is built, balanced and timed on M6 wire estimates, which held the
# buffer nets of run full-pass-c within about 10% of the routed extraction for
# most pins. Leaf nets, which reach registers on the lower layers, are judged on
# the platform's clock wire estimate of 51 ohm/um with 4 ps less: there the size
# unit's leaf nets read 40 ps and the extraction 45 to 49.7 ps at SS (sign-off
# clocks at TT up to 48.1 ps).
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
# on such nets: 18 at 1.1 to 2.1 times the M6 estimate (the four H-tree buffers
# clkbuf_6_0 to 6_3 at 1.54, clknet_6_4__leaf_core_clk at 2.1 with a 32 um
# detour around a symbol buffer), two on a net already over the limit at this
# stage, while the median pin of the tree read 1.0. M6 over a memory is shared
# with its supply stacks and the buses that cross it. A memory lies between two
# points when it spans the gap between them in one direction and overlaps their
# range in the other.
proc crosses_memory {net} {
    lassign [center [[[net_driver $net] getInst] getBBox]] x0 y0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [center [[$iterm getInst] getBBox]] x1 y1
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
    }
    return 0
}

proc slow_nets {nets target} {
    set slow {}
    set leaves {}
    foreach net $nets {
        if {[net_driver $net] eq "NULL"} {
            continue
        }
        if {[leaf_net $net]} {
            lappend leaves $net
            continue
        }
        # Only the tree builder's nets (clknet_*) take the lower target. On
        # the trunks and on the copies that this stage places, moving or
        # copying a driver for it lengthened the net above, which nothing then
        # split again: the first tree of run full-pass-e left the clock mux
        # output at 76.0 ps and a trunk buffer input at 77.3 ps on the estimate.
        set crossing [expr {[string match clknet_* [$net getName]] && [crosses_memory $net]}]
        set net_target [expr {$crossing ? $target / $::env(CTS_CROSSING_FACTOR) : $target}]
        if {[set worst [worst_load_slew $net]] > $net_target} {
            lappend slow [list $net $worst]
        }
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
proc repair_slew {nets target master_name} {
    set count 0
    foreach item [slow_nets $nets $target] {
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
        set site [clear_of_macros [list [expr {($x + $far_x / [llength $far]) / 2}] [expr {($y + $far_y / [llength $far]) / 2}]]]
        set master [$driver getMaster]
        if {![string match BUF* [$master getName]]} {
            buffer_chain $net $far [list $site] $master_name
            set action "buffered"
        } elseif {[llength $far] == [llength $loads]} {
            $driver setLocation {*}$site
            set action "driver moved"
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
proc upsize_slow {nets target master_name} {
    set count 0
    foreach item [slow_nets $nets $target] {
        set inst [[net_driver [lindex $item 0]] getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $master_name} {
            $inst swapMaster [[ord::get_db] findMaster $master_name]
            incr count
        }
    }
    return $count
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

# Record the memories' outlines for the trunk buffer sites
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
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

# Put the clock mux back beside the divider
# The tree builder moves the driver of each clock net to its tree's root.
set mux [$block findInst u_clock_reset/u_clock_mux/u_mux]
$mux setLocation {*}$::mux_location

# Buffer the port at its pin
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set core_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend core_loads $iterm
    }
}
set core_sinks [tree_sinks $port_net]
lassign [center [$port getBBox]] port_x port_y
set root_point [list $port_x [expr {$port_y + [ord::microns_to_dbu 2.0]}]]
set root [add_cell $::env(CTS_TRUNK_CELL) $root_point]
set root_net [add_clock_net]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
puts "cts_finish: root buffer [$root getName] at the core_clk pin [microns $root_point]"

# Run a trunk from the root to the register tree, each lane gate and the divider
# Each branch is listed with the input that takes its delay buffers, the nets
# that may clock its memories, bank gates or forwarded clock, its sinks and the
# net that it starts from. Below a lane gate those nets are the gated ones. A
# load beside the root goes straight on that net. The divider starts from the
# port net, ahead of the root buffer, which takes 25 ps off cfg_clk.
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
    } else {
        set cells [buffer_chain $source $loads [trunk_points $root_point $target $spacing] $::env(CTS_TRUNK_CELL)]
        set input [[lindex $cells 0] findITerm A]
        set count [llength $cells]
        if {$tree_net eq ""} {
            set tree_net [[[lindex $cells 0] findITerm Y] getNet]
        }
    }
    lappend branches [list $name $input [tree_nets $tree_net] $sinks $source]
    puts "cts_finish: branch $name, trunk of $count buffers to [microns $target], [llength $sinks] sinks"
}
add_branch core $root_net $core_loads [center [[lindex $core_loads 0] getBBox]] "" $core_sinks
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

# Delay the early branches to the latest one
# The delay buffers sit beside the root, ahead of the branch's trunk.
set latest 0.0
foreach branch $branches {
    lassign $branch name input nets sinks
    dict set branch_means $name [mean_arrival $sinks]
    set latest [expr {max($latest, [dict get $branch_means $name])}]
}
set delay_step $::env(CTS_DELAY_STEP)
foreach branch $branches {
    lassign $branch name input nets sinks source
    set count [expr {int(round(($latest - [dict get $branch_means $name]) / $delay_step))}]
    dict set branch_shifts $name [expr {$count * $delay_step}]
    puts "cts_finish: branch $name at [format %.1f [dict get $branch_means $name]] ps, $count delay buffers"
    if {$count > 0} {
        buffer_chain $source [list $input] [lrepeat $count $root_point] $::env(CTS_DELAY_CELL)
    }
}

# Hang the bank gates, the other memory buffers and the forwarded clock by arrival
# A bank gate is aimed at the latest branch less its own delay and that of a
# memory buffer, the other buffers at it less their own delay.
proc hang_on_branch {iterm branch_name target offset} {
    global branches
    foreach branch $branches {
        if {[lindex $branch 0] eq $branch_name} {
            hang_by_arrival $iterm [lindex $branch 2] $target $offset
            return
        }
    }
    error "cts_finish: no branch $branch_name"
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
    hang_on_branch $iterm $lane_gate [expr {$latest - $gate_delay - $memory_delay}] [dict get $branch_shifts $lane_gate]
}
foreach item $memory_buffers {
    lassign $item iterm branch_name pins
    if {[[$iterm getInst] getName] ni $::bank_gates} {
        hang_on_branch $iterm $branch_name [expr {$latest - $memory_delay}] [dict get $branch_shifts $branch_name]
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
hang_on_branch $port_buffer_pin divider [expr {$latest - $memory_delay}] [dict get $branch_shifts divider]

# Hang the mux's test input where the divider's clock reaches the other input
# In scan shift it passes core_clk as cfg_clk, which then keeps its balance.
set core_nets [lindex $branches 0 2]
hang_by_arrival $mux_test_pin $core_nets \
    [expr {[clock_arrival [pin_name [$mux findITerm B1]]] + [dict get $branch_shifts divider]}] \
    [dict get $branch_shifts core]
time_tree

# Measure the branches
set latest 0.0
foreach branch $branches {
    lassign $branch name input nets sinks
    dict set branch_means $name [mean_arrival $sinks]
    set latest [expr {max($latest, [dict get $branch_means $name])}]
    puts "cts_finish: branch $name at [format %.1f [dict get $branch_means $name]] ps"
}

# Give a branch that still runs early one more delay buffer
foreach branch $branches {
    lassign $branch name input nets sinks source
    if {$latest - [dict get $branch_means $name] > 0.6 * $delay_step} {
        buffer_chain $source [list $input] [list $root_point] $::env(CTS_DELAY_CELL)
        puts "cts_finish: branch $name, one more delay buffer"
    }
}

# Split the nets that are still slow
set tree [concat [clock_nets $port_net] [clock_nets $mux_net]]
puts "cts_finish: [repair_slew $tree $slew_target $::env(CTS_TRUNK_CELL)] nets split for slew"
time_tree

# Correct the hung pins by their measured error
# A bank gate is judged by its memory pins, the forwarded clock's buffer by the
# port, a memory buffer by its pin.
set latest 0.0
foreach branch $branches {
    set latest [expr {max($latest, [mean_arrival [lindex $branch 3]])}]
}
foreach item $memory_buffers {
    lassign $item iterm branch_name pins
    set driver [net_driver [$iterm getNet]]
    set tap [clock_arrival [pin_name $driver]]
    set error [expr {[mean_arrival $pins] - $latest}]
    if {abs($error) > $delay_step / 3.0} {
        hang_on_branch $iterm $branch_name [expr {$tap - $error}] 0.0
    }
}
time_tree

# Upsize, then split, what the last changes slowed down
set tree [concat [clock_nets $port_net] [clock_nets $mux_net]]
puts "cts_finish: [upsize_slow $tree $slew_target $::env(CTS_TRUNK_CELL)] buffers upsized for slew"
time_tree
puts "cts_finish: [repair_slew $tree $slew_target $::env(CTS_TRUNK_CELL)] nets split for slew"
detailed_placement
time_tree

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
puts "cts_finish: [llength [slow_nets $tree $grade_clock_transition]] nets over $grade_clock_transition ps of slew left (over [format %.1f [expr {$grade_clock_transition / $::env(CTS_CROSSING_FACTOR)}]] ps where a memory lies between driver and load)"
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
