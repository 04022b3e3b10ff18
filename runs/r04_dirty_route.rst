Run r04: first pass to detailed routing
=======================================

The netlist of commit daded27 (16 lanes, heap bank before its rework) was taken through the committed flow to
detailed routing with 4 threads, to find the faults of the later stages early.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Notes
   * - clock tree
     - -449 setup, -548 hold
     - -37.0
     - port paths timed against the built tree
   * - global route
     - -226
     - -33.2
     - 0 overflow, 27% usage, 606,697 um of wire
   * - detailed route
     - not reached
     -
     - stopped after the first pass (45 minutes, 22,834 violations)

Lines from the reports::

    cts final report_wns   wns max -449.23
    Startpoint: vec_data[252] (input port clocked by clk)
    Endpoint: u_vec_in/land_group[7].data_q[28]     -547.73   slack (VIOLATED)   (hold)
    Startpoint: u_core_reset/sync_q  Endpoint: vec_ready      -449.23   slack (VIOLATED)
    Total   3170975   862531   27.20%   0 / 0 / 0   (global route congestion)

Diagnosis: the stock tree put about 500 ps of insertion delay on the landing registers, and the stream inputs,
with a minimum outside delay of 0, then missed hold by the whole latency, while outputs missed setup by the same
amount. The port budgets must count from the mean arrival at the port registers (``at_mean_arrival`` sourced
again after the tree), and the tree must keep the port registers near that mean. Routing resources are ample
(no overflow at 27% usage), so the floorplan needs no change for routability.

The run was stopped in the second pass of detailed routing to free the machine for the run on the reworked RTL.
Its database is not used further. What was not checked: DRC, antennas, IR drop, power and every sign-off check.
