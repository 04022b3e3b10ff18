# hold buffers on the routed database, for the endpoints that the swaps of flow/eco.tcl leave under the margin.
# only the nets of the new buffers are routed again: their wires are destroyed and routed incrementally, and
# every other cell stays where it is. port nets are never cut, since the router's connectivity check failed on
# one (run r08).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set room $::env(ECO_HOLD_ROOM)

# endpoints under the margin, read out before any other query drops the paths
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
set loads {}
foreach pin $endpoints {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  if {[get_property $pin slack_max] < $room} continue
  set net [get_nets -of_objects $pin]
  if {[llength [get_ports -quiet -of_objects $net]]} continue
  lappend loads $pin
}
puts "eco buffers: [llength $endpoints] hold endpoints under $margin ps, [llength $loads] with $room ps of setup room"

if {[llength $loads]} {
  remove_fillers
  global_route -start_incremental

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  set changed {}
  set index 0
  foreach pin $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    lappend changed [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
  }

  # only the new buffers move
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [dict get $before [$inst getName]]
    }
  }
  check_placement
  global_connect

  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(RESULTS_DIR)/5_5_eco.odb
