Run r07: first pass to GDS and the whole sign-off
=================================================

``make signoff`` was run on a clean checkout of commit bc5611a at 8 threads: synthesis to GDS, then the whole
``signoff run`` and the project's own checks. That commit had no timing ECO, so the final stage took the routed
database as it was.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis, floorplan, placement
     - 11
     - 50,591 cells synthesized, start utilization 53.8%
   * - clock tree
     - 4
     - as in run r06
   * - global route
     - 8
     - no overflow, 553,100 um
   * - detailed route
     - 83 (22 GB)
     - 21,128 violations after the first pass, 0 after the eighth
   * - final report and GDS
     - 4
     - 
   * - ``signoff run``
     - 15
     - FAIL: slack, clocks, electrical, record; 24 checks passed

The three timing failures, all at or near the heap bank ``u_bank[1]`` under the top edge, where global routing
had needed nine extra passes:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 63 pins over; worst u_bank[1].u_heap_bank/_08363_/A2 0.3698 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.033709 ns, u_bank[1].u_heap_bank/g_node[6].value_q[1] to ram_addr_q[0]
   FAIL  clocks       slew/func/TT: 153.45 ps (at most 60), u_bank[1].u_heap_bank/g_node[2].value_q[23]/CLK;
                      74 of 7685 pins over

The slow clock pins sit on 18 leaf nets, 16 of them behind the bank's node, carry and row gates, each spanning 31
to 40 um with 7 to 12 registers. The slew is the same at SS, TT and FF, so it comes from the wire and not from the
BUFx12 that drives it. The fourth failure, ``record``, asks for ``runs/signoff.csv``, which ``make signoff`` now
writes with ``--record``.

Passed, with their figures: hold +2.3 ps (FF, every mode), registers on port paths within 24.4 ps of the mean,
clock latency 333.7 ps at SS and skew 92.9 ps, static drop 1.89% (13.2 mV, limit 2%), power 31.4 mW of which
23.0 mW are the SRAM estimates, no router or DRC violations, LVS by trace, 46,903 logic cells and 54,975 placed,
die 211.248 x 133.650 um (28,233 um2), core 206.928 x 129.330 um, utilization 56.2% at the end. Bench,
gate-level simulation of the final netlist, coverage (99.1% of lines, 98.2% of branches), mutants (86.7% and
85.0% of control), equivalence and crossings passed.

The own checks that ran before the run was stopped for the ECO passed: scan shift through all eight chains of
the final netlist, the four-state reset simulation of the RTL, the synthesized and the final netlists, and the
starting utilization (53.81%).

Fix: a timing ECO stage on the routed database (``flow/eco.tcl``, run r08). Timing in the flow's own sessions
had been read without the extracted wires, which reach OpenSTA only through a SPEF, and had shown hold misses of
63 ps that signoff did not see. With the SPEF read for each corner the flow's figures match signoff's (setup
-33.7 ps, 104 clock pins over 60 ps at SS).
