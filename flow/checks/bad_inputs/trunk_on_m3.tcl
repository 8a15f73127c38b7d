# Clock trunk net rerouted on M3

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Take the net after a root buffer that drives another tree buffer
# (a buffer on the port net may drive a register alone, such as the divider
# flop's leaf buffer, and its net is then a leaf net, not a trunk)
set chosen ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set chosen $net
        }
    }
    if {$chosen ne ""} {
        break
    }
}
if {$chosen eq "" || $chosen eq "NULL"} {
    error "trunk_on_m3: no buffer on the clock port net"
}

# Lay it on M6 and M7 alone for the clean input
source [file dirname [info script]]/trunk_clean.tcl
puts "trunk_on_m3: [$chosen getName] laid on M6 and M7 to [route_on_trunk_layers $chosen] loads"
write_db [file rootname $::env(CASE_OUT)]_clean.odb

# Replace its wire by straight M3 paths from the driver to each load
set layer [[[ord::get_db] getTech] findLayer M3]
set driver ""
foreach iterm [$chosen getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
    }
}
set x0 [expr {([$driver xMin] + [$driver xMax]) / 2}]
set y0 [expr {([$driver yMin] + [$driver yMax]) / 2}]
if {[$chosen getWire] ne "NULL"} {
    odb::dbWire_destroy [$chosen getWire]
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $chosen]
foreach iterm [$chosen getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set box [$iterm getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x0 $y1
    $encoder addPoint $x1 $y1
}
$encoder end
puts "trunk_on_m3: [$chosen getName] rerouted on M3"
set channel [open $::env(CASE_OUT).nets w]
puts $channel [$chosen getName]
close $channel
write_db $::env(CASE_OUT)
puts "trunk_on_m3: wrote $::env(CASE_OUT)"
