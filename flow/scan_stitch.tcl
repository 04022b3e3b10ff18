set block [ord::get_db_block]
source flow/design_queries.tcl

# chains 0 to 6 share the core flops, chain 7 takes the ring flops
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    clk { lappend core_flops $inst }
    clk_ring { lappend ring_flops $inst }
    default { utl::error FLW 920 "[$inst getName] is clocked from '$port'" }
  }
}

# serpentine order over bands 10 um high, from the top left
set core_top [[$block getCoreArea] yMax]
set band [ord::microns_to_dbu 10]
proc serpentine {flops} {
  upvar core_top core_top band band
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {($core_top - $y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
set core_order [serpentine $core_flops]
set count $::env(SCAN_CORE_CHAINS)
for {set chain 0} {$chain < $count} {incr chain} {
  set first [expr {$chain * [llength $core_order] / $count}]
  set last [expr {($chain + 1) * [llength $core_order] / $count - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine $ring_flops]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# the scan outputs lose their tie cells and take the last flop of their chain
set chain 0
foreach flops $chains {
  if {![llength $flops]} {
    utl::error FLW 921 "scan chain $chain is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    set drivers [$old getITerms]
    if {[llength $drivers] == 1} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $scan_out disconnect
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $flops] flops, [lindex [$scan_in getName] 0] to [$scan_out getName]"
  incr chain
}
