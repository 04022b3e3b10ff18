Run r06: clock tree and global route
====================================

The placed database of commit bc5611a's flow (RTL of 14ec9a0, outline counting the scan swap and the taps) was
taken through the clock tree in four variants, each stopped before timing repair, and the chosen one through
repair and global route at 8 threads. Latencies are the registers' own, midway between early and late, against
their mean at each corner (``flow/clock_report.tcl``). Port registers are those that an input port reaches or
that reach an output port, the test controls aside.

.. list-table::
   :header-rows: 1

   * - Variant
     - Registers at SS (ps)
     - Port registers against the mean, SS / FF (ps)
     - Hold before repair, FF (ps)
   * - branches delayed by tree buffers to the latest, small gates driving their registers directly
     - branch roots 433 to 456
     - landing registers +65 / +50
     - -62; repair stopped at 11,195 buffers (RSZ-0060)
   * - small gates driving their registers directly, stock tree elsewhere
     - 286 to 419
     - -74.7 to +58.1 / -47.2 to +43.4
     - not repaired
   * - stock tree (``-balance_levels`` gave the same tree)
     - 323.5 to 398.5
     - -46.7 to +27.5 / -28.1 to +16.1
     - -76.1
   * - stock tree, early port-register groups delayed (chosen)
     - 336.0 to 398.5
     - -20.3 to +26.5 / -14.8 to +15.5
     - -60.3, repaired to +0.7 against a 10 ps margin

Delaying branches with buffers balanced them at SS but not at FF, where a buffer chain shrinks more than a wire,
so registers on padded and unpadded branches drifted apart by 50 to 65 ps at the other corner and hold repair ran
out of buffers. The stock tree keeps branches alike and the spread small at both corners. Its only port
registers outside 30 ps of the mean were the command landing registers behind ``u_cmd``'s stage gate, 38 to 47
ps early at SS; twenty groups of them got one or two tree buffers ahead (``align_port_registers`` in
``flow/post_cts.tcl``). The SRAM clocks hang on the register tree 60 ps ahead of the mean (303.0 to 321.9 ps
against a 309.5 ps goal).

Repair after the tree, with the hold buffers HB1xp67 to HB4xp67 allowed, cleared hold (flow SDC, placement
parasitics) for 2.0% more area, and left setup at -3.0 ps on 19 scan-enable endpoints of the ring node.

Global route: no overflow after nine extra iterations, 23.5% of the M2 to M7 resources, 553,694 um of wire.
After the stage's repair, timed with each mode's SDC on the global routes (``make timing-5_1_grt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup (ps)
     - Hold (ps)
   * - func
     - +5.4
     - -9.7 (``vec_data`` into ``u_vec_in/land_group[7]``)
   * - capture
     - +4.9
     - -35.6 (``rst_n`` into ``u_core_reset/meta_q``)
   * - shift
     - +14.3
     - -41.4 (the same path)

The port hold miss comes from the reference register: the mode SDC, read afresh, picks another register near
the mean than the repair session had, 11 ps earlier at FF. The reset path is one that repair reports as left
(RSZ-0064). Both go to the timing ECO on the routed database (``flow/eco.tcl``), which reads the constraints
afresh on extracted wires and puts a hold buffer straight ahead of each endpoint that repair leaves.
