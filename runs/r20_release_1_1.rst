Runs r19 and r20: release 1.1
=============================

Run r19 was one ``make signoff THREADS=8`` of commit c0d517b in the project's own checkout, with a clean working
tree, an empty build folder and an empty environment (``env -i`` with only ``HOME``, ``PATH``, ``FLOW_HOME`` and
``PDK_ROOT``), uninterrupted. It started at 14:08 on 27 December 2026 and ended at 17:06 with exit status 2:
synthesis to placement 15 minutes, clock tree 10, global route 11, detailed route 100 (25.8 GB at its peak, 0
violations), the ECO stages and the final stage 7, the views 4, the whole sign-off with ``--record`` 16 and
``make checks`` 15. It missed setup by 2.3 ps at the landing gates' enables, and ``rebuilt`` failed on release
1.0's committed views.

Commit 10bdd36 changes the ECO stage alone (``Makefile``, ``flow/eco.tcl``, ``flow/vt_swap.tcl``). Run r20 is
``make final views THREADS=8`` and then ``make signoff THREADS=8`` of that commit in the project's checkout, in the
same empty environment, on run r19's build. The stage digests redid the ECO stage, the hold stage after it, the
final stage and the views (17:34 to 17:45), and nothing ahead of the ECO stage. The LEF and the four Liberty models
that it built were copied into ``views/`` before ``make signoff`` (17:45 to 18:12), so ``rebuilt`` compared them
with themselves, and ``runs/signoff.csv`` is the file that its ``record`` check wrote. The release commit holds
those views, that file and these records, and no file that a flow stage reads. Run r20 is therefore not a run from an
empty build: it reuses run r19's stages up to the detailed route, which were run from one. The same ECO change on a
scratch copy of r19's build gave a byte-identical swap list, final DEF and netlist.

Sign-off of run r20
-------------------

