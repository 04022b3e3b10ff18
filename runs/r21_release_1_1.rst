Run r21: release 1.1 from an empty build
========================================

Run r21 was one ``make signoff THREADS=8`` of commit 255341e in the project's own checkout, with a clean working
tree, an empty build folder and an empty environment (``env -i`` with only ``HOME``, ``PATH``, ``FLOW_HOME`` and
``PDK_ROOT``), uninterrupted, followed by ``make views``. It started at 19:03 on 27 December 2026 and ended at
21:39 with exit status 0, after 2 hours 35 minutes: synthesis to placement 10 minutes, clock tree 8, global route
7, detailed route 93 (25.3 GB at its peak, 0 violations), the ECO stages and the final stage with the GDS 7, the
views 4, the whole sign-off with ``--record`` 14 (21:12 to 21:26) and ``make checks`` 13. ``make views`` then
found every view up to date. The ``lock`` check compared the locked limits.

Commit 255341e holds the flow of 10bdd36, and no file that a flow stage reads differs between them. The commit that
adds this record changes documents and ``signoff/pending`` alone, so it builds the same layout.

Against run r20
---------------

Run r20 ran the same flow on run r19's build, redoing only the ECO stage onward (record ``r20_release_1_1.rst``).
Run r21 built every stage from nothing and came out the same:

- the ECO stage's database and swap list, the final DEF, netlist and SDC are byte-identical to run r20's; the SPEF
  differs in its date line alone, and the GDS in the dates of its library and structure headers alone;
- the LEF and the four Liberty models that it built are byte-identical to those committed in ``views/``, and
  ``rebuilt`` compared them (5 of 5);
- ``runs/signoff.csv``, which its ``record`` check wrote again, is identical to the committed file;
- the detailed route went through the same counts of violations in each iteration (7, 7, then 0);
- power by unit for the three power runs and the idle clock power by part of the tree are byte-identical to
  ``power_by_unit_idle_r20.txt``, ``power_by_unit_quarter_r20.txt``, ``power_by_unit_workload_r20.txt`` and
  ``clock_power_idle_r20.txt``, so those files stand for run r21 as well.

Sign-off of run r21
-------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 135 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  crossings    12 of 12 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 177 s
   PASS  slack        54 of 54 items passed, 177 s
   PASS  corners      14 of 14 items passed, 177 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  macros       11 of 11 items passed, 416 s
   PASS  constrained  26 of 26 items passed, 428 s
   PASS  clocks       24 of 24 items passed, 428 s
   PASS  exceptions   3 of 3 items passed, 428 s
   PASS  sdc          30 of 30 items passed, 428 s
   PASS  routing      6 of 6 items passed, 560 s
   PASS  gatesim      24 of 24 items passed, 625 s
   PASS  power        4 of 4 items passed, 652 s
   PASS  drc          3 of 3 items passed, 687 s
   PASS  ir           2 of 2 items passed, 727 s
   PASS  rtl          6 of 6 items passed, 736 s
   OPEN  mutants      1 of 2 items passed, 824 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN levanzo_tkf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The mutant check drew the same 30 mutants as runs r18 to r20, with the same survivors (1, 11, 12, 16 and 25) and
the control draw at 17 of 20; its ``tool:`` row in ``signoff/pending`` was tried again by this run and stays.

Checks of run r21
-----------------

``make checks`` (same run), after the sign-off lines above:

.. code-block:: text

   PASS scan shift: every chain of 6_final.v shifts
   PASS reset x (rtl): no control output is unknown after reset
   PASS reset x (1_2_yosys.v): no control output is unknown after reset
   PASS reset x (6_final.v): no control output is unknown after reset
   PASS utilization: starting utilization 53.90% is within 54% +- 1 points
   PASS utilization: final utilization 56.87%
   PASS slvt share: SLVT is 0.88% of the cells, within 25%
   power: workload standard cells   18.5432 mW
   power: quarter  standard cells    6.0877 mW
   power: idle     standard cells    1.7661 mW
   power: idle / full      9.52% (limit 15%)
   power: quarter / full  32.83% (limit 40%)
   PASS power: idle 9.52% and one beat in four 32.83% of full rate
   PASS clock power: by part of the tree in build/checks/clock_power/clock_power_idle.txt
   PASS clock latency: every register clock pin is clocked at both corners and in every mode
   PASS views compare (ss): 30 figures within 5.0 ps
   PASS views compare (ff): 30 figures within 5.0 ps
   PASS heap drain pick (release 1.0 survivor 32): proved unbounded (successful proof by k-induction)
   PASS lane product load (survivor 11): proved unbounded (successful proof by k-induction)
   PASS reduce reset flags (survivor 12): proved unbounded (abc pdr)
   PASS bank index order (survivors 1, 25): assertion held in all 12 bench runs (36401 takes, 188574 sram compares, 24881 score ties)
   PASS query read before lane load (survivor 16): assertion held in all 12 bench runs (249985 lane loads, 198991 cycles without a query access)

The power runs read 5.60 mW of SRAM estimate at full rate, 4.03 mW at one beat in four and 3.50 mW at idle.

Faults
------

``make -k checks-faults THREADS=8`` on run r21's build (21:44 to 21:53, exit status 0) showed every own check
failing on its bad input. The lines that each fault must give:

