# hold gate on the routed database, after the swaps of flow/eco.tcl. an endpoint under the margin stops the run
# with its name and slacks. hold buffers would need an incremental detailed route, which did not converge in
# run r12 and was stopped in run r14, so no buffer is inserted here and a miss goes back to the swaps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set margin $::env(ECO_HOLD_MARGIN)

# endpoints under the margin, read out before any other query drops the paths
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
}
foreach endpoint $endpoints {
  lassign $endpoint pin hold
  puts [format "eco hold: %-60s hold %7.1f ps, setup %7.1f ps" [get_full_name $pin] $hold \
    [get_property $pin slack_max]]
}
if {[llength $endpoints]} {
  puts "FAIL eco hold: [llength $endpoints] endpoints under $margin ps of hold after the swaps"
  exit 1
}
puts "eco hold: no endpoint under $margin ps of hold after the swaps"
write_db $::env(RESULTS_DIR)/5_5_eco.odb
