Runs r22 and r23: spare cells in the base
=========================================

Run r22 was one ``make signoff THREADS=8`` of commit 6ed4fc0, which adds the spare groups of the plan (Spare cells
under Floorplan), in the project's own checkout, with a clean working tree, an empty build folder and an empty
environment (``env -i`` with only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``). It started at 23:43 on 27
December 2026. Synthesis to placement took 10 minutes, the clock tree 8, global route 7 and detailed route 94
(26.1 GB at its peak, 0 violations after the seventh iteration). At 01:45 the ECO stage's hold gate stopped the
run:

.. code-block:: text

   eco hold: u_vec_in/s1_valid$_SDFF_PP0_/D                               hold    -2.2 ps, setup   151.0 ps
   eco hold: u_cmd/err_query$_SDFF_PP0_/D                                 hold    -0.3 ps, setup   214.1 ps
   FAIL eco hold: 2 endpoints under 0 ps of hold after the swaps

Run r23 was ``make signoff THREADS=8`` of commit 92487d4 on run r22's build, so it redid the ECO stage and every
stage after it (02:13 to 02:50 on 28 December), followed by ``make views``, ``make picture``, ``make base-digest``
and ``make -k checks-faults``. It is not a run from an empty build, and release 1.2 still needs one.

Spare groups
------------

The spare stage placed 59 groups of 13 cells on the 11 by 7 grid and in the three bank channels, four of them
moved off the query SRAM's top and bottom edges:

.. code-block:: text

   spares: grid of 11 by 7 at 19.56 by 19.21 um
   spares: channel 1 at x = 110.33 um, rows free from 105.41 to 115.24 um, from y = 52.61 to 136.61 um
   spares: channel 2 at x = 148.97 um, rows free from 144.06 to 153.89 um, from y = 52.61 to 136.61 um
   spares: channel 3 at x = 187.62 um, rows free from 182.70 to 192.53 um, from y = 52.61 to 136.61 um
   spares: 59 groups, 4 of them moved off a macro's edge, 767 cells

Legalization moved no spare cell more than 3.72 um from its site, and the farthest point of the rows lies 12.83 um
from a group (limit 15 um, 14.50 um at the sampled points). The placed database and the spare sites were
byte-identical to those of a trial build of the same code, and the logic checks of sign-off (structure, equiv,
crossings, rtl and gatesim) and ``--early`` passed on that trial's placed database before run r22 started.

Hold at the ECO stage
---------------------

Both endpoints that stopped run r22 are inputs captured by registers whose clocks arrive late against the mean
at FF, 37 ps at ``s1_valid`` and 40 ps at ``err_query``, and no data cell on their paths can be slowed:
``vec_valid``'s input buffer also drives the landing gates' enables, the block's worst setup paths, and the other
cells (an ``AND2x2``, a ``BUFx2`` and two ``AND3x1``) are RVT already. Commit 92487d4 adds a last step to the ECO
stage that clocks such a register earlier: the tree buffers ahead of it get a faster flavour, one at a time from
the register back, where at most four registers (``ECO_HOLD_CLOCK_REGISTERS``) and no clock gate sit behind each
buffer and every one of them keeps the setup margin and its output hold. Trials on run r22's routed database:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ECO trial
     - ``s1_valid`` hold
     - ``err_query`` hold
     - setup, flow view
   * - swaps of run r22
     - -2.2 ps
     - -0.3 ps
     - +12.0 ps
   * - buffers that clock the register alone (2 of them for ``s1_valid``)
     - -0.8 ps
     - -0.3 ps
     - +12.0 ps
   * - buffers with up to 32 registers behind them (16 swaps)
     - passed
     - passed
     - +0.7 ps at a landing gate's enable
   * - buffers with up to 4 registers behind them (8 swaps), commit 92487d4
     - +2.5 ps
     - +1.8 ps
     - +12.5 ps

The 32-register trial swapped buffers in the shared tree, and with them the clock of the landing gates' enables.
Inside the ECO session the timer's summary after the new step reads a worst setup of -1164 ps and a setup TNS of
-206 ns, while a path search in the same session (``find_timing_paths`` sorted by slack) finds the worst endpoint
at +12.0 ps, the enable of ``u_vec_in/land_group[5].u_gate/u_icg``, and a fresh session on the swapped database
reads +12.5 ps with no negative slack. The summary's worst slack and TNS are stale after the step's reverted
swaps, so that line is not trusted, and the hold gate, which reads the database afresh, judges the result.

