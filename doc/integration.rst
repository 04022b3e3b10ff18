Levanzo-TKF integration notes
=============================

Levanzo-TKF is delivered as one flat hard macro, one copy for each DDR5 channel of the expander. Ports, formats
and registers are specified in *Levanzo-TKF interface*, and clocks, resets, floorplan and budgets in
*Levanzo-TKF specification*. Release 1.1 is the commit that adds the record of run r21, one clean ``make
signoff`` of commit 255341e, and its views came from run r20, which run r21 built byte-identical. Release 1.2 adds spare
cells, and its views, which run r24 built byte-identical to run r23's, are kept in ``views/release_1_2``. Release
1.2.1 changes release 1.2's layout in metal only and adds ``ERROR.BAD_ADDRESS``. Its views in ``views/`` come from
run r25, whose second build of the change wrote them byte-identical. Its LEF equals release 1.2's, and its Liberty
models differ from release 1.2's by at most 1.8 ps. Ports, pins and outline are release 1.1's, and the clock
insertion is 361.8 ps at SS.
Release 1.0 is commit 7cb8047, whose views came from run r17, one clean ``make
signoff`` of that commit. The figures below come from run r14 (layout of commit 0612281) unless a line names
another run; runs r16 and r17 rebuilt the same layout with the same figures. Release 1.1 keeps the ports, pins,
outline and budgets of release 1.0, so the top's floorplan and constraints stay as they are; its clock latency,
models and power differ, as the lines that name run r20 say; run r21 rebuilt the same layout and read the same
figures.

Views
-----

``make views`` writes the views from the final database, each corner in a session of its own, into
``build/views``. The LEF and the four Liberty models are also kept in ``views/`` of the repository, and every whole
sign-off run compares the files just built with them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Use
   * - ``levanzo_tkf.gds``
     - layout, the GDS that sign-off read
   * - ``levanzo_tkf.lef``
     - abstract for placement and routing at the top: pins on their layers and edges, obstructions on M1 to M8,
       supply pins on M9
   * - ``levanzo_tkf_ss.lib``, ``levanzo_tkf_ff.lib``
     - setup models at SS and FF (late arcs), from the final netlist with that corner's parasitics, without OCV
       derate; read with ``read_liberty -max`` or as a scene's ``-liberty_max``
   * - ``levanzo_tkf_ss_hold.lib``, ``levanzo_tkf_ff_hold.lib``
     - hold models at SS and FF (early clock-to-output arcs, the same checks); read with ``read_liberty -min`` or
       as a scene's ``-liberty_min``
   * - ``levanzo_tkf.v``
     - netlist, for flat timing and gate-level simulation at the top
   * - ``levanzo_tkf_ss.spef``, ``levanzo_tkf_ff.spef``
     - parasitics of the routed block, for flat timing
   * - ``levanzo_tkf_func.sdc``, ``levanzo_tkf_capture.sdc``, ``levanzo_tkf_shift.sdc``
     - constraints of each mode, with every number resolved and nothing sourced from outside the views

OpenSTA's model writer (``write_timing_model``) gives each output one clock-to-output arc for each clock edge,
and its source takes that arc from the latest arrival alone, while its input checks come in setup and hold pairs.
A Liberty timing group holds one delay table for each output edge, and the installed readers take early and late
models as separate files (``read_liberty -min`` and ``-max``, or a scene's ``-liberty_min`` and
``-liberty_max``). Each corner therefore has two models, written in the same session from the same netlist and
parasitics. The setup model is the writer's file.
The hold model is the same file with every clock-to-output table moved by the difference between the earliest and
the latest arrival at that output bit and edge in flat timing, so that its early arcs are the early paths. Both
carry the inputs' setup and hold checks and the clock-tree insertion arcs. The top reads them as a pair at each
corner:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Setup (late) analysis
     - Hold (early) analysis
   * - SS
     - ``levanzo_tkf_ss.lib``
     - ``levanzo_tkf_ss_hold.lib``
   * - FF
     - ``levanzo_tkf_ff.lib``
     - ``levanzo_tkf_ff_hold.lib``

``make views-compare`` times each pair against flat timing of the netlist and SPEF that it was written from and
holds every figure to 5 ps, early clock-to-output included. In run r20 the inputs' setup and hold arcs
agreed to 0.0 ps and the clock-to-output arcs, late and early, to 0.7 ps at both corners (run r17: 0.1 and
0.9 ps). In run r17, read alone, the setup model gave early clock-to-output figures up to 96.8 ps (SS) and 55.1 ps (FF) later than the block's, which is
optimistic for hold at the top. The output buffers stand next to their pins, so the models' arcs hold the wires to
the pins (in run r11, before they were moved there, ``res_data`` read 11.8 ps early at SS).

