Run r25: release 1.2.1 in metal only
====================================

Run r25 built release 1.2's layout from an empty build and then release 1.2.1 on it, in the project's build with
``THREADS=8`` and an empty environment (``env -i`` with only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``), in
a clone of the repository whose build folder started empty. It ran in four steps on 28 and 29 December 2026:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Commit
     - Command
     - Result
   * - c03fd4f
     - ``make final``, 20:49 to 23:24
     - release 1.2's layout: synthesis to global route 34 minutes, detailed route 1 hour 52 minutes (25.9 GB, 0
       violations), ECO and final stages 8 minutes
   * - 1210150
     - ``make views``, then ``make change-final eco-views``, 23:43 to 00:03
     - release 1.2's views byte-identical to those committed for release 1.2 (5 of 5), then the change and the
       views of the changed layout
   * - 3ef7785
     - ``make signoff``, 00:09 to 00:42
     - the same stages up to date, SIGNOFF OPEN, ``eco-checks`` passed, ``eco-checks-final`` stopped (below)
   * - 87ceddf
     - ``make eco-checks-final``, 00:45 to 01:07
     - every own check on the changed layout passed

The flow stages of release 1.2 read the same files at all four commits. Commit 3ef7785 holds the views of the
changed layout that the second step wrote, so the ``rebuilt`` check compared them with files of the same build.
The views of the fourth step, in which the change was routed and finished a second time, came out byte-identical
to them. No single uninterrupted ``make signoff`` from an empty build stands behind the release.

What changed
------------

Release 1.2.1 adds ``ERROR.BAD_ADDRESS`` in metal only on release 1.2's layout, and holds the RTL assertions off
in shift until the next reset of three cycles. Before the change, a scan shift after functional use fired "heap
node 7 above k holds an entry" in all four banks 20 to 30 shift cycles in, because the assertions were armed once
after the first reset and ``scan_en`` opens every clock gate. The fourth patch in ``eco/`` clears the arming flag
while ``test_en`` is high in the five units that carry functional assertions. It changes simulation code only.

The change stage found the same patch as in the trial on run r24's layout: two changed registers
(``u_csr/ack_rdata[3]`` and the new ``u_csr/error_q[3]``), eight gates and one flop of groups 1_5 and 2_5, proved
on the second attempt (32,797 patterns). The route read:

.. code-block:: text

   PASS base: the layout's base layers and pins equal views/levanzo_tkf.base.txt
   change: attempt 2 with 32797 patterns: 8 gates over 9 nets, proof passed
   [INFO FLW-0952] change route: 20 changed nets
   [INFO FLW-0955] change route: detailed route in 85 s, 0 violations
   change compare: 66790 held nets with equal wires and vias (1577093 shapes), 20 changed nets excepted (9 new, 11 rewired)

