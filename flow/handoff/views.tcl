# Abstract, netlists and layout facts

set database $::env(HANDOFF_ODB)
set output $::env(HANDOFF_OUT)

# Read the slow Liberty, which tells logic cells from physical-only ones
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
sta::redirect_string_begin
foreach path [glob $library_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*] {
    read_liberty $path
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $library_dir/$macro.lib
}
sta::redirect_string_end
read_db $database
set block [ord::get_db_block]
puts "views: read $database"

# Write the abstract
# Every layer that the block uses is blocked over the whole bounding box, the notch included.
write_abstract_lef -bloat_occupied_layers $output/lef/entropy_encoder.lef
puts "views: wrote $output/lef/entropy_encoder.lef"

# Find the physical-only masters
# Taps, fill and decaps have no Liberty cell.
set physical {}
set physical_count 0
set instance_count 0
foreach inst [$block getInsts] {
    incr instance_count
    set master [[$inst getMaster] getName]
    if {[dict exists $physical $master]} {
        dict incr physical $master
        incr physical_count
    } elseif {[get_lib_cells -quiet */$master] eq ""} {
        dict set physical $master 1
        incr physical_count
    }
}
puts "views: $instance_count instances, $physical_count physical-only of [dict size $physical] masters"

# Write the netlists
write_verilog -remove_cells [dict keys $physical] $output/verilog/entropy_encoder.v
write_verilog -include_pwr_gnd $output/verilog/entropy_encoder_physical.v
puts "views: wrote $output/verilog/entropy_encoder.v and entropy_encoder_physical.v"

# Write the layout facts for the checks
proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc microns {value} {
    return [format %.4f [ord::dbu_to_microns $value]]
}
proc box_list {layer box} {
    return "\[[quote $layer], [microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_list [[$box getTechLayer] getName] $box]
        }
    }
    # Take a supply's straps on its top layer, where the abstract puts its pin
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        set top 0
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $top} {
                    set top $level
                    set straps {}
                }
                if {$level == $top} {
                    lappend straps [box_list [[$box getTechLayer] getName] $box]
                }
            }
        }
        lappend shapes {*}$straps
    }
    lappend pins "[quote [$bterm getName]]: {\"direction\": [quote [$bterm getIoType]], \"use\": [quote [$bterm getSigType]], \"shapes\": \[[join $shapes {, }]\]}"
}
set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions [box_list [[$box getTechLayer] getName] $box]
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [quote [$layer getName]]
    }
}
set channel [open $output/facts/layout.json w]
puts $channel "{"
puts $channel "  \"database\": [quote $database],"
puts $channel "  \"die\": \[[microns [$die xMin]], [microns [$die yMin]], [microns [$die xMax]], [microns [$die yMax]]\],"
puts $channel "  \"routing_layers\": \[[join $routing_layers {, }]\],"
puts $channel "  \"obstructions\": \[[join $obstructions {, }]\],"
puts $channel "  \"instances\": $instance_count,"
puts $channel "  \"physical_only\": $physical_count,"
puts $channel "  \"physical_masters\": \[[join [lmap master [lsort [dict keys $physical]] {quote $master}] {, }]\],"
puts $channel "  \"pins\": {\n    [join $pins ",\n    "]\n  }"
puts $channel "}"
close $channel
puts "views: wrote $output/facts/layout.json"
