# Data nets over the transition limit, with their wire
# Environment: ODB, CORNER (slow or fast), MODE, SPEF or GUIDES for the parasitics (else
# estimated from placement), OUT
# for the report. Each line gives a net over the limit: its worst pin, the driver, the
# loads, the driver's distance to its farthest load, the memories that the net's box
# overlaps, and its wire per layer (routed shapes, else guides).

source flow/scripts/corner_libraries.tcl
read_corner_libraries [expr {$::env(CORNER) eq "fast" ? "BC_NLDM_LIB_FILES_T" : "WC_NLDM_LIB_FILES_T"}]
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/constraints/$::env(MODE).sdc
source build/flow/grade/long_life.tcl
set block [ord::get_db_block]

# Read the parasitics
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(GUIDES)]} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# Collect the slow pins by net
set limit 80.0
sta::redirect_file_begin $::env(OUT).violators
report_check_types -max_slew -violators -digits 4
sta::redirect_file_end
set worst {}
set channel [open $::env(OUT).violators]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> name slew]} {
        continue
    }
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net eq ""} {
        continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
        continue
    }
    set key [$db_net getName]
    set slew [expr {double($slew)}]
    if {![dict exists $worst $key] || [lindex [dict get $worst $key] 1] < $slew} {
        dict set worst $key [list $name $slew $db_net]
    }
}
close $channel

# Memories
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Describe each net
set out [open $::env(OUT) w]
set order [lsort -real -decreasing -index 1 [lmap {key value} $worst {list $key [lindex $value 1]}]]
puts "slow_nets: [llength $order] data nets over $limit ps"
foreach item $order {
    lassign [dict get $worst [lindex $item 0]] pin slew db_net
    set driver ""
    set driver_point {}
    set load_points {}
    set loads 0
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
            set driver_point [list $x $y]
        } else {
            incr loads
            lappend load_points [list $x $y]
        }
    }
    set reach 0.0
    if {[llength $driver_point]} {
        foreach point $load_points {
            set distance [expr {abs([lindex $point 0] - [lindex $driver_point 0]) + abs([lindex $point 1] - [lindex $driver_point 1])}]
            set reach [expr {max($reach, [ord::dbu_to_microns $distance])}]
        }
    }
    set box [$db_net getTermBBox]
    set over {}
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] && \
            [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
            lappend over [lindex [split [$macro getName] /] end-1]
        }
    }
    set lengths {}
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set wire_box [$shape cget -shape]
                if {[$wire_box isVia]} {
                    continue
                }
                set layer [[$wire_box getTechLayer] getName]
                set length [ord::dbu_to_microns [expr {max([$wire_box getDX], [$wire_box getDY])}]]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            }
        }
    } else {
        foreach guide [$db_net getGuides] {
            set guide_box [$guide getBox]
            set layer [[$guide getLayer] getName]
            set length [ord::dbu_to_microns [expr {max([$guide_box dx], [$guide_box dy])}]]
            if {![dict exists $lengths $layer]} {
                dict set lengths $layer 0.0
            }
            dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    puts $out [format "%-60s %6.1f ps  driver %s  loads %d  reach %.1f um  wire %.1f um (%s)  memories %s" \
        $pin $slew $driver $loads $reach $total [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] {, }] \
        [expr {[llength $over] ? [join $over {, }] : "none"}]]
}
close $out
puts "slow_nets: written to $::env(OUT)"
