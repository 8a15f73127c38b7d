# Short step below the trunk layers on one trunk net

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lowest_level [[$tech findLayer M6] getRoutingLevel]
set step_layer [$tech findLayer M4]

# Take a trunk buffer's output net that drives another tree buffer, and lay it
# on M6 and M7 alone for the clean input
source [file dirname [info script]]/trunk_clean.tcl
set chosen ""
foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set chosen $net
        }
    }
    if {$chosen ne ""} {
        break
    }
}
if {$chosen eq ""} {
    error "trunk_step_down: no trunk buffer net that drives a tree buffer"
}
puts "trunk_step_down: [$chosen getName] laid on M6 and M7 to [route_on_trunk_layers $chosen] loads"
write_db [file rootname $::env(CASE_OUT)]_clean.odb

# Add a 0.3 um M4 piece at the driver, shorter than any cell on the net
set driver [lindex [$chosen getITerms] 0]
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
