# Data transition ECO with buffers on the routed database
#
# Reads the database of the threshold-voltage ECO with its parasitics and lists
# the data nets that still have a pin over the grade's transition limit less
# ECO_SLEW_MARGIN percent, test_mode free. On each, a buffer of the driver's
# cell takes over the far half of the loads from a point beside them. The new
# buffers are placed with every other cell locked, and only the nets whose pins
# changed lose their wires: the global router routes them again incrementally,
# and the detailed router routes what has no wires, beside the wires that stay.
#
# Run full-pass-d left two such nets at sign-off, each already driven by an SLVT
# buffer: 14 pins of a lane 1 histogram net and 10 of u_size_unit/net79967 (32
# loads on one BUFx6f), up to 87.46 ps against 80 ps.
#
# The parasitics are read from the timing ECO's SPEF, which it extracted from
# the same wires, and nothing is extracted here ahead of the detailed route (see
# extract_wires). The repair is off unless ECO_SLEW_BUFFERS is set (eco.mk).
#
# Environment: ECO_SLEW_MARGIN (%), ECO_SLEW_BUFFERS (0 skips the repair and
# writes the database as it was read).

utl::set_metrics_stage "eco_slew__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/eco_procs.tcl

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_5_eco_slew.spef
source build/flow/grade/long_life.tcl
set limit $grade_data_transition
set target [expr {$limit * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]

# Read the timing ECO's parasitics; its threshold swaps left the wires as they were
read_wires $::env(RESULTS_DIR)/5_4_eco.spef
report_state "routed"
unset_case_analysis [get_ports test_mode]
set slow [nets_over_slew $target $::env(REPORTS_DIR)/5_5_eco_slew.rpt]
puts "eco_slew: [llength $slow] data nets over $target ps on the extracted wires, test_mode free"
if {![llength $slow] || !$::env(ECO_SLEW_BUFFERS)} {
    set_case_analysis 0 [get_ports test_mode]
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer the far half of each slow net's loads
# The far half is the half of the loads farthest from the driver; the buffer is
# the driver's own cell when that is a buffer, and goes to the far loads'
# centre, from where the placer legalises it.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
global_route -start_incremental
set count 0
foreach net $slow {
    set db_net [sta::sta_to_db_net $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] < 2} {
        puts "eco_slew: [$db_net getName] left as it is: [llength $loads] cell loads and [llength $drivers] cell drivers"
        continue
    }
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    set master [[$driver getInst] getMaster]
    set cell [expr {[string match BUF* [$master getName]] ? [$master getName] : "BUFx6f_ASAP7_75t_SL"}]
    lassign [center $driver] x y
    set reaches {}
    foreach pin $loads {
        lassign [center [sta::sta_to_db_pin $pin]] load_x load_y
        lappend reaches [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $pin $load_x $load_y]
    }
    set far [lrange [lsort -integer -decreasing -index 0 $reaches] 0 [expr {[llength $loads] / 2 - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach item $far {
        lassign $item reach pin load_x load_y
        lappend pins $pin
        incr sum_x $load_x
        incr sum_y $load_y
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]]
    incr count
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $location \
        -buffer_name eco_slew_buf_$count -net_name eco_slew_net_$count
    puts "eco_slew: [$db_net getName]: $cell eco_slew_buf_$count takes [llength $far] of [llength $loads] loads at $location"
}

if {$count == 0} {
    set_case_analysis 0 [get_ports test_mode]
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# Place the new buffers, every other cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The split nets and the new ones are routed again; every other wire stays
set rerouted 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "eco_slew: $count buffers placed, wires of $rerouted nets taken up"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

# Only the nets without wires keep their guides
# With every guide in place the detailed router assigned tracks to all 165,000
# nets again and held 30 GB at a tenth of its first pass on 6 threads (a trial
# on run full-pass-d). Without guides, a routed net keeps its wires as they are.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net clearGuides
        incr cleared
    }
}
puts "eco_slew: guides of $cleared routed nets cleared"

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco_slew: $unrouted nets without wires go to the detailed router"

# Take the clock tree's non-default rules off the nets that keep their wires
# The detailed router reads such a wire back without the taper at its pins and
# marks the default vias there against the rule's spacing. It cannot repair a
# net without guides, so it ran every iteration with the markers in place. The
# rules keep the default widths, so the wires stay legal without them.
set released 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr released
    }
}
puts "eco_slew: non-default rules taken off $released routed nets"

# The same arguments as the flow's detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_slew_drc.rpt -verbose 1 -drc_report_iter_step 5]
set route_failed [catch {detailed_route_with_retries 3 {*}$route_args} route_message]
# The database is written before the checks, so that a failing check leaves it to be read.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
if {$route_failed} {
    error $route_message
}
if {![design_is_routed]} {
    error "eco_slew: the design has unrouted nets after the repair"
}
check_placement

extract_wires $spef
set_case_analysis 0 [get_ports test_mode]
report_state "after buffers"
unset_case_analysis [get_ports test_mode]
set left [nets_over_slew $limit $::env(REPORTS_DIR)/5_5_eco_slew_left.rpt]
puts "eco_slew: [llength $left] data nets left over the $limit ps limit on the extracted wires, test_mode free"
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2
