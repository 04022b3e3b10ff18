foreach name {CHANGE_DEF CHANGE_SDC CHANGE_NETS CHANGE_ROUTED CHANGE_DRC CHANGE_ROUTE_ITERATIONS \
    CHANGE_ACCESS_POINTS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 950 "change route: $name is not set"
  }
}

# the slow corner's cells and the release's constraints, so that the global router finds the clock nets
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_def $::env(CHANGE_DEF)
read_sdc $::env(CHANGE_SDC)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# changed nets, by the names that the change stage lists
set changed [dict create]
set handle [open $::env(CHANGE_NETS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set name [lindex [split [string trim $line]] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 951 "change route: listed net $name is not in the design"
  }
  dict set changed [$net getId] $net
}
close $handle
utl::info FLW 952 "change route: [dict size $changed] changed nets"

# held nets: every other net becomes special, and its wire is copied shape by shape into special wiring, so
# that both routers take it as a fixed obstacle. COREWIRE keeps each box as it is, since the detailed router
# extends the ends of a box of type NONE by half its width.
source flow/change_wires.tcl
set held 0
set shapes 0
set start [clock seconds]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getId]] || [$net isSpecial]} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      odb::dbSBox_create $swire $via $x $y COREWIRE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 953 "change route: $held nets held as special wiring with $shapes shapes in [expr {[clock seconds] - $start}] s"

# the changed nets' old wiring goes, so that each is routed whole
dict for {id net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# global and detailed route of the changed nets alone, with the flow's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set start [clock seconds]
global_route -allow_congestion -verbose
utl::info FLW 954 "change route: global route in [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_route -output_drc $::env(CHANGE_DRC) -droute_end_iter $::env(CHANGE_ROUTE_ITERATIONS) \
  -min_access_points $::env(CHANGE_ACCESS_POINTS) -verbose 1
set markers [detailed_route_num_drvs]
utl::info FLW 955 "change route: detailed route in [expr {[clock seconds] - $start}] s, $markers violations"
write_db $::env(CHANGE_ROUTED)
if {$markers > 0} {
  utl::error FLW 956 "change route: the router leaves $markers violations on the changed nets ($::env(CHANGE_DRC))"
}
