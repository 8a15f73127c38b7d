# Scan chains

# The flops are stitched by placement into chains of equal length. Flops on the
# clock mux branch (cfg_clk) close the last chain behind a lock-up latch, so
# that every other link stays between flops of one clock branch.
set block [ord::get_db_block]
set database [ord::get_db]
set chain_count 16
set band_height [ord::microns_to_dbu 3.0]

# Find the clock root of a net through clock gates and buffers
proc clock_root {net} {
    set name [$net getName]
    if {![info exists ::clock_roots($name)]} {
        set ::clock_roots($name) [trace_clock_root $net]
    }
    return $::clock_roots($name)
}

proc trace_clock_root {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [clock_root [[$inst findITerm CLK] getNet]]
        }
        if {[regexp {^(BUF|HB)} $master]} {
            return [clock_root [[$inst findITerm A] getNet]]
        }
        return [$inst getName]
    }
    error "scan_chains: net [$net getName] has no driver"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order cells along bands that run left and right in turn
proc serpentine {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# Collect the scan flops by clock branch
set core_flops {}
set mux_flops {}
set mux_root u_clock_reset/u_clock_mux/u_mux
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    # Leave the divider out, since its output is a clock
    if {[string match u_clock_reset/u_divider_flop* [$inst getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "core_clk"} {
        lappend core_flops $inst
    } elseif {$root eq $mux_root} {
        lappend mux_flops $inst
    } else {
        error "scan_chains: [$inst getName] is clocked from $root"
    }
}
set total [expr {[llength $core_flops] + [llength $mux_flops]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
puts "scan_chains: [llength $core_flops] core_clk flops, [llength $mux_flops] cfg_clk flops, chains of $length"
if {[llength $mux_flops] > $length} {
    error "scan_chains: the cfg_clk flops do not fit in one chain"
}

# Split the ordered flops into chains
set core_order [serpentine $core_flops $band_height]
set chains {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    lappend chains [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [concat [lrange $core_order [expr {($chain_count - 1) * $length}] end] \
    [list lockup] [serpentine $mux_flops $band_height]]

# Drive a pin from a net, or from a new net named after the driver
proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to its scan_out port
set latch_master [$database findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$database findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach element [lindex $chains $chain] {
        if {$element eq "lockup"} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
            lassign [center $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [output_net $block [$latch findITerm Q] scan_lockup_${chain}_q]
            continue
        }
        set scan_input [$element findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $block [$element findITerm QN] [$element getName]_qn]
        set previous $element
    }

    # Free the port from its tie cell and drive it from the chain's last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    lassign [center $previous] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    puts "scan_chains: chain $chain, [llength [lindex $chains $chain]] elements, ends at [$previous getName]"
}
