# Short step below the trunk layers on one trunk net

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lowest_level [[$tech findLayer M6] getRoutingLevel]
set step_layer [$tech findLayer M4]

# Take a trunk buffer's output net that has no wire below M6
set chosen ""
foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set clean 1
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {$clean && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] < $lowest_level} {
                set clean 0
                break
            }
        }
    }
    if {$clean} {
        set chosen $net
        break
    }
}
if {$chosen eq ""} {
    error "trunk_step_down: no trunk buffer net without wire below M6"
}

# Add a 0.3 um M4 piece at the driver, shorter than any cell on the net
set driver [[$chosen getITerms] 0]
foreach iterm [$chosen getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
set box [$driver getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath $step_layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [$block micronsToDbu 0.3]}] $y
$encoder end
puts "trunk_step_down: [$chosen getName] has a 0.3 um M4 piece at its driver"
set channel [open $::env(CASE_OUT).nets w]
puts $channel [$chosen getName]
close $channel
write_db $::env(CASE_OUT)
puts "trunk_step_down: wrote $::env(CASE_OUT)"
