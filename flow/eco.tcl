# timing ECO on the routed database, by threshold-voltage swaps alone, which keep every cell's footprint and pins
# so that no wire changes. the wires are extracted and the flow constraints read afresh, so that port budgets
# count from the routed tree's mean arrival. extraction drops the router's patches from the database, so this
# session only writes the swaps, and flow/eco_apply.tcl makes them on the routed database as it was.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_report.tcl
source flow/vt_swap.tcl
set_dont_use $::env(DONT_USE_CELLS)

# in the functional mode the resets reach only their synchronizers, so they make no port registers here
proc data_inputs {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode rst_n rst_ring_n}} {
      lappend inputs $port
    }
  }
  return $inputs
}

# the extracted wires reach the timer only through a SPEF, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc timing_summary {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco $label: [llength [slew_violators]] pins over their slew limit"
}

timing_summary before
clock_report

# clock buffers of port registers outside the bound, before the data swaps, which then see the new clock
swap_port_clocks $::env(ECO_PORT_CLOCK_LIMIT) 3

# cells of hold paths under the margin move to a slower flavour where their setup slack leaves 40 ps. drivers of
# nets over the slew limit, then the cells of the setup paths under ECO_SETUP_MARGIN, then move to a faster one,
# so that setup and slew win where the two meet. then a clock gate whose enable still keeps less than that
# margin is clocked later by a slower tree buffer ahead of it, with faster buffers behind it. last, a register
# still under the hold margin is clocked earlier by faster buffers that clock it alone.
swap_hold_paths $::env(HOLD_SLACK_MARGIN) 40 5
swap_slew_drivers
swap_setup_paths $::env(ECO_SETUP_MARGIN) 20
swap_gate_clocks $::env(ECO_SETUP_MARGIN)
swap_hold_clocks $::env(HOLD_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)

timing_summary after
clock_report
write_swaps $::env(RESULTS_DIR)/5_4_eco_swaps.txt
