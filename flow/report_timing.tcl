# placed timing of one mode, by kind of path
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -corner slow -path_delay max -format end -group_path_count 1
report_checks -corner fast -path_delay min -format end -group_path_count 1

# paths by kind at the slow corner
set inputs [lsearch -all -inline -not [all_inputs] [get_ports {clk clk_ring}]]
puts "\n== input ports to registers"
report_checks -corner slow -from $inputs -group_path_count 3 -format end
report_checks -corner slow -from $inputs -fields {slew cap fanout}
puts "\n== registers to output ports"
report_checks -corner slow -to [all_outputs] -group_path_count 3 -format end
report_checks -corner slow -to [all_outputs]
puts "\n== clock gate enables"
set enables [get_pins -hierarchical */ENA]
report_checks -corner slow -to $enables -group_path_count 5 -format end
report_checks -corner slow -to $enables
puts "\n== register to register"
report_checks -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 5 -format end
report_checks -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins]
