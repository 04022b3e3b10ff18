Run r08: timing ECO and sign-off
================================

The routed database of run r07 was taken through the ECO stage of commit b789da9 and the final stage, and
``make signoff`` then ran the whole sign-off with ``--record`` and the own checks, in the same checkout. The
earlier stages were not redone, since the content of their inputs had not changed.

The ECO reads the flow SDC afresh on the extracted wires, in a session that only decides: 7 drivers of nets
with a pin over the slew limit, and the 35 cells of the failing setup paths, move to the next faster flavour
(RVT to LVT, LVT to SLVT). A second session makes the 42 swaps on the routed database, whose wires stay as they
were, because extraction drops the router's patches and a database written after it lost five M2 shapes (LVS
``gds/wires``) and showed 15,151 minimum-area markers.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r07
     - r08
   * - setup, func and capture at SS
     - -33.7 ps
     - +6.5 ps
   * - setup, shift at SS
     - +76.7 ps
     - +76.7 ps
   * - hold, every mode at FF
     - +2.3 ps
     - +2.3 ps
   * - signal pins over 320 ps (SS / TT / FF)
     - 63 / 17 / 45
     - 18 / 5 / 40
   * - register clock pins over 60 ps at TT
     - 74
     - 74
   * - SLVT share
     - 
     - 0.87%

Verdict: SIGNOFF FAIL with 25 checks passed and two failed, ``clocks`` and ``electrical``, both on slew. With
both in ``signoff/pending`` and ``runs/signoff.csv`` committed, the whole run on the same layout at commit
79b2b67 reads:

.. code-block:: text

   SIGNOFF OPEN levanzo_tkf (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Tried first and dropped: an ECO that buffered the far registers of the slow clock leaf nets and the far loads of
the slow signal nets, then routed the changed nets incrementally (``global_route -start_incremental``,
``dbWire_destroy`` on each changed net, ``detailed_route``). On the development copy the router stopped with a
segmentation fault after ``checkConnectivity break, net vec_data[196]``, a port net that hold repair had cut. With
port nets kept, its first pass reported 1,336,328 markers at 70% and used 25.6 GB, and it was stopped.

Own checks on the final netlist (``make checks``): scan shift through all eight chains, the four-state reset
simulation of the RTL, the synthesized and the final netlists, start utilization 53.81% and end 56.15%, and SLVT
share 0.87% pass. The power runs on the final netlist with its SPEF, at the typical corner, give 10.19 mW of
standard-cell power at full rate, 1.36 mW idle (13.4%, within 15%) and 5.92 mW at one beat in four cycles (58.1%,
over 40%), which is listed as open. ``make checks`` stopped at that failure, so the clock-latency check was run on
its own afterwards, and ``make signoff`` now runs every check before it fails. It reads late arrivals with the
SDC's derate and counts the SRAM clock pins, which lead by design, so its spread is wider than signoff's skew:

.. code-block:: text

   corner mode     clock      sinks    min ps    max ps   mean ps   skew ps
   slow   func     clk         7583     271.8     418.7     358.4     146.8
   slow   func     clk_ring     107      75.5      77.5      76.8       2.1
   fast   func     clk         7583     163.3     265.2     212.1     101.9
   fast   func     clk_ring     107      43.2      45.2      44.3       2.0

``make checks-faults`` on the same layout: each of the six checks fails on its bad input (a chain cut in a copy of
the netlist, a reset never asserted, a target ten points off, every cell swapped to SLVT, limits of a tenth, an
SDC without the ring clock).

Left unchecked: the drop and power of the SRAMs rest on the kit's typical-only Liberty views and the
specification's per-macro figures, and DRC ran on 62 of the die's 308 windows, as signoff draws them.
