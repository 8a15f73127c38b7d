# Clock tree preparation

# Stitch the scan chains
source $::env(FLOW_DIR)/scripts/scan_chains.tcl
global_connect

# Take the memories and the divider off the clock nets
# The tree builder gives macros that share a net with flops a tree of their
# own, clocked well ahead of the flops, so they hang on the register tree's
# leaves once it is built. Memories behind a bank gate have the net to
# themselves and keep it. The divider goes back on the port net, ahead of
# every buffer, so that cfg_clk starts early.
proc has_register_clock {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins {clk rclk wclk}
    } elseif {[string match u_clock_reset/u_divider_flop* [$inst getName]]} {
        set pins {CLK}
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$master isBlock] && ![has_register_clock [$iterm getNet]]} {
            continue
        }
        lappend ::detached_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts_prepare: [llength $::detached_clock_pins] clock pins detached"

# Estimate clock wires on the trunk layers
set_wire_rc -clock -layer M6