Sign-off of run r25
-------------------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  bench        16 of 16 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  crossings    12 of 12 items passed, 228 s
   PASS  frozen       23 of 23 items passed, 232 s
   PASS  macros       11 of 11 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  electrical   19 of 19 items passed, 277 s
   PASS  slack        54 of 54 items passed, 279 s
   PASS  corners      14 of 14 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 303 s
   PASS  power        4 of 4 items passed, 568 s
   PASS  exceptions   3 of 3 items passed, 655 s
   PASS  constrained  26 of 26 items passed, 655 s
   PASS  clocks       24 of 24 items passed, 655 s
   PASS  sdc          30 of 30 items passed, 656 s
   PASS  routing      6 of 6 items passed, 734 s
   PASS  gatesim      24 of 24 items passed, 813 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  rtl          6 of 6 items passed, 952 s
   OPEN  mutants      1 of 2 items passed, 1025 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN levanzo_tkf_eco (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, levels, faults, record

The clone has no locked files beside it, so ``lock`` read N/A. The same configuration run with ``--only lock``
from the project's own checkout compared them (``PASS lock 2 of 2``). ``frozen`` read 0 cells added, removed,
resized or moved and 20 nets rerouted, all of them listed. The mutant check drew the same 30 mutants as release
1.2, with the same survivors (1, 11, 12, 16 and 25), and its ``tool:`` row stays.

``make eco-assertions-netlist`` synthesized release 1.2's RTL with the assertion patch alone and ran ``equiv`` of
release 1.2's configuration with that synthesis against the delivered layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 29 s

That synthesis differs from release 1.2's own in the flavour of four buffers (``BUFx2`` R and L) and the order of
one gate in the candidate queue, whose module yosys maps again. The cell count is the same.

Own checks
----------

``make eco-checks`` (third step) and ``make eco-checks-final`` (fourth step), among their lines:

.. code-block:: text

   PASS reset x (build/eco/tree/design.json): no control output is unknown after reset
   PASS shift after use: seeds 1, 2, 3, 13 scans checked against the expected results before and after a scan shift, no assertion fired
   PASS scan shift: every chain of 6_final.v shifts
   PASS sram scan: all 5 macros clocked in every scan_en cycle with ce set or clear, no wrapper assertion fired
   PASS utilization: starting utilization 53.90% is within 54% +- 1 points
   PASS slvt share: SLVT is 0.90% of the cells, within 25%
   PASS power: idle 9.69% and one beat in four 32.94% of full rate
   clock power (idle): 2476 tree cells, 1.6457 mW against the units' 1.6457 mW, 163 ungated registers (107 on clk_ring)
   PASS clock latency: every register clock pin is clocked at both corners and in every mode
   PASS views compare (ss): 30 figures within 5.0 ps
   PASS views compare (ff): 30 figures within 5.0 ps
   PASS lane product load (survivor 11): proved unbounded (successful proof by k-induction)
   PASS bank index order (survivors 1, 25): assertion held in all 12 bench runs (36402 takes, 188574 sram compares, 24881 score ties)
   SPARES PASS
   PASS base: the layout's base layers and pins equal views/levanzo_tkf.base.txt

In the third step ``make eco-checks-final`` stopped. It sets ``FINAL_ODB`` to the changed layout, and
``views-compare`` reaches the change stage through the changed views and their GDS. The change stage took
``FINAL_ODB`` as its start, found itself older than its own result, and made the change again on the changed
layout:

.. code-block:: text

   [ERROR FLW-0945] change: the start layout has a net change_net_1 already

It overwrote the patch folder and stopped before it wrote a database. The patch was found again from release 1.2's
layout with the same lines as in the second step. Commit 87ceddf names the change stage's start by its path, and
in the fourth step the route and final stage, which still took ``FINAL_ODB``, routed and finished the change again
from the changed layout, whose held nets are equal. Their views came out byte-identical to the committed ones.
Commit e35b60d names that start by its path as well. ``make eco-checks-final`` of the release commit, whose flow
is that of e35b60d, then redid no stage on the same build (01:12 to 01:28) and passed every check again.

Faults
------

``make -k checks-faults base-digest-fault eco-faults eco-spares-fault change-fault change-route-fault`` (third
step) showed every check failing on its bad input but three. ``power-fault``, ``power-units-fault`` and
``clock-power-fault`` read the power runs of ``make checks`` on release 1.2's layout, which this build never ran,
and failed for want of them. They were run again on the power runs of the changed layout:

.. code-block:: text

   FAIL power: idle is 9.69% of full rate, over 1.5%; one beat in four is 32.94% of full rate, over 4%
   FAIL power (idle): unit 'lanes' matches no instance (^u_lane\[\d+\]/)
   FAIL clock power: the parts add up to 1.6457 mW, the units' clock tree is 1.6957 mW
   FAIL shift after use: seed 1, assertion fired: heap node 7 above k holds an entry (in dut.u_bank[0].u_heap_bank)
   FAIL lane product load (survivor 11): counterexample, failed assertion lane_load._witness_.check_598 at lane_load.sv:110.7-110.49 step 4
   FAIL spares: spare_2_5_flop/CLK is on a clock net of clk
   FAIL change compare: held net ack_rdata\[0\] differs: 15 shapes of the start gone

The shift-after-use fault is release 1.2's RTL, and the stand-in fault a copy whose reduction tree loads the lane
products in every cycle.

Figures
-------

Release 1.2's column is run r25's own build of it (sign-off ``slack`` and ``clocks`` of release 1.2's
configuration on that layout), with power from run r24, whose layout it equals.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Release 1.2.1
     - Change
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - 20 nets rerouted
   * - setup at SS, func and capture
     - +8.98 ps
     - +8.95 ps
     - -0.03 ps
   * - setup at SS, shift
     - +102.0 ps
     - +94.2 ps
     - -7.8 ps, ``rst_n`` to the ring's core reset synchronizer
   * - hold at FF
     - +3.75 ps
     - +3.76 ps
     -
   * - clock insertion at SS (mean)
     - 361.82 ps
     - 361.83 ps
     -
   * - clock skew at SS
     - 73.58 ps
     - 73.58 ps
     -
   * - port registers from the mean, capture at SS
     - 35.22 ps
     - 35.22 ps
     -
   * - clock-pin slew at TT
     - 26.22 ps
     - 26.22 ps
     -
   * - standard-cell power, idle, one beat in four, full rate
     - 1.8009, 6.1265, 18.6043 mW
     - 1.8034, 6.1290, 18.6069 mW
     - +2.5 uW each
   * - SLVT share, IR drop on VDD, utilization at the end
     - 0.90%, 0.46%, 57.17%
     - 0.90%, 0.46%, 57.17%
     -

The shift figure falls because the patch loads the core reset net in test mode, where ``rst_n`` passes the
synchronizers. It keeps 94 ps at 10 ns. The Liberty models differ from release 1.2's in 690 of 12,517 lines at 207
pins, by at most 1.8 ps at SS and 0.8 ps at FF, and the LEF is the same. Power by unit and the idle clock power are
in the files ending in ``_r25``.

Not run
-------

- ``signoff run --release``, since ``signoff/pending`` is not empty.
- A second whole build of release 1.2.1 from an empty build. The views rest on one build of the base and two of the
  change.
- ``make signoff`` of e35b60d or of the release commit as a whole. Their flow differs from 3ef7785 only in the start
  that the change and route stages name, and ``make eco-checks-final`` of the release commit passed.
