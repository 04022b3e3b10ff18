Run r05: placement at 16 lanes after the heap bank rework
=========================================================

Commit 14ec9a0 (16 lanes, reworked heap bank and queue) was synthesized, floorplanned and placed with the
committed flow at 4 threads, and each mode's SDC was then timed at SS with ideal clocks and placement wires
(``flow/report_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Path kind
     - func (ps)
     - capture (ps)
   * - register to register
     - +13.9 (``u_bank[1].u_heap_bank/moved_q[8]``)
     - +13.9
   * - input port to register
     - +80.5 (``u_cmd/ready_q``)
     - +21.3 (reset bypass to ``res_valid``)
   * - register to output port
     - +52.0 (``res_valid``)
     - +21.3
   * - clock-gate enable
     - +135.7 (``u_vec_in`` landing gate, LVT)
     - +135.7

Shift mode: worst setup +169.7 ps, worst hold +14.2 ps. The flow SDC, which leaves ``scan_en`` and
``test_mode`` free, reads WNS -8.7 ps and TNS -0.05 ns. Hold at FF before the tree is -9.4 ps and is left to the
clock-tree stage.

The placed design meets 941 ps at SS in every mode, with scan flops, clock gates, 5% OCV and the specification's
uncertainty, and with the port paths and clock-gate checks included. In run r02 the heap bank alone had failed
by 334 ps. Clock-tree latency and extracted parasitics are not in these figures.

Size: 50,596 cells after synthesis and 49,774 placed cells (7,061 um2) with 3,673 taps and the five macros, in a
core of 201.744 x 126.090 um. The outline was computed from the synthesized area, so the floorplan after the scan
swap and the taps measures 56.6% (``make utilization``) against the specification's 54%. This is listed as open.