Ports and budgets
-----------------

The outside delays count from the mean clock arrival at the block's registers. Each input is assumed driven by a
``BUFx4_ASAP7_75t_R`` and each output loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Ports
     - Edge and layer
     - Outside delay
     - Clock
   * - ``vec_*``
     - bottom, M5
     - 612 ps
     - ``clk``
   * - ``cmd_*``
     - top, M5
     - 423 ps
     - ``clk``
   * - ``res_*``
     - top, M5
     - 376 ps
     - ``clk``
   * - ``ring_*``
     - top, M5
     - 2.0 ns
     - ``clk_ring``
   * - ``clk``, ``rst_n``
     - left, M4
     - reset: any time
     -
   * - ``clk_ring``, ``rst_ring_n``
     - top, M5
     - reset: any time
     -
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - left, M4
     - 282 ps (3.0 ns in ``shift``)
     - chain's clock
   * - ``scan_out``
     - right, M4
     - 282 ps (3.0 ns in ``shift``)
     - chain's clock

Vector stream
-------------

The engine has 32 lanes and takes one beat in every cycle, 34.0 GB/s at 1.0625 GHz, the channel's sustained read
rate. At 128 dimensions ``vec_ready`` stays high through a scan whatever share of the vectors passes the filter.
At 64 and 96 dimensions the heap banks can hold the stream off, at the rates given under Throughput in the
interface document.

Result and command ports
------------------------

``res_ready`` must never wait for ``cmd_ready``. While a descriptor is held, the next descriptor or query load waits
at the command port until the trailer of the running scan has been accepted, together with every command behind it,
and the drain and the trailer wait for ``res_ready``. A host that stops reading results until its commands are
accepted therefore deadlocks the block. The host must accept result beats independently of the state of the command
port, although it may still hold ``res_ready`` low for any length of time.

The host must not send the data beats of a query load whose header has an illegal row count, because they would be
decoded as commands.

Clocks
------

``clk`` (0.941 ns) and ``clk_ring`` (5.0 ns) are asynchronous, and both must run while either reset is asserted.
The chip's tree must deliver ``clk`` to the block's pin earlier than to its own registers on the same interfaces
by the block's mean insertion delay (sign-off, run r14):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``clk``, from the pin
     - SS
     - TT
     - FF
   * - mean arrival at the registers, release 1.0 (run r17)
     - 357.4 ps
     - 266.7 ps
     - 217.0 ps
   * - mean arrival at the registers, release 1.1 (run r20)
     - 368.5 ps
     - 274.2 ps
     - 223.2 ps

The arrivals at the registers spread over 96.6 ps at SS in release 1.0 and 70.5 ps in release 1.1. The SRAM clock pins are clocked 60 ps ahead of the
registers' mean at SS, so that the inputs of the macros meet their hold time without buffers. The port budgets
count from a register at the mean, so a top that times the block flat sees the margins of the block's own
sign-off. The registers on port paths lie within 47.05 ps of the mean: up to 33.4 ps in the functional mode and
43.5 ps in capture mode, where the reset bypass makes more registers port registers. ``clk_ring`` reaches its 107
registers after about 76 ps at SS and 44 ps at FF.

Resets
------

``rst_n`` and ``rst_ring_n`` may be asserted and released at any time, because each passes a two-flop synchronizer
inside the block. Each must be held low for at least the minimum length below, counted in cycles of both clocks,
with both clocks running. Either domain can be reset alone, and when both are reset together the order of their
release is free.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Reset
     - ``clk`` cycles
     - ``clk_ring`` cycles
     - Time
   * - ``rst_n``
     - 32
     - 6
     - 30.1 ns
   * - ``rst_ring_n``
     - 22
     - 4
     - 20.7 ns

After ``rst_n`` the block clears its heap banks for 256 cycles. Commands are accepted meanwhile, but the stream is
held off and no scan starts until the clear has finished. A query must be loaded again before the next scan. After
``rst_ring_n`` the ring master must wait before it sends the first word, as stated under Resets at the ports in the
interface document.

Register ring
-------------

The expander carries two engines, one for each channel, as two nodes of the same 16-bit ring. ``ring_node_id`` is
a static strap on each copy, which must be unique on the ring, stable before ``rst_ring_n`` is released, and never
change while the ring runs. It is timed as a ring input with 2.0 ns outside, like the other ring ports. Frames for
the other engine pass through a node unchanged and in order.

The node holds one request at a time. The ring master must wait for the answer to each request before it sends the
next one to the same node, and must treat a missing answer after a ring reset as lost.

Supplies and drop
-----------------

