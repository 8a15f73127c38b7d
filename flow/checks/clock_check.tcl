# Clock tree check

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_RESULTS)/6_final.odb"}]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
set failures 0

proc report_item {name passed detail} {
    global failures corner mode
    if {$passed} {
        puts "clock_check: PASS $corner/$mode/$name: $detail"
    } else {
        puts "clock_check: FAIL $corner/$mode/$name: $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "clock_check: $failures checks failed"
        exit 1
    }
    puts "clock_check: all checks passed"
    exit 0
}

# Limits
set insertion_limit {core_clk 350.0 cfg_clk 420.0}
set skew_limit 80.0
source build/flow/grade/long_life.tcl
set slew_limit $grade_clock_transition
set clock_mux u_clock_reset/u_clock_mux/u_mux

# Read one corner
# A generated clock's latency mixes corners when several are loaded, so each session reads one.
# The Liberty files are the platform's lists for the corner, in each flavour of the flow.
switch $corner {
    slow {set list WC_NLDM_LIB_FILES_T}
    fast {set list BC_NLDM_LIB_FILES_T}
    default {error "clock_check: CHECK_CORNER is slow or fast, not '$corner'"}
}
source [file dirname [info script]]/../scripts/corner_libraries.tcl
read_corner_libraries $list
read_db $database
puts "clock_check: $database, $corner corner, mode $mode"
set block [ord::get_db_block]

# Read the mode with the tree built
set ::clock_tree_built 1
set read_error [catch {read_sdc flow/constraints/$mode.sdc} message]
report_item sdc [expr {!$read_error}] [expr {$read_error ? "read failed: $message" : "flow/constraints/$mode.sdc"}]
if {$read_error} {
    finish
}

# Read or estimate parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "clock_check: parasitics from $::env(CHECK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer [lindex $grade_trunk_layers 0]
    estimate_parasitics -placement
    puts "clock_check: NOTE parasitics estimated from placement, clock wires on [lindex $grade_trunk_layers 0]"
}

proc is_tree_cell {cell} {
    set library_cell [get_lib_cells -of_objects $cell]
    set master [get_property $cell ref_name]
    return [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] || \
        [string match ICG* $master] || [get_full_name $cell] eq $::clock_mux}]
}

# Walk the tree from the clock port
# Buffers, inverters, clock gates and the clock mux carry the clock on. Register and macro
# clock pins end it. Every net behind the mux belongs to the cfg_clk branch.
set tree_nets {}
set tree_pins {}
set sinks {core_clk {} cfg_clk {}}
set stray_loads {}
set forwarded {}
set net_loads {}
proc walk {net domain} {
    global tree_nets tree_pins sinks stray_loads forwarded
    set name [get_full_name $net]
    if {[dict exists $tree_nets $name]} {
        return
    }
    dict set tree_nets $name {}
    set sink_count 0
    set tree_loads 0
    foreach pin [get_pins -of_objects $net] {
        lappend tree_pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_property $pin is_register_clock]} {
            dict lappend sinks $domain $pin
            incr sink_count
        } elseif {[is_tree_cell $cell]} {
            # A dummy load of the tree builder drives nothing and ends the branch.
            set next [expr {[get_full_name $cell] eq $::clock_mux ? "cfg_clk" : $domain}]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ni {{} NULL}} {
                    incr tree_loads
                    walk $output_net $next
                }
            }
        } else {
            lappend stray_loads [get_full_name $pin]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            lappend tree_pins [sta::get_port_pin $port]
            lappend forwarded [sta::get_port_pin $port]
        }
    }
    dict set tree_nets $name [list $net $domain [expr {$tree_loads > 0 || $sink_count == 0}]]
    dict set ::net_loads $name [list $tree_loads $sink_count]
}
set root_port [get_ports core_clk]
set root_net [get_nets [[[$block findBTerm core_clk] getNet] getName]]
lappend tree_pins [sta::get_port_pin $root_port]
walk $root_net core_clk

