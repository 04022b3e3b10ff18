Run r17: release 1.0
====================

``make signoff THREADS=8`` ran once, uninterrupted, on commit 7cb8047 in the project's own checkout, with a
clean working tree, an empty build folder and an empty environment (``env -i`` with only ``HOME``, ``PATH``,
``FLOW_HOME`` and ``PDK_ROOT``), followed by ``make views``. It started at 22:48 and ended at 02:20 with exit
status 0: synthesis to placement 12 minutes, clock tree 10, global route 12, detailed route 127 (26.6 GB at its
peak), the ECO stages and the final stage 4, the views 9, the whole sign-off with ``--record`` 18 and
``make checks`` 18. ``make views`` after it found every view up to date, ``make picture`` drew
``runs/layout.png`` from its GDS, and ``make checks-faults`` followed. Because the checkout is the project's own,
the ``lock`` check compared the locked limits instead of reading not applicable, and the ``goals`` check read the
outline goal that they now carry.

Changes since run r16
---------------------

Commit 7cb8047 differs from run r16's commit 378c411 in these parts, none of which reaches the layout before
the ECO stages:

- The locked limits carry the outline as a goal (``die_area_um2`` at most 30,457).
- The hold stage after the ECO swaps (``flow/eco_buffers.tcl``) inserts no buffer and starts no route. An
  endpoint under 0 ps of hold in the flow's view stops the run with its name and slacks. On run r16's
  ``5_4_eco.odb`` it found none at the flow's margin and wrote a database byte-identical to r16's
  ``5_5_eco.odb``; with the margin raised to 20 ps it stopped:

  .. code-block:: text

     eco hold: u_cmd/held_status_q[0]$_SDFFE_PP0P_/SI                       hold     1.7 ps, setup   745.7 ps
     eco hold: u_cmd/scan_start$_SDFF_PP0_/SI                               hold     3.7 ps, setup   743.6 ps
     ...
     FAIL eco hold: 1076 endpoints under 20 ps of hold after the swaps

- ``make views`` writes a hold model beside each setup model (``levanzo_tkf_ss_hold.lib`` and
  ``levanzo_tkf_ff_hold.lib``), and the views comparison holds the early clock-to-output figures to 5 ps with no
  exemption.
- ``make checks`` also runs the mutant stand-in (``make mutant-standin``).
- The layout picture is drawn from the routed layers.

Results
-------

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1083 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN levanzo_tkf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every check but the mutant draw passed, with the figures of run r16: setup +7.3 ps at SS (func and capture),
+133.3 ps in shift, hold +5.8 ps at FF, +14.3 ps at TT and +18.9 ps at SS, port registers 43.5 ps from the mean
in capture at SS, clock latency 357.4 ps and skew 96.6 ps, drop 0.47% (3.30 mV) on VDD, 503,270 um of wire,
35.79 mW, die 30,456.1 um2 against the goal of 30,457, 59,600 synthesized cells. Of the 161 figures of the
report, only the RTL simulation time differs from run r16's. ``rebuilt`` compared all five committed views,
the two hold models included, with those just built. The mutant draw is the sixth on this RTL with the same
result: the same 30 mutants and the same five survivors. ``signoff run --release`` was not run, because
``signoff/pending`` is not empty.

The same build was signed off again at once, without ``--record``, so that ``runs/signoff.csv`` is compared
rather than written (``--out`` of its own, 6 threads, same commit and clean tree):

.. code-block:: text

   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF OPEN levanzo_tkf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults

``make checks`` (same run):

.. code-block:: text

   PASS scan shift: every chain of 6_final.v shifts
   PASS reset x (rtl): no control output is unknown after reset
   PASS reset x (1_2_yosys.v): no control output is unknown after reset
   PASS reset x (6_final.v): no control output is unknown after reset
   PASS utilization: starting utilization 53.89% is within 54% +- 1 points
   PASS utilization: final utilization 57.02%
   PASS slvt share: SLVT is 0.86% of the cells, within 25%
   PASS power: idle 9.68% and one beat in four 32.94% of full rate
   PASS clock latency: every register clock pin is clocked at both corners and in every mode
   PASS views compare (ss): 30 figures within 5.0 ps
   PASS views compare (ff): 30 figures within 5.0 ps
   PASS heap drain pick (survivor 32): proved unbounded (successful proof by k-induction)
   PASS lane product load (survivor 11): proved unbounded (successful proof by k-induction)
   PASS reduce reset flags (survivor 12): proved unbounded (abc pdr)
   PASS bank index order (survivors 1, 24): assertion held in all 12 bench runs (36401 takes, 188574 sram compares, 24881 score ties)