The block's supply pins ``VDD`` and ``VSS`` are M9 straps, 2 um wide every 10.8 um. Inside the block M8 and M9
carry only power, and signals use M2 to M7. Sign-off feeds the grid at one point on each M9 strap per bump row,
with rows every 50 um, and measured a static drop of 0.47% on VDD (3.3 mV) and 0.38% on VSS at the full-rate
power of 35.8 mW (run r14). The block is specified to at most 2% of its own. The drops of the levels add, so the
chip's grid up to the M9 pins may take only what the chip's budget leaves after the block's 2%, for example 3%
of a chip budget of 5% on each rail.

Power
-----

Power at the typical corner, on the final netlist with its parasitics, from the three activity runs of the
testbench (``make checks``, run r14). ``runs/power_by_unit_*.txt`` give each unit and the share of annotated
pins (100% in every run). Sign-off's own power run of the whole workload, including its start and drain, reads
35.8 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Standard cells
     - SRAMs (estimate)
     - Ratio to full rate
   * - full rate, one beat in every cycle
     - 18.56 mW
     - 14.94 mW
     - 100%
   * - one beat in four cycles
     - 6.11 mW
     - 14.94 mW
     - 32.9%
   * - idle, clock running
     - 1.80 mW
     - 14.94 mW
     - 9.7%

Release 1.1 clocks each SRAM only in a cycle with an access. In run r20 the SRAM estimate at idle falls from
14.94 to 3.50 mW (2.86 mW for the query macro, which reads in every cycle of an open scan, and 0.64 mW of leakage;
the bank macros see no clock edge), and the standard cells draw 1.77 mW at idle, 6.09 mW at one beat in four and
18.54 mW at full rate (typical corner, extracted wires). The block then draws about 5.27 mW at idle against
16.74 mW in release 1.0, and a chip idle budget can take 5.3 mW for each copy. At full rate the SRAM estimate is
5.60 mW, 24.14 mW for the block with its standard cells, and at one beat in four 4.03 mW (10.12 mW). The SRAM
figures are estimates from typical-only models. Release 1.1's clock insertion is 368.5 ps at SS (release 1.0:
357.4 ps), and its models carry that latency in their insertion arcs, so a top balanced to release 1.0's views
must be balanced again to release 1.1's.

Test
----

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are tied to 0, and ``scan_out`` may be left open.
For test, the modes ``func``, ``capture`` and ``shift`` are set by ``scan_en`` and ``test_mode`` as listed under
Modes and scan in the specification. The eight chains are shifted at 100 MHz on both clocks, chains 0 to 6 on
``clk`` (1,154 or 1,155 flops each) and chain 7 on ``clk_ring`` (101 flops). Each chain inverts, because the scan
flops have only an inverted output. With ``test_mode`` at 1 the reset synchronizers pass ``rst_n`` and
``rst_ring_n`` straight through, so the tester controls both resets directly. Each reset then reaches the ready and
valid outputs of its domain through logic alone, and it is timed as an input with 50 ps outside.

Spare cells
-----------

From release 1.2 the block carries 59 groups of spare cells (767 instances named ``spare_<column>_<row>_<function>``)
for a late change in metal only, as the specification describes under Spare cells. Their inputs are tied low by
a tie cell in each group and their outputs are open, so they have no function, draw only leakage and lie on no
timing path. A chip-level equivalence check sees them as unobserved logic. The spare flops have no clock, so a
four-state simulation shows them unknown for the whole run, and a chip's check of unclocked registers must count
them apart by name, as the block's own checks do. Release 1.2.1 uses nine of them in groups 1_5 and 2_5, listed in
*Levanzo-TKF specification* (Changes in metal only). Its flop ``spare_2_5_flop`` is clocked and in no scan chain.

Timing at the top
-----------------

The views hold no OCV derate. The top applies its own, the block's sign-off used 5% early and late on cells and
nets, and 10% on the SRAMs, whose views are typical only. Flat timing at the top should load the netlist and the
SPEF of each corner. The models' input arcs start from an ideal edge at the pin, so the chip adds its own drivers.

Estimates
---------

The SRAM views are typical only. The SRAM access paths, the SRAMs' power, and the static drop, which assumes
1.5 mW for each bank SRAM and 2.0 mW for the query SRAM, rest on them and are estimates.

Simulation
----------

A chip-level simulation must use the project's models of ``fakeram7_64x256`` and ``fakeram_256x128`` (in
``sim/``). The kit ships no model of the first, and its model of the second ORs each write into the old word.

In a four-state simulation ``scan_out`` can stay unknown after reset, because in ``func`` it shows the last flop of
each chain, which no reset clears. The block's own checks leave it out for that reason.

Open items
----------

The block is not signed off. One item is open in ``signoff/pending``, with its figures and causes: 83.3% of the
drawn mutants caught, against 85%, where none of the five survivors can change a port.