# Find the divider behind the clock mux
# The mux input that does not come from the tree is traced back through buffers to a register,
# whose output is the cfg_clk source. Its clock pin is left out of the core_clk skew and reported.
set dividers {}
set divider_pins {}
foreach pin [get_pins -of_objects [get_cells $clock_mux] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    set path {}
    while {$net ni {{} NULL} && ![dict exists $tree_nets [get_full_name $net]]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            break
        }
        lappend path $pin {*}[get_pins -of_objects $net]
        set cell [get_cells -of_objects $drivers]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
            set net [get_nets -quiet -of_objects $pin]
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $clock_pin is_register_clock]} {
                lappend dividers $clock_pin
                lappend divider_pins {*}$path
            }
        }
        break
    }
}
set divider_names [lmap pin $dividers {get_full_name $pin}]
lappend tree_pins {*}$divider_pins

# Check that the walk reached every register
set reached {}
foreach pin $tree_pins {
    dict set reached [get_full_name $pin] 1
}
set unreached {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
        lappend unreached [get_full_name $pin]
    }
}
set sink_total [expr {[llength [dict get $sinks core_clk]] + [llength [dict get $sinks cfg_clk]]}]
report_item tree [expr {$sink_total > 0 && ![llength $unreached] && [llength $dividers] == 1}] \
    "[dict size $tree_nets] nets, $sink_total sinks, divider [expr {[llength $divider_names] ? $divider_names : "not found"}], [llength $unreached] register clock pins off the tree [lrange $unreached 0 2]"
report_item clock_loads [expr {![llength $stray_loads]}] "[llength $stray_loads] clock loads that are neither tree cells nor clock pins [lrange $stray_loads 0 2]"

# Check insertion delay and skew per domain
# Each sink's own arrival of the rising edge is compared, with the mode's derates, so that the
# skew counts every register and macro pin and not only the pairs that share a timing path.
set sink_report {}
set unclocked {}
foreach domain {core_clk cfg_clk} {
    set arrivals {}
    foreach pin [dict get $sinks $domain] {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked $name
            continue
        }
        if {$name in $divider_names} {
            puts "clock_check: $domain divider $name at [format %.1f $arrival] ps"
            continue
        }
        lappend arrivals [list $name $arrival]
    }
    if {![llength $arrivals]} {
        report_item $domain/insertion 0 "no timed sinks"
        continue
    }
    set arrivals [lsort -real -index 1 $arrivals]
    lassign [lindex $arrivals 0] early_name early
    lassign [lindex $arrivals end] late_name late
    set sum 0.0
    foreach item $arrivals {
        set sum [expr {$sum + [lindex $item 1]}]
        lappend sink_report "$domain [format %8.1f [lindex $item 1]] [lindex $item 0]"
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set limit [dict get $insertion_limit $domain]
    report_item $domain/insertion [expr {$late <= $limit}] \
        "[llength $arrivals] sinks, latest [format %.1f $late] ps (limit $limit) at $late_name, mean [format %.1f $mean] ps"
    set skew [expr {$late - $early}]
    report_item $domain/skew [expr {$skew <= $skew_limit}] \
        "[format %.1f $skew] ps (limit $skew_limit), earliest [format %.1f $early] ps at $early_name"
}
report_item unclocked [expr {![llength $unclocked]}] "[llength $unclocked] sinks without a clock arrival [lrange $unclocked 0 2]"
foreach port $forwarded {
    puts "clock_check: forwarded [get_full_name $port] at [format %.1f [get_property $port arrival_max_rise]] ps"
}

# Check the slew at every pin of the tree
set slews {}
set seen {}
foreach pin $tree_pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        set slew 1e9
    }
    lappend slews [list $name $slew]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over {}
foreach item $slews {
    if {[lindex $item 1] > $slew_limit} {
        lappend over "[lindex $item 0] [format %.1f [lindex $item 1]]"
    }
}
lassign [lindex $slews 0] worst_name worst_slew
report_item slew [expr {![llength $over] && [llength $slews]}] \
    "[llength $over] of [llength $slews] tree pins over $slew_limit ps, worst [format %.1f $worst_slew] ps at $worst_name"

