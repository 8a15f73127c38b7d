# Timing ECO on the routed database
#
# Reads the routed and filled database, extracts parasitics from its wires and
# times it at both corners with the flow's constraints. Where setup misses the
# margin, it swaps cells on the failing paths to a faster threshold voltage of
# the same cell; where hold misses its margin, it swaps cells on the failing
# hold paths to a slower one (run full-pass-d left hold at +0.77 ps, under the
# 5 ps margin, since swaps then ran only below zero). The flavours share one layout apart from the implant,
# so the wires stay as they are and nothing is routed again. The drivers of
# data nets near the transition limit take a faster flavour the same way. A
# timing miss that the swaps leave is repaired with buffers and sizing only with ECO_REROUTE set:
# that repair takes the fill out, places the new and resized cells with every
# other cell locked, and routes the whole block again in detail, which takes as
# long as the detailed route itself.
#
# Environment: ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), ECO_SLEW_MARGIN (%),
# ECO_MAX_PASSES, ECO_REROUTE.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/eco_procs.tcl

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Count the swapped cells and stop on any that was added, resized or moved
proc check_swaps {block before} {
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            error "eco: the threshold swaps added $name"
        }
        lassign [dict get $before $name] master x y
        if {$master eq [[$inst getMaster] getName]} {
            continue
        }
        set old [[ord::get_db] findMaster $master]
        if {[$old getWidth] != [[$inst getMaster] getWidth] || [list $x $y] ne [$inst getLocation]} {
            error "eco: $name changed size or place in a threshold swap ($master to [[$inst getMaster] getName])"
        }
        incr swapped
    }
    return $swapped
}

# Write the routed database with the swaps alone
# In incremental mode the global router drops the detailed wires of every net on
# a swapped cell (226 nets in run full-pass-c), so the session's database is not
# written. The swaps are made again on a fresh copy of the routed database, with
# no router attached, and every net of two pins or more must keep its wires.
proc write_with_swaps {routed initial path} {
    set fresh [odb::dbDatabase_create]
    odb::read_db $fresh $::env(RESULTS_DIR)/5_3_fillcell.odb
    set block [[$fresh getChip] getBlock]
    set swapped 0
    foreach inst [$routed getInsts] {
        set master [[$inst getMaster] getName]
        if {[lindex [dict get $initial [$inst getName]] 0] ne $master} {
            [$block findInst [$inst getName]] swapMaster [$fresh findMaster $master]
            incr swapped
        }
    }
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "eco: [llength $unrouted] nets have no wires in the database to write: [lrange $unrouted 0 4]"
    }
    odb::write_db $fresh $path
    puts "eco: wrote $path with $swapped swapped cells, every net routed"
}

set initial [cell_state $block]
extract_wires $spef
lassign [report_state "routed"] setup hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2

# Swap threshold voltages on the setup paths, on the routed wires
# Only swaps between flavours of one cell are allowed, and each swapped cell is
# checked to keep its size, so that the routed wires still meet its pins.
if {$setup < $setup_margin} {
    set before [cell_state $block]
    # The global router follows every swap through its database callback, which
    # needs its incremental mode (without it the swap crashed the tool).
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint \
        -max_passes $::env(ECO_MAX_PASSES) -verbose
    global_route -end_incremental
    set swapped [check_swaps $block $before]
    puts "eco: $swapped cells swapped to another threshold voltage"
    lassign [report_state "after threshold swaps"] setup hold
}

