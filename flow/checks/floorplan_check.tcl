# Floorplan and scan check

set results $::env(FLOW_RESULTS)

# Read a setting of the flow configuration
proc flow_setting {name} {
    set channel [open flow/config.mk]
    set text [read $channel]
    close $channel
    if {![regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value]} {
        error "floorplan_check: $name is not set in flow/config.mk"
    }
    return [string trim $value]
}

set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
source flow/scripts/footprint.tcl
read_db $placed
set block [ord::get_db_block]
set failures 0

proc report_item {name passed detail} {
    global failures
    if {$passed} {
        puts "floorplan_check: PASS $name: $detail"
    } else {
        puts "floorplan_check: FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# True where two boxes share area, not only an edge
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set tolerance 0.0005
    return [expr {$ax0 < $bx1 - $tolerance && $bx0 < $ax1 - $tolerance && $ay0 < $by1 - $tolerance && $by0 < $ay1 - $tolerance}]
}

set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
lassign [notch_box $die] notch_x notch_y
set margin $::footprint_margin
set notch [list $notch_x $notch_y $die_x1 $die_y1]
set keep_out [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_x1 $die_y1]
puts "floorplan_check: $placed"
puts "floorplan_check: die $die, notch $notch"

# Check the aspect ratio and the column floor
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
report_item aspect [expr {abs($aspect - $::footprint_aspect) < 0.01}] "bounding box [format %.3f $aspect]:1"

# Check the outline fixed at RTL freeze
# The floorplan script derives the outline from the synthesized area, which gave this
# die for the frozen netlist. A later netlist must keep it.
set frozen_width 316.656
set frozen_height 197.910
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
report_item frozen_outline [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] \
    "die [format %.3f $die_width] x [format %.3f $die_height] um, frozen $frozen_width x $frozen_height um"
set core_height [expr {$core_y1 - $core_y0}]
report_item column_floor [expr {$core_height >= $::footprint_column_floor}] \
    "core height [format %.2f $core_height] um, floor $::footprint_column_floor um"

# Check utilization of the L from the synthesized area
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $results/1_synth.odb
set synthesized 0.0
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synthesized [expr {$synthesized + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($die_x1 - $notch_x) * ($die_y1 - $notch_y)}]
set planned [expr {100.0 * $synthesized / $l_area}]
report_item utilization [expr {abs($planned - 100.0 * $::footprint_utilization) <= 1.0}] \
    "synthesized [format %.1f $synthesized] um2 over L core [format %.1f $l_area] um2 = [format %.1f $planned]%"
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts "floorplan_check: placed cells, taps and macros fill [format %.1f [expr {100.0 * $placed_area / $l_area}]]% of the L"

# Check that the notch is empty
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_microns [$inst getBBox]] $keep_out]} {
        lappend intruders [$inst getName]
    }
}
report_item notch_cells [expr {![llength $intruders]}] "[llength $intruders] instances in the notch [lrange $intruders 0 4]"
set rows {}
foreach row [$block getRows] {
    if {[overlaps [box_microns [$row getBBox]] $keep_out]} {
        lappend rows [$row getName]
    }
}
report_item notch_rows [expr {![llength $rows]}] "[llength $rows] rows in the notch"
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps [box_microns $box] $notch]} {
                lappend pins [$bterm getName]
            }
        }
    }
}
report_item notch_pins [expr {![llength $pins]}] "[llength $pins] pins in the notch [lrange $pins 0 4]"
set straps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps [box_microns $box] $notch]} {
                incr straps
            }
        }
    }
}
report_item notch_straps [expr {$straps == 0}] "$straps supply shapes in the notch"
set placement_blocked 0
foreach blockage [$block getBlockages] {
    lassign [box_microns [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= [lindex $keep_out 0] + 0.001 && $y0 <= [lindex $keep_out 1] + 0.001 && $x1 >= $die_x1 - 0.001 && $y1 >= $die_y1 - 0.001} {
        set placement_blocked 1
    }
}
report_item notch_placement_blockage $placement_blocked "hard placement blockage over the notch"
set unblocked {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
        lassign [box_microns [$obstruction getBBox]] x0 y0 x1 y1
        if {[[$obstruction getBBox] getTechLayer] eq $layer && $x0 <= $notch_x + 0.001 && $y0 <= $notch_y + 0.001 && $x1 >= $die_x1 - 0.001 && $y1 >= $die_y1 - 0.001} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend unblocked [$layer getName]
    }
}
report_item notch_routing_blockage [expr {![llength $unblocked]}] "layers open in the notch: [expr {[llength $unblocked] ? $unblocked : "none"}]"

# Find the macros and the edge their pins are on
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc pin_side {inst} {
    set box [box_microns [$inst getBBox]]
    set width [microns [[$inst getMaster] getWidth]]
    set local {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend local [expr {[microns [expr {[$geometry xMin] + [$geometry xMax]}]] / 2.0}]
            }
        }
    }
    set average [expr {[tcl::mathop::+ {*}$local] / [llength $local]}]
    set west [expr {$average < $width / 2.0}]
    if {[$inst getOrient] in {MY R180}} {
        set west [expr {!$west}]
    }
    return [expr {$west ? "west" : "east"}]
}

