# SLVT-heavy cell mix

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set database [ord::get_db]

# Swap LVT and RVT cells for their SLVT twins until 40% are SLVT
set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lappend logic $inst
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set target [expr {int(0.4 * [llength $logic])}]
set swapped 0
foreach inst $logic {
    if {$slvt >= $target} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|R)$} $name -> stem]} {
        continue
    }
    set twin [$database findMaster ${stem}_SL]
    if {$twin eq "NULL"} {
        continue
    }
    $inst swapMaster $twin
    incr slvt
    incr swapped
}
puts "slvt_heavy: $swapped cells swapped, $slvt of [llength $logic] core cells now SLVT"
write_db $::env(CASE_OUT)
puts "slvt_heavy: wrote $::env(CASE_OUT)"
