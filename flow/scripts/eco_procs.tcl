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
