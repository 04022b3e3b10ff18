Run r14: no port clock delay behind long clock hops, result pins off the SRAM, clock-gate ECO
==============================================================================================

``make signoff`` ran from a clean clone of commit 884a948 at 8 threads: synthesis to placement 12 minutes, clock
tree 10, global route 13, detailed route 117 (26.5 GB at its peak), the ECO stage 2. It was stopped in the
hold-buffer ECO stage (below), and ``make signoff`` went on in the same clone at commit a40870d and then at commit
0612281. Each continuation redid only the stages whose inputs had changed (``stage eco_buffers has new inputs``,
then ``stage eco_gates has new inputs``); synthesis to the first ECO stage are those of the clean run. A clean
run of 0612281 from an empty build was not made in this session: a second clone started at a40870d as a
reproducibility check gave byte-identical databases through the clock tree and, at global route, the same
figures, instances, placement and route guides (its database differs from r14's in 40 bytes that were not
traced), and its detailed route reported the same violation counts after each of its first three passes
(25,704, 4,383 and 3,574); it was stopped there at the end of the session.

What changed against run r13
----------------------------

- The tree stage adds no delay ahead of a port register whose clock path has a load 70 um or more from its
  net's driver (``PORT_CLOCK_TRUSTED_HOP``). A probe on r13's tree (``make clock-probe``,
  ``runs/clock_probe_r13.txt``) found that the global routes read such far loads 33 to 47 ps early on average
  against the extracted wires; bank 1's control registers, behind the 97 um net ``clknet_2_1__leaf_clk``, had
  been read 39 ps early, delayed by two buffers and came out 65 ps late.
- The result pins take the 15 um of top edge west of bank 0 (x = 68.6 to 77.7 um on the placed database), clear
  of the SRAM, so that their output buffers stand at the pins.

Clock tree
----------

.. code-block:: text

   cts: port registers from -41.4 to +63.0 ps of the mean on the first global route
   cts: clkbuf_leaf_6_clk moved ahead of delaybuf_25_clk, which goes, 54.3 ps earlier for 1489 registers, from u_cmd/scan_base[0]$_SDFF_PP0_ at +51.1 ps
   cts: 22 port registers up to 37.8 ps early left undelayed: their clock path has a hop of up to 72.3 um on clknet_2_1__leaf_clk
   cts: 6 port registers up to 21.6 ps early left undelayed: their clock path has a hop of up to 74.6 um on clknet_0_clk_regs
   cts: 1 port registers up to 20.0 ps early left undelayed: their clock path has a hop of up to 70.9 um on clknet_0_u_vec_in\/count_clk
   cts: 1 moves ahead of a tree buffer, 107 buffers added; port registers from -19.5 to +40.7 ps of the mean on the global routes

Global route
------------

No overflow, 616,938 um of wire, M4 to M7 at 25.0%, 16.1%, 19.4% and 1.4%. Worst clock-pin slew 55.1 ps at SS.
Setup on the global routes -24.6 ps, at the enable of the stream's count gate ``u_vec_in/u_count_gate`` from
``vec_valid`` (r13: -2.6 ps at the same gate); hold -5.61 ps, +14.66 ps after the second pass (121 hold
buffers).

Detailed route: 25,704 violations after the first pass, then 4,383, 3,574, 87, 18, 13, 13, 3, 1 and 0.

ECO and the hold-buffer stage
-----------------------------

.. code-block:: text

   eco before: worst slack max -17.2, worst slack min -5.8, 2 pins over their slew limit
   vt swap: 7 clock buffers swapped for port registers
   vt swap: 212 cells on hold paths under 15 ps made slower
   vt swap: 16 cells on failing setup paths made faster
   clock clk slow: 8089 registers, mean 356.9 ps, from 304.3 to 401.0; 618 port registers from -21.1 to +33.9 ps of the mean
   eco buffers: 1 hold endpoints under 3 ps, 1 with 60 ps of setup room

The hold-buffer stage then inserted one buffer for an endpoint at +1.7 ps and started the incremental detailed
route over the whole layout, which did not converge in run r12 and cannot be judged by its own count here (run
r13). It was stopped in its first pass. Commit a40870d lowered the stage's margin from 3 ps to 0, so that it acts
only on a miss in the flow's view; the stage then found nothing.

Sign-off at a40870d
-------------------

