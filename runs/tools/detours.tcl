# Detoured nets on a global route
# Environment: ODB, a database with guides (5_1_grt.odb). A signal net with a
# box of 10 um or more (half-perimeter of its pins' cells) counts as detoured
# when its guides longer than 2 um add up to over twice the box. The ten worst
# are listed with their ratio, guide length, box and name.

read_db $::env(ODB)
set block [ord::get_db_block]
set shortest [ord::microns_to_dbu 2.0]
set counted 0
set guided 0
set detoured {}

foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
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
    if {$x0 eq ""} {
        continue
    }
    set span [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
    if {$span < 10.0} {
        continue
    }
    incr counted
    set length 0.0
    if {[llength [$net getGuides]]} {
        incr guided
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set run [expr {max([$box dx], [$box dy])}]
        if {$run > $shortest} {
            set length [expr {$length + [ord::dbu_to_microns $run]}]
        }
    }
    if {$length > 2.0 * $span} {
        lappend detoured [list [expr {$length / $span}] $length $span [$net getName]]
    }
}

if {!$counted || !$guided} {
    error "detours: $counted signal nets with a box of 10 um or more, $guided with guides, in $::env(ODB)"
}
puts "detours: [llength $detoured] of $counted signal nets with a box of 10 um or more have guides over twice their box"
foreach row [lrange [lsort -real -decreasing -index 0 $detoured] 0 9] {
    puts [format "  %.2f %7.1f %6.1f %s" {*}$row]
}
