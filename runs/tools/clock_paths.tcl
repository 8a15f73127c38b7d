# Latest core_clk sinks and their tree paths
# Environment: ODB, CORNER (slow or fast), MODE, SPEF for the parasitics (else
# estimated from placement with clock wires on M6, as the tree stage does), OUT
# for the report. The report gives, for each group of the tree (the buffers
# clock_region_N, by the buffers that the tree builder named after them), its sinks' mean and
# latest arrival, then the paths of the latest sinks stage by stage: cell,
# arrival and slew at its input, and its output net's fanout and box.

source flow/scripts/corner_libraries.tcl
read_corner_libraries [expr {$::env(CORNER) eq "fast" ? "BC_NLDM_LIB_FILES_T" : "WC_NLDM_LIB_FILES_T"}]
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/constraints/$::env(MODE).sdc
set block [ord::get_db_block]

# Read the parasitics
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc arrival {pin} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [expr {$latest * 1e12}]
}

# The property is in the library's time unit, ps on ASAP7
proc slew {pin} {
    return [get_property [get_pins $pin] slew_max]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Walk the tree and record each sink's path of tree cells
set ::sinks {}
proc walk {net path} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$inst getName] eq "u_clock_reset/u_clock_mux/u_mux"} {
            continue
        }
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                walk [$output getNet] [concat $path [list $name]]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend ::sinks [list $name $path]
        }
    }
}
walk [[$block findBTerm core_clk] getNet] {}

# Group the sinks by their last group buffer or lane gate
set groups {}
foreach sink $::sinks {
    lassign $sink name path
    set group root
    foreach cell $path {
        if {[regexp {clock_region_(?:net_)?([0-9]+)} $cell -> number]} {
            set group clock_region_$number
        }
    }
    dict lappend groups $group [list [arrival $name] $name $path]
}

set out [open $::env(OUT) w]
puts $out [format "%-60s %6s %8s %8s" group sinks mean latest]
set latest_all {}
dict for {group members} $groups {
    set sum 0.0
    set latest 0.0
    foreach member $members {
        set sum [expr {$sum + [lindex $member 0]}]
        set latest [expr {max($latest, [lindex $member 0])}]
        lappend latest_all $member
    }
    puts $out [format "%-60s %6d %8.1f %8.1f" $group [llength $members] [expr {$sum / [llength $members]}] $latest]
}

# Print the paths of the latest sinks, or with BY_GROUP=1 of each group's latest sink
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5}]
set printed [lrange [lsort -real -decreasing -index 0 $latest_all] 0 [expr {$count - 1}]]
if {[info exists ::env(BY_GROUP)] && $::env(BY_GROUP)} {
    set printed [dict values [dict map {group members} $groups {lindex [lsort -real -decreasing -index 0 $members] 0}]]
}
foreach member $printed {
    lassign $member late name path
    puts $out "\n$name at [format %.1f $late] ps"
    foreach pin [concat $path [list $name]] {
        set inst [$block findInst [file dirname $pin]]
        set line [format "  %-58s %-24s %7.1f ps %6.1f ps" $pin [[$inst getMaster] getName] [arrival $pin] [slew $pin]]
        set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set net [$output getNet]
            set x0 ""
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x0 eq ""} {
                    lassign [list $x $y $x $y] x0 y0 x1 y1
                }
                lassign [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]] x0 y0 x1 y1
            }
            append line [format "  fanout %3d  box (%.1f %.1f)-(%.1f %.1f)" [expr {[llength [$net getITerms]] - 1}] \
                [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
        puts $out $line
    }
}
close $out
puts "clock_paths: report in $::env(OUT)"
