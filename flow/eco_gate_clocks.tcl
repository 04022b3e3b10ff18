# clock-gate ECO on the routed database: threshold-voltage swaps of named clock cells, which keep every footprint
# and pin so that no wire changes. each entry gives the instance, the master that the flow leaves there and the
# master that it takes. a name or master that doesn't match fails the stage, since the list belongs to the layout
# that the flow builds from this commit at 8 threads.
#
# run r14: sign-off's setup at SS missed by 1.5 ps from vec_valid to the enable of the stream's count gate
# (u_vec_in/u_count_gate), in func and capture. the four cells of that path are SLVT already. the gate's clock
# comes from clkbuf_leaf_6_clk, which the tree stage had moved 54 ps earlier for u_cmd's late port registers.
# that buffer goes from LVT to RVT, which clocks the gate and the 449 registers behind the buffer later at SS;
# u_cmd's scan-configuration registers behind it (up to 34.4 ps after the mean at SS) get that back from their
# clock gate and its first tree buffer, which go from LVT to SLVT. on r14's layout sign-off then read the gate's
# enable at +9.5 ps, setup +7.3 ps and hold +5.8 ps at FF in every mode (the swaps made on its final database).
set swaps {
  clkbuf_leaf_6_clk BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R
  u_cmd/u_scan_gate/u_icg ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
  {clkbuf_0_u_cmd\/scan_clk} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL
}
read_db $::env(RESULTS_DIR)/5_5_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
foreach {name from to} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL eco gate clocks: no instance $name in this layout"
    exit 1
  }
  set master [[$inst getMaster] getName]
  if {$master ne $from} {
    puts "FAIL eco gate clocks: $name is $master, not $from"
    exit 1
  }
  set target [$db findMaster $to]
  if {$target eq "NULL" || ![$inst swapMaster $target]} {
    puts "FAIL eco gate clocks: $name can't take $to"
    exit 1
  }
  puts "eco gate clocks: $name $from -> $to"
}
write_db $::env(RESULTS_DIR)/5_6_eco.odb
