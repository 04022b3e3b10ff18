Levanzo-TKF release history
===========================

A release of Levanzo-TKF is one commit of this repository, checked by one ``make signoff`` of its flow from an
empty build. Each release stays buildable from its commit. Releases 1.0, 1.1, 1.2 and 1.2.1 all read SIGNOFF OPEN
with the mutant draw as the only open check, so none is signed off. The figures of each run stand in its record under
``runs/``, and ``runs/runs.rst`` lists the runs.

Release 1.2.1
-------------

Release 1.2.1 is the commit that adds ``runs/r25_release_1_2_1.rst``, the record of run r25. It adds ``ERROR``
bit 3, ``BAD_ADDRESS`` (*Levanzo-TKF interface*, Register map), made in metal only on release 1.2's routed layout
(*Levanzo-TKF specification*, Changes in metal only), and holds the RTL assertions off in shift until the next reset
(*Levanzo-TKF specification*, Verification). Release 1.2's RTL, model, generator, cases and flow stay as they are.
``eco/`` holds the four patches that ``make eco-tree`` applies to a copy, whose cases its patched generator writes
again, and ``signoff/levanzo_tkf_eco.toml`` judges the changed layout with the same limits, a ``[frozen]`` table
against release 1.2's layout, ``equiv`` against the synthesis of the patched RTL and ``rtl`` against the patched RTL.
``make change`` checks the rebuilt release 1.2 layout against its committed digest, finds the changed registers,
proves a patch over existing nets and builds it from eight spare gates and one spare flop, and ``make change-route
change-final`` routes only the twenty changed nets. The assertion patch changes simulation code only, and
sign-off's ``equiv`` proves the delivered layout against the synthesis of release 1.2's RTL with that patch alone.

Run r25 built release 1.2's layout from an empty build with ``make final`` of commit c03fd4f, whose flow stages read
the same files as those of release 1.2. ``make views`` then wrote views byte-identical to release 1.2's, and the
change stage's digest check passed. ``make change-final eco-views`` at commit 1210150 built the change, whose views
were committed in 3ef7785, and ``make signoff`` of 3ef7785 on the same build redid no stage and read SIGNOFF OPEN
with 28 checks passed and the mutant draw as its only open item. The own checks on the changed layout
(``make eco-checks-final``) stopped once in that run, because ``views-compare`` made the change again on its own
result. They passed in full at commit 87ceddf, which names the change's start by its path, and in which the route
and final stage ran a second time and wrote views byte-identical to the committed ones. Commit e35b60d names the
route's start by its path too, and at the release commit the same checks redid no stage and passed. No single
uninterrupted ``make signoff`` from an empty build stands behind this release.

Against release 1.2 no cell was added, removed, moved or resized, 20 nets were routed again, setup at SS moved from
+8.98 to +8.95 ps, hold at FF from +3.75 to +3.76 ps and shift setup from +102.0 to +94.2 ps, on the core reset
that the new gates load. Insertion (361.8 ps), skew (73.6 ps) and the port registers' spread (35.2 ps) are
within 0.01 ps of release 1.2, and the standard-cell power at idle, one beat in four and full rate rises by 2.5 uW
at most (1.80, 6.13 and 18.61 mW). The record gives the figures and what was not run.

Release 1.2
-----------

Release 1.2 is the commit that adds ``runs/r24_release_1_2.rst``, the record of run r24. It adds 59 groups of
spare cells (767 cells) to the base layers, so that a late change of function can be made in the metal layers
alone (*Levanzo-TKF specification*, Spare cells). Function, RTL, ports, pins, outline, macros, clock structure,
the locked testbench and its cases stay as in release 1.1. The spare groups come from commit 6ed4fc0, and commit
92487d4 adds the ECO stage's step that clocks a register under the hold margin earlier by faster tree buffers.

