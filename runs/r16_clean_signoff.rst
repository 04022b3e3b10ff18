Run r16: one clean make signoff of commit 378c411
================================================

``make signoff THREADS=8`` ran once, uninterrupted, from a clean clone of commit 378c411 with an empty build
folder, in an empty environment (``env -i`` with only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``). It
started at 18:15 and ended at 21:16 with exit status 0: synthesis to placement 11 minutes, clock tree 9, global
route 11, detailed route 110 (25.5 GB at its peak), then the ECO stages, the final stage, the views, the whole
sign-off with ``--record`` and ``make checks``. Commit 378c411 holds the same flow, constraints, RTL and tests as
commit 0612281, whose layout run r14 built in three steps (a clean run continued at two later commits).

Reproducibility against run r14
-------------------------------

- Every database from synthesis through the clock tree (``1_synth.odb`` to ``4_cts.odb``) and the synthesized
  netlist are byte-identical to r14's.
- At global route the database differs from r14's in 835 bytes, all near one offset, while the route guides are
  byte-identical and the stage's figures are the same (730 and then 121 hold buffers, worst setup -24.58 ps, worst
  hold -5.61 ps and then +14.66 ps, TNS -62.83 ps). The differing bytes were not traced.
- The detailed route reported the same violation counts after each pass as r14 (25,704, 4,383, 3,574, 87, 18, 13,
  13, 3, 1 and 0).
- The ECO stages made the same moves: 7 clock buffers of port registers in two passes, 212 cells on hold paths
  made slower, 1 slew driver and 16 cells on failing setup paths made faster (the list of 236 swaps is
  byte-identical to r14's), no hold buffer (``eco buffers: 0 hold endpoints under 0 ps``, the margin of 0 since
  a40870d), and the three named swaps of ``flow/eco_gate_clocks.tcl``.
- The final DEF (``6_final.def``) and netlist (``6_final.v``) are byte-identical to r14's. The GDS holds the same
  records as r14's apart from the dates of its library and structure headers, and the SPEF is the same apart from
  its date line. The databases differ in a few bytes, as at global route.
- ``signoff run --record`` wrote a ``runs/signoff.csv`` identical to the committed one from r14, and the views
  matched the committed views (``rebuilt`` 3 of 3).

The development global route of run r06 with 189 hold buffers had read a tree built from uncommitted scripts
(record of run r09); since every stage is redone when the content of its inputs changes, a clean run of one commit
at a fixed thread count repeats here to the same final DEF and netlist.

Sign-off
--------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 864 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN levanzo_tkf (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

Every check but the mutant draw passed: setup +7.3 ps at SS (func and capture, bank 1's heap root to the filter's
push), hold +5.8 ps at FF, the port registers within the bound, clock-pin slew, signal slew and capacitance, drop,
DRC, LVS, routing, power, the bench on the final netlist, coverage and the equivalence. The figures are those of
``runs/signoff.csv``: 52,374 timed endpoints, 503,270 um of wire, 35.79 mW, cell area 9,204.54 um2, die
30,456.1 um2, 59,600 synthesized cells, stream efficiency 1.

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
   PASS views compare (ss): 23 figures within 5.0 ps, 7 early clock-to-output figures over it where the model holds the late arc only
   PASS views compare (ff): 23 figures within 5.0 ps, 7 early clock-to-output figures over it where the model holds the late arc only

Mutant draw
-----------

The draw is the same as in the four earlier runs on this RTL, with the same five survivors (1, 11, 12, 24 and 32).
The check's equivalence proof (ABC's ``dprove``) stops at its bound of 8 time frames in under a second for
survivors 1, 24 and 32, undecided, and reports a difference in frame 0 or 1 for 11 and 12, from its start of zeros
with every input free, the reset included, and the instances cut out. The reasons why none of the five can change
a port from a reachable state are in the ``tool:`` row of ``signoff/pending``. Survivor 12 was read again here: it
loads ``prod_valid`` high during reset, which gives one beat to the accumulator after the reset ends; a score
follows only if that beat is a last beat, which needs a last beat two cycles before the end of a reset of at most
two cycles, and the specification's minimum core reset is 32 ``clk`` cycles (the specification, Resets, Minimum
lengths). After a reset of that length the beat is a first beat without a last, which loads the running score
only, and the next vector's first beat replaces it.

Sign-off of the same build at aff1259
-------------------------------------

Commit aff1259 changes only the reason text of the pending mutant row and the README. The whole sign-off of
run r16's build at that commit, without ``--record``, so that the committed ``runs/signoff.csv`` is compared:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   OPEN  mutants      1 of 2 items passed
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF OPEN levanzo_tkf (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults
