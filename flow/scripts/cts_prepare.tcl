# Clock tree preparation

# Stitch the scan chains
source $::env(FLOW_DIR)/scripts/scan_chains.tcl
global_connect

set block [ord::get_db_block]
set database [ord::get_db]

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "cts_prepare: [[$iterm getNet] getName] has no driver"
}

# Find the clock gates
# A lane gate hangs on the port net, a bank gate on the tree of a lane gate.
set ::lane_gates {}
set ::bank_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[llength [[[$inst findITerm CLK] getNet] getBTerms]]} {
        lappend ::lane_gates [$inst getName]
    } else {
        lappend ::bank_gates [$inst getName]
    }
}
puts "cts_prepare: [llength $::lane_gates] lane gates, [llength $::bank_gates] bank gates"

# Size the clock gates
# The wrapper's ICGx2 gives 120 ps of slew into 20 fF at SS. A bank gate drives
# four memory clock buffers, a lane gate the root buffer of its tree.
set gate_master [$database findMaster $::env(CTS_GATE_CELL)]
foreach name [concat $::lane_gates $::bank_gates] {
    [$block findInst $name] swapMaster $gate_master
}

# Place the cfg_clk source beside the clock root, sized for clock slew
# The divider is then clocked from the root, and cfg_clk runs to its flops on
# a trunk of its own. At the far end of the core tree the divider came 150 ps
# after the root and cfg_clk 430 ps. The cells on the divider's output go
# along, so that its QN net stays short. The synthesized INVx1 and the mux's
# AO22x2 gave 120 ps of slew.
set port_box [[$block findBTerm core_clk] getBBox]
set site_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + [ord::microns_to_dbu 2.0]}]
set site_y [expr {[$port_box yMax] + [ord::microns_to_dbu 4.0]}]
set mux [$block findInst u_clock_reset/u_clock_mux/u_mux]
set divider [$block findInst [get_full_name [get_cells u_clock_reset/u_divider_flop*]]]
set source_cells [list $divider SDFHx4_ASAP7_75t_SL]
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $divider} {
        lappend source_cells $inst [expr {$inst eq [driver_of [$mux findITerm B1]] ? "INVx3_ASAP7_75t_SL" : ""}]
    }
}
lappend source_cells $mux AO22x2_ASAP7_75t_SL [driver_of [$mux findITerm B2]] ""
foreach {inst master} $source_cells {
    if {$master ne ""} {
        $inst swapMaster [$database findMaster $master]
    }
    $inst setLocation $site_x $site_y
    incr site_x [expr {[[$inst getMaster] getWidth] + [ord::microns_to_dbu 0.5]}]
    puts "cts_prepare: [$inst getName] ([[$inst getMaster] getName]) beside the clock root"
}
set ::mux_location [$mux getLocation]

# Size the buffer of the forwarded clock port
set ::port_buffer ""
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && \
        [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
        $inst swapMaster [$database findMaster $::env(CTS_TRUNK_CELL)]
        set ::port_buffer [$inst getName]
        puts "cts_prepare: [$inst getName] ([[$inst getMaster] getName]) drives the forwarded clock"
    }
}

# Take every pin off the clock nets that the tree builder must not see
# The builder gives clock gates and memories a tree of their own and pads the
# register tree to meet them, which put 225 ps of delay buffers on every flop.
# Gates, memories, the divider, the mux's test input and the forwarded clock's
# buffer are hung on the built trees in the finishing step. With that buffer
# gone, cfg_clk also loses a root stage that the builder put ahead of its flops.
set ::detached_clock_pins {}
proc detach_clock_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return
    }
    lappend ::detached_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        foreach pin {clk rclk wclk} {
            detach_clock_pin $inst $pin
        }
    } elseif {$inst eq $divider || $name in [concat $::lane_gates $::bank_gates]} {
        detach_clock_pin $inst CLK
    } elseif {$inst eq $mux} {
        detach_clock_pin $inst A1
    } elseif {$name eq $::port_buffer} {
        detach_clock_pin $inst A
    }
}
puts "cts_prepare: [llength $::detached_clock_pins] clock pins detached"

# Give each lane gate output a clock of its own, so that its tree is built
# The finishing step deletes these clocks before it reads the constraints again.
set period [get_property [get_clocks core_clk] period]
foreach name $::lane_gates {
    create_clock -name "lane_tree_[llength [get_clocks -quiet lane_tree_*]]" -period $period \
        [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

# Limit the fanout of every tree buffer
# The builder otherwise lets its last level drive 15 leaf buffers up to 100 um
# apart, at 80 to 140 ps of slew. The finishing step lifts the limit.
set_max_fanout 8 [current_design]

# Estimate clock wires on the trunk layers
set_wire_rc -clock -layer M6
