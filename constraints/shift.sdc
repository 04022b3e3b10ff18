set core_period 10000
set core_setup_uncertainty 150
set ring_period 10000
set ring_setup_uncertainty 150
source constraints/clocks.tcl

# scan shift, every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.tcl