Run r24 is one ``make signoff`` of commit 8cec564 from an empty build, and the release commit changes no file that
a flow stage reads. It reads SIGNOFF OPEN with 28 checks passed and the mutant draw as its only open item, and
``make checks`` and every fault run passed. It rebuilt run r23's layout: the views, ``runs/signoff.csv``, the power
reports and the digest of the base layers and pins (``views/levanzo_tkf.base.txt``) came out equal to the
committed files. Against run r21 the block has 710 more cells, 0.2 uW of spare leakage, idle, one-beat-in-four and
full-rate power within 2% (1.80, 6.13 and 18.60 mW), insertion 6.7 ps lower and setup 1.2 ps better. Two figures
are worse by more than 2% and stand in ``signoff/pending``: skew, 73.6 ps against 70.5 ps, and hold at FF, +3.7 ps
against +5.6 ps. Runs r22 and r23 (record ``runs/r22_spares.rst``) brought the flow there.

Release 1.1
-----------

Release 1.1 is commit 3af8044, the commit that adds ``runs/r21_release_1_1.rst``, the record of run r21. It is a
power-recovery release of the same block. Run r21 is one ``make signoff`` of commit 255341e from an empty build,
and the release commit changes no file that a flow stage reads. Run r21 reads SIGNOFF OPEN, with the mutant draw as
its only open item, and four targets of the release are missed and listed in ``signoff/pending`` (Open, below).

Release 1.1 keeps the function, ports, registers, pipeline, lane count, outline, pins and macro placement of
release 1.0 and its locked testbench, and recovers idle power. The layout picture of the README is the final GDS of
runs r20 and r21, and ``make picture`` draws the same file from either.

Starting point
~~~~~~~~~~~~~~

Release 1.0's idle run drew 1.80 mW in the standard cells, 1.64 mW of it in the clock tree, and 14.9 mW in the
SRAMs, whose clock pins toggled in every cycle (``runs/power_by_unit_idle.txt``). ``make clock-power`` splits
release 1.0's idle tree by part (``runs/clock_power_idle_r17.txt``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the idle tree, release 1.0
     - Power
   * - trunk from ``clk`` to the gates
     - 1.15 mW
   * - of it, the tree builder's delay buffers ahead of gates
     - 0.39 mW
   * - ungated leaves
     - 0.25 mW
   * - SRAM branches
     - 0.12 mW

At idle the five SRAMs drew 14.29 mW of internal power, as much as at full rate, because the macro model charges
1.345 pJ on every clock edge whatever ``ce_in`` is (``runs/power_by_unit_idle.txt``, run r17). This is the reason
for the one RTL change of the release (RTL freeze, below).

Changes
~~~~~~~

- Each SRAM wrapper clocks its macro through an ``ICGx4`` of its own, enabled by the macro's registered ``ce``
  (commit d484124). An assertion in each wrapper checks that an edge reaches the macro exactly when ``ce`` or
  ``scan_en`` is set, and ``make sram-gate-fault`` shows it failing on an enable taken one cycle early and on one
  held high.
- The tree stage leaves each macro clock pin behind its gate, moves the gate up the tree until the macro pin is
  ahead of its 60 ps lead, puts a buffer beside the gate and one at the pin, and adds the rest of the lead behind
  the gate. It fails on a late pin or on a macro pin that is not behind a gate of its own
  (``make check-sram-clocks-fault``).
- The tree builder's delay buffers that drive clock gates alone move behind those gates, where they switch only
  when the gate is open, provided that the gate's enable keeps 50 ps of setup on the placement's estimate. A
  free-running leaf of at most eight registers is not split.
- The port-register moves of the tree stage check the enable setup of every gate that a move clocks earlier. The
  stage of named clock-cell swaps is removed, and no stage names an instance.
- The trunk stays ``BUFx12`` every 100 um. The trials of run r18 weighed an SLVT tree, a ``BUFx16f`` trunk every
  50 um, a buffer beside the clock pin and a gate for all lanes against it (``runs/r18_release_1_1_trial.rst`` and
  *Levanzo-TKF specification*, Clock tree).
- The ECO stage swaps the cells of setup paths under 20 ps in its own view to a faster flavour, and clocks later
  each clock gate whose enable keeps less than 20 ps. The tree buffer ahead of such a gate gets a slower flavour
  and the buffers behind it faster ones (commit 10bdd36). Run r19, the flow before this change, missed setup by
  2.3 ps at the landing gates' enables, and runs r20 and r21 read +7.8 ps (review finding D11).

The review of this change is the second table of *Levanzo-TKF design review* (D1 to D11).

Run r21
~~~~~~~

