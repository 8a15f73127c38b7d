# Timing ECO on the routed database
#
# Reads the routed and filled database, extracts parasitics from its wires and
# times it at both corners with the flow's constraints. Where setup misses, it
# first swaps cells on the failing paths to a faster threshold voltage of the
# same cell: the flavours share one layout apart from the implant, so the wires
# stay as they are and nothing is routed again. Where setup or hold still misses
# zero, it takes the fill out, repairs timing to the ECO margins on
# the extracted parasitics, places the new and resized cells with every other
# cell locked, updates the global route of the nets whose pins changed, routes
# the block again in detail and fills again. With nothing to repair it writes
# the database unchanged; with a repair beyond the swaps it takes as long as the
# detailed route itself.
#
# Environment: ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), ECO_MAX_PASSES.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Extract the wires and give each corner the same parasitics
# ASAP7 has one extraction rule file; each corner reads the SPEF on its own,
# since a single read leaves the fast corner's hold off.
proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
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

extract_wires $spef
lassign [report_state "routed"] setup hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2

if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts "eco: no repair needed (margins: setup $setup_margin ps, hold $hold_margin ps)"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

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
    puts "eco: $swapped cells swapped to another threshold voltage"
    lassign [report_state "after threshold swaps"] setup hold
}

# The repair below routes the whole block again (about two hours at this size),
# so it runs only for a real miss; a slack between zero and the margin stands.
if {$setup >= 0 && $hold >= 0} {
    puts "eco: no rerouting repair, since setup and hold are met (margins: setup $setup_margin ps, hold $hold_margin ps)"
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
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
# The detailed router does not keep the wires of untouched nets: with them in
# place it assigned tracks to every net again and piled new wires on the old
# ones (1,828,939 violations at 30% of its first pass in run full-pass-b). So
# every signal and clock wire is destroyed, and the global route's guides,
# updated for the changed nets, lead a full detailed route.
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
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the repair"
}

# Fill again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_wires $spef
report_state "after repair"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
