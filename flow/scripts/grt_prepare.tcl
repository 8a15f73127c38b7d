# Global routing preparation: repair margins, output port buffers and design repair

# On run full-pass-b, setup read 4.1 ps worse on the routed extraction than on
# global-route parasitics (-65.89 against -61.75 ps, flow constraints, SS and
# FF). Repair after global routing therefore aims 10 ps above zero for setup;
# hold keeps the flow's 10 ps.
set ::env(SETUP_SLACK_MARGIN) 10

# Data transition margin
# On run full-pass-c, 123 of the 342 pins over the 80 ps limit at SS read
# under 90 ps on the routed extraction. Design repair here and after global
# routing aims 20% below the limit.
set ::env(SLEW_MARGIN) 20

# Give M6 and M7 their full capacity
# The clock trunks route on M6 and M7 alone, and with the platform's 0.25 the
# global router took 7 of 462 trunk nets off them beside the memories, against
# 2 at full capacity (run clock-tree-f, global route alone).
set_global_routing_layer_adjustment M6-M7 0

set block [ord::get_db_block]
set database [ord::get_db]

# Cut M6 over each memory
source $::env(FLOW_DIR)/scripts/memory_m6.tcl

# Move each output port's buffer to its port
# repair_design judges a net that drives a port at its driver, so the wire from
# a buffer deep in the core to its port was left over the limit: on run
# full-pass-c the 16 scan_out ports read up to 676 ps at SS and 58 payload and
# size report ports up to 155 ps. At the port, the buffer drives a short wire,
# and the long one comes ahead of it, where the repair below sees it.
set core [$block getCoreArea]
set reach [ord::microns_to_dbu 5.0]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getBTerms]] != 1 || \
        [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$driver isOutputSignal] || ![string match BUF* [$master getName]] || [$inst isFixed] || \
        [$net getSigType] eq "CLOCK"} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > $reach} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "grt_prepare: $moved output port buffers moved to their ports"
detailed_placement

# Design repair with test_mode free
# The constraints hold test_mode at 0, and repair_design skips the nets that
# this makes constant: the clock mux's select net read 590 ps at SS on run
# full-pass-c, in every mode.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
# A fanout limit of 28 for this repair: the three data nets that run
# full-pass-d's routed wires took over 76 ps (two of them over 80 ps at
# sign-off) had 31 to 39 loads, and 181 data nets had more than 28. No fanout
# limit can be removed, so it is raised out of reach after the repair.
set_max_fanout 28 [current_design]
repair_design_helper
set_max_fanout 10000 [current_design]

# Data nets with a pin over the limit, as listed by a report
# A port's net counts under the port's name, and clock tree nets are left out.
proc slow_data_nets {report} {
    report_check_types -max_slew -violators > $report
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        if {[string first / $name] < 0} {
            set net [sta::sta_to_db_net [get_nets $name]]
        } else {
            set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
        }
        if {[$net getSigType] ne "CLOCK" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $channel
    return $nets
}

# Upsize the drivers of nets that the repair left slow
# repair_design skips a net that the netlist holds constant, such as the
# histogram's select terms of lanes that are not built (up to 207 ps at SS on
# run full-pass-c). Each driver takes the strongest cell of its function and
# threshold voltage, up to four times its drive.
set upsized 0
foreach net [slow_data_nets $::env(REPORTS_DIR)/grt_slew_before.rpt] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || ![regexp {^(.+x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base drive flavour suffix]} {
            continue
        }
        set best ""
        for {set size [expr {$drive + 1}]} {$size <= 4 * $drive} {incr size} {
            foreach form [list $flavour "" f] {
                set candidate [$database findMaster $base$size$form$suffix]
                if {$candidate ne "NULL"} {
                    set best $candidate
                    break
                }
            }
        }
        if {$best ne ""} {
            $inst swapMaster $best
            incr upsized
            puts "grt_prepare: [$inst getName] to [$best getName] for [$net getName]"
        }
    }
}
puts "grt_prepare: $upsized drivers upsized"
detailed_placement
estimate_parasitics -placement
set left [slow_data_nets $::env(REPORTS_DIR)/grt_slew_after.rpt]
puts "grt_prepare: [llength $left] data nets over the transition limit on placement parasitics, test_mode free"
set_case_analysis 0 [get_ports test_mode]
