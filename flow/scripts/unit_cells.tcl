# Cells per unit

set block [ord::get_db_block]
set counts [dict create]
set areas [dict create]
set flavors [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {[llength $path] > 2} {
        set unit [join [lrange $path 0 1] /]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
    }
    incr total
}

# Write the table
set report [open $::env(REPORTS_DIR)/synth_units.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "%-48s %8s %10s" unit cells area_um2]
    foreach unit [lsort [dict keys $counts]] {
        puts $channel [format "%-48s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    }
    puts $channel [format "%-48s %8d" total $total]
    dict for {flavor count} $flavors {
        puts $channel [format "flavor %-4s %8d cells  %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
    }
}
close $report
