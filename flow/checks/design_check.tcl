# Vt mix and utilization check

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_RESULTS)/6_final.odb"}]
set synthesized_database [expr {[info exists ::env(CHECK_SYNTH_ODB)] ? $::env(CHECK_SYNTH_ODB) : "$::env(FLOW_RESULTS)/1_synth.odb"}]
source flow/scripts/footprint.tcl
read_db $database
puts "design_check: $database"
set block [ord::get_db_block]
set failures 0

proc report_item {name passed detail} {
    global failures
    if {$passed} {
        puts "design_check: PASS $name: $detail"
    } else {
        puts "design_check: FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# True for taps, fill and decaps, which have supply pins only
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# Sort the instances
# The requirement counts cells, so physical-only cells are left out of both the count and the area.
set flavours {LVT 0 RVT 0 SLVT 0}
set unknown {}
set physical 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[physical_only $master]} {
        incr physical
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    switch -regexp [$master getName] {
        {_SL$} {dict incr flavours SLVT}
        {_R$} {dict incr flavours RVT}
        {_L$} {dict incr flavours LVT}
        default {lappend unknown [$master getName]}
    }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $flavours]] + [llength $unknown]}]
puts "design_check: $cells standard cells, $physical physical-only cells left out"

# Check the Vt mix
set slvt_limit 25.0
set mix {}
foreach flavour {LVT RVT SLVT} {
    set count [dict get $flavours $flavour]
    dict set percent $flavour [expr {$cells ? 100.0 * $count / $cells : 0.0}]
    lappend mix "$flavour $count ([format %.1f [dict get $percent $flavour]]%)"
}
report_item vt_flavour [expr {$cells > 0 && ![llength $unknown]}] "[llength $unknown] cells of no known flavour [lrange [lsort -unique $unknown] 0 3]"
report_item vt_mix [expr {$cells > 0 && [dict get $percent SLVT] <= $slvt_limit}] "[join $mix {, }], SLVT limit $slvt_limit%"

# Measure the utilization of the L
# The L core is the core box less the notch, as the outline script derives it.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign [notch_box $die_box] notch_x notch_y
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set l_area [expr {$core_area - ($die_x1 - $notch_x) * ($die_y1 - $notch_y)}]
set cell_percent [expr {100.0 * $cell_area / $l_area}]
set total_percent [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts "design_check: L core [format %.1f $l_area] um2, standard cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "design_check: utilization of the L [format %.1f $cell_percent]% standard cells, [format %.1f $total_percent]% with macros"

# Check the outline against the starting utilization
# The outline was sized for the synthesized cells and macros to fill 52% of the L core, and it is
# fixed from then on, so the same ratio on this database shows that the L is still the specified one.
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $synthesized_database
set synthesized 0.0
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
    set synthesized [expr {$synthesized + [master_area [$inst getMaster]]}]
}
set start_percent [expr {100.0 * $synthesized / $l_area}]
set target [expr {100.0 * $::footprint_utilization}]
report_item utilization [expr {abs($start_percent - $target) <= 1.0}] \
    "synthesized [format %.1f $synthesized] um2 over the L core = [format %.1f $start_percent]% (start $target%), now [format %.1f $total_percent]%"

if {$failures} {
    puts "design_check: $failures checks failed"
    exit 1
}
puts "design_check: all checks passed"