An excerpt; the other 21 checks that ran passed as well, DRC, LVS, equivalence and gate-level simulation among them.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        54 of 54 items passed, 174 s
   PASS  clocks       24 of 24 items passed, 635 s
   PASS  power        4 of 4 items passed, 330 s
   PASS  drc          3 of 3 items passed, 700 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 837 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN levanzo_tkf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run r17 (release 1.0)
     - Run r19 (c0d517b)
     - Run r20 (release 1.1)
   * - setup at SS, func and capture
     - +7.3 ps
     - -2.3 ps (4 landing gates)
     - +7.8 ps (landing gate 6)
   * - setup at SS, shift
     - +133.3 ps
     - +80.8 ps
     - +80.6 ps
   * - hold at FF / TT / SS
     - +5.8 / +14.3 / +18.9 ps
     - +6.3 / +8.9 / +8.0 ps
     - +5.6 / +8.8 / +8.2 ps
   * - clock insertion at SS (mean)
     - 357.4 ps
     - 368.3 ps
     - 368.5 ps
   * - clock skew at SS
     - 96.6 ps
     - 70.5 ps
     - 70.5 ps
   * - port registers from the mean
     - 43.5 ps
     - 35.2 ps
     - 34.9 ps
   * - clock-pin slew at TT
     - 24.4 ps
     - 25.9 ps
     - 25.9 ps
   * - idle, standard cells
     - 1.80 mW
     - 1.77 mW
     - 1.77 mW
   * - one beat in four, standard cells
     - 6.11 mW
     - 6.08 mW
     - 6.09 mW
   * - full rate, standard cells
     - 18.56 mW
     - 18.50 mW
     - 18.54 mW
   * - SRAM estimate at idle
     - 14.9 mW
     - 3.50 mW
     - 3.50 mW
   * - total power (sign-off's ``power`` check)
     - 35.79 mW
     - 25.42 mW
     - 25.44 mW
   * - static IR drop on VDD
     - 0.47%
     - 0.43% (2.99 mV)
     - 0.43% (2.99 mV)
   * - wire
     - 503,270 um
     - 490,991 um
     - 490,991 um
   * - cells in the final layout
     - 66,738
     - 66,382
     - 66,382
   * - standard-cell area
     - 9,205 um2
     - 9,162 um2
     - 9,162 um2
   * - SLVT share
     - 0.86%
     - 0.83%
     - 0.88%
   * - die
     - 30,456.1 um2
     - 30,456.1 um2
     - 30,456.1 um2
   * - mutants, all / control
     - 83.3% / 85.0%
     - 83.3% / 85.0%
     - 83.3% / 85.0%

Setup of run r19 and its ECO
----------------------------

Run r19's tree stage read a mean latency of 374.3 ps at SS, the SRAM pins at 314.4 to 330.7 ps against a goal of
314.3 ps, 19 delay buffers moved behind their gates and 10 kept ahead, and port registers from -33.2 to +34.5 ps
of the mean on the global routes; after the global-route repair the worst setup was -13.0 ps, at the landing
gates' enables. The ECO stage's view then read -12.9 ps before its swaps and +1.1 ps after, and sign-off -2.3 ps:

.. code-block:: text

   fail setup/func/SS: -0.002294 ns (at least 0), vec_valid to u_vec_in/land_group[4].u_gate/u_icg/ENA; 4 of 17370 endpoints miss

On that path ``vec_valid`` reaches the gate's enable through an input buffer, an ``AO21x2`` and a fan-out buffer,
all SLVT, and the gate is clocked at 241 ps at SS, 127 ps ahead of the registers' mean, because the tree stage
moved its delay buffers behind it. Three ECO variants were run on a scratch copy of r19's build and judged by
sign-off's ``slack`` and ``clocks`` checks:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ECO stage
     - Setup at SS
     - Hold at FF
     - Port registers
   * - swaps on setup paths under 0 ps (run r19)
     - -2.3 ps
     - +6.3 ps
     - 35.2 ps
   * - under 10 ps (the landing gates become SLVT)
     - -1.9 ps
     - not read
     - not read
   * - under 10 ps, and gate clock swaps under 10 ps
     - +3.8 ps
     - +6.7 ps
     - 35.1 ps
   * - under 20 ps, and gate clock swaps under 20 ps (commit 10bdd36, run r20)
     - +7.8 ps
     - +5.6 ps
     - 34.9 ps

The gate clock swaps put the tree buffers of five landing-gate groups at RVT and the buffers behind their gates
at SLVT. At 20 ps they moved the registers' mean at FF about 1 ps earlier, and the hold of ``s1_valid``, whose
input buffer is the one that feeds the landing gates, fell from +6.7 to +5.6 ps against the mean.

Checks of run r20
-----------------

``make checks`` (same run):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  lvs          7 of 7 items passed, 129 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  bench        16 of 16 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  electrical   19 of 19 items passed, 174 s
   PASS  slack        54 of 54 items passed, 174 s
   PASS  corners      14 of 14 items passed, 174 s
   PASS  crossings    12 of 12 items passed, 208 s
   PASS  power        4 of 4 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 347 s
   PASS  macros       11 of 11 items passed, 441 s
   PASS  ir           2 of 2 items passed, 490 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  constrained  26 of 26 items passed, 635 s
   PASS  clocks       24 of 24 items passed, 635 s
   PASS  exceptions   3 of 3 items passed, 635 s
   PASS  sdc          30 of 30 items passed, 635 s
   PASS  drc          3 of 3 items passed, 700 s
   PASS  gatesim      24 of 24 items passed, 701 s
   PASS  rtl          6 of 6 items passed, 762 s
   PASS  goals        2 of 2 items passed, 0 s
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

The idle clock power by part of the tree is in ``clock_power_idle_r20.txt``, and power by unit for the three power
runs in ``power_by_unit_idle_r20.txt``, ``power_by_unit_quarter_r20.txt`` and ``power_by_unit_workload_r20.txt``.

Against the release 1.1 targets
-------------------------------

The release's targets, with run r20's figures:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (r17)
     - Target
     - Run r20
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
   * - clock insertion at SS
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
     - 34.9 ps, met
   * - setup at SS / hold at FF
     - +7.3 / +5.8 ps
     - no worse
     - +7.8 ps met / +5.6 ps missed (``release-1.1-hold``)
   * - stages that name an instance
     - 1
     - none
     - none, met

The idle clock tree draws 1.61 mW of the 1.77 mW: the trunk to the gates 0.89 mW (0.18 mW of it in the tree
builder's delay buffers kept ahead of gates), the ungated leaves 0.46 mW (53 cells for 55 registers, most of them
delay buffers ahead of early port registers), the gates 0.08 mW, the gated leaves 0.04 mW and the SRAM branches
0.06 mW. In release 1.0 the trunk drew 1.15 mW and the ungated leaves 0.25 mW. The SRAMs draw 3.50 mW at idle:
2.86 mW of internal power in the query macro, which is clocked in each cycle of an open scan, and 0.64 mW of
leakage; the four bank macros see no clock edge. At full rate the SRAM estimate is 5.60 mW and at one beat in four
4.03 mW (typical-only models).

Faults
------

``make -k checks-faults`` on run r20's build (18:12 to 18:19) showed every own check failing on its bad input
but one: ``clock-power-fault`` stopped before its check, because its rename of an SRAM pin buffer in a copy of the
netlist matched nothing. The tree stage's ``insert_buffer`` puts that buffer in the macro's module, so the
netlist names it ``\u_bank[0].u_heap_bank/u_heap/sram_pin_buffer8571`` followed by two spaces. The release
commit corrects the rename in ``scripts/clock_power.mk``, and ``make clock-power-fault`` then passed on the same
build:

.. code-block:: text

   FAIL clock power: u_bank[0].u_heap_bank/u_heap/renamed_clock_buffer (BUFx12_ASAP7_75t_L) drives a clock under a name that no tree step gives
   FAIL clock power: the parts add up to 1.6102 mW, the units' clock tree is 1.6602 mW

Not run
-------

- No ``make signoff`` of the release commit from an empty build. Run r19 built the same stages up to the
  detailed route from one, and run r20 redid the rest. Run r21 (``r21_release_1_1.rst``) later made that run and
  rebuilt the same layout.
- ``signoff run --release``, since ``signoff/pending`` is not empty.
