# Register clocked from the clock root

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]

# Take the scan flop farthest from the clock port
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set chosen ""
set farthest -1
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$port_box xMin]) + abs([$box yMin] - [$port_box yMin])}]
    if {$distance > $farthest} {
        set chosen $inst
        set farthest $distance
    }
}

# Move its clock pin onto the port net
set clock_pin [$chosen findITerm CLK]
puts "sink_on_root: moving [$chosen getName]/CLK from [[$clock_pin getNet] getName] to [$root getName], [ord::dbu_to_microns $farthest] um from the port"
$clock_pin disconnect
$clock_pin connect $root
write_db $::env(CASE_OUT)
puts "sink_on_root: wrote $::env(CASE_OUT)"
