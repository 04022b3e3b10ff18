Run r24: release 1.2 from an empty build
========================================

Run r24 was one ``make signoff THREADS=8`` of commit 8cec564 in the project's own checkout, with a clean working
tree, an empty build folder and an empty environment (``env -i`` with only ``HOME``, ``PATH``, ``FLOW_HOME`` and
``PDK_ROOT``), uninterrupted, followed by ``make views``, ``make picture``, ``make base-digest-check`` and
``make -k checks-faults base-digest-fault``. It started at 04:30 on 28 December 2026, and ``make signoff`` ended
at 08:22 with exit status 0, after 3 hours 52 minutes: synthesis to placement 14 minutes, clock tree 11, global
route 9, detailed route 133 (25.9 GB at its peak, 0 violations after the seventh iteration), the ECO stages and the
final stage with the GDS 6, the views 5, the whole sign-off with ``--record`` 23 (07:35 to 07:58) and ``make
checks`` 24. Every stage took about 40% longer than in run r22 on the same flow, on a host of another build. ``make
views`` then found every view up to date, and the ``lock`` check compared the locked limits.

Commit 8cec564 holds the flow of 92487d4, the spare-cell flow with the ECO stage's hold-clock step, and no file that
a flow stage reads differs between them. The commit that adds this record changes documents, ``signoff/pending``
and the layout picture alone, so it builds the same layout.

Against run r23
---------------

Run r23 ran the same flow on run r22's build, redoing the ECO stage onward (record ``r22_spares.rst``). Run r24
built every stage from nothing and came out the same:

- the LEF and the four Liberty models that it built are byte-identical to those committed in ``views/``, and
  ``rebuilt`` compared them (5 of 5);
- ``runs/signoff.csv``, which its ``record`` check wrote again, is identical to the committed file;
- the base layers and pins of its final layout equal the committed digest ``views/levanzo_tkf.base.txt``
  (``make base-digest-check``: 156,158 instances, 557 pin shapes, sha256 1a6d5190...);
- power by unit for the three power runs and the idle clock power by part of the tree are byte-identical to the
  files ending in ``_r23``, so those files stand for run r24 as well.

Sign-off of run r24
-------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  crossings    12 of 12 items passed, 230 s
   PASS  grid         7 of 7 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 319 s
   PASS  corners      14 of 14 items passed, 320 s
   PASS  slack        54 of 54 items passed, 321 s
   PASS  power        4 of 4 items passed, 564 s
   PASS  bench        16 of 16 items passed, 663 s
   PASS  macros       11 of 11 items passed, 842 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  exceptions   3 of 3 items passed, 974 s
   PASS  clocks       24 of 24 items passed, 974 s
   PASS  constrained  26 of 26 items passed, 974 s
   PASS  sdc          30 of 30 items passed, 975 s
   PASS  gatesim      24 of 24 items passed, 976 s
   PASS  routing      6 of 6 items passed, 1152 s
   PASS  drc          3 of 3 items passed, 1218 s
   OPEN  mutants      1 of 2 items passed, 1379 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN levanzo_tkf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

``rtl`` passed as well (its line falls among the notes that are left out above). No check was changed for the
spares, and none needed an entry for them: the unclocked spare flops have no path, and ``clocks`` and ``slack``
passed with them. The mutant check drew the same 30 mutants as runs r18 to r23, with the same survivors (1, 11,
12, 16 and 25) and the control draw at 17 of 20, and its ``tool:`` row in ``signoff/pending`` stays.

Checks of run r24
-----------------

``make checks`` (same run), after the sign-off lines above:

.. code-block:: text

   PASS scan shift: every chain of 6_final.v shifts
   PASS reset x (rtl): no control output is unknown after reset
   PASS reset x (1_2_yosys.v): no control output is unknown after reset
   PASS reset x (6_final.v): no control output is unknown after reset
   PASS sram scan: all 5 macros clocked in every scan_en cycle with ce set or clear, no wrapper assertion fired
   PASS utilization: starting utilization 53.90% is within 54% +- 1 points
   PASS utilization: final utilization 57.17%
   PASS slvt share: SLVT is 0.90% of the cells, within 25%
   power: workload standard cells   18.6043 mW
   power: quarter  standard cells    6.1265 mW
   power: idle     standard cells    1.8009 mW
   PASS power: idle 9.68% and one beat in four 32.93% of full rate
   clock power (idle): 2476 tree cells, 1.6444 mW against the units' 1.6444 mW, 162 ungated registers (107 on clk_ring)
   clock power (idle): 59 unclocked spare flops left out
   PASS clock power: by part of the tree in build/checks/clock_power/clock_power_idle.txt
   PASS clock latency: every register clock pin is clocked at both corners and in every mode
   PASS views compare (ss): 30 figures within 5.0 ps
   PASS views compare (ff): 30 figures within 5.0 ps
   PASS heap drain pick (release 1.0 survivor 32): proved unbounded (successful proof by k-induction)
   PASS lane product load (survivor 11): proved unbounded (successful proof by k-induction)
   PASS reduce reset flags (survivor 12): proved unbounded (abc pdr)
   PASS bank index order (survivors 1, 25): assertion held in all 12 bench runs (36401 takes, 188574 sram compares, 24881 score ties)
   PASS query read before lane load (survivor 16): assertion held in all 12 bench runs (249985 lane loads, 198991 cycles without a query access)
   spares: 59 groups, 767 cells
   spares: 1455 rows sampled at 143400 points, the farthest 12.83 um from a group at (39.42 59.94), limit 14.50 um
   SPARES PASS
   PASS base: the layout's base layers and pins equal views/levanzo_tkf.base.txt

