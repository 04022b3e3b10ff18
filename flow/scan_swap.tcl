# every flop but the synchronizers becomes its scan twin, with SE on scan_en
set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer instances, found by module in the synthesized netlist
source flow/design_queries.tcl
set modules [netlist_modules $::env(RESULTS_DIR)/1_2_yosys.v]
set sync_paths [synchronizer_paths $modules $::env(DESIGN_NAME) ""]
if {![llength $sync_paths]} {
  utl::error FLW 910 "no synchronizer instance found in the netlist"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan twin here"
  }
  if {[in_synchronizer $inst $sync_paths]} {
    incr kept
    continue
  }

  # SDFH has more pins than DFFHQN, so the flop is rebuilt under its own name
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept in [llength $sync_paths] synchronizers"
