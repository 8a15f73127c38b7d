# Vt recovery

# Swap SLVT cells back to LVT where their paths keep margin, so that SLVT stays
# within a quarter of the cells. Footprints match across Vt flavors, so the
# swap needs no new placement.
set block [ord::get_db_block]
set database [ord::get_db]
set share_limit 0.24
set slack_floor 50

estimate_parasitics -global_routing

# Count logic cells and rank SLVT cells by slack
set logic_cells 0
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr logic_cells
    if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
        continue
    }
    set twin [$database findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
    }
    lappend candidates [list $slack [$inst getName] $twin]
}
set slvt [llength $candidates]
set excess [expr {$slvt - int($share_limit * $logic_cells)}]
puts "vt_recover: $slvt SLVT of $logic_cells cells, [expr {max($excess, 0)}] to swap"

# Swap the cells with the most slack, in batches, and undo a batch that costs slack
set before [sta::worst_slack_cmd max]
set swapped 0
set batch_size 500
set ranked [lsort -real -decreasing -index 0 $candidates]
for {set start 0} {$swapped < $excess && $start < [llength $ranked]} {incr start $batch_size} {
    set batch {}
    foreach candidate [lrange $ranked $start [expr {$start + $batch_size - 1}]] {
        lassign $candidate slack name twin
        if {$slack < $slack_floor || $swapped + [llength $batch] >= $excess} {
            break
        }
        set inst [$block findInst $name]
        lappend batch [list $inst [$inst getMaster]]
        $inst swapMaster $twin
    }
    if {![llength $batch]} {
        break
    }
    set after [sta::worst_slack_cmd max]
    if {$after < min($before, 0) - 1} {
        foreach item $batch {
            lassign $item inst master
            $inst swapMaster $master
        }
        puts "vt_recover: batch at rank $start undone, worst slack would be $after"
        continue
    }
    incr swapped [llength $batch]
}
puts "vt_recover: $swapped cells swapped to LVT, SLVT now [expr {100.0 * ($slvt - $swapped) / $logic_cells}]% of cells"
report_worst_slack -max
report_worst_slack -min
