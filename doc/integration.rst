Levanzo-TKF integration notes
=============================

Levanzo-TKF is delivered as one flat hard macro, one copy for each DDR5 channel of the expander. The hand-off
contains the GDS, the LEF, Liberty models at SS and FF, the netlist with its SPEF, the SDC of each mode and the
power reports of the three activity runs. Ports, formats and registers are specified in the interface document,
and clocks, resets, floorplan and budgets in the specification.

Vector stream
-------------

The engine has 16 lanes and takes a beat at most every second cycle, 17.0 GB/s at 1.0625 GHz, which is half the
channel's sustained read rate. ``vec_ready`` is high in every second cycle while a scan streams without a pause,
whatever share of the vectors passes the filter.

Result and command ports
------------------------

``res_ready`` must never wait for ``cmd_ready``. While a descriptor is held, the next descriptor or query load waits
at the command port until the trailer of the running scan has been accepted, together with every command behind it,
and the drain and the trailer wait for ``res_ready``. A host that stops reading results until its commands are
accepted therefore deadlocks the block. The host must accept result beats independently of the state of the command
port, although it may still hold ``res_ready`` low for any length of time.

The host must not send the data beats of a query load whose header has an illegal row count, because they would be
decoded as commands.

Clocks and resets
-----------------

``clk`` (0.941 ns) and ``clk_ring`` (5.0 ns) are asynchronous, and both must run while either reset is asserted.
``rst_n`` and ``rst_ring_n`` may be asserted and released at any time, because each passes a two-flop synchronizer
inside the block. Each must be held low for at least its minimum length in cycles of both clocks, as given under
Resets in the specification. Either domain can be reset alone, and when both are reset together their order of
release is free.

After ``rst_n`` the block clears its heap banks for 256 cycles. Commands are accepted meanwhile, but the stream is
held off and no scan starts until the clear has finished. A query must be loaded again before the next scan. After
``rst_ring_n`` the ring master must wait before it sends the first word, as stated under Resets at the ports in the
interface document.

Register ring
-------------

``ring_node_id`` is a static strap. It must be unique on the ring, stable before ``rst_ring_n`` is released, and
never change while the ring runs. It is timed as a ring input with 2.0 ns outside, like the other ring ports.

The node holds one request at a time. The ring master must wait for the answer to each request before it sends the
next one to the same node, and must treat a missing answer after a ring reset as lost.

Port timing and placement
-------------------------

The outside delays of the interface document count from the mean clock arrival at the block's registers, with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. The vector stream pins lie on the bottom long
edge, which faces the DRAM controller, and the command, ring and result pins on the top long edge. ``clk`` and
``rst_n`` are on the left short edge, and the scan ports on both short edges.

The tree of ``clk`` reaches the registers 334 ps after the pin at SS, 246 ps at TT and 198 ps at FF, on average
(runs r07 and r08), and the chip's tree must deliver ``clk`` to the block's pin that much earlier than to its own
registers on the same interfaces. The registers on port paths lie within 25 ps of that mean at every corner.
``clk_ring`` reaches its 107 registers after 71 ps at SS and 41 ps at FF. Port budgets count from a register at
the mean, so a top that times the block flat sees the same margins as the block's own sign-off.

The Liberty models at SS and FF are written from the routed layout with its extracted wires, one corner a
session, in the functional mode (``make views``). They hold no OCV derate, so the chip applies its own, and
their input arcs start from an ideal edge at the pin, so the chip adds its own drivers.

The block's supply pins are on M9. Inside the block M8 and M9 carry only power, and signals use M2 to M7. The
static drop of 2% on each rail is the block's own share, so the chip grid that feeds the M9 pins adds its drop on
top of it.

Test
----

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are tied to 0, and ``scan_out`` may be left open.
For test, the modes ``func``, ``capture`` and ``shift`` are set by ``scan_en`` and ``test_mode`` as listed under
Modes and scan in the specification. The eight chains are shifted at 100 MHz on both clocks, chains 0 to 6 on
``clk`` and chain 7 on ``clk_ring``. With ``test_mode`` at 1 the reset synchronizers pass ``rst_n`` and
``rst_ring_n`` straight through, so the tester controls both resets directly. Each reset then reaches the ready and
valid outputs of its domain through logic alone, and it is timed as an input with 50 ps outside.

Simulation
----------

A chip-level simulation must use the project's models of ``fakeram7_64x256`` and ``fakeram_256x128`` (in
``sim/``). The kit ships no model of the first, and its model of the second ORs each write into the old word.

In a four-state simulation ``scan_out`` can stay unknown after reset, because in ``func`` it shows the last flop of
each chain, which no reset clears. The block's own checks leave it out for that reason.