The views comparison at FF, setup and hold models against flat timing, in ps (``build/views/compare/ff.txt``,
outputs only):

.. code-block:: text

   port              bits figure       flat     model  difference
   cmd_ready            1 early       303.4     302.8         0.5
   cmd_ready            1 late        361.9     361.4         0.5
   res_data            64 early       299.2     298.6         0.9
   res_data            64 late        380.0     379.4         0.8
   res_last             1 early       322.4     321.9         0.5
   res_last             1 late        333.3     332.8         0.5
   res_valid            1 early       329.6     329.1         0.5
   res_valid            1 late        383.7     383.2         0.5
   ring_out_data       16 early       100.2      99.7         0.5
   ring_out_data       16 late        125.3     124.8         0.6
   ring_out_valid       1 early       112.3     111.7         0.6
   ring_out_valid       1 late        167.4     166.9         0.5
   vec_ready            1 early       304.1     303.5         0.7
   vec_ready            1 late        319.1     318.5         0.6

Reproducibility
~~~~~~~~~~~~~~~

Every database through the clock tree, the detailed route's violation counts after each pass (25,704, 4,383,
3,574, 87, 18, 13, 13, 3, 1 and 0), the list of 236 ECO swaps, the final DEF and the final netlist are
byte-identical to run r16's. From global route on, the databases differ from r16's in a few bytes, as r16's did
from r14's, while the route guides are byte-identical. The GDS differs only in the dates of its library header and its 212 structure
headers, and the SPEF only in its date line. ``signoff run --record`` wrote a ``runs/signoff.csv`` identical to
the committed one, and ``runs/layout.png`` came out byte-identical to the picture drawn from run r16's GDS.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

``make -k checks-faults`` on the same build exited 0: every own check failed on its bad input, as required.

.. code-block:: text

   FAIL scan shift: SCAN FAIL: 1 of 8 chains do not shift their pattern through
   FAIL reset x (1_2_yosys.v): 31.053 ns: unknown control output: vec_ready x cmd_ready x res_valid x res_last x
   FAIL utilization: starting utilization 53.89% is outside 44% +- 1 points
   FAIL slvt share: SLVT is 100.00% of the cells, over the limit of 25%
   FAIL power: idle is 9.68% of full rate, over 1.5%; one beat in four is 32.94% of full rate, over 4%
   FAIL power (idle): unit 'lanes' matches no instance (^u_lane\[\d+\]/)
   FAIL clock latency (slow func): 107 register clock pins have no single clock, e.g. ...
   FAIL views compare (ss): 30 figures differ by more than 5.0 ps: ...        (FF models against SS flat timing)
   FAIL views compare (ff): 7 figures differ by more than 5.0 ps: cmd_ready early, res_data early, res_last early,
        res_valid early, ring_out_data early, ring_out_valid early, vec_ready early   (setup model read as the hold model)
   FAIL heap drain pick (survivor 32): counterexample on the defect, ... step 22
   FAIL lane product load (survivor 11): counterexample on the defect, ... step 2
   FAIL reduce reset flags (survivor 12): counterexample on the defect, ... step 11
   FAIL bank index order (survivors 1, 24): ... u_bank[3].u_heap_bank.u_bank_order_check took index 31 after index 99 in run test=limits

The hold stage's own failure was shown on run r16's database, as given above.

Not run
~~~~~~~

``signoff run --release`` (pending item). The incremental route of hold buffers no longer exists, so this run
shows none. The stand-in proofs leave out the first reset after power-up for survivor 12 and prove nothing about
the bank order of survivors 1 and 24, which rests on the bench.

