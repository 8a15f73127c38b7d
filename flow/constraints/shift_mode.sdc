# Scan shift clocks and interfaces

# Hold the test mode
# test_mode 1 steers the clock mux to core_clk, so the register flops shift on the core clock.
set_case_analysis 1 [get_ports test_mode]

# core_clk
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk_out
set clock_mux_output [get_pins u_clock_reset/u_clock_mux/u_mux/Y]
# In test mode the clock mux passes core_clk, which the port forwards to the register master.
create_generated_clock -name cfg_clk_out -source $clock_mux_output -master_clock core_clk -divide_by 1 [get_ports cfg_clk_out]

source flow/constraints/common.sdc

# Scan ports
set scan_budget [expr {0.4 * $core_period}]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Scan enable
# scan_en is left free, so it is timed into every scan flop's SE and every clock
# gate's test enable, and the capture edge times the functional D paths.
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# Functional ports
# The tester drives and strobes every port at 40% of the shift period.
set functional_inputs [get_ports {coef*_tdata* coef*_tvalid coef*_tlast coef*_tuser* payload_tready cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set functional_outputs [get_ports {coef*_tready payload_tdata* payload_tkeep* payload_tvalid payload_tlast size_report_* cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid}]
set_input_delay {*}$core_reference -max $scan_budget $functional_inputs
set_input_delay {*}$core_reference -min 0 $functional_inputs
set_output_delay {*}$core_reference -max $scan_budget $functional_outputs
set_output_delay {*}$core_reference -min 0 $functional_outputs
# While the chains shift, the functional inputs are held still and reach the flops only through their unselected D pins.
set_false_path -from $functional_inputs
# The functional outputs carry no shift data, so nothing is captured from them in this mode.
set_false_path -to $functional_outputs
