foreach name {CHANGE_ODB CHANGE_NETS CHANGE_ROUTED CHANGE_SPLICED} {
  if {![info exists ::env($name)]} {
    utl::error FLW 960 "change splice: $name is not set"
  }
}

read_db $::env(CHANGE_ODB)
set block [ord::get_db_block]
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(CHANGE_ROUTED)
set routed [[$routed_db getChip] getBlock]
source flow/change_wires.tcl

set handle [open $::env(CHANGE_NETS)]
set names {}
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend names [lindex [split [string trim $line]] 0]
  }
}
close $handle

# each changed net takes the routed session's wire in place of its own
set spliced 0
foreach name $names {
  set net [$block findNet $name]
  set source [$routed findNet $name]
  if {$net eq "NULL" || $source eq "NULL"} {
    utl::error FLW 961 "change splice: changed net $name is missing from the patched or the routed design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$source getWire] eq "NULL"} {
    if {$pins > 1} {
      utl::error FLW 963 "change splice: changed net $name has $pins pins and no routed wire"
    }
    continue
  }
  set steps [wire_steps [$source getWire]]
  foreach step $steps {
    if {[lindex $step 0] eq "via" && [$block findVia [lindex $step 2]] eq "NULL"} {
      odb::dbVia_copy $block [$routed findVia [lindex $step 2]]
    }
  }
  write_wire $net $steps
  set layers [lsort -unique [lmap step $steps {expr {[lindex $step 0] eq "path" ? [lindex $step 1] : [continue]}}]]
  utl::info FLW 964 "change splice: $name, $pins pins, [llength $steps] wire steps on [join $layers {, }]"
  incr spliced
}
utl::info FLW 965 "change splice: $spliced of [llength $names] changed nets spliced"
write_db $::env(CHANGE_SPLICED)