Run r21 was one ``make signoff THREADS=8`` of commit 255341e in the project's own checkout, with a clean working
tree, an empty build folder and an empty environment, uninterrupted, followed by ``make views``. It started at
19:03 on 27 December 2026 and ended at 21:39, after 2 hours 35 minutes. The ``lock`` check compared the locked
limits, and ``runs/signoff.csv`` is the file that its ``record`` check wrote. An excerpt of the verdict, whose
whole list is in ``runs/r21_release_1_1.rst``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        54 of 54 items passed, 177 s
   PASS  clocks       24 of 24 items passed, 428 s
   PASS  power        4 of 4 items passed, 652 s
   PASS  drc          3 of 3 items passed, 687 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 824 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN levanzo_tkf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every check but the mutant draw passed, and ``make checks`` passed in the same run. ``make -k checks-faults`` on
its build showed every own check failing on its bad input. ``signoff run --release`` was not run, because
``signoff/pending`` is not empty.

The final DEF and netlist of run r21 are byte-identical to run r20's, the GDS and SPEF apart from their dates, and
``runs/signoff.csv`` came out identical. The views in ``views/`` are run r20's, which run r21 built byte-identical
and its ``rebuilt`` check compared. Power by unit is in ``runs/power_by_unit_idle_r20.txt``,
``runs/power_by_unit_quarter_r20.txt`` and ``runs/power_by_unit_workload_r20.txt``, and idle clock power by part of
the tree in ``runs/clock_power_idle_r20.txt``. Run r20 wrote these four files, and run r21 wrote the same files
byte for byte.

Figures
~~~~~~~

Release 1.1's figures come from run r21, and run r20 read the same. Timing is sign-off's on extracted wires.
Power comes from the three power runs of ``make checks`` on the final netlist with extracted parasitics at the
typical corner.

.. list-table::
   :header-rows: 1
   :widths: 31 19 21 29

   * - Figure
     - Release 1.0 (r17)
     - Release 1.1 target
     - Release 1.1 (r21)
   * - idle standard-cell power
     - 1.80 mW
     - at most 1.2 mW
     - 1.77 mW, missed (pending)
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
     - 368.5 ps, missed (pending)
   * - clock skew at SS
     - 96.6 ps
     - at most 70 ps
     - 70.5 ps, missed by 0.5 ps (pending)
   * - port registers from the mean
     - 43.5 ps
     - at most 37 ps
     - 34.9 ps (capture at SS), met
   * - setup at SS
     - +7.3 ps
     - no worse
     - +7.8 ps, met
   * - hold at FF
     - +5.8 ps
     - no worse
     - +5.6 ps, missed by 0.2 ps (pending)
   * - stages that name an instance
     - 1
     - none
     - none, met

Every locked limit but the mutant draw is met, the outline goal included (30,456.1 um2 against 30,457). The other
figures of run r21 are setup +80.6 ps in shift, hold +8.8 ps at TT and +8.2 ps at SS, clock-pin slew 25.9 ps at
TT, a drop of 0.43% (2.99 mV) on VDD, 490,991 um of wire, 25.44 mW in all at sign-off, 66,382 cells in the final
layout and an SLVT share of 0.88%, with DRC and LVS clean. The record of run r21 (Figures) gives the rest.

Closed
~~~~~~

- The SRAMs see a clock edge only in a cycle with an access. The SRAM estimate at idle is 3.50 mW against 3.6 mW
  (release 1.0: 14.9 mW), and the block draws 5.27 mW at idle against 16.74 mW.
- Full-rate and one-beat-in-four standard-cell power, the port registers' spread and setup at SS meet their
  targets, and every locked limit but the mutant draw is met.
- No stage of the flow names an instance. The stage of named clock-cell swaps is removed, and the ECO stage
  chooses its cells by slack.
- Review findings D1 to D3 and D5 to D11 are closed by the tests and runs that their rows name, and D4 stays open
  by design.
- The release commit's flow was run from an empty build (run r21), and it rebuilt the layout, views and figures of
  run r20.

Open
~~~~

