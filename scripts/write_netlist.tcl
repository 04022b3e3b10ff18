# usage: openroad -exit scripts/write_netlist.tcl with ODB and NETLIST; the netlist of a database without its physical cells
foreach name {ODB NETLIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL netlist: no database at $::env(ODB)"
  exit 1
}
read_db $::env(ODB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: [file tail $::env(ODB)] written to $::env(NETLIST)"
