# repair_timing takes one hold buffer for the whole design, the one with the most delay per area (HB4xp67,
# 43 ps fast and 108 ps slow), and inserts it only where setup has room for its slow delay plus the margin.
# stream inputs to a late landing group have about 110 ps, so 30 of them kept -13.7 ps on the global routes
# and -7.2 ps at sign-off in run r12. a second pass with the large hold buffers barred takes a smaller cell.
set hold_barred [get_lib_cells $::env(GRT_HOLD_BARRED)]
if {[llength $hold_barred] == 0} {
  puts "FAIL grt hold: no cell matches GRT_HOLD_BARRED '$::env(GRT_HOLD_BARRED)'"
  exit 1
}

report_worst_slack -min
report_worst_slack -max
global_route -start_incremental
set_dont_use $hold_barred
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_use $hold_barred
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

write_guides $::env(RESULTS_DIR)/route.guide
