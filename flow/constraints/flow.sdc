# Flow constraints

# The flow reads the functional constraints with scan_en free, so that repair
# buffers the scan enable net and times the scan paths in every stage.
set scan_paths_timed 1
source flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Scan enable
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
# scan_en changes only between shift and capture, at the tester's slow clock,
# and the shift modes time it against their own port budget. The flow keeps its
# hold and its buffering, but not a setup check at the functional period.
set_false_path -setup -from [get_ports scan_en]

# Scan lock-up latch
# The latch carries shift data alone. With the functional clocks it would pass
# data from a core_clk falling edge to a cfg_clk flop half a cycle later, a
# transfer that never happens: in shift, test_mode puts cfg_clk on core_clk,
# and the shift modes time that path. Its hold stays timed here.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_false_path -setup -through [get_pins -of_objects $lockup_latches -filter "direction == output"]
}
