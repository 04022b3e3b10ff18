Levanzo-TKF design review
=========================

The plan was reviewed before any design work by working concrete cases through it, from the requirements and the
plan alone. Each finding below was shown with its failing case, and the fix is part of the specification. Findings
S1 and S2 came from a later reading of the plan, and S3 to S6 from a reading of the design as built at 16 lanes.
C1 to C4 came from the review of the change of the lane count from 16 back to 32, in which the cases were worked
by hand from the requirements, the specification as built and the RTL. The status column gives the runs that have
passed and the checks still pending. The bench, coverage and mutant runs were made on the RTL at 32 lanes, and the
physical figures come from run r11 at 32 lanes unless a row names run r08 at 16 lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At 128 dimensions with every fourth vector passing, all in bank 0, the bank gets a candidate every 16
       cycles at 32 lanes, but an insert through eight SRAM levels took about 18. The queue filled after about
       1,900 cycles and the stream fell to 0.89 beats per cycle.
     - high
     - Nodes 2 to 7 are held in flops beside the root, so the SRAM holds six levels. An insert takes at most 13
       cycles in the bank and 14 from take to take. At 16 lanes the same pattern gives the bank a candidate at
       most every 32 cycles.
     - bench runs onebank and limits (128 dimensions, every vector passing), insert-length assertion in all
       bench runs
     - passed at 32 lanes (onebank and all twelve runs, no stall at 128 dimensions in limits)
   * - R2
     - With K = 2, inserts of 10, 20 and 30 into a cleared bank put 20 into node 3, and the bank then held three
       entries.
     - high
     - A node above K counts as above every key in the child compare and is skipped by the drain.
     - bench run limits (K = 1, 2, 3, 510, 511) against the reference model
     - passed (limits)
   * - R3
     - A core reset alone after one ring write returned the core's handshake phase to 0 while the ring's stayed 1,
       so the write was performed again. A ring reset alone toggled the request phase, and the core performed a
       request from reset values.
     - high
     - While either reset is asserted the core copies the request phase and performs nothing. The ring node ends an
       outstanding request with ``CORE_RESET`` when it sees the core reset, and each minimum reset length covers
       the round trip.
     - bench runs reset_core, reset_ring and reset_both
     - passed (reset_core, reset_ring, reset_both)
   * - R4
     - The kit's model of the heap SRAM ORs a write into the old word and drives X after a cycle without a read.
       The clear left the array unknown, X reached ``res_data``, and every sift-down write merged the moved child
       into the old word.
     - high
     - The project's own models of both macros replace the word on a write and give X after a cycle with no read,
       and the RTL uses read data only in the cycle after the read.
     - all bench runs, bench run commands (drain stalled by ``res_ready``), gate-level simulation from random
       starts
     - passed on the RTL at 32 lanes (all twelve runs), and on the final netlist at 32 lanes (sign-off bench and
       gate-level simulation, run r11)
   * - R5
     - An asynchronously asserted reset let ``vec_ready`` accept a beat at the edge where the landing flops reset.
       A bank behind a closed clock gate kept the root of an aborted scan, and a gated landing valid flag repeated
       the last beat in every bubble.
     - high
     - Resets are asserted and released synchronously, each ready and valid output is ANDed with the inverted
       synchronized reset, the reset is ORed into each gate enable, and the landing valid flag is ungated.
     - bench runs reset_core, reset_ring, reset_both and quarter (bubbles), four-state reset simulation
     - passed (reset_core, reset_ring, reset_both, quarter), four-state simulation of the RTL, the synthesized
       and the final netlists passed (run r11)
   * - R6
     - An insert that wrote the new key into the root before the first compare made a same-bank vector decided in
       that window in a cold bank lose against the new key, although empty slots remained.
     - high
     - The new key is held only in the carry register, and the root is written once, with the smaller of the new
       key and the smaller child.
     - bench run limits (cold heap, same-bank candidates in consecutive decisions)
     - passed (limits)
   * - R7
     - With scan A, query load Q2 and scan B sent back to back by a host that reads results only after its
       commands are accepted, Q2 waited for the drain of A and the drain waited for ``res_ready``.
     - medium
     - A query load proceeds once the final beat of the running scan has been counted, one descriptor is held
       until the banks drain, and the integration notes forbid ``res_ready`` to wait for ``cmd_ready``.
     - bench run commands (Q2 accepted with ``res_ready`` low)
     - passed (commands)
   * - R8
     - At 16 lanes each beat passes the array twice, so the decision lands after 7 cycles, and the two spare
       stages of the plan would have made it 9 against the limit of 8.
     - medium
     - The latency is 6 cycles at 32 lanes and 7 at 16, and at most one stage may be added, only at 32 lanes.
     - latency assertion in all bench runs
     - passed at 32 lanes (6 cycles, all twelve runs) and at 16 lanes (7 cycles). With the expected latency set
       to 7 at 32 lanes the assertion fails in all twelve runs
   * - R9
     - A 32-operand carry-save tree (eight 3:2 levels, 600 to 750 ps at SS) and a 21-bit final add (about 180 ps)
       do not fit the about 750 ps of logic in one stage.
     - medium
     - The products are registered in S2, the tree is split over S3 and S4, and the accumulator is one more
       operand in S4. S3 has six levels at 32 lanes and four at 16.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty
     - placed timing met at 32 lanes (+69.0 ps in ``func``), routed timing met at SS in every mode, +7.4 ps
       after the ECO (run r11)
   * - R10
     - About 2,290 of 4,300 flops ran ungated, which put idle power at about 29% and one beat in four at about
       47% of the full-rate figure, against 15% and 40%.
     - high
     - A gating map covers each register group, and at most about 500 flops run ungated.
     - ungated flop count, power runs workload, quarter and idle on the final netlist
     - 59 ungated core flops measured (run r08); on the final netlist at 32 lanes idle is 9.1% and one beat in
       four 32.5% (run r11)
   * - R11
     - ``clk`` and ``rst_n`` at mid height on the left edge fell inside the M1 to M4 obstruction of ``u_query``,
       which sits at mid height on the same edge.
     - medium
     - Both pins are on the left edge below ``u_query``, next to the landing band.
     - floorplan check in CI, layout picture
     - floorplan check in CI passed
   * - R12
     - ``vec_valid`` arrives at 612 ps and the landing gates lead their registers by about 40 ps, which left about
       25 ps of slack in LVT and about -10 ps in RVT.
     - medium
     - The landing gates are LVT, one for each 32 landing flops, and are placed beside their flops at the pins.
     - gating check at SS on the placed design
     - routed timing met at SS, clock-gate checks included (sign-off, run r11)
   * - S1
     - With load Q1, scan A, scan B, load Q2, scan C, Q2 could overwrite the query while B was still held, so B
       would have been scored with Q2.
     - high
     - A query load waits until no descriptor is held and the final beat of the running scan has been counted.
     - bench run commands
     - passed (commands)
   * - S2
     - A response sent while a two-word frame arrived had one word of storage for the arriving frame, so a word
       could be lost or merged.
     - high
     - A response starts only in an idle input cycle with the forwarding buffer empty. At most one arriving word
       is then displaced, and it waits in a one-word forwarding buffer, which an RTL assertion checks.
     - bench run ring
     - passed (ring)
   * - S3
     - At 16 lanes a vector is decided at most every 4 cycles and a bank gets a candidate at most every 16, while
       it inserts in at most 14 cycles from take to take. The candidate queue never holds more than a few entries,
       so entry 11 and above and the age-matrix bits that relate them cannot be reached by any test.
     - low
     - None in the design. The queue keeps the 16 entries of the specification, which 32 lanes fill at 64
       dimensions with every vector passing.
     - bench run limits (64 dimensions, every vector passing, ``STATUS`` read while the stream is held off),
       sign-off coverage and mutants
     - passed at 32 lanes. The stream is held off after 65 cycles, ``STATUS`` shows at least 12 entries queued,
       and the two queue mutants that survived at 16 lanes are caught. Coverage 100% of lines and 99.5% of
       branches, mutants 26 of 30 and 17 of 20 in control logic
   * - S4
     - In ``capture`` and ``shift``, ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` reaches
       ``vec_ready``, ``cmd_ready`` and ``res_valid``, and ``rst_ring_n`` reaches ``ring_out_valid``, through one
       AND gate. The plan said that no input reaches an output through logic alone.
     - low
     - The SDC gives both resets a 50 ps input delay and bounds their paths into registers by one core period,
       and these paths keep the output budgets. The specification and the interface state the exception.
     - timing in ``capture`` and ``shift``
     - routed timing met in both modes at SS and FF (run r11)
   * - S5
     - At 16 lanes ``vec_ready`` is low in every second cycle of a stream at full rate, so ``STALLS``, counting
       every streaming cycle with ``vec_ready`` low, counted half of each scan as stalled.
     - low
     - ``STALLS`` leaves out the cycle after each cycle with ``vec_ready`` high. At 32 lanes there is no such
       cycle, and ``STALLS`` counts every streaming cycle with ``vec_ready`` low, including those in which the
       full candidate queue holds the stream off.
     - bench runs onebank, ring and limits (``STALLS`` against the bench's own count)
     - passed at 32 lanes (onebank and ring, and limits with 1,147 stalled cycles in the 2,747 of the 64-dimension
       stream held off at 0.572 beats per cycle)
   * - S6
     - At 16 lanes the engine takes a beat at most every second cycle, so the run ``quarter`` (one beat in four
       cycles) loads it to half of its full rate. Power then scales to about the idle floor plus half of the
       rest, against a limit of 40% that assumed one beat in every cycle.
     - medium
     - The lane count returns to 32, where the engine takes one beat per cycle, so one beat in four cycles is a
       quarter of its full rate. The change review projects about 31%.
     - power runs workload, quarter and idle on the final netlist
     - 58.1% of the full-rate standard-cell power at 16 lanes (run r08). At 32 lanes bench run workload takes
       4,800 beats in 4,800 cycles and bench run quarter 1,200 beats in 4,796, and one beat in four is 32.5% on
       the final netlist (run r11)
   * - C1
     - At 32 lanes the standard-cell power in the stream window roughly doubles and the total rises by about 15%
       over the 31.4 mW of run r08, whose static drop was 1.89%, which projects a drop of about 2.2% against 2%.
     - medium
     - The grid is sized for the new current, and the drop is run on the first 32-lane placement, before the
       outline is frozen. M8 and M9 are 2 um wide every 10.8 um, M5 straps every 1.35 um, M6 every 2.7 um and
       M7 every 5.4 um (runs r09 to r11); from run r12, after r11's 0.40%, M5 every 2.7 um.
     - drop estimate on the first 32-lane placement (``make ir-place``), static drop at sign-off on the 32-lane
       layout
     - estimate on the placed design 6.92% with the r08 grid and 2.20% with the chosen grid (run r09), where the
       same estimate read 3.63% for the 1.89% that sign-off measured in run r08. Sign-off on the routed
       32-lane layout: 0.40% on VDD and 0.26% on VSS (run r11); 0.44% and 0.37% with M5 every 2.7 um (run r12)
   * - C2
     - The supply points of the sign-off configuration were printed once for the floorplan of run r08. A wider
       core gains an M9 strap near the east edge, over the east bank SRAM, that has no supply point, and the drop
       there is overstated.
     - low to medium
     - The supply points follow the floorplan on every build, and the floorplan check fails on an M9 strap
       without a supply point.
     - floorplan check and its fault run
     - passed in CI at 32 lanes: 20 M9 straps on each net, each with three supply points (60 on each net), and
       the fault run with one strap's points removed fails (commit 9f29697)
   * - C3
     - The interface said that the banks keep up with any share of passing vectors. At 64 dimensions with every
       vector passing, each bank gets a candidate every 8 cycles against about 14 from insert to insert, so the
       banks take about 0.29 vectors a cycle against 0.5 arriving, and the stream falls to about 0.57 beats a
       cycle. At 96 dimensions with every fourth vector passing, all in one bank, it falls to about 0.86 after
       about 1,300 cycles.
     - low
     - None in the design, because only 128 dimensions carry a rate requirement. The specification and the
       interface state the rates at which the banks hold the stream off: 8/14 beats per cycle at 64 dimensions
       with every vector passing, 12/14 at 96 dimensions with one bank taking every fourth vector, and none at 128
       dimensions and above.
     - bench run limits at 64, 96 and 128 dimensions, with every insert at its longest
     - passed at 32 lanes: 0.572 beats per cycle after 65 cycles at 64 dimensions, 0.857 after 1,102 cycles at
       96, and no stall at 128 (1,600 beats in 1,600 cycles). A run that expects 0.600 at 64 dimensions fails
   * - C4
     - With one pass, ``vec_valid`` also drives the enable of the clock gate of the beat counters, a second
       enable on the stream port besides the landing gates.
     - low
     - The count gate is LVT at one pass and is added to the landing-gate budget of R12.
     - gating check at placement and after routing
     - at placement, before the tree, +82.5 ps on the landing gates and +110.9 ps on the count gate at SS (run
       r11). After routing, sign-off timing met with every clock-gate check (run r11). The flow's own report of
       the final database, with both corners in one session, reads -4.3 ps on four landing gates that the ECO made
       SLVT and +6.1 ps on the count gate. In run r14 the count gate missed by 1.5 ps at SS at sign-off, its data path
       all SLVT, after the tree stage had moved its clock buffer 54.3 ps earlier for u_cmd's port registers; the
       clock-gate ECO stage of release 1.0 clocks it later and sign-off then reads +9.5 ps on it
       (run r14, layout of 0612281). Release 1.1 removes that stage, and its tree stage checks the enables of the
       gates behind each move (D8)

Release 1.1: SRAM clock gates and the tree
------------------------------------------

The clocking change of release 1.1 (SRAM clock gates, the gate for all lanes, balancing delays behind the gates
and the tree stage's enable check) was reviewed from the requirements, the specification and the change by
working cases through it, in the same way as the plan. D1 to D5 came from a reading of the plan before the
change, and D6 to D10 from that review. D11 came from run r19. The status column gives the runs that have
passed.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - An SRAM gate enabled by the D input of the registered ``ce`` passes each edge one cycle early. In the
       post-reset clear ``ram_ce_q`` is set for rows 0 to 255, the first edge reaches the macro with ``ce``
       clear and the edge that writes row 255 is blocked. The last access of every burst is lost the same way:
       each query row write, the read of each scan's last beat, the final write of an insert and the write-back
       ahead of a result-port stall.
     - high
     - The gate's enable is the macro's own ``ce`` as the macro samples it (``ram_ce_q`` in each bank, the
       registered row write OR the registered ``vec_ready`` in the query wrapper), the same net as the macro's
       ``ce_in``. An assertion in each wrapper checks on the free-running clock that an edge reaches the macro
       exactly when ``ce`` (or ``scan_en``) is set.
     - the locked bench in every run with the wrapper assertion; ``make sram-gate-fault`` (bank 0's gate
       enabled from ``ram_ce_d``, the query gate enabled always); the ``scan_en`` half by ``make sram-scan``
       (``scan_en`` held high through part of the post-reset clear, idle cycles and a query load) and
       ``make sram-scan-fault`` (the query gate's test enable tied low in a copy of the RTL)
     - passed: all twelve bench runs with the assertion (Verilator and sign-off's bench), and both faults of ``make sram-gate-fault`` stopped by it; with the early enable on every gate and the assertion left out, all twelve runs fail; ``make sram-scan`` clocked every macro in each ``scan_en`` cycle (98 edges with ``ce`` clear at each heap macro, 291 at the query macro), and its fault was stopped by the assertion on the query wrapper
   * - D2
     - The 60 ps SRAM clock lead measured at the gate's clock pin puts the gate's delay after it. An ``ICGx4``
       into the macro pin takes 56 ps at SS and 28 ps at FF, which leaves about 4 ps of lead at SS. Hold at the
       macro inputs at FF needs about 28 ps (55 ps of derated hold and 8 ps of uncertainty less 36 ps of
       clock-to-output), and the read paths lose the time that the lead gives them.
     - high
     - The lead is taken at the macro's clock pin, behind the gate, and the gate is clocked earlier by its own
       delay and that of the buffer at the pin.
     - hold at FF and setup at SS at sign-off; the tree stage prints each macro pin's arrival against the goal
     - tree stage of run r18: the five macro pins at 300.4 to 316.4 ps against a goal of 305.6 ps at SS; tree stages of runs r19 to r21: 314.4 to 330.7 ps against 314.3 ps; sign-off of runs r20 and r21: hold met at every corner (+5.6 ps worst, at an input port) and setup met on every path (+7.8 ps worst)
   * - D3
     - ``tkf_clock_gate`` is ``ICGx1``: about 314 ps of rise transition at SS and 202 ps at TT into a macro
       clock pin, against 60 ps at TT. An ``ICGx4`` at the pin gives 38 to 46 ps at TT but 58 to 71 ps at SS.
     - medium
     - The SRAM gates are ``ICGx4``, and the tree stage puts a tree buffer at each macro clock pin behind the
       gate, so that the gate drives one buffer input.
     - sign-off's clock-pin slew check; the tree stage's slew report
     - run r18 on the global routes: every register and gate clock pin at most 38.4 ps at SS, none over 60 ps, with the gate at 163 to 186 ps in a trial without the buffer beside it; sign-off of run r18: clock-pin slew 24.7 ps at TT, clocks check passed; runs r20 and r21: 25.9 ps, clocks check passed
   * - D4
     - At 32 lanes the query macro reads in every cycle of an open scan (its read enable is the registered
       ``vec_ready``), which is 2.86 mW at idle on the typical model, and the five macros leak 0.64 mW, so the
       idle SRAM figure is about 3.50 mW against 3.6 mW.
     - medium
     - None in this release. A read from the landed beat would add a pipeline stage. The idle SRAM figure is
       measured against 3.6 mW.
     - the SRAM row of the idle power run
     - open by design; the idle SRAM figure is measured by the power runs
   * - D5
     - A tree stage that takes every macro clock pin off its net and hangs it on a free-running buffer, as
       release 1.0's did, clocks each macro in every cycle again and leaves each SRAM gate without a load, and
       nothing fails.
     - medium
     - The tree stage leaves every macro clock pin behind its gate, and fails if a macro clock pin is not reached
       from a gate of its own through buffers that drive nothing else, or if that gate is not clocked from the
       free-running tree (``flow/sram_clocks.tcl``).
     - ``make check-sram-clocks`` and ``make check-sram-clocks-fault`` (one macro hung on the net ahead of its
       gate); the netlists compared with the RTL at sign-off
     - the check passed in the tree stages of runs r18, r19 and r21 and on the flow's tree (trials of r18), where ``make check-sram-clocks-fault`` failed as it must: bank 0's macro hung on the net ahead of its gate; sign-off of runs r20 and r21 compared the netlists with the RTL (``equiv``, ``rtl``, passed)
   * - D6
     - The first tree-stage script of the change stops on a Tcl error in the SRAM latency loop, and the enable
       check reads a margin that no setting defines, so the tree stage could not finish, while CI, which stops
       at placement, stays green.
     - high
     - Both corrected, ``GATE_ENABLE_MARGIN`` is set in the flow settings.
     - the tree stage from an empty build to the end
     - passed: the tree stages of runs r18, r19 and r21 ran to the end from an empty build
   * - D7
     - The SRAM clock lead is neither met nor enforced. The feeding net had only to arrive 60 ps ahead of the
       goal at its driver, and the wire, the gate's own buffer and the gate take 70 to 90 ps behind it, while the
       delay step can only add delay. Release 1.0 already landed 14 ps late (run r16), and about 50 ps late is
       projected here, which would miss hold at every macro input by about 18 ps.
     - medium
     - The gate's clock pin moves up the tree one buffer at a time until the macro pin is two steps ahead of
       the goal, a buffer beside the gate takes the wire from the tree, the rest of the lead is added behind the
       gate, and the stage fails if a macro pin is more than one step later than its goal.
     - the tree stage's SRAM line; hold at FF at sign-off
     - tree stage of run r18: every macro pin within 11 ps of its goal; runs r19 to r21: within 16.4 ps, one step being 20 ps; hold at FF met at sign-off of runs r20 and r21
   * - D8
     - The enable check of the port-register moves read only the gates behind the moved pin, while removing a
       delay buffer hands all of its loads on (25 of 46 delay buffers of release 1.0 had gates behind two or more
       loads), and it judged each move on the unmoved timing without adding up earlier advances. The check reads
       the flow's constraints on the global routes, which differed from sign-off by up to 23 ps at the count gate
       in run r14, against a margin of 10 ps.
     - medium
     - Gates behind every load that a move hands on are checked, each gate's advance is summed over the pass, and
       the stage prints the worst enable slack after the moves.
     - the tree stage's log; gating checks at sign-off in every mode and corner
     - run r18's tree stage refused every move that would have cut a gate's enable setup below 10 ps and made none; the moves of delay buffers behind gates, judged before repair at 10 ps, left the landing gates at -40.5 ps on the global routes, so that margin is 50 ps (-23.0 ps); sign-off of run r18, at the 10 ps margin, missed setup by 9.4 ps at those enables; run r19, at 50 ps, by 2.3 ps (D11); runs r20 and r21: every gating check met
   * - D9
     - Documents still named the removed clock-gate ECO stage and gave the SRAM gate's delay as 25 ps.
     - low
     - Rewritten.
     - reading of the README, the plan and this review
     - closed
   * - D10
     - A trial setting that put a large buffer beside the clock pin was read only from the environment, so
       changing it did not redo the tree stage, and the trials with it read a mean latency of 415 to 445 ps
       against 379 ps without.
     - low
     - The setting was removed.
     - none needed
     - closed (no such setting in the flow)
   * - D11
     - Moving the tree builder's delay buffers behind the landing gates clocks those gates earlier, and their
       enables come from ``vec_valid`` through cells that are already SLVT. The ECO stage swapped only cells of
       paths under 0 ps in its own view, which read these enables 3.4 to 6.4 ps above sign-off, so run r19 (the
       flow of c0d517b from an empty build) missed setup by 2.3 ps at four landing gates in func and capture at SS.
     - high
     - The ECO stage swaps the cells of setup paths under 20 ps, and clocks later each gate whose enable keeps
       less than 20 ps, by a slower flavour of the tree buffer ahead of it with faster flavours behind it.
     - setup at SS at sign-off
     - passed: run r20, and run r21 of the release commit from an empty build, setup +7.8 ps at SS; the gate clock swaps cost about 1 ps of hold at ``s1_valid`` at FF
       (+5.6 ps, against +6.7 ps with a 10 ps margin), which shares ``vec_valid``'s input buffer

Release 1.2: spare cells, and release 1.2.1: a change in metal only
-------------------------------------------------------------------

E1 to E5 came from a review of the change before any of it was built. E1 and E5 concern release 1.2.1, which is
built on release 1.2's layout, and E4 joins the two. The status column gives the runs that have passed.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Wiring spares on the routed database needs an incremental detailed route, and on this layout none has
       come clean: run r08 crashed and then reported 1.34 million markers, runs r12 and r13 stood at 1,320 and
       1,335 violations after the first pass, and one pass over the unchanged database reports 1,523 M1 and M2
       markers that sign-off's DRC does not find. The router also moves neighbouring wires and clock trunks, so
       skew could not be held.
     - high
     - Only the changed nets are routed, in a session from the DEF in which every other net is held as special
       wiring, and the result is spliced into the changed layout. ``[frozen]`` holds the wires and vias of every
       routing layer with only the changed nets excepted.
     - ``frozen``, ``drc`` and ``routing`` at the sign-off of release 1.2.1, and its skew figure
     - passed: in run r25, the sign-off of release 1.2.1, the 20 changed nets routed with no violation, every
       other net kept its wires and vias, ``frozen`` (0 cells added, removed, moved or resized, 20 nets
       rerouted, all excepted), ``routing``, ``drc`` and ``lvs`` passed, and skew and the port registers' spread
       at SS read 73.6 ps and 35.2 ps, as in release 1.2
   * - E2
     - The tree builder stops on a dont_touch flop (ODB-0370). The tied-off spare flops would fail the floorplan
       check (a flop without scan) and the placement check (unclocked clock pins in ``check_setup``) in CI.
     - high
     - Gates, tie cells and tie nets are dont_touch, the flops only fixed. Both checks count the spares apart by
       name and fail on any other such flop or pin, and on a spare that is missing, moved, resized, untied,
       driving a net or on a clock net. ``make spares`` repeats the spare checks on the final layout against the
       placed design.
     - ``check-floorplan`` and ``check-place`` in CI; ``check-floorplan-fault`` and ``check-place-fault`` (one
       spare input untied, one spare flop on a leaf net of ``clk``, one group removed, one scan flop unclocked);
       ``make spares`` and ``spares-fault`` (one group removed, one spare moved by a site)
     - passed: both checks on the placed design of run r22 (and of its trial build, byte-identical), and both fault runs on the trial build; ``make spares`` on the final layouts of runs r23 and r24 (59 groups, 767 cells, every spare where placement left it); ``spares-fault`` on the builds of runs r23 and r24
   * - E3
     - Half of each bank's logic sits in the strips between the bank SRAMs, up to the top of the core. With no
       groups in the channels, a cell at the top of a strip lay about 86 um from a spare.
     - medium
     - Each channel gets a column of groups at the middle of its free rows, one at each grid row. The 15 um reach
       is checked by query after placement and on the final layout.
     - the reach in ``check-floorplan`` and ``make spares``, with a group removed in both fault runs
     - passed: the farthest point of the rows lies 12.83 um from a group on the placed design of run r22 and on the final layouts of runs r23 and r24 (release 1.2); removing one group fails both checks
   * - E4
     - If the start layout is rebuilt on another machine and one cell lands a site away, the change is made on
       that layout, ``[frozen]`` passes against it, and the metal fits no base layers that were made.
     - medium to high
     - Release 1.2 commits a digest of its base layers and pins (every instance with its master, origin and
       orientation, every pin shape and the outline) with its generator, and a change in metal only starts from
       a rebuilt layout only if ``make base-digest-check`` passes on it.
     - ``make base-digest-check`` on the rebuilt start, and ``make base-digest-fault`` (one cell moved by a site)
     - in part: ``views/levanzo_tkf.base.txt`` holds the digest of run r23's final layout; run r24, the clean run of release 1.2, rebuilt a layout whose digest equals it (``make base-digest-check`` passed), and ``make base-digest-fault`` failed as it must on both builds; in run r25 the change stage started only after the check passed on release 1.2's layout rebuilt from an empty build, and the changed layout's base layers and pins equal the same digest
   * - E5
     - One access is performed in a cycle and a write to ``ERROR`` is legal, so the set and the clear of the new
       error bit never meet and the planned case for both in one cycle cannot be generated. The random writes to
       ``ERROR`` carried only three bits and never cleared bit 3.
     - low
     - The specification states that set and clear never meet, that case is dropped, and the random writes carry
       four bits.
     - the generated cases of release 1.2.1 (``make eco-tree``) in the bench of ``signoff/levanzo_tkf_eco.toml``:
       each kind of refused access, the clear by a write of 1, a core reset in mid-traffic and ring resets that keep
       the bit
     - passed: all twelve runs pass on the patched RTL, and five fail on release 1.2's register block. The random
       writes carry four bits, but in seeds 1 and 2 none clears bit 3, which the ``ring`` run does
