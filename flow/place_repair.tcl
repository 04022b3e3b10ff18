# spares stay where detailed placement legalized them
source flow/spare_queries.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_spare $inst]} {
    $inst setPlacementStatus FIRM
  }
}

# output buffers to their pins, then setup repair on the placed design, ahead of the clock tree, bounded so
# that CI stays short
source flow/port_buffers.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# repair buffers join the supplies
global_connect

estimate_parasitics -placement
report_tns
report_wns
