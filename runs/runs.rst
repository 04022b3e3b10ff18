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
   * - r06
     - bc5611a flow, 14ec9a0 RTL
     - global route
     - +5.4 (func SDC)
     - 0
     - -9.7 (func SDC)
     - 0
     -
     - not read
     - 50,591 (synthesis)
   * - r07
     - bc5611a, clean checkout
     - GDS and sign-off
     - -33.7 (signoff)
     - -0.03
     - +2.3 (signoff)
     - 0
     - 0
     - 7,745
     - 54,975 placed, 46,903 logic
   * - r08
     - b789da9, on r07's route
     - ECO, GDS and sign-off
     - +6.5 (signoff)
     - 0
     - +2.3 (signoff)
     - 0
     - 0
     - 7,745
     - 54,975 placed, 46,903 logic
   * - r09 (32 lanes)
     - 56549e0 RTL, flow in the working tree
     - global route
     - +19.1
     - 0
     - +7.3
     - 0
     -
     - not read
     - 59,605 (synthesis)
   * - r10 (32 lanes)
     - d3b1253, clean checkout
     - global route (detailed route stopped)
     - +17.2
     - 0
     - -10.1
     - 0
     -
     - not read
     - 59,605 (synthesis)
   * - r11 (32 lanes)
     - 5b365d1, clean checkout
     - GDS and sign-off
     - +7.4 (signoff)
     - 0
     - +0.7 (signoff)
     - 0
     - 0
     - 9,225
     - 66,872 placed, 55,483 logic

   * - r12 (32 lanes)
     - 6b1154d clean checkout to detailed route, then 8d09759 from the ECO stage
     - GDS and sign-off, hold-buffer stage passed through
     - +7.8 (signoff)
     - 0
     - -7.2 (signoff)
     - 0
     - 0
     - 9,245
     - 67,115 placed
   * - r13 (32 lanes)
     - 6cd33c3 clean checkout, whole ``make signoff``
     - GDS and sign-off; port registers in capture open
     - +1.4 (signoff)
     - 0
     - +11.2 (signoff)
     - 0
     - 0
     - 9,272
     - 67,433 final
   * - r14 (32 lanes)
     - 884a948 clean checkout, ``make signoff`` continued at a40870d and 0612281
     - GDS and sign-off; met but for the mutant draw
     - +7.3 (signoff)
     - 0
     - +5.8 (signoff)
     - 0
     - 0
     - 9,205
     - 66,738 final
   * - r16 (32 lanes)
     - 378c411 clean checkout, one ``make signoff``
     - GDS and sign-off; the layout of r14 again, met but for the mutant draw
     - +7.3 (signoff)
     - 0
     - +5.8 (signoff)
     - 0
     - 0
     - 9,205
     - 66,738 final
   * - r17 (32 lanes)
     - 7cb8047, release 1.0, one ``make signoff`` in the project's checkout
     - GDS, sign-off and views; the layout of r16 again, met but for the mutant draw
     - +7.3 (signoff)
     - 0
     - +5.8 (signoff)
     - 0
     - 0
     - 9,205
     - 66,738 final

   * - r18 (32 lanes)
     - ffaa4d7, release 1.1 trial, one ``make signoff`` in the project's checkout
     - GDS and sign-off; setup missed by 9.4 ps at the landing gates' enables
     - -9.4 (signoff)
     - -0.026
     - +0.4 (signoff)
     - 0
     - 0
     - 9,459
     - 70,847 final
   * - r19 (32 lanes)
     - c0d517b, release 1.1 flow, one ``make signoff`` in the project's checkout from an empty build
     - GDS and sign-off; setup missed by 2.3 ps at four landing gates' enables
     - -2.3 (signoff)
     - -0.005
     - +6.3 (signoff)
     - 0
     - 0
     - 9,162
     - 66,382 final
   * - r20 (32 lanes)
     - 10bdd36 (ECO stage), release 1.1, ``make signoff`` on run r19's build, ECO stage onward redone
     - GDS, sign-off and views; met but for the mutant draw
     - +7.8 (signoff)
     - 0
     - +5.6 (signoff)
     - 0
     - 0
     - 9,162
     - 66,382 final
   * - r21 (32 lanes)
     - 255341e, release 1.1, one ``make signoff`` in the project's checkout from an empty build
     - GDS, sign-off and views, the same as run r20's; met but for the mutant draw
     - +7.8 (signoff)
     - 0
     - +5.6 (signoff)
     - 0
     - 0
     - 9,162
     - 66,382 final
   * - r22 (32 lanes)
     - 6ed4fc0, spare cells, one ``make signoff`` from an empty build
     - detailed route; stopped at the ECO stage's hold gate
     - -16.0 at global route
     - -0.047 at global route
     - -2.2 (ECO view)
     - 0
     - 0 (router)
     -
     -
   * - r23 (32 lanes)
     - 92487d4, ECO stage onward on run r22's build
     - GDS, sign-off and views; failed ``rebuilt`` against release 1.1's views
     - +9.0 (signoff)
     - 0
     - +3.7 (signoff)
     - 0
     - 0
     - 9,249
     - 67,092 final
   * - r24 (32 lanes)
     - 8cec564, release 1.2, one ``make signoff`` in the project's checkout from an empty build
     - GDS, sign-off and views, the same as run r23's; met but for the mutant draw
     - +9.0 (signoff)
     - 0
     - +3.7 (signoff)
     - 0
     - 0
     - 9,249
     - 67,092 final
   * - r25 (32 lanes)
     - c03fd4f (release 1.2's layout from an empty build), then 3ef7785, release 1.2.1 in metal only
     - GDS, sign-off and views of the changed layout; met but for the mutant draw
     - +8.95 (signoff)
     - 0
     - +3.76 (signoff)
     - 0
     - 0
     - 9,249
     - 67,092 final

Records: ``r01_lanes.rst``, ``r02_place_32.rst``, ``r04_dirty_route.rst``, ``r05_place_16.rst``,
``r06_clock_tree.rst``, ``r07_first_signoff.rst``, ``r08_eco_signoff.rst``, ``r09_32_lanes_first_pass.rst``,
``r10_32_lanes_clean_stopped.rst``, ``r11_32_lanes_signoff.rst``, ``r12_port_clock.rst``,
``r13_hold_pass.rst``, ``r14_port_clock_hops.rst``, ``r16_clean_signoff.rst``, ``r17_release.rst``,
``r18_release_1_1_trial.rst``, ``r20_release_1_1.rst`` (runs r19 and r20), ``r21_release_1_1.rst`` and
``r22_spares.rst`` (runs r22 and r23), ``r24_release_1_2.rst`` and ``r25_release_1_2_1.rst``. Run r15, a second
clean clone of a40870d started as a reproducibility check and stopped in its detailed route, is described in the
record of run r14. The placement at 16 lanes before
the heap bank rework (WNS +0.8 ps in the flow SDC) decided nothing further and has no record.

``signoff.csv`` holds the figures written by ``signoff run --record`` from ``make signoff``: first by run r14 at
0612281, then identically by run r16 at 378c411, then by run r17, the release run of release 1.0 at 7cb8047, and
then by run r20, and identically by run r21, the clean run of release 1.1 at 255341e, then by run r23, and
identically by run r24, the clean run of release 1.2 at 8cec564. ``clock_probe_r13.txt`` is the table of ``make clock-probe`` on the
databases of run r13, and ``clock_power_idle_r17.txt`` and ``clock_power_idle_r20.txt`` the idle clock power of
runs r17's and r20's final netlists by part of the tree (``make clock-power``). ``power_by_unit_idle.txt``,
``power_by_unit_quarter.txt`` and ``power_by_unit_workload.txt`` are run r17's power by unit, and the files of the
same names ending in ``_r20`` run r20's, each written by ``make power`` (``scripts/power.sh``); run r21 wrote
the same four files byte for byte. The files ending in ``_r23`` are run r23's, with the spares in a row of their
own, and ``clock_power_idle_r23.txt`` comes from ``make clock-power`` on run r23's build after the spare flops were
counted apart. Run r24 wrote the same four files byte for byte. The files ending in ``_r25`` are release 1.2.1's,
from ``make eco-checks-final`` on the changed layout of run r25.

``layout.png`` is the final GDS of run r25 (release 1.2.1, the spare groups and the change in metal), drawn by ``flow/picture_source.tcl`` and ``flow/layout_picture.py``
(``make picture``): the routing density of M2 to M4 in blue and the wires of M5, M6 and M7 in their own colours over
a dimmed supply grid, the five SRAM macros outlined with their instance names (the query SRAM west, the four bank
SRAMs upright under the top edge), and the pin groups labelled on their edges.

``placed.png`` is the placed design of run r14, drawn the same way from its placed database.