# Check trunk layers on the routed wires
# No trunk wire may run below the lowest trunk layer. Vias down to the tree cells' pins
# are allowed, any other shape below it fails, however short. Nets that drive a tree
# cell, or no sink at all, are trunk nets: the port net counts too, although it also
# clocks the divider. CHECK_TRUNK_NETS, if set, limits the item to the nets it names.
set tech [[ord::get_db] getTech]
set lowest_trunk_level [tcl::mathfunc::min {*}[lmap layer $grade_trunk_layers {[$tech findLayer $layer] getRoutingLevel}]]
set chosen_trunks [expr {[info exists ::env(CHECK_TRUNK_NETS)] ? $::env(CHECK_TRUNK_NETS) : {}}]
set trunk_report {}
set off_layer {}
set unrouted {}
set trunk_count 0
set off_pieces_total 0
set off_length_total 0.0
foreach name [lsort [dict keys $tree_nets]] {
    lassign [dict get $tree_nets $name] net domain trunk
    if {!$trunk || ([llength $chosen_trunks] && $name ni $chosen_trunks)} {
        continue
    }
    incr trunk_count
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        lappend trunk_report "$name unrouted"
        continue
    }

    # Sum the wire per layer and the pieces below the trunk layers
    set lengths {}
    set off_pieces 0
    set off_length 0.0
    set longest 0.0
    set longest_at ""
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                continue
            }
            set tech_layer [$box getTechLayer]
            set layer [$tech_layer getName]
            set length [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
            set previous [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
            dict set lengths $layer [expr {$previous + $length}]
            if {[$tech_layer getRoutingLevel] >= $lowest_trunk_level} {
                continue
            }
            incr off_pieces
            set off_length [expr {$off_length + $length}]
            if {$length > $longest} {
                set longest $length
                set longest_at [format "%s at (%.2f %.2f)" $layer [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
    }
    set summary [lmap {layer length} $lengths {format "%s %.2f" $layer $length}]
    lassign [dict get $net_loads $name] tree_loads sink_count
    lappend trunk_report "$name below_trunk $off_pieces pieces [format %.3f $off_length] um, longest [format %.3f $longest] um\
 [expr {$longest_at eq "" ? "" : "($longest_at)"}]: [join $summary {, }]; $tree_loads tree cells, $sink_count other loads"
    if {$off_pieces} {
        lappend off_layer "$name $off_pieces/[format %.2f $off_length]um"
        incr off_pieces_total $off_pieces
        set off_length_total [expr {$off_length_total + $off_length}]
    }
}
report_item trunk_layers [expr {$trunk_count > 0 && ![llength $off_layer] && ![llength $unrouted]}] \
    "$trunk_count trunk nets, [llength $unrouted] unrouted [lrange $unrouted 0 2], [llength $off_layer] with wire below\
 [lindex $grade_trunk_layers 0] ($off_pieces_total pieces, [format %.2f $off_length_total] um) [lrange $off_layer 0 2]"

# Write the per-pin and per-net reports
file mkdir $output
set channel [open $output/clock_${corner}_${mode}.txt w]
puts $channel "# Clock tree of $database, $corner corner, mode $mode"
puts $channel "# slew_ps pin"
foreach item $slews {
    puts $channel "[format %8.1f [lindex $item 1]] [lindex $item 0]"
}
puts $channel "# domain arrival_ps sink"
puts $channel [join $sink_report "\n"]
puts $channel "# worst_load_slew_ps net driver tree_cells other_loads"
foreach name [lsort [dict keys $tree_nets]] {
    set net [lindex [dict get $tree_nets $name] 0]
    set worst 0.0
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        } else {
            set driver [get_full_name $pin]
        }
    }
    puts $channel "[format %8.1f $worst] $name [expr {$driver eq "" ? "port" : $driver}] [join [dict get $net_loads $name]]"
}
close $channel
set channel [open $output/clock_trunks.txt w]
puts $channel "# Trunk nets of $database, wire length per layer in um"
puts $channel [join $trunk_report "\n"]
close $channel
puts "clock_check: reports in $output/clock_${corner}_${mode}.txt and $output/clock_trunks.txt"

finish
