# Procedures shared by the timing ECO stages
#
# Sourced by eco.tcl (threshold-voltage swaps) and eco_slew.tcl (buffers on
# slow data nets), each in its own session on the routed database.

# Extract the wires and give each corner the same parasitics
# The extraction rewrites every net's wire in tree order and drops the router's
# patches, and the detailed router misreads such a wire (each segment after a
# downward via lands one layer up). Write the database before this is called,
# and never route in the same session after it.
proc extract_wires {spef} {
    # A second extraction in one session reuses the process corner.
    if {![info exists ::eco_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_process_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
    read_wires $spef
}

# Give each corner the parasitics of a SPEF file
# ASAP7 has one extraction rule file; each corner reads the SPEF on its own,
# since a single read leaves the fast corner's hold off.
proc read_wires {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Worst slack and total negative slack in ps; the timer works in seconds
proc report_state {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %s: setup WNS %.2f ps, TNS %.2f ns; hold WNS %.2f ps, TNS %.2f ns" $label \
        $setup [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
        $hold [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd min]] / 1000.0}]]
    return [list $setup $hold]
}

proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y]
    }
    return $state
}

# Worst slack in ps over a cell's pins (slack_max for setup, slack_min for hold)
proc cell_slack {cell property} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A cell of the clock network that a path passes as data is left alone.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Worst transition (ps) over a net's cell pins; a port's reading follows its driver.
proc net_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Data nets with a pin over the given transition (ps), from the timer's own check
proc nets_over_slew {target report} {
    set_max_transition $target [current_design]
    set_max_transition -data_path $target [all_clocks]
    report_check_types -max_slew -violators > $report
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> object]} {
            continue
        }
        if {[string first / $object] < 0} {
            set net [get_nets -of_objects [get_ports $object]]
        } else {
            set net [get_nets -of_objects [get_pins $object]]
        }
        if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $channel
    return $nets
}

# Give a net without guides a guide on each layer of its wire
# The guide covers the wire's points on that layer, widened to whole gcells and
# by one gcell on every side, so that the router has room to leave its old path.
proc guides_from_wire {net} {
    set block [$net getBlock]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]

    # Collect the points of the wire on each layer
    set points [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set is_point [expr {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT}]
        set is_via [expr {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA}]
        if {$is_point} {
            set last [lrange [$decoder getPoint] 0 1]
        }
        # After a via the decoder stands on its far layer, which takes the via's point too.
        if {($is_point || $is_via) && $last ne {}} {
            dict lappend points [$decoder getLayer] $last
        }
    }

    # Widen each layer's box to the gcells around it
    dict for {layer layer_points} $points {
        set xs [lsort -integer [lmap point $layer_points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $layer_points {lindex $point 1}]]
        set low_x [lsearch -integer -bisect $grid_x [lindex $xs 0]]
        set high_x [lsearch -integer -bisect $grid_x [lindex $xs end]]
        set low_y [lsearch -integer -bisect $grid_y [lindex $ys 0]]
        set high_y [lsearch -integer -bisect $grid_y [lindex $ys end]]
        set box [odb::new_Rect \
            [lindex $grid_x [expr {max($low_x - 1, 0)}]] \
            [lindex $grid_y [expr {max($low_y - 1, 0)}]] \
            [expr {$high_x + 2 < [llength $grid_x] ? [lindex $grid_x [expr {$high_x + 2}]] : [$die xMax]}] \
            [expr {$high_y + 2 < [llength $grid_y] ? [lindex $grid_y [expr {$high_y + 2}]] : [$die yMax]}]]
        odb::dbGuide_create $net $layer $layer $box 0
    }
}

# Detailed route, routing again the nets on pins that lost their access points
# On a routed database the detailed router can stop with DRT-1231 (a pin without
# access point) on nets that were not changed. The wires of the nets on the pins
# that it names are destroyed and the route runs again, at most rounds times. A
# net without guides gets guides from its wire first, since the router leaves a
# net without guides unrouted. Violations left by a finished route are only
# reported, because the router then keeps its own copy of the wires for the rest
# of the session and destroying them changes nothing.
proc detailed_route_with_retries {rounds args} {
    set block [ord::get_db_block]
    for {set round 0} {1} {incr round} {
        if {![catch {tee -variable log [list detailed_route {*}$args]} message]} {
            puts "eco: detailed route finished after $round rounds of destroyed wires, [detailed_route_num_drvs] violations"
            return $round
        }

        # Name the nets on the pins without access point
        set nets {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: DRT-1231 names $pin, which is no connected pin of the block"
            }
            lappend nets [$iterm getNet]
        }
        if {![llength $nets]} {
            error "eco: detailed route stopped: $message"
        }
        set nets [lsort -unique $nets]
        if {$round >= $rounds} {
            error "eco: detailed route still stops with DRT-1231 after $round rounds of destroyed wires, on [lmap net $nets {$net getName}]"
        }

        # Destroy their wires
        set destroyed {}
        foreach net $nets {
            if {[$net getWire] eq "NULL"} {
                continue
            }
            if {![llength [$net getGuides]]} {
                guides_from_wire $net
            }
            odb::dbWire_destroy [$net getWire]
            lappend destroyed [$net getName]
        }
        if {![llength $destroyed]} {
            error "eco: DRT-1231 again on [lmap net $nets {$net getName}], whose wires are already destroyed"
        }
        puts "eco: round [expr {$round + 1}]: DRT-1231, wires of [llength $destroyed] nets destroyed: $destroyed"
    }
}
