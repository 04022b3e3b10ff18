Run r13: second hold pass on the global routes, output buffers at their pins
============================================================================

``make signoff`` ran from a clean clone of commit 6cd33c3 at 8 threads, uninterrupted, in 182 minutes: synthesis
to placement 11 minutes, clock tree 9, global route 13, detailed route 103 (about 28 GB at its peak), then the
ECO stages, the final report, the views, the whole sign-off with ``--record`` and ``make checks``. It met hold and
missed the port-register bound in capture mode. A continuation from the hold-buffer ECO stage at commit d50dc41,
which removed the tree stage's delays ahead of the late registers, was stopped in its detailed route, and that
change was reverted (26e12fb), so the flow of the final commit rebuilds the layout of 6cd33c3.

What changed against run r12
----------------------------

- A second hold pass at the end of the global-route stage (``flow/grt_hold.tcl``) with ``HB2xp67`` to
  ``HB4xp67`` barred. The resizer takes one hold buffer for the whole design, ``HB4xp67`` (43 ps at FF, 108 ps at
  SS), and inserts it only where the setup slack covers its slow delay plus the 20 ps margin. In run r12 the
  stream inputs of landing group 2 had about 110 ps of setup at SS and kept -13.7 ps of hold on the global routes,
  so the first pass stalled on them for 1,200 iterations.
- Output buffers next to their pins before the setup repair at placement (``flow/port_buffers.tcl``), for the
  views comparison at ``res_data``.

Global route
------------

.. code-block:: text

   worst slack min -6.16
   worst slack max -2.60
   [INFO RSZ-0046] Found 122 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 153 hold buffers.
   worst slack min 14.25
   worst slack max -2.60

The second pass placed 150 ``HB1xp67`` cells, and the landing registers of group 2 are now the flow's worst hold
endpoints at +14.3 ps. No overflow, 648,257 um of wire, M5 to M7 at 20.0%, 17.8% and 3.1%. Setup on the global
routes was -2.6 ps at the enable of the stream's count gate (r12: -17.1 ps).

ECO and sign-off of 6cd33c3
---------------------------

.. code-block:: text

   eco before: worst slack max -20.0, worst slack min 2.0, 2 pins over their slew limit
   clock clk slow: 8089 registers, mean 356.0 ps, from 304.8 to 422.3; 618 port registers from -31.3 to +32.6 ps of the mean
   vt swap: pass 1, 36 port register clock pins over 44 ps from the mean
   vt swap: 15 clock buffers swapped for port registers
   vt swap: 208 cells on hold paths under 15 ps made slower
   vt swap: 102 cells on failing setup paths made faster
   eco buffers: 0 hold endpoints under 3 ps, 0 with 60 ps of setup room

The flow's own figure after the swaps, worst setup -1,744 ps, comes from the session in which the swaps are
made, whose extracted parasitics no longer fit the swapped clock buffers. Sign-off, which extracts the final
layout afresh, has setup at +1.4 ps, and the swaps are written to a file and made on the routed database by a
session of their own (``flow/eco_apply.tcl``).