The power runs read 5.60 mW of SRAM estimate at full rate and 3.50 mW at idle.

Faults
------

``make -k checks-faults base-digest-fault THREADS=8`` on run r24's build (08:22 to 08:37, exit status 0) showed
every own check failing on its bad input, with the lines of runs r21 and r23 (records ``r21_release_1_1.rst`` and
``r22_spares.rst``), among them:

.. code-block:: text

   FAIL scan shift: SCAN FAIL: 1 of 8 chains do not shift their pattern through
   FAIL sram scan: wrapper assertion fired, sram_scan_tb.dut.u_query.u_sram: no clock edge in a cycle where the macro samples its enable set
   FAIL slvt share: SLVT is 100.00% of the cells, over the limit of 25%
   FAIL clock power: the parts add up to 1.6444 mW, the units' clock tree is 1.6944 mW
   FAIL spares: point (146.42, 46.17) um of row ROW_162_2 is 14.58 um from the nearest spare group
   FAIL spares: spare_3_4_nand2_0 is moved from 68526 88560 R180 to 68580 88560 R180
   FAIL base: the layout's base layers and pins differ from views/levanzo_tkf.base.txt (instances 156158, pin shapes 557, sha256 1a6d5190...)

The faults of the floorplan and placement checks run in CI on every landing.

``make picture`` drew ``runs/layout.png`` from run r24's GDS, the first committed picture with the spare groups.

Figures
-------

Timing from sign-off on extracted wires; power from the three power runs of ``make checks`` at the typical
corner; insertion and skew from the ECO stage's clock report at SS, as in run r21's record. The release's targets
are release 1.1's figures (run r21), which no figure may miss by more than 2% unless its cause is listed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run r21 (release 1.1)
     - Run r24 (release 1.2)
     - Change
   * - cells in the final layout
     - 66,382
     - 67,092, of them 767 spare cells in 59 groups
     - +1.1%
   * - standard-cell area
     - 9,162.2 um2
     - 9,249.1 um2 (spares 85 um2)
     - +0.9%
   * - spare leakage at TT
     - none
     - 0.2 uW (idle power run)
     -
   * - idle standard-cell power
     - 1.77 mW
     - 1.80 mW
     - +1.7%
   * - one beat in four, standard cells
     - 6.09 mW
     - 6.13 mW
     - +0.6%
   * - full-rate standard-cell power
     - 18.54 mW
     - 18.60 mW
     - +0.3%
   * - clock insertion at SS (mean)
     - 368.5 ps
     - 361.8 ps
     - -1.8%
   * - clock skew at SS
     - 70.5 ps
     - 73.6 ps
     - +4.4%, listed
   * - port registers from the mean
     - 34.9 ps
     - 35.2 ps
     - +0.9%
   * - setup at SS, func and capture
     - +7.8 ps
     - +9.0 ps
     - better
   * - hold at FF
     - +5.6 ps
     - +3.7 ps (``cmd_data[124]`` to ``u_cmd/err_query``)
     - 1.9 ps worse, listed
   * - setup at SS, shift
     - +80.6 ps
     - +102.0 ps
     -
   * - SLVT share, IR drop, clock-pin slew
     - 0.88%, 0.43%, 25.9 ps
     - 0.90%, 0.46%, 26.2 ps
     -
   * - farthest row point from a spare group
     - none
     - 12.83 um (limit 15 um)
     -

Every locked limit but the mutant draw is met, the outline goal included (30,456.1 um2 against 30,457). The idle
figure rises by 0.035 mW, all of it in the clock tree, which the tree builder built on the placement with spares
with 40 more cells (2,476 against 2,436). The skew rises for the same reason (325.7 to 399.3 ps at SS in the ECO
stage's report, before and after its swaps). Hold at FF is set by ``err_query``, whose input path is all RVT and
whose clock arrives 40 ps after the mean at FF. Both stand in ``signoff/pending`` with their attempts.

Not run
-------

- ``signoff run --release``, since ``signoff/pending`` is not empty.
- A second sign-off of the same build without ``--record``, which would compare ``runs/signoff.csv``; the file
  came out identical, so ``record`` reads N/A here.
