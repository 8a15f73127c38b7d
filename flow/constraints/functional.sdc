# Functional clocks and interfaces

# Hold the test controls
# test_mode 0 steers the clock mux to the divider, as in operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en 0 selects the functional data input of every scan flop and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# core_clk
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
set clock_mux_output [get_pins u_clock_reset/u_clock_mux/u_mux/Y]
# Defined on the clock mux output behind the divider flop, because the tree builder stops on a generated clock at the divider's own pin.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $clock_mux_output

# cfg_clk_out
# The forwarded clock is the register master's clock, so the AXI4-Lite port is timed against it at the pin.
create_generated_clock -name cfg_clk_out -source $clock_mux_output -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

source flow/constraints/common.sdc

# Coefficient inputs
set core_reference [at_mean_arrival core_clk]
set coefficient_inputs [get_ports {coef*_tdata* coef*_tvalid coef*_tlast coef*_tuser*}]
set_input_delay {*}$core_reference -max 500 $coefficient_inputs
set_input_delay {*}$core_reference -min 0 $coefficient_inputs
set_output_delay {*}$core_reference -max 500 [get_ports coef*_tready]
set_output_delay {*}$core_reference -min 0 [get_ports coef*_tready]

# Payload output
set payload_outputs [get_ports {payload_tdata* payload_tkeep* payload_tvalid payload_tlast}]
set_output_delay {*}$core_reference -max 445 $payload_outputs
set_output_delay {*}$core_reference -min 0 $payload_outputs
set_input_delay {*}$core_reference -max 445 [get_ports payload_tready]
set_input_delay {*}$core_reference -min 0 [get_ports payload_tready]

# Size report
set size_outputs [get_ports size_report_*]
set_output_delay {*}$core_reference -max 390 $size_outputs
set_output_delay {*}$core_reference -min 0 $size_outputs

# Register port
set register_inputs [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set register_outputs [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid}]
set_input_delay -clock cfg_clk_out -max 1110 $register_inputs
set_input_delay -clock cfg_clk_out -min 0 $register_inputs
set_output_delay -clock cfg_clk_out -max 1110 $register_outputs
set_output_delay -clock cfg_clk_out -min 0 $register_outputs

# Scan ports
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Scan inputs of the flops
# The flow's own constraints keep these paths, so that shift paths get hold repair.
if {![info exists scan_paths_timed] || !$scan_paths_timed} {
    # scan_en is held at 0 and drives every scan flop's SE (the floorplan and scan check proves it), so no flop takes SI in this mode; the kit's scan flops put no condition on their SI checks, so case analysis alone leaves them timed, and the shift modes time them at the shift clock.
    set_false_path -to [get_pins -hierarchical */SI]
}
