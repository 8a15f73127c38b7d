# Flow constraints

# The flow reads the functional constraints with scan_en free, so that repair
# buffers the scan enable net and times the scan paths in every stage.
set scan_paths_timed 1
source flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Scan enable
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
# scan_en changes only between shift and capture, at the shift clock, and the
# shift modes time it for setup and hold against its 4 ns budget. The flow keeps
# its hold and its buffering, but not a setup check at the functional period.
set_false_path -setup -from [get_ports scan_en]

# Test-mode clock of the register flops
# In test mode the clock mux passes core_clk to the cfg_clk flops without the
# divider flop's clock-to-output, so they are clocked earlier than in operation
# and the shift modes' capture edge sees less hold on cfg_clk to core_clk paths.
# The flow repairs those paths with 50 ps of hold margin over the 8 ps of the
# other transfers.
set_clock_uncertainty -hold 58 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Scan lock-up latch
# The latch carries shift data alone. With the functional clocks it would pass
# data from a core_clk falling edge to a cfg_clk flop half a cycle later, a
# transfer that never happens: in shift, test_mode puts cfg_clk on core_clk,
# and the shift modes time that path. Its hold stays timed here.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_false_path -setup -through [get_pins -of_objects $lockup_latches -filter "direction == output"]
}
