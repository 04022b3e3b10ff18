# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers, so
# their clock pins leave the net here and are hung on the register tree after it is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::get_port_pin_error pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {![llength $::sram_clock_pins]} {
  utl::error FLW 930 "no SRAM clock pin found"
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"

# clock wires are estimated on M5, where the tree is routed, and not at the platform's average layer
set_wire_rc -clock -layer M5
