Run r01: lane count at first synthesis
======================================

The lane count is the sizing parameter of the design. Both accepted settings were synthesized with the same
flow settings (Yosys through slang, hierarchical, LVT first, SS corner, 941 ps) from the same RTL, with
``LANES`` edited in ``tkf_pkg`` and nothing else changed.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Area (um2, macros included)
     - Distance from the planned 48,000 cells
   * - 32
     - 61,369
     - 14,758
     - +13,369
   * - 16
     - 52,779
     - 13,683
     - +4,779

Lines from ``synth_stat.txt`` (design hierarchy, count including submodules)::

    32 lanes:  61369  1.48E+04 levanzo_tkf
    16 lanes:  52779  1.37E+04 levanzo_tkf

Each lane costs about 540 cells (an 8 x 8 signed multiplier with its operand and product registers and two
clock gates), so the lane array and its reduction tree account for the difference. The four heap banks (about
8,000 cells each) and the candidate queue are the same at both settings.

Decision: ``LANES`` is 16, the setting nearest the planned size. At 16 lanes each beat takes two passes through
the array and ``vec_ready`` is high at most every second cycle, so the stream takes 17 GB/s at 128 dimensions.
The decision latency is 7 cycles. The locked goal ``stream_efficiency`` is normalized to the lane count and is
1.00 in the bench run workload.
