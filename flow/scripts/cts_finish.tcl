# Clock tree completion

set block [ord::get_db_block]

# Collect the nets of a tree below a net, through the tree's buffers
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

proc drives_register {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc distance {iterm net} {
    set sink [$iterm getBBox]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set source [[$driver getInst] getBBox]
            return [expr {abs([$source xMin] - [$sink xMin]) + abs([$source yMin] - [$sink yMin])}]
        }
    }
    return -1
}

# Hang each memory on the nearest leaf of its own tree
foreach detached $::detached_clock_pins {
    lassign $detached inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set root [$block findNet $net_name]
    if {$pin eq "CLK"} {
        $iterm connect $root
        puts "cts_finish: $inst_name/$pin on $net_name"
        continue
    }
    set best $root
    set best_distance -1
    foreach net [tree_nets $root] {
        if {![drives_register $net]} {
            continue
        }
        set reach [distance $iterm $net]
        if {$reach >= 0 && ($best_distance < 0 || $reach < $best_distance)} {
            set best $net
            set best_distance $reach
        }
    }
    $iterm connect $best
    puts "cts_finish: $inst_name/$pin on [$best getName]"
}

# Time with the built tree
set ::clock_tree_built 1
set_wire_rc -clock -layer M6
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Latest clock arrival at a pin, in picoseconds
proc clock_arrival {pin_name} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [expr {$latest * 1e12}]
}

# Find the net at the top of a buffer tree
proc tree_root {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [tree_root [[$inst findITerm A] getNet]]
        }
    }
    return $net
}

# Move a clock pin to the net of its own tree whose arrival is nearest the target
# A net beyond 40 um costs a picosecond for each further micron.
proc move_clock_pin {iterm target} {
    set best ""
    foreach net [tree_nets [tree_root [$iterm getNet]]] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set name [$net getName]
            if {![info exists ::net_arrival($name)]} {
                set ::net_arrival($name) [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            }
            set reach [ord::dbu_to_microns [distance $iterm $net]]
            set cost [expr {abs($::net_arrival($name) - $target) + max(0.0, $reach - 40.0)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
    }
    $iterm disconnect
    $iterm connect $best
    puts "cts_finish: [[$iterm getInst] getName] on [$best getName], clock at [format %.1f $::net_arrival([$best getName])] ps for [format %.1f $target] ps"
}

# Find the divider and the clock gates that clock memories alone
set divider [$block findInst [get_full_name [lindex [get_cells u_clock_reset/u_divider_flop*] 0]]]
set memory_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
        incr registers [drives_register $net]
    }
    if {!$registers} {
        lappend memory_gates $inst
    }
}

# Balance the divider and the memory clock gates against the register trees
# cfg_clk comes later by as much as the divider's clock pin does. A memory
# gate's clock pin wants the mean register arrival, less the delay from it to
# the memory clock pins below it.
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
puts "cts_finish: mean arrival core_clk $core_mean ps, cfg_clk $cfg_mean ps"
set moves [list [list [$divider findITerm CLK] \
    [expr {[clock_arrival [$divider getName]/CLK] + $core_mean - $cfg_mean}]]]
foreach gate $memory_gates {
    set arrivals {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend arrivals [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set below [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [clock_arrival [$gate getName]/CLK]}]
    lappend moves [list [$gate findITerm CLK] [expr {$core_mean - $below}]]
}
foreach move $moves {
    move_clock_pin {*}$move
}

# Define the clocks again, since a generated clock keeps its old source latency
source $::env(FLOW_SDC)
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
puts "cts_finish: mean arrival core_clk $core_mean ps, cfg_clk $cfg_mean ps"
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
