# Scan chains

# The flops are stitched by placement into chains of equal length, one clock
# gate's branch after another. Where a chain passes from one gated branch to
# the next, a lock-up latch on the launching branch holds the data for half a
# cycle, since the trees of two lanes may differ by most of the skew limit.
# Flops on the clock mux branch (cfg_clk) close the last chain behind a lock-up
# latch of their own.
set block [ord::get_db_block]
set database [ord::get_db]
set chain_count 16
set band_height [ord::microns_to_dbu 3.0]

# Find where a net's clock comes from through buffers
# The root is the port or the clock mux, found through the clock gates as well;
# the branch is the last clock gate, or the root where there is none.
proc clock_source {net kind} {
    set key $kind/[$net getName]
    if {![info exists ::clock_sources($key)]} {
        set ::clock_sources($key) [trace_clock_source $net $kind]
    }
    return $::clock_sources($key)
}

proc clock_root {net} {
    return [clock_source $net root]
}

proc clock_branch {net} {
    return [clock_source $net branch]
}

proc trace_clock_source {net kind} {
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
        if {[regexp {^ICG} $master] && $kind eq "root"} {
            return [clock_source [[$inst findITerm CLK] getNet] $kind]
        }
        if {[regexp {^(BUF|HB)} $master]} {
            return [clock_source [[$inst findITerm A] getNet] $kind]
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
set branch_flops [dict create]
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
        dict lappend branch_flops [clock_branch [[$inst findITerm CLK] getNet]] $inst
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

# Order the branches from left to right, and each branch's flops by place
set keyed {}
dict for {branch flops} $branch_flops {
    set sum 0
    foreach inst $flops {
        incr sum [lindex [center $inst] 0]
    }
    lappend keyed [list [expr {$sum / [llength $flops]}] $branch]
}
set core_order {}
foreach item [lsort -integer -index 0 $keyed] {
    set branch [lindex $item 1]
    puts "scan_chains: branch $branch, [llength [dict get $branch_flops $branch]] flops"
    lappend core_order {*}[serpentine [dict get $branch_flops $branch] $band_height]
}

# Split the ordered flops into chains, a lock-up latch at each change of branch
proc with_lockups {flops} {
    set elements {}
    set previous_branch ""
    foreach inst $flops {
        set branch [clock_branch [[$inst findITerm CLK] getNet]]
        if {$previous_branch ne "" && $branch ne $previous_branch} {
            lappend elements branch_lockup
        }
        lappend elements $inst
        set previous_branch $branch
    }
    return $elements
}

set chains {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    lappend chains [with_lockups [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
lappend chains [concat [with_lockups [lrange $core_order [expr {($chain_count - 1) * $length}] end]] \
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
    set branch_lockups 0
    foreach element [lindex $chains $chain] {
        # The clock mux's latch keeps its own name, which the constraints use.
        if {$element in {lockup branch_lockup}} {
            if {$element eq "lockup"} {
                set name scan_lockup_$chain
            } else {
                set name scan_branch_lockup_${chain}_$branch_lockups
                incr branch_lockups
            }
            set latch [odb::dbInst_create $block $latch_master $name]
            lassign [center $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [output_net $block [$latch findITerm Q] ${name}_q]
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
    puts "scan_chains: chain $chain, [llength [lindex $chains $chain]] elements, $branch_lockups branch lock-up latches, ends at [$previous getName]"
}