- Four targets are missed after three attempts each, and stand in ``signoff/pending`` with their best figures and
  what limits them: idle standard-cell power (``release-1.1-idle-power``), insertion
  (``release-1.1-clock-latency``), skew (``release-1.1-clock-skew``) and hold at FF (``release-1.1-hold``). The
  free-running trunk and the delay buffers ahead of early port registers on the free-running net set the idle
  figure. The input buffer of ``vec_valid`` feeds both the worst setup path (the landing gates' enables) and the
  worst hold path (``s1_valid``).
- Smaller delay buffers ahead of the early port registers read 1.64 mW at idle on run r19's placement, with setup
  9.8 ps worse after the global-route repair. They are not in this release, and that tree has not been routed.
- The query macro reads in every cycle of an open scan (review finding D4), which is most of the idle SRAM figure.
- The wrapper assertion's ``scan_en`` half is never exercised by the testbench, and the SRAM models' unknown read
  data after an idle edge is no longer reached behind the gates.
- The 50 ps margin for delay buffers moved behind gates, and the ECO stage's 20 ps, are each read from one layout.
- The mutant draw, which the paragraphs after this list describe.

The SRAM gates changed the mutant draw. 25 of 30 are caught (83.3%, against 85%), and the control draw passes
(17 of 20). Runs r18 to r21 drew the same mutants with the same survivors, 1, 11, 12, 16 and 25. The ``tool:`` row
of ``signoff/pending`` says why none of them can change a port, and ``make mutant-standin`` stands in for it with
the fact on which each survivor's reason rests:

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Survivors
     - Fact
     - How
   * - 11
     - a lane's product register loads only in the cycle after an operand load of a valid beat
     - proved unbounded on a lane with the reduction stage (k-induction, smtbmc with z3)
   * - 12
     - after a core reset of at least 32 cycles, the extra S4 load has the last-beat flag clear and the next first
       beat replaces the running score
     - proved unbounded (abc pdr, aigsmt z3) on the reset synchronizer, vector input, reduction and accumulator,
       for resets that begin once a scan has loaded the vector length register
   * - 16
     - the lanes load the query row only in the cycle after a query read, with ``q_rd_en`` set and ``q_wr_en``
       clear
     - assertion bound into the testbench over its twelve runs (249,985 lane loads, 198,991 cycles without a
       query access), not proved
   * - 1, 25
     - every bank takes its candidates in increasing index order within a scan, and no SRAM compare is decided by
       the index tie-break
     - assertion bound into the testbench over its twelve runs (36,401 takes, 24,881 score ties), not proved
   * - 32 of release 1.0
     - the heap drain's flop pick reaches the output mux only when it is zero, and the output register does not
       load then
     - proved unbounded on the heap bank alone, kept although the mutant is no longer drawn

``make mutant-standin-fault`` shows each failing on a defect. The last one is a stream unit that skips the query
read in the cycle after a read that no beat took, which passes all twelve testbench runs because the gated macro
holds its row. The stand-in compares no mutant with the design, and it does not cover the first reset after
power-up for survivor 12 nor any state that the testbench does not reach for survivors 1, 16 and 25.

Release 1.0
-----------

Release 1.0 is commit 7cb8047, checked by run r17 (``runs/r17_release.rst``) with the verdict SIGNOFF OPEN and the
mutant draw as its only open item.

Run r17
~~~~~~~

Run r17 was one ``make signoff THREADS=8`` of commit 7cb8047 in the project's own checkout, with a clean working
tree, an empty build folder and an empty environment, uninterrupted, followed by ``make views``. It started at
22:48 on 26 December 2026 and ended at 02:20, after 3 hours 31 minutes. The ``lock`` check compared the locked
limits, and ``runs/signoff.csv`` is the file that its ``record`` check wrote. The verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1083 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN levanzo_tkf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every check but the mutant draw passed, ``make checks`` passed in the same run, and ``make checks-faults`` on its
build showed every own check failing on its bad input. ``signoff run --release`` was not run, because
``signoff/pending`` is not empty.

The layout is the one that runs r14 and r16 built. The final DEF and netlist are byte-identical to run r16's, the
GDS apart from the dates of its library and structure headers and the SPEF apart from its date line, and
``runs/signoff.csv`` came out identical to the committed one. A second sign-off of the same build without
``--record`` compared that file (``record`` 36 of 36) and read SIGNOFF OPEN with 29 passed and the mutant draw open.

Figures
~~~~~~~

Figures come from run r17 at commit 7cb8047. Timing is sign-off's, on extracted wires. The SRAM views are typical
only, so paths and power that touch the macros are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Target
     - Limit
     - Measured
   * - core clock, setup
     - 941 ps at SS, 5% OCV, 28 ps uncertainty
     - +7.3 ps (func and capture, bank 1's heap root to the filter's push), +133.3 ps (shift)
   * - core clock, hold
     - met at FF, 8 ps uncertainty
     - +5.8 ps at FF, +14.3 ps at TT, +18.9 ps at SS, every mode
   * - ring clock
     - 5.0 ns, asynchronous to the core clock
     - met
   * - clock-pin slew
     - at most 60 ps at TT
     - 24.4 ps
   * - port registers
     - within 5% of the period (47.05 ps) of the mean
     - 43.5 ps in capture at SS, 33.4 ps in func
   * - clock tree
     -
     - latency 357.4 ps at SS, skew 96.6 ps
   * - signal slew, capacitance
     - Liberty's limits
     - no pin over
   * - die area
     - at most 30,457 um2
     - 30,456.1 um2 (219.456 x 138.780 um)
   * - stream efficiency, 128 dimensions
     - at least 0.99
     - 1.00 (4,800 beats in 4,800 cycles at 32 lanes)
   * - last beat to filter decision
     - at most 8 cycles
     - 6 cycles, RTL assertion held in every testbench run
   * - cells
     - at most 96,000 (48,000 planned)
     - 59,600 synthesized, 55,483 logic cells, 66,738 in the final layout
   * - utilization
     - 54% +- 1 point at the start
     - 53.89% at the start, 57.02% at the end
   * - SLVT share
     - at most 25% of cells
     - 0.86%
   * - static IR drop
     - at most 2% per rail
     - 0.47% (3.30 mV) on VDD, 0.38% on VSS
   * - DRC and routing
     - clean
     - 0 router and 0 DRC violations, LVS passed
   * - power at full rate
     -
     - 35.8 mW, of which 23.2 mW SRAM estimate
   * - idle power
     - at most 15% of full-rate standard-cell power
     - 9.7% (1.80 of 18.56 mW, typical corner)
   * - one beat in four
     - at most 40% of full-rate standard-cell power
     - 32.9% (6.11 of 18.56 mW)
   * - coverage
     - 90% of lines and branches
     - 100% of lines, 99.5% of branches
   * - mutants
     - 85% of all, 70% of control
     - 83.3% (open), 85.0%
   * - models against flat timing
     - within 5 ps
     - within 0.9 ps at SS and FF, early clock-to-output included

Power by unit for the three power runs is in ``runs/power_by_unit_workload.txt``,
``runs/power_by_unit_quarter.txt`` and ``runs/power_by_unit_idle.txt``.

Views
~~~~~

``make views`` writes the hand-off views into ``build/views`` from the final database, and *Levanzo-TKF
integration notes* (Views) lists them and says how the top reads them. The LEF and the four Liberty models are also
committed in ``views/``, and the ``rebuilt`` check of every whole sign-off run compares the files just built with
them. Release 1.0's committed views are those of commit 7cb8047. Since release 1.1 they are run r20's, which run
r21 built byte-identical.

Closed
~~~~~~

- The outline is a goal of the locked limits (``die_area_um2`` at most 30,457), and the ``goals`` check of run r17
  read 30,456.1 um2.
- Hold at the top can be timed on the models. Each corner has a hold model beside its setup model, and the views
  comparison holds the early figures to 5 ps like the late ones. With the setup model read in the place of the
  hold model it fails on the 7 output groups (``make views-compare-fault``).
- The hold stage after the ECO swaps no longer starts an incremental route. An endpoint under 0 ps of hold in the
  flow's view stops the run with the endpoints named. On run r16's database with a margin of 20 ps it stopped with
  1,076 endpoints listed, and at the flow's margin of 0 ps it found none and wrote a database byte-identical to
  r16's.
- The layout picture shows the routed block, with signal routing by layer over a dimmed supply grid, the five SRAM
  macros named, and the pin groups on their edges.

Open
~~~~

- The mutant draw, which the paragraphs after this list describe.
- The last setup miss of run r14 (-1.5 ps at SS, ``vec_valid`` to the stream's count gate) was closed in release
  1.0 by a stage of three named clock-cell swaps, which failed if the layout did not hold those cells. Release 1.1
  removes that stage. The cause is in the tree stage, where a move that advances a tree buffer for late port
  registers also advances the clock gates behind it, and the stage did not yet check their enables' setup.
- The incremental detailed route of the ECO stages cannot be judged by the router's own count on this layout. One
  pass over an unchanged routed database reports 1,523 M1 and M2 spacing violations that sign-off's DRC and
  routing checks do not find (run r13). Fixes that change wires therefore go into the flow ahead of routing.
- The port-register bound is met with 3.5 ps to spare in capture mode at SS. The tree stage's global routes read
  far loads of long clock nets early (``make clock-probe``, ``runs/clock_probe_r13.txt``), and the long level-2
  nets themselves are not split.
- The layout picture draws M2 to M4 as one routing density, and only M5 to M7 wire by wire.

25 of the 30 drawn mutants are caught (83.3%, against 85%), the same draw and survivors in every run with signoff
1.6d on this RTL, r17 included. The check counts five survivors that its equivalence proof cannot decide on the
whole design. It stops at its bound of 8 time frames for three of them, and for the other two it starts from zeros
with every input, the reset included, left free and the instances cut out. ``make mutant-standin``, which
``make checks`` runs, stands in for the row with the fact that each survivor's reason rests on:

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Survivors
     - Fact
     - How
   * - 32
     - the heap drain's flop pick reaches the output mux only when it is zero, and the output register does not
       load then
     - proved unbounded on the heap bank alone (k-induction, smtbmc with z3), SRAM read data left free
   * - 11
     - a lane's product register loads only in the cycle after an operand load of a valid beat
     - proved unbounded on a lane with the reduction stage (k-induction, smtbmc with z3)
   * - 12
     - after a core reset of at least 32 cycles, the extra S4 load has the last-beat flag clear and the next first
       beat replaces the running score
     - proved unbounded (abc pdr, aigsmt z3) on the reset synchronizer, vector input, reduction and accumulator,
       for resets that begin once a scan has loaded the vector length register
   * - 1, 24
     - every bank takes its candidates in increasing index order within a scan, and no SRAM compare is decided by
       the index tie-break
     - assertion bound into the testbench over its twelve runs (36,401 takes, 24,881 score ties), not proved

``make mutant-standin-fault`` shows each failing on a defect: a drain order that never empties, a product loaded
with its operands, a reset of 2 cycles, and a queue that sends its youngest candidate first. The stand-in does not
compare any mutant with the design. It does not cover the first reset after power-up, where survivor 12's fact
holds only if the vector length register does not power up as zero (*Levanzo-TKF specification*, Verification),
nor any state that the testbench does not reach for survivors 1 and 24. Survivor 12's proof also assumes a scan of
2 to 64 beats a vector, which rests on the command unit's descriptor check without a proof.

RTL freeze
----------

The RTL was frozen at commit 5b365d1 (files under ``rtl/``), which holds the 32 lanes of commit 56549e0 and the LVT
clock gates that run r10 called for. From there an RTL change needs a reason from a report, a review or a failing
test. Release 1.1 changes the RTL once, at commit d484124, for the reason that release 1.0's power reports give
(Release 1.1, Starting point). Each SRAM wrapper now clocks its macro through a clock gate of its own, enabled by
the macro's own registered ``ce``. Nothing else in the RTL changes, and function, ports, registers, pipeline and
lane count are those of release 1.0.

The outline follows from the specification's 54% starting utilization and 1.6:1 ratio (``flow/outline.tcl``,
runs r09 to r16), and the locked limits carry it as a goal on ``die_area_um2``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - core
     - 215.136 x 134.460 um, 28,927 um2
   * - die
     - 219.456 x 138.780 um, ``die_area_um2`` = 30,456
   * - starting utilization
     - 54.03% by the outline, 53.89% measured on the floorplan after the scan swap and the taps
   * - final utilization
     - 57.02% (cells, taps and macros over the core, runs r14 and r16)
