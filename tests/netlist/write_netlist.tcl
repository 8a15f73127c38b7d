# Netlist for gate-level simulation

set database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_VERILOG)
read_db $database
set block [ord::get_db_block]

# Find the masters without signal pins
# Taps, fillers and decaps have no simulation model, so they are left out of the netlist.
set used {}
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $name
    }
}
puts "write_netlist: [llength [$block getInsts]] instances of [dict size $used] masters"
puts "write_netlist: left out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $netlist
puts "write_netlist: wrote $netlist"
