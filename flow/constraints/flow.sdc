# Flow constraints

# The flow reads the functional constraints with scan_en free, so that repair
# buffers the scan enable net and times the scan paths in every stage.
source flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Scan enable
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