Sign-off of run r23
-------------------

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed, 0 s
         fail views/levanzo_tkf_ss.lib: 2156 entries differ from build/views/levanzo_tkf_ss.lib: levanzo_tkf/clk/capacitance (21.2208 against 21.4808), levanzo_tkf/clk/timing/cell_rise/values (225.16222 against 211.88225), ...
   PASS  slack        54 of 54 items passed, 179 s
   PASS  clocks       24 of 24 items passed, 471 s
   PASS  routing      6 of 6 items passed, 537 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  lvs          7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  gatesim      24 of 24 items passed, 706 s
   OPEN  mutants      1 of 2 items passed, 841 s
   SIGNOFF FAIL levanzo_tkf (not signed off): 27 passed; failed: rebuilt; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every other check passed as in run r21. ``rebuilt`` compared the four Liberty models that run r23 built with
release 1.1's in ``views/``: the layout changed, the insertion arcs moved by about 13 ps and the clock pin's
capacitance by 0.26 fF, so the models differ by more than 1%. The LEF was equal. The views of run r23 are now
committed in ``views/``, and ``signoff run --only rebuilt`` on run r23's build compares them equal (below). The
mutant draw is that of release 1.1, with the same survivors, and its ``tool:`` row stays.

Checks of run r23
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
   FAIL clock power: register spare_0_0_flop is clocked from ''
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

The clock-power check did not yet count the unclocked spare flops apart, as the clock-latency check did, and
stopped on the first. The commit that adds this record counts them apart by name, and ``make clock-power`` on run
r23's build then passed (``clock power (idle): 59 unclocked spare flops left out``), with the parts adding up to
the units' 1.6444 mW of clock tree (``clock_power_idle_r23.txt``). The power runs read 5.60 mW of SRAM estimate at
full rate and 3.50 mW at idle. ``make base-digest`` wrote the digest of run r23's final layout (156,158 instances
with fill, 557 pin shapes) and ``make base-digest-check`` compared it equal.

Faults
------

``make -k checks-faults base-digest-fault THREADS=8`` on run r23's build (02:51 to 02:59) showed every own check
failing on its bad input but one: ``slvt-fault`` stopped on a spare gate, which is dont_touch, before it had
swapped the cells to SLVT (``ODB-0368``). The fault script now clears dont_touch in its own session, and
``make slvt-fault`` then failed as it must. The lines of the new faults:

.. code-block:: text

   FAIL sram scan: wrapper assertion fired, sram_scan_tb.dut.u_query.u_sram: no clock edge in a cycle where the macro samples its enable set
   FAIL spares: point (146.42, 46.17) um of row ROW_162_2 is 14.58 um from the nearest spare group
   FAIL spares: spare_3_4_nand2_0 is moved from 68526 88560 R180 to 68580 88560 R180
   FAIL base: the layout's base layers and pins differ from .../levanzo_tkf.base.txt (instances 156158, pin shapes 557, sha256 1a6d5190...)
   FAIL slvt share: SLVT is 100.00% of the cells, over the limit of 25%
   FAIL clock power: u_bank[0].u_heap_bank/u_heap/renamed_clock_buffer (BUFx12_ASAP7_75t_L) drives a clock under a name that no tree step gives

The others gave the lines of run r21's record. The faults of the floorplan and placement checks in CI
(``check-floorplan-fault``, ``check-place-fault``: a spare input untied, a spare flop on a leaf of ``clk``, a group
removed and a scan flop unclocked) failed as they must on the trial build's placed database, which is
byte-identical to run r22's.

``signoff run --only rebuilt,lock`` on run r23's build, with its views committed, passed: ``rebuilt`` 5 of 5,
``lock`` 3 of 3.

Figures
-------

Timing from sign-off on extracted wires; power from the three power runs of ``make checks`` at the typical
corner; insertion and skew from the ECO stage's clock report at SS, as in run r21's record.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run r21 (release 1.1)
     - Run r23
     - Change
   * - cells in the final layout
     - 66,382
     - 67,092, of them 767 spare cells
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
     - +2.0%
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
   * - hold at TT / SS
     - +8.8 / +8.2 ps
     - +11.5 / +12.7 ps
     -
   * - SLVT share, IR drop, clock-pin slew
     - 0.88%, 0.43%, 25.9 ps
     - 0.90%, 0.46%, 26.2 ps
     -

The idle figure rises by 0.035 mW, all of it in the clock tree, which the tree builder built on the new placement
with 40 more cells (2,476 against 2,436, ``power_by_unit_idle_r23.txt``). The spares add 0.2 uW. The skew rises
because the tree differs in the same way: the ECO stage read 325.7 to 399.3 ps at SS before any swap. Hold at FF
is set by ``err_query``, whose input path is all RVT and whose clock arrives 40 ps after the mean at FF; the ECO
stage's new step stopped at its limit of four registers a buffer. Both stand in ``signoff/pending``.

Not run
-------

Release 1.2 has had no clean run: run r23 rebuilt only the ECO stage onward. ``signoff run --release`` was not run.
