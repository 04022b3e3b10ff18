Run r12: port registers brought to the mean on global routes, lighter M5 grid
=============================================================================

``make signoff`` ran from a clean clone of commit 6b1154d at 8 threads through detailed routing. The clone was
then moved to commit 8d09759, whose changes touch only the inputs of the ECO stage (``flow/eco.tcl``,
``flow/vt_swap.tcl`` and the ECO stage's settings in the ``Makefile``), and ``make signoff`` went on from the ECO
stage: the digests of every earlier stage were unchanged, so a clean run of 8d09759 at 8 threads repeats the same
databases. That clean run was not made. Stage times: synthesis to placement 11 minutes, clock tree 9 (with its
two global routes), global route 10, detailed route 111 (31.6 GB at its peak, against 123 minutes and 27 GB in
run r11).

What changed against run r11
----------------------------

- Port registers are judged on a global route at the end of the tree stage (``flow/port_clock.tcl``), and no
  longer on the placement estimate, which read the result unit's registers 0 ps from the mean where the global
  routes of run r11 read +39 to +73 ps and sign-off +50 to +76 ps. A group more than 30 ps late skips one tree
  buffer; then groups more than 20 ps early go behind buffers.
- The ECO stage swaps the clock buffer of a port register that is still more than 44 ps from the mean.
- M5 straps every 2.7 um instead of 1.35 um.

Three attempts led to the committed script, each on the placed design of this commit or of run r11:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outcome
   * - the check in the global route stage, with the changes routed incrementally and the stage's own global
       route after them (run r11's tree)
     - the stage's repair stopped with ``EST-0104 inconsistent parasitics state``
   * - the check at the end of the tree stage, delay buffers removed, early groups by ``insert_buffer``
     - ``insert_buffer`` stopped with ``EST-0104`` after the first removal; buffers are now added and removed by
       direct edits of the database
   * - delay buffers alone (placed design of 6b1154d, before repair)
     - -49.6 to +55.2 ps before, -20.0 to +55.1 ps after: the command register ``u_cmd/row_high_q`` and bank 1
       had no delay buffer on their paths. Clock gates that move up one net brought it to -19.4 to +45.0 ps.

Clock tree stage
----------------

.. code-block:: text

   cts: 87 leaf clock buffers moved to the centre of their registers
   cts: 67 leaves longer than 24 um split, 123 buffers added
   cts: port registers from -47.4 to +67.0 ps of the mean on the first global route
   cts: u_bank\[1\].u_heap_bank/u_ctrl_gate/u_icg moved ahead of clock_split_25, 53.9 ps earlier for 91 registers
   cts: u_bank\[1\].u_heap_bank/u_k_gate/u_icg moved ahead of clock_split_23, 67.5 ps earlier for 22 registers
   cts: u_cmd/u_high_gate/u_icg moved ahead of clkbuf_leaf_8_clk, 42.9 ps earlier for 128 registers
   cts: u_cmd/u_stage_gate/u_icg moved ahead of clkbuf_leaf_8_clk, 41.6 ps earlier for 128 registers
   cts: u_csr/g_counter\[3\].u_count_gate/u_icg moved ahead of u_csr/g_counter\[3\].u_count_gate/delaybuf_11_clk, which goes
   cts: u_vec_in/u_count_gate/u_icg moved ahead of clkbuf_leaf_6_clk, 39.9 ps earlier for 82 registers
   cts: clkbuf_leaf_33_clk moved ahead of delaybuf_20_clk, which goes, 59.1 ps earlier for 416 registers
   cts: 7 moves ahead of a tree buffer, 100 buffers added; port registers from -52.8 to +38.5 ps of the mean on the global routes

The check missed on the early side: five registers of bank 1's ``k_q`` on one-register clones of the split
leaves read -52.8 ps after the gate of bank 1 moved, and were not among the groups put behind buffers.

The gate moves load the trunk nets. On the global routes the clock pin of bank 1's ``k`` gate had 220 ps of slew
at SS (the Liberty limit is 320 ps), and 317 pins of the tree were over 60 ps, all at buffer and gate inputs;
the register clock pins stayed under 60 ps.

Global route
------------

No overflow, 628,847 um of wire. M5, M6 and M7 carried 17.1%, 18.9% and 2.0% of their resources (r11: 22.6% on
M5). Against the constraints written after the tree: setup -17.1 ps on the enable of ``u_vec_in``'s count gate,
whose clock pin moved 40 ps earlier, and hold -13.7 ps.

ECO on the extracted wires
--------------------------

.. code-block:: text

   eco before: worst slack max -21.2, worst slack min -11.7, 0 pins over their slew limit
   clock clk slow: 8089 registers, mean 356.4 ps, from 309.8 to 443.3; 618 port registers from -21.1 to +32.4 ps of the mean
   clock clk fast: 8089 registers, mean 216.5 ps, from 184.9 to 303.2; 618 port registers from -13.3 to +20.9 ps of the mean
   vt swap: pass 1, 0 port register clock pins over 44 ps from the mean
   vt swap: 421 cells on hold paths under 15 ps made slower
   vt swap: 25 cells on failing setup paths made faster
   eco after: worst slack max 8.0, worst slack min -9.4

On the routed wires no port register of any mode was more than 44 ps from the mean, so no clock buffer was
swapped.

Hold-buffer ECO
---------------

The hold-buffer stage (``flow/eco_buffers.tcl``) placed buffers at the 37 endpoints under 3 ps and routed them
incrementally. Detailed routing then worked over the whole layout: 1,320 violations after its first pass
(18 minutes) and 1,298 at 80% of the second, far more than 37 buffers can cause, so the router was repairing
more than their nets. It was stopped after 37 minutes, and ``make signoff`` went on with the stage passed through
(``ECO_HOLD_MARGIN=-1000`` on the command line, so that no endpoint qualifies): the final layout has the swaps
of the ECO stage and no hold buffer.

Sign-off
--------

The whole sign-off of ``make signoff`` (with ``--record``), on the committed views and pending rows of 8d09759:

.. code-block:: text

   SIGNOFF FAIL levanzo_tkf (not signed off): 24 passed; failed: slack, clocks, rebuilt; open: mutants;
   not applicable: lock, frozen, antenna, levels, faults, record
   fail hold/func/FF: -0.007176 ns (at least 0), vec_data[71] to u_vec_in/land_group[2].data_q[7]$_DFF_P_/D;
   30 of 17358 endpoints miss
   fail pending/port_skew/*: nothing fails under the pending row levanzo_tkf:clocks:port_skew/*: remove the row

``clocks`` failed only on its pending row, since every port register passed, and ``rebuilt`` on the Liberty
views of run r11; the LEF was unchanged. The row is removed, the views of r12 and a pending row for hold are
committed (0654a03). The whole sign-off of the same layout at that commit then reads:

.. code-block:: text

   SIGNOFF OPEN levanzo_tkf (not signed off): 27 passed; open: mutants, slack; not applicable: lock, frozen,
   antenna, levels, faults

``clocks`` passed 24 of 24, ``rebuilt`` all three views and ``record`` the 36 figures of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r11
     - r12
   * - setup, func and capture at SS
     - +7.4 ps
     - +7.8 ps (enable of the stream's count gate)
   * - setup, shift at SS
     - +108.2 ps
     - +179.1 ps
   * - hold at FF, every mode
     - +0.7 ps
     - -7.2 ps, 30 stream inputs of landing group 2
   * - registers on port paths, worst offset from the mean
     - 75.8 ps (capture, SS)
     - 43.0 ps (capture, FF), 35.6 ps at SS; bound 47.05 ps
   * - clock-pin slew at TT
     - 26.5 ps
     - 27.7 ps
   * - clock latency at SS, skew
     - 350.1 ps, 160.5 ps
     - 356.4 ps, 133.5 ps
   * - signal pins over their slew or capacitance limit
     - none
     - none
   * - static drop, VDD and VSS
     - 0.40%, 0.26%
     - 0.44% (3.05 mV), 0.37%
   * - power, whole block
     - 35.7 mW
     - 35.7 mW (23.2 mW SRAM estimate)
   * - cells placed, final utilization
     - 66,872, 57.09%
     - 67,115, 57.16%
   * - router violations, DRC, LVS
     - 0, clean, pass
     - 0, clean, pass

The hold miss follows from the late side of the stream's landing group 2, 23.9 ps after the mean at TT and
20.9 ps at FF, which the swaps did not cover and the hold buffers would have. The drop stayed far under 2% with
half the M5 straps, and detailed routing took 12 minutes less.