.. code-block:: text

   FAIL scan shift: SCAN FAIL: 1 of 8 chains do not shift their pattern through
   FAIL reset x (1_2_yosys.v): 31.053 ns: unknown control output: vec_ready x cmd_ready x res_valid x res_last x
   FAIL utilization: starting utilization 53.90% is outside 44% +- 1 points
   FAIL slvt share: SLVT is 100.00% of the cells, over the limit of 25%
   FAIL power: idle is 9.52% of full rate, over 1.5%; one beat in four is 32.83% of full rate, over 4%
   FAIL power (idle): unit 'lanes' matches no instance (^u_lane\[\d+\]/)
   PASS sram gate, early enable in bank 0: bench run test=workload stopped by the assertion, ...
   PASS sram gate, query enable tied high: bench run test=workload stopped by the assertion, ...
   FAIL clock power: u_bank[0].u_heap_bank/u_heap/renamed_clock_buffer (BUFx12_ASAP7_75t_L) drives a clock under a name that no tree step gives
   FAIL clock power: the parts add up to 1.6102 mW, the units' clock tree is 1.6602 mW
   FAIL clock latency (slow func): 107 register clock pins have no single clock, e.g. u_ring_node/answer_data_q[0]$_SDFFE_PP0P_/CLK
   FAIL views compare (ss): 30 figures differ by more than 5.0 ps: ...
   FAIL views compare (ff): 7 figures differ by more than 5.0 ps: cmd_ready early, res_data early, ...
   FAIL heap drain pick (release 1.0 survivor 32): counterexample on the defect, ...
   FAIL lane product load (survivor 11): counterexample on the defect, ...
   FAIL reduce reset flags (survivor 12): counterexample on the defect, ...
   FAIL bank index order (survivors 1, 25): levanzo_tkf_tb.dut.u_bank[3].u_heap_bank.u_bank_order_check took index 31 after index 99 in run test=limits
   FAIL query read before lane load (survivor 16): ... lane operands loaded at 287476 ps without a query read in the cycle before in run test=quarter, its first failure
   FAIL sram clocks: u_bank\[0\].u_heap_bank/u_heap/u_ram/clk is not driven by a clock gate of its own

``make picture`` drew ``runs/layout.png`` again from run r21's GDS, and the file came out byte-identical to the
committed one, which run r20's GDS gave.

Figures
-------

Timing from sign-off on extracted wires; power from the three power runs of ``make checks`` on the final netlist
with extracted parasitics at the typical corner; latency and skew as release 1.0's row gives them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run r17 (release 1.0)
     - Release 1.1 target
     - Run r21 (release 1.1)
   * - idle standard-cell power
     - 1.80 mW
     - at most 1.2 mW
     - 1.77 mW, missed (``release-1.1-idle-power``)
   * - SRAM estimate at idle
     - 14.9 mW
     - at most 3.6 mW
     - 3.50 mW, met
   * - full-rate standard-cell power
     - 18.56 mW
     - at most 18.56 mW
     - 18.54 mW, met
   * - one beat in four, standard cells
     - 6.11 mW
     - at most 6.11 mW
     - 6.09 mW, met
   * - clock insertion at SS (mean)
     - 357.4 ps
     - at most 300 ps
     - 368.5 ps, missed (``release-1.1-clock-latency``)
   * - clock skew at SS
     - 96.6 ps
     - at most 70 ps
     - 70.5 ps, missed (``release-1.1-clock-skew``)
   * - port registers from the mean
     - 43.5 ps
     - at most 37 ps
     - 34.9 ps (capture at SS), met
   * - setup at SS, func and capture
     - +7.3 ps
     - no worse
     - +7.8 ps, met
   * - hold at FF
     - +5.8 ps
     - no worse
     - +5.6 ps, missed by 0.2 ps (``release-1.1-hold``)
   * - stages that name an instance
     - 1
     - none
     - none, met
   * - setup at SS, shift
     - +133.3 ps
     -
     - +80.6 ps
   * - hold at TT / SS
     - +14.3 / +18.9 ps
     -
     - +8.8 / +8.2 ps
   * - clock-pin slew at TT
     - 24.4 ps
     - at most 60 ps (limit)
     - 25.9 ps
   * - total power (sign-off's ``power`` check)
     - 35.79 mW
     -
     - 25.44 mW
   * - block at idle, standard cells and SRAM estimate
     - 16.74 mW
     -
     - 5.27 mW
   * - static IR drop on VDD
     - 0.47%
     - at most 2% (limit)
     - 0.43% (2.99 mV)
   * - wire
     - 503,270 um
     -
     - 490,991 um
   * - cells in the final layout
     - 66,738
     -
     - 66,382
   * - standard-cell area
     - 9,205 um2
     -
     - 9,162 um2
   * - utilization, start / end
     - 53.89% / 57.02%
     - 54% +- 1 point at the start (limit)
     - 53.90% / 56.87%
   * - SLVT share
     - 0.86%
     - at most 25% (limit)
     - 0.88%
   * - die
     - 30,456.1 um2
     - at most 30,457 um2 (goal)
     - 30,456.1 um2
   * - mutants, all / control
     - 83.3% / 85.0%
     - 85% / 70% (limit)
     - 83.3% (open) / 85.0%

Sign-off's report of run r21 differs from run r20's only in the checks' times, the build folder's name in the
notes and the GDS's digest (its dates), so every figure of the table is run r21's and run r20's alike.

Not run
-------

- ``signoff run --release``, since ``signoff/pending`` is not empty.
- A second sign-off of the same build without ``--record``, which would compare ``runs/signoff.csv``; the file
  came out identical, so ``record`` reads N/A here.
