set core_period 941
set core_setup_uncertainty 28
set ring_period 5000
set ring_setup_uncertainty 150
source constraints/clocks.tcl

# functional mode, scan and test logic off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.tcl
source constraints/async_resets.tcl
