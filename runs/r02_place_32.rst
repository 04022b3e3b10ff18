Run r02: first placement, 32 lanes
==================================

The first netlist (32 lanes, 63,827 cells) was placed with the flow SDC, scan flops swapped in, ideal clocks and
estimated wires. The heap bank was the only unit that failed::

    detailed place report_tns   tns max -452430.81
    detailed place report_wns   wns max -334.29
    Startpoint: u_bank[1].u_heap_bank/emit_node_q[1]
    Endpoint:   u_bank[1].u_heap_bank/root[29]

All 2,677 failing endpoints were in or at ``tkf_heap_bank``. Grouped by start and end:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Path
   * - 1,024
     - SRAM read data to the node flops
   * - 512
     - SRAM read data to the write-data register
   * - 529
     - ``scan_k`` (in ``u_cmd``) to node, root, row and address flops and node gate enables
   * - 288
     - node to node and root
   * - 210
     - bank state to the carry register
   * - 14
     - drain counter to the result unit

Diagnosis: the bank decoded its selects from wide compares and from ``scan_k`` across the block in the same
cycle as the 64-bit muxes that they drive, and a second key compare followed the SRAM read data.

Fix: the bank keeps a local copy of K with its in-use masks, runs on a one-hot cycle register, registers the
dispatch compares and the write-data selects, and leaves only the smaller-child compare after the read data.
The candidate queue registers its grant. The result is run r05.