# Check macro orientation and placement
set bad_orientation {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orientation "[$inst getName] [$inst getOrient]"
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001 || \
        [overlaps [list $x0 $y0 $x1 $y1] $keep_out] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend outside [$inst getName]
    }
}
report_item macro_orientation [expr {![llength $bad_orientation]}] \
    "[llength $macros] macros, [llength $bad_orientation] not R0 or MY [lrange $bad_orientation 0 3]"
report_item macro_placement [expr {![llength $outside]}] "[llength $outside] macros outside the L core or not fixed [lrange $outside 0 3]"

# Check keep-outs and channels
# A macro keeps a halo free of rows, and the 10 um in front of its pin edge free of other macros.
set halo_x [flow_setting MACRO_ROWS_HALO_X]
set halo_y [flow_setting MACRO_ROWS_HALO_Y]
set crowded {}
set narrow {}
set channel [expr {$::footprint_channel - 0.1}]
foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set halo [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    foreach row [$block getRows] {
        if {[overlaps [box_microns [$row getBBox]] $halo]} {
            lappend crowded "[$inst getName] [$row getName]"
            break
        }
    }
    if {[pin_side $inst] eq "west"} {
        set front [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    } else {
        set front [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [box_microns [$other getBBox]] $front]} {
            lappend narrow "[$inst getName] faces [$other getName]"
        }
    }
}
report_item macro_halo [expr {![llength $crowded]}] "[llength $crowded] macros with rows inside their ${halo_x} x ${halo_y} um halo [lrange $crowded 0 1]"
report_item macro_channel [expr {![llength $narrow]}] "[llength $narrow] pin edges with another macro within $::footprint_channel um [lrange $narrow 0 1]"

# Check pin sides
proc expected_side {name} {
    switch -glob $name {
        coef* {return west}
        size_report_* {return notch}
        cfg_* {return east}
        default {return south}
    }
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [expected_side $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [box_microns $box]
        }
    }
    if {![llength $boxes]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    switch $side {
        west {set good [expr {abs($x0 - $die_x0) < 0.001}]}
        east {set good [expr {abs($x1 - $die_x1) < 0.001 && $y1 <= $notch_y}]}
        south {set good [expr {abs($y0 - $die_y0) < 0.001}]}
        notch {set good [expr {abs($y1 - $notch_y) < 0.001 && $x0 >= $notch_x && $x1 <= $die_x1}]}
    }
    if {!$good} {
        lappend misplaced "$name not on the $side edge"
    }
}
report_item pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 3]"

# Check routing layers
set layer_numbers {}
set number 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        incr number
        dict set layer_numbers [$layer getName] $number
    }
}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[dict get $layer_numbers [[$box getTechLayer] getName]] > 7} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set top_layer [flow_setting MAX_ROUTING_LAYER]
set bottom_layer [flow_setting MIN_ROUTING_LAYER]
report_item signal_layers [expr {![llength $high_pins] && [dict get $layer_numbers $top_layer] <= 7 && [dict get $layer_numbers $bottom_layer] >= 1}] \
    "signals on $bottom_layer to $top_layer, [llength $high_pins] pins above M7"
set strap_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            lassign [box_microns $box] x0 y0 x1 y1
            if {max($x1 - $x0, $y1 - $y0) > 5.0} {
                dict set strap_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set strap_layers [lsort [dict keys $strap_layers]]
# Rails on M1 and M2, thin M7 straps that join them, and the mesh on M8 and M9
# (the specification's section Power grid).
report_item supply_layers [expr {$strap_layers eq {M1 M2 M7 M8 M9}}] "rails and straps on $strap_layers"
source build/flow/grade/long_life.tcl
report_item trunk_layers [expr {$grade_trunk_layers eq {M6 M7}}] "clock trunk layers $grade_trunk_layers"

# Trace a net back through buffers to the port that drives it
proc driving_port {net} {
    global port_of_net
    if {[info exists port_of_net($net)]} {
        return $port_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set port [driving_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set port_of_net($net) $port
    return $port
}

# Check scan flops
# Every flop is a scan flop but the reset synchronizer stages, which stay out of the chains.
set plain {}
set scanned_synchronizers {}
set loose_enable {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set synchronizer [expr {[string match u_clock_reset/* $name] && [regexp {stage[12]} $name]}]
    if {[regexp {^SDF} $master]} {
        incr scan_flops
        if {$synchronizer} {
            lappend scanned_synchronizers $name
        }
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [driving_port $enable] ne "scan_en"} {
            lappend loose_enable $name
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && !$synchronizer} {
        lappend plain $name
    }
}
report_item scan_flops [expr {![llength $plain] && ![llength $scanned_synchronizers] && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 2], [llength $scanned_synchronizers] synchronizer stages in scan"
report_item scan_enable [expr {![llength $loose_enable]}] "[llength $loose_enable] scan flops whose SE is not driven from scan_en"

if {$failures} {
    puts "floorplan_check: $failures checks failed"
    exit 1
}
puts "floorplan_check: all checks passed"
