# a second hold pass with a small delay cell, where setup has no room for the flow's hold buffer
source flow/grt_hold.tcl

# figures for judging the run before detailed routing: slack on the global routes, setup at the slow corner
# and hold at the fast one
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# clock-pin slew on the global routes, judged before detailed routing
source flow/clock_report.tcl
clock_slew_report