# Swap threshold voltages on the hold paths, on the routed wires
# Each cell of a failing hold path, from its start up to the cell ahead of the
# capturing register, is tried one flavour slower (SLVT to LVT to RVT). A swap
# stays only if it raises that path's slack and leaves the cell's setup slack at
# the margin or above; otherwise the cell goes back.
# The next flavour of a cell along a list of suffixes, if it has the same width
proc next_flavour {master suffixes} {
    foreach {from to} $suffixes {
        if {[string match *$from $master]} {
            set next [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
            if {$next ne "NULL" && [$next getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
                return $next
            }
            return ""
        }
    }
    return ""
}

proc slower_master {master} {
    return [next_flavour $master {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
}

proc faster_master {master} {
    return [next_flavour $master {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
}

# Objects are used rather than names, since the names hold brackets.
proc swap_for_hold {setup_margin hold_margin passes} {
    set swapped 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        # Path ends go stale at the next timing update, so their pins are taken first.
        set failing {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            set end_pin [$path_end pin]
            set pins {}
            foreach point [get_property $path_end points] {
                lappend pins [get_property $point pin]
            }
            lappend failing $end_pin $pins
        }

        set pass_swaps 0
        foreach {end_pin pins} $failing {
            set end_cell [get_cells -quiet -of_objects $end_pin]
            set tried {}
            foreach pin $pins {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq "" || $cell eq $end_cell || [dict exists $tried $cell]} {
                    continue
                }
                dict set tried $cell 1
                set inst [sta::sta_to_db_inst $cell]
                set master [[$inst getMaster] getName]
                set slower [slower_master $master]
                if {$slower eq "" || [$inst isFixed] || [drives_clock $inst]} {
                    continue
                }
                set hold_before [get_property $end_pin slack_min]
                set own_hold [expr {min([cell_slack $cell slack_min], $hold_margin)}]
                replace_cell $cell [$slower getName]
                set hold_after [get_property $end_pin slack_min]
                # A slower register also has other setup and hold times of its own.
                if {$hold_after <= $hold_before || [cell_slack $cell slack_max] < $setup_margin ||
                    [cell_slack $cell slack_min] < $own_hold} {
                    replace_cell $cell $master
                    continue
                }
                incr pass_swaps
                if {$hold_after >= $hold_margin} {
                    break
                }
            }
        }
        incr swapped $pass_swaps
        puts "eco: hold swaps, pass $pass: [expr {[llength $failing] / 2}] endpoints under the margin, $pass_swaps cells swapped"
        if {$pass_swaps == 0} {
            break
        }
    }
    return $swapped
}

if {$hold < $hold_margin} {
    set before [cell_state $block]
    global_route -start_incremental
    swap_for_hold $setup_margin $hold_margin $::env(ECO_MAX_PASSES)
    global_route -end_incremental
    set swapped [check_swaps $block $before]
    puts "eco: $swapped cells swapped to a slower threshold voltage"
    lassign [report_state "after hold swaps"] setup hold
}

# Data transition: a faster flavour for the drivers of slow data nets
# Sign-off holds every data pin to the grade's limit in every mode and corner on
# its own extraction, test_mode either way. The flow repaired transition on
# estimated wires; here the driver of each data net with a pin within
# ECO_SLEW_MARGIN percent of the limit on the extracted wires takes the next
# faster flavour of its cell (RVT to LVT to SLVT), which keeps its size and
# pins. A swap stays only if it lowers the net's worst transition and leaves the
# cell's setup and hold slack at the margins or at their old values.

proc swap_for_slew {limit target setup_margin hold_margin passes} {
    set swapped 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set nets [nets_over_slew $target $::env(REPORTS_DIR)/5_4_eco_slew_$pass.rpt]
        set pass_swaps 0
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $pin]
                set inst [sta::sta_to_db_inst $cell]
                set master [[$inst getMaster] getName]
                set faster [faster_master $master]
                if {$faster eq "" || [$inst isFixed] || [drives_clock $inst]} {
                    continue
                }
                set slew_before [net_worst_slew $net]
                set own_setup [expr {min([cell_slack $cell slack_max], $setup_margin)}]
                set own_hold [expr {min([cell_slack $cell slack_min], $hold_margin)}]
                replace_cell $cell [$faster getName]
                if {[net_worst_slew $net] >= $slew_before || [cell_slack $cell slack_max] < $own_setup ||
                    [cell_slack $cell slack_min] < $own_hold} {
                    replace_cell $cell $master
                    continue
                }
                incr pass_swaps
            }
        }
        incr swapped $pass_swaps
        puts "eco: slew swaps, pass $pass: [llength $nets] data nets over $target ps, $pass_swaps cells swapped"
        if {$pass_swaps == 0} {
            break
        }
    }
    # This sets the limit back as well.
    set left [nets_over_slew $limit $::env(REPORTS_DIR)/5_4_eco_slew_left.rpt]
    puts "eco: [llength $left] data nets left over the $limit ps limit on the extracted wires, test_mode free"
    return $swapped
}

set before [cell_state $block]
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
# The grade's data transition limit, which the constraints set
source build/flow/grade/long_life.tcl
set limit $grade_data_transition
swap_for_slew $limit [expr {$limit * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}] \
    $setup_margin $hold_margin $::env(ECO_MAX_PASSES)
global_route -end_incremental
set_case_analysis 0 [get_ports test_mode]
set swapped [check_swaps $block $before]
puts "eco: $swapped cells swapped to a faster threshold voltage for transition"
lassign [report_state "after slew swaps"] setup hold

# The repair below routes the whole block again (about two hours and 48 GB at
# this size), so it runs only for a real miss, and only with ECO_REROUTE set; a
# slack between zero and the margin stands.
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
if {($setup >= 0 && $hold >= 0) || !$reroute} {
    if {$setup < 0 || $hold < 0} {
        puts [format "eco: MISS left for sign-off: setup %.2f ps, hold %.2f ps, and the rerouting repair is off (ECO_REROUTE)" $setup $hold]
    } else {
        puts "eco: no rerouting repair, since setup and hold are met (margins: setup $setup_margin ps, hold $hold_margin ps)"
    }
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2
    write_with_swaps $block $initial $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

# Repair on the extracted parasitics
# Buffer removal and gate cloning are left out: they rewire more nets than they save here.
set before [cell_state $block]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_passes $::env(ECO_MAX_PASSES) -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -max_passes $::env(ECO_MAX_PASSES) -verbose

# Place the new and resized cells, every other cell locked where it is
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Mark every net on a cell that is new, resized or moved for the global router
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
puts "eco: [dict size $nets] nets to reroute on $changed new, resized or moved cells"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Route the whole block again from the updated guides
# The extraction at the start of this session rewrote every wire in an order
# that the detailed router misreads (1,828,939 violations at 30% of its first
# pass in run full-pass-b, see extract_wires). So every signal and clock wire
# is destroyed, and the global route's guides, updated for the changed nets,
# lead a full detailed route.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets destroyed for the full detailed route"

# The same arguments as the flow's detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route_with_retries 3 {*}$route_args
if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the repair"
}

# Fill again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before the extraction, since the transition ECO routes it again
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
extract_wires $spef
report_state "after repair"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2