.. code-block:: text

   SIGNOFF FAIL levanzo_tkf (not signed off): 24 passed; failed: slack, clocks, rebuilt; open: mutants
   fail setup/func/SS: -0.001496 ns (at least 0), vec_valid to u_vec_in/u_count_gate/u_icg/ENA; 1 of 17365 endpoints miss
   fail setup/capture/SS: -0.001496 ns (at least 0), vec_valid to u_vec_in/u_count_gate/u_icg/ENA; 1 of 17365 endpoints miss
   fail pending/port_skew/*: nothing fails under the pending row levanzo_tkf:clocks:port_skew/*: remove the row

Every port register is now within the bound in every mode and corner, and the views comparison passes at SS and
FF (23 figures within 5.0 ps each). Hold was +1.7 ps at FF on ``u_cmd/held_status_q[0]``, the endpoint that the
flow's view also read at +1.7 ps. ``rebuilt`` failed on r13's views, as expected for a new layout. The one setup
miss:

.. code-block:: text

      0.6120    0.9943 v input external delay
      0.0193    1.0169 v input452/Y (BUFx6f_ASAP7_75t_SL)
      0.0344    1.0514 v u_vec_in/_1518_/Y (AO21x2_ASAP7_75t_SL)
      0.0238    1.0752 v u_vec_in/rebuffer8628/Y (BUFx3_ASAP7_75t_SL)
      0.0287    1.1038 v u_vec_in/_1519_/Y (OR2x6_ASAP7_75t_SL)
      0.0062    1.1101 v u_vec_in/u_count_gate/u_icg/ENA (ICGx1_ASAP7_75t_SL)
      0.0385    1.1704 ^ clkbuf_leaf_6_clk/Y (BUFx12_ASAP7_75t_L)
      0.0004    1.1708 ^ u_vec_in/u_count_gate/u_icg/CLK (ICGx1_ASAP7_75t_SL)
     -0.0280    1.1428   clock uncertainty
     -0.0343    1.1086   library setup time
     -0.0015   slack (VIOLATED)

Every cell of the data path is SLVT already, so no threshold swap on it helps. The gate is clocked 229.8 ps after
the edge, 127 ps before the registers' mean, and the tree stage had moved its clock buffer ``clkbuf_leaf_6_clk``
54.3 ps earlier for u_cmd's late port registers, which that move also took from this enable.

Clock-gate ECO at 0612281
-------------------------

Slowing ``clkbuf_leaf_6_clk`` clocks the gate later. Its other loads are u_cmd's scan-configuration clock gate and
bank 0's two row gates, 449 registers in all. From sign-off's per-endpoint tables of the a40870d run: the worst
setup slack of a path launched there is 178 ps, the worst hold slack of a path captured there 31.1 ps at FF, and
the registers lie from -16.4 to +34.4 ps of the mean at SS, the latest being u_cmd's ``scan_base`` and
``scan_threshold`` port registers. So the buffer goes to RVT, and u_cmd's scan gate and its first tree buffer go
to SLVT to give those registers the time back. The stage ``flow/eco_gate_clocks.tcl`` makes the three swaps on the
routed database, ahead of the final stage; no wire changes. The same swaps made on the a40870d final database
passed sign-off's slack and clocks checks (setup +7.3 ps, the count gate's enable +9.5 ps, hold +5.8 ps at FF,
every port register within the bound) before the stage was committed.

Sign-off at 0612281
-------------------

``make signoff`` went on in the same clone: the new stage, the final stage, the views, the whole sign-off with
``--record`` and ``make checks``.

.. code-block:: text

   eco gate clocks: clkbuf_leaf_6_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R
   eco gate clocks: u_cmd/u_scan_gate/u_icg ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL
   eco gate clocks: clkbuf_0_u_cmd\/scan_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   SIGNOFF FAIL levanzo_tkf (not signed off): 26 passed; failed: rebuilt; open: mutants
   setup/func/SS 0.007275 ns, u_bank[1].u_heap_bank/root[29]$_SDFF_PP0_/QN to u_filter/push_valid$_SDFF_PP0_/D
   setup/func/SS, the count gate: vec_valid to u_vec_in/u_count_gate/u_icg/ENA at +0.0095 ns
   hold/func/FF 0.005787 ns, u_vec_in/last_beat_q[4]$_DFFE_PP_/QN to u_cmd/held_status_q[0]$_SDFFE_PP0P_/SI
   port_skew/capture/SS/clk: 0.043529 ns (at most 0.04705), u_cmd/fin_vectors[7]$_SDFF_PP0_/CLK; 0 of 1587 over
   port_skew/func/SS/clk: 0.033421 ns (at most 0.04705); 0 of 620 over

Only ``rebuilt`` failed, on r13's views. Setup is +7.3 ps at SS in func and capture and +133.3 ps in shift;
hold +5.8 ps at FF, +14.3 ps at TT and +18.9 ps at SS in every mode. The tree's latency is 357.4 ps at SS with a
skew of 96.6 ps (r13: 355.6 and 103.0) and a clock-pin slew of 24.4 ps at TT. Drop 0.47% (3.30 mV) on VDD and
0.38% on VSS; DRC 0, LVS passed, 503,270 um of wire; power 35.8 mW, 23.2 mW of it the SRAM estimate. Cells:
59,600 synthesized, 66,738 in the final layout (9,205 um2). ``make checks`` passed: scan shift, the reset
simulations, utilization 53.89% at the start and 57.02% at the end, SLVT 0.86%, idle 9.68% and one beat in four
32.94% of full-rate standard-cell power (1.80 and 6.11 of 18.56 mW), clock latency, and the views comparison at
SS and FF (23 figures within 5.0 ps each; late clock-to-output within 0.9 ps).

The views, ``runs/signoff.csv``, power by unit and both pictures of this layout were committed (976d740 and
later), and the whole sign-off of the same layout with them read:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1413 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF OPEN levanzo_tkf (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults

The only open item is the mutant draw, with its ``tool:`` row in ``signoff/pending``.
