# timing ECO on the routed database: the flow constraints are read afresh, so that port budgets count from the
# routed tree's mean arrival, the wires are extracted, and what timing repair and the flow's own hold fix change
# is placed and routed incrementally. the result is written as 5_4_eco.odb, which the final stage takes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_report.tcl
source flow/hold_fix.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc timing_summary {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

set block [ord::get_db_block]
remove_fillers
extract

# the placer is set up once here, which moves nothing on the legal routed design, since buffer insertion
# needs it
detailed_placement
timing_summary before
clock_report

# cells that stand now keep their places; only new and resized cells are legalized
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
fix_leftover_hold $::env(HOLD_SLACK_MARGIN) 4 30

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation] || \
          [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched $changed
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
extract
timing_summary after
clock_report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
