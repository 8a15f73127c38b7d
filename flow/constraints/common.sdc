# Uncertainty, derates, ports and resets

if {![file exists build/flow/grade/long_life.tcl]} {
    error "build/flow/grade/long_life.tcl is missing: run 'make grade' first"
}
source build/flow/grade/long_life.tcl

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation and aging
set aging [expr {$aging_applies ? $grade_aging_derate : 0.0}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late [expr {1.05 + $aging}] -cell_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they take twice the cells' variation.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late [expr {1.10 + $aging}] -cell_delay [get_lib_cells */$macro]
}

# Transition limits
set_max_transition $grade_data_transition [current_design]
set_max_transition -data_path $grade_data_transition [all_clocks]
set_max_transition -clock_path $grade_clock_transition [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Resets
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
# core_rst_n and cfg_rst_n are asynchronous and reach only the first stage of their synchronizers, so the bound only keeps the wire from the pin within one core_clk period.
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs
# An asynchronous input may change at any time, so it has no hold requirement.
set_false_path -hold -from $reset_inputs

# Port budgets
source /opt/signoff/sdc.tcl
