Runs
====

One row for each run that decided something. Timing is at SS in the flow SDC unless a record says otherwise;
hold is at FF. Area is standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - r01 (32 lanes)
     - 7f64c01, LANES edited
     - synthesis
     -
     -
     -
     -
     -
     - 7,584
     - 61,369
   * - r01 (16 lanes)
     - 7f64c01
     - synthesis
     -
     -
     -
     -
     -
     - 6,509
     - 52,779
   * - r02
     - working tree, 32 lanes
     - placement
     - -334
     - -452
     - not run
     -
     -
     - 8,017 (synthesis)
     - 63,827
   * - r04
     - daded27
     - global route (detailed route stopped)
     - -226
     - -33.2
     - -548 after the tree
     - 0
     - 22,834 after the first pass
     - not read
     - 51,916 (synthesis)
   * - r05
     - 14ec9a0
     - placement
     - -8.7 (flow SDC), +13.9 (func and capture SDCs)
     - -0.05
     - -9.4 before the tree
     -
     -
     - 7,061
     - 49,774 placed, 50,596 synthesized

Records: ``r01_lanes.rst``, ``r02_place_32.rst``, ``r04_dirty_route.rst``, ``r05_place_16.rst``. The placement
at 16 lanes before the heap bank rework (WNS +0.8 ps in the flow SDC) decided nothing further and has no record.

``layout.png`` is the placed design of run r05, drawn by ``flow/picture_source.tcl`` and
``flow/layout_picture.py`` (query SRAM west with its pins east, the four bank SRAMs upright on the east edge with
their keep-out strips in front of the pin edges, M9 supply straps in orange).
