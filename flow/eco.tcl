# timing ECO on the routed database. the wires are extracted and the flow constraints read afresh, so that port
# budgets count from the routed tree's mean arrival. long clock leaf wires get a buffer near their far registers,
# signal slew and setup are repaired, and a hold buffer goes ahead of each endpoint still short of hold. only the
# changed nets are routed again, and the result is written as 5_4_eco.odb, which the final stage takes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_report.tcl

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
source flow/hold_fix.tcl
source flow/clock_slew.tcl
set_dont_use $::env(DONT_USE_CELLS)

# the extracted wires reach the timer only through a SPEF, read for each corner
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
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

# the port nets keep their wires: the router could not rejoin a port net that hold repair had cut
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend port_nets [get_nets [[$bterm getNet] getName]]
  }
}
set_dont_touch $port_nets

global_route -start_incremental

# clock pins over 55 ps at the slow corner, against signoff's 60 ps at the typical one, which the long leaf
# wires of the heap banks make nearly the same
fix_clock_slew 55 [lindex $::env(CTS_BUF_LIST) 0]
fix_signal_slew BUFx6f_ASAP7_75t_L
# repair estimates the wires of the nets it changes, and read the worst path 19 ps better than the extracted
# wires did, so it works to a margin on the worst path alone
repair_timing -setup -setup_margin 25 -repair_tns 0 -skip_last_gasp
fix_leftover_hold 5 4 30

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
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
extract
timing_summary after
clock_report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