.. code-block:: text

   SIGNOFF FAIL levanzo_tkf (not signed off): 24 passed; failed: slack, clocks, rebuilt; open: mutants
   fail pending/hold/*: nothing fails under the pending row levanzo_tkf:slack:hold/*: remove the row
   fail port_skew/capture/SS/clk: 0.052136 ns (at most 0.04705), u_bank[1].u_heap_bank/move_1_q$_SDFF_PP0_/CLK
   at 0.4078, mean 0.3556; 17 of 1587 port registers over
   fail port_skew/capture/FF/clk: 0.06299 ns (at most 0.04705), ...; 24 of 1587 port registers over

Hold passed in every mode and corner (+11.2 ps at FF, against -7.2 ps in run r12), so its pending row went.
``rebuilt`` failed on the Liberty views of run r12, as expected for a new layout. The port-register miss is in
capture mode only, where the reset bypass makes bank 1's control registers port registers. The tree stage had
put two delay buffers ahead of each of their leaf nets because the global routes read them 31 to 39 ps early;
on the routed wires they were 52 ps late at SS and 63 ps at FF. The clock-buffer swaps of the ECO stage took the
two delays and the leaf buffer to SLVT and stopped after three levels with 31 pins still over 44 ps.

Removing the delays on the routed database
------------------------------------------

Commit d50dc41 let the hold-buffer ECO stage also remove a port clock delay of the tree stage where the port
registers behind it were still late after the swaps, one buffer at a time from the registers up, while no
register behind it would come out earlier than -44 ps by the buffer's own delay at each corner. ``make signoff``
went on from that stage in the same clone, since the digests of every earlier stage were unchanged.

.. code-block:: text

   eco buffers: port_clock_delay_9 goes, registers behind port_clock_delay_9 then 29.4 to 48.2 ps of the mean
   eco buffers: port_clock_delay_10 goes, registers behind port_clock_delay_9 then 8.0 to 34.4 ps of the mean
   eco buffers: port_clock_delay_11 goes, registers behind port_clock_delay_11 then 29.2 to 49.0 ps of the mean
   eco buffers: port_clock_delay_12 goes, registers behind port_clock_delay_11 then 7.8 to 35.2 ps of the mean
   eco buffers: port_clock_delay_13 goes, registers behind port_clock_delay_13 then 12.1 to 34.4 ps of the mean
   eco buffers: port_clock_delay_21 goes, registers behind port_clock_delay_21 then 14.1 to 31.2 ps of the mean
   eco buffers: 6 port clock delays to remove

The loads of each removed buffer moved to its input net, whose wires were destroyed, and the nets were routed
incrementally. The global route passed, but the detailed route worked over the whole layout, as in run r12:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1335.
   Viol/Layer          M1     M2     M3     M4
   EOL                  0      1      0      2
   Metal Spacing      456    856      2      0
   Short                0      4      4      0
   eolKeepOut           0      3      0      6
       Completing 80% with 1313 violations.

Six buffers and their nets cannot cause 1,300 spacing violations in M1 and M2, and the second pass hardly
reduced them, so the run was stopped after 48 minutes of detailed routing and the change was reverted. The
layout of 6cd33c3 is the result of this run.

A probe then ran one detailed-route pass on the unchanged ECO database of 6cd33c3, with no edit at all:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1523.
   Viol/Layer          M1     M2     M3
   Metal Spacing      667    855      1
   Total wire length = 527110 um.

The router reports the same kind and number of violations on its own routed layout read back from the database,
without changing a wire (527,110 um, as sign-off measures), where sign-off's DRC deck and routing check find
none. The counts of the ECO routes in runs r12 and r13 are these, not their changes. An ECO route on this flow
therefore cannot be judged by the router's own count, and the next attempt should stop it after a few passes and
judge the layout by sign-off's DRC and routing checks.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r12
     - r13 (6cd33c3)
   * - setup, func and capture at SS
     - +7.8 ps
     - +1.4 ps (bank 1's SRAM read data to its address)
   * - setup, shift at SS
     - +179.1 ps
     - +139.6 ps
   * - hold at FF, every mode
     - -7.2 ps, 30 stream inputs of landing group 2
     - +11.2 ps
   * - registers on port paths, worst offset from the mean
     - 43.0 ps (capture, FF)
     - 33.0 ps in func; 63.0 ps in capture at FF, 24 of 1,587 over 47.05 ps
   * - clock-pin slew at TT
     - 27.7 ps
     - 27.7 ps
   * - clock latency at SS, skew
     - 356.4 ps, 133.5 ps
     - 355.6 ps, 103.0 ps
   * - signal pins over their slew or capacitance limit
     - none
     - none
   * - static drop, VDD and VSS
     - 0.44%, 0.37%
     - 0.44% (3.06 mV), 0.37%
   * - power, whole block
     - 35.7 mW
     - 35.9 mW (23.2 mW SRAM estimate)
   * - idle and one beat in four, of full-rate standard-cell power
     - 9.31%, 32.69%
     - 9.64%, 32.90% (1.79 and 6.13 of 18.63 mW)
   * - SLVT share, utilization at start and end
     - 0.84%, 53.89% and 57.16%
     - 0.98%, 53.89% and 57.25%
   * - views compared with flat timing, worst difference at ``res_data``
     - 5.2 ps SS, 5.7 ps FF
     - just over 5.0 ps SS, within 5 ps at FF
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

With the pending rows and Liberty views of run r13 committed (623223d), the whole sign-off of the same layout
reads:

.. code-block:: text

   SIGNOFF OPEN levanzo_tkf (not signed off): 27 passed; open: mutants, clocks; not applicable: lock, frozen,
   antenna, levels, faults

``rebuilt`` passed all three views, ``slack`` 54 of 54 and ``record`` the 36 figures of ``runs/signoff.csv``.

The own checks of ``make checks`` passed except the views comparison at SS: scan shift through every chain, the
reset simulation of the RTL and both netlists, utilization, SLVT share, the three power ratios and clock latency
at both corners in every mode. The output buffers moved to their pins brought the fast corner within the limit,
but the result pins over bank 0's SRAM keep their buffers about 15 um away.
