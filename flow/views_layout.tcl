# netlist, abstract and parasitics of one database
source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
foreach view [list $views/$design.v $views/$design.lef $views/$design.spef] {
  file delete $view
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# netlist
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

# abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# parasitics
# extraction needs routed nets. a dry run on a placed database takes the placement estimate instead,
# which is never a hand-off view.
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$design.spef
} elseif {$::env(VIEWS_PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $views/$design.spef
  puts "note: parasitics of $::env(VIEWS_ODB) are placement estimates"
} else {
  puts "FAIL views: VIEWS_PARASITICS is '$::env(VIEWS_PARASITICS)', not extract or placement"
  exit 1
}

foreach view [list $views/$design.v $views/$design.lef $views/$design.spef] {
  if {![file exists $view] || [file size $view] == 0} {
    puts "FAIL views: $view was not written from $::env(VIEWS_ODB)"
    exit 1
  }
}
