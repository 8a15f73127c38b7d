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

# Replace its wire by M3 paths from the driver to each load
route_on_layers $chosen 3 3
puts "trunk_on_m3: [$chosen getName] rerouted on M3"
set channel [open $::env(CASE_OUT).nets w]
puts $channel [$chosen getName]
close $channel
write_db $::env(CASE_OUT)
puts "trunk_on_m3: wrote $::env(CASE_OUT)"
