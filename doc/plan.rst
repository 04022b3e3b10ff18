Levanzo-TKF specification
=========================

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander, one engine per DDR5
channel. A scan streams a region of stored INT8 vectors past one query, scores each vector exactly and keeps the
best candidates in four min-heaps, which are then drained to the host for re-ranking. The block is one flat hard
macro in ASAP7 (top and sign-off level ``levanzo_tkf``), timed at 941 ps (1.0625 GHz) on the core clock at SS,
0.63 V, 100 C, with 32 lanes, about 60,000 cells (59,605 synthesized in run r09, against a first estimate of
48,000) and five SRAM macros.

The ports, command formats, result formats and registers are specified in *Levanzo-TKF interface*, and the rules
for the surrounding chip in *Levanzo-TKF integration notes*.

Function
--------

A vector has D signed INT8 elements, with D from 64 to 2,048 in multiples of 32. It arrives as D/32 beats of
256 bits on the vector stream. The query is held in a 64 x 256 SRAM, one row of 32 elements for each beat number,
and is loaded over the command port. The score of a vector is the exact signed 32-bit inner product of the vector
and the query. With D at most 2,048 and elements from -128 to 127, all scores lie within +-2^25.

A scan descriptor gives the vector count N, the beats per vector B, the index of the first vector (BASE), a signed
threshold and the heap size K per bank. Vector i of the scan has index BASE + i and belongs to bank
(BASE + i) mod 4. The filter passes a vector whose score is at least the threshold and whose key beats the root of
its bank. Keys are ordered by score and then by index, so a higher score wins and, between equal scores, the lower
index wins. Passing vectors wait in a 16-entry candidate queue until their bank can insert them. Each of the four
banks is a min-heap of up to 511 entries.

When all vectors of the scan have been decided and inserted, the banks are drained in bank order to the result
stream, followed by a trailer beat with the candidate count and status. The result of a scan is exact and does
not depend on timing or back-pressure. For each bank it holds the K best keys among the vectors of that bank
whose score reaches the threshold, or all of them if fewer pass.

Control and status registers sit on the chip's 16-bit daisy-chained register ring, which runs on its own clock.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``levanzo_tkf``
     - top level, wiring only
   * - ``tkf_pkg``
     - parameters (``LANES`` = 32, see Latency and throughput), the entry type and the code constants
   * - ``tkf_vec_in``
     - stream landing registers, beat and vector counters, ``vec_ready`` and its credit rule
   * - ``tkf_query``
     - query SRAM (``tkf_sram_query`` around ``fakeram7_64x256``), written from the command port and read by beat
       number
   * - ``tkf_lane``
     - one INT8 x INT8 multiply with operand isolation and its own clock gates (32 copies)
   * - ``tkf_reduce``
     - first carry-save levels of the adder tree over the lane products
   * - ``tkf_accum``
     - remaining carry-save levels, accumulation over the beats of a vector and the final add
   * - ``tkf_filter``
     - threshold and bank-root compare, decision register
   * - ``tkf_cand_queue``
     - 16-entry candidate queue with a registered grant, one output bus and oldest-first dispatch per bank
   * - ``tkf_heap_bank``
     - one heap bank (``tkf_sram_heap`` around ``fakeram_256x128``), insert, drain and post-reset clear, four
       copies
   * - ``tkf_result``
     - drain order and the result port, trailer beat
   * - ``tkf_cmd``
     - command port, query load, descriptor checks, hold register and scan sequencer
   * - ``tkf_csr``
     - registers and the core side of the ring handshake
   * - ``tkf_ring_node``
     - ring node in the ``clk_ring`` domain
   * - ``tkf_clock_gate``, ``tkf_sync``, ``tkf_reset_sync``
     - wrappers for the ICG cells, two-flop synchronizers and reset synchronizers

The heap bank is a single module instantiated four times, so that it can be hardened later without changes to
the RTL.

Pipeline
--------

Beat k of a vector meets query row k. The array has 32 lanes, so each beat passes it once, with element j of the
beat and element j of the query row in lane j. The pipeline does not stall. Back-pressure is applied only at the
stream port, so no stall signal fans out to the lanes.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - Work
     - Registered at the end
   * - S0
     - ``vec_data`` at the pins, and the query SRAM is read at the beat number held in a flop
     - beat and valid flag in the landing registers
   * - S1
     - beat in the landing registers and query row on the SRAM output
     - lane operands
   * - S2
     - 32 signed 8 x 8 multiplies with their final add, isolated in an idle lane
     - 32 products of 16 bits
   * - S3
     - six carry-save levels of the reduction
     - four carry-save rows
   * - S4
     - remaining levels with the accumulator as one more operand, final add
     - 32-bit score and last-beat flag
   * - S5
     - compare with the threshold and with the root of bank (index mod 4)
     - filter decision

The query SRAM is read in each cycle in which the registered ``vec_ready`` is high, whether a beat arrives or
not, because ``vec_valid`` arrives too late in the cycle to gate the read. The beat counter that addresses the
read counts a beat at the edge that accepts it, so the read in the cycle of the transfer sees the row number of its
own beat. The clock gate of the counters therefore takes the transfer (``vec_valid`` and the registered
``vec_ready``) as its enable, and it is an LVT cell like the landing gates.

Stage budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period at SS
     - 941
   * - setup uncertainty
     - -28
   * - flop clock-to-output
     - about -90
   * - flop setup
     - about -30
   * - OCV, 5% early and late on the roughly 900 ps of launch and data path
     - about -45
   * - logic per stage
     - about 750

A carry-save tree over 32 products takes eight levels of 3:2 adders, 600 to 750 ps at SS, and the final add
takes about another 180 ps, so one stage cannot hold it. The full products are registered in S2, the tree is
split over S3 and S4, and the accumulator loop closes inside S4. S3 reduces the 32 products to four rows in six
levels (32, 22, 15, 10, 7, 5 and 4 operands), and S4 takes those rows, the running score and a bias constant
through three more levels to the final 32-bit add.

Each product enters the tree with its sign bit inverted, which adds 2^15 and makes every operand non-negative, so
no sign extension runs through the tree. The rows of S3 are 21 bits wide, enough for the sum of 32 such operands.
The bias constant in S4 (-32 x 2^15 for each beat) removes the offset again.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The lane count is 32. Lane counts from 16 to 32 are accepted, and 16 lanes, the setting nearer the planned 48,000
cells (run r01), were built first. At 16 lanes each beat takes two passes and the engine takes a beat at most every
second cycle, so it reaches half of the channel's read rate and cannot meet the power limit at one beat in four
(see Clock gating and power). Synthesis at 32 lanes gave 59,605 cells (run r09).

Each beat passes the array once, and the engine takes one beat per cycle (34.0 GB/s, the channel's sustained read
rate), which with 128-dimension vectors is one vector every four cycles. The heap banks keep up with this rate for
any share of passing vectors at 128 dimensions and above. At 64 and 96 dimensions a bank whose vectors pass often
enough fills the candidate queue, and the stream is held off to the rate of that bank, as given under Heap bank.
The sustained stream efficiency, the accepted beats x 32 / (cycles x lanes) over the sustained phase of the
workload run, must be at least 0.99.

The filter decision is registered at the end of S5, so it is seen 6 cycles after the cycle in which the last beat
of a vector is accepted at the port. The required limit is 8 cycles. RTL assertions check that each decision comes
exactly 6 cycles after its last beat and that this latency is within the limit. One further stage may be added,
which gives 7 cycles.

Filter and candidate queue
--------------------------

A vector passes when its score is at least the threshold (signed compare) and its key beats the root of its bank.
An empty heap slot holds the entry with score ``0x8000_0000`` and index 0, which is below every real key. The
root seen by the filter can be stale by the inserts still queued for that bank. A stale root only lets extra
candidates through, so the bank compares each candidate again with its current root when it takes it, and drops
it if it no longer beats the root.

The queue holds 16 entries of score, index and bank, and a push goes into the lowest free entry. A passing
decision is pushed without a handshake, because room for it was reserved when its vector was accepted. An age
matrix records which entry was written first.

The queue has one output bus shared by the four banks. Its grant is registered one cycle ahead, so that the bus
and the valid to each bank come from flops. The grant goes to the oldest entry among the banks that are ready and
not taking a candidate in the current cycle, and a bank takes its candidate one cycle after it becomes ready. A
busy bank therefore holds off only its own candidates, and the candidates of each bank leave in the order in which
they were pushed. A candidate pushed for a ready bank with nothing older to take is granted at once and taken in
the next cycle.

``vec_ready`` is a flop output. Each vector whose last beat has been accepted and whose decision is still pending
holds a reserved queue entry, and ``vec_ready`` is set only while the free entries exceed those reservations. No
extra entry is held for a last beat in flight. A vector has at least two beats, so the next last beat can be
accepted only after the previous one has been counted. The queue therefore cannot overflow, which RTL assertions
check. The same flop is also low while no scan is streaming, during the post-reset clear and while
``CONTROL.PAUSE`` is set. It is also low for one cycle after a cycle in which it was high for the final beat of
the scan and no beat arrived, because its next value is formed before ``vec_valid`` is known and must assume that
the final beat has been taken.

Heap bank
---------

Structure
~~~~~~~~~

A bank uses node numbers 1 to 511, with nodes 2n and 2n+1 as the children of node n. Level n of the heap holds
nodes 2^n to 2^(n+1)-1. The root (node 1, level 0) and levels 1 and 2 (nodes 2 to 7) are held in flops. Row r of
the bank SRAM holds the sibling pair of nodes 2r (bits 63:0) and 2r+1 (bits 127:64), for r from 4 to 255, so the
SRAM holds levels 3 to 8, from node 8 to node 511.

Node n is in use when n is at most K. All nodes start empty, so an insert always replaces the root and sifts the
new key down. In the child compare a node above K counts as above every key, and a node whose children are both
above K is a leaf. With an even K this keeps node K+1 out of the heap. The drain skips nodes above K.

``scan_k`` is routed across the block from the command unit, so each bank keeps its own copy of K, with the in-use
masks of nodes 1 to 7 and of levels 3 to 8, and only the copy feeds the compares. The copy is taken in each cycle
in which ``scan_k`` differs from it. ``scan_k`` changes only at a scan start, before the first candidate can
arrive, and an RTL assertion checks that no candidate is taken while the copy is out of date.

The controller has the states clear, idle, insert and drain. During an insert a one-hot cycle register marks
the cycle since the take.

Insert
~~~~~~

A bank takes a candidate from the queue only when it is idle. In the take cycle the candidate is loaded into the
carry register, and the path of smaller children through levels 1 and 2 is registered. That path does not depend
on the new key, so the read of the level 3 row on the path is issued in the same cycle, before it is known whether
the insert goes ahead. In cycle 1 (dispatch) the carry is compared with the current root and with the smaller
children of levels 1 and 2, and the results are registered. A candidate that no longer beats the root is dropped
there, and the bank is idle again in cycle 2. Otherwise the root and level 1 are written in cycle 2 and the level 2
node on the path in cycle 3.

The root is written once per insert, with the smaller of the new key and its smaller child. Until then
the filter reads the old root, which is not above the new minimum. The root therefore never rises above the true
minimum, and it holds the new key only when the new key is the minimum.

The six SRAM levels each take one read and one write on the single port. Over cycles 1 to 12 the accesses are R3,
R4, R5, R6, W3, W4, R7, R8, W5, W6, W7 and W8, where Rn reads and Wn writes the row of level n on the path. The read
data of a level arrives in the cycle after its read. The read of levels 4, 5, 6 and 8 is addressed from the read
data of the level above through one compare of the two siblings and a select, which is the only SRAM input that is
not driven from a flop. The compares of the carry with the two siblings run beside that compare, and the write data
selects are registered a cycle ahead. An insert ends early once the carry stops moving. Levels above K are not read,
so the carry stops there.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - take, carry loaded, level 3 read issued
     - 1
   * - dispatch compares, then SRAM accesses to the last write
     - 12
   * - insert in the bank, at most
     - 13
   * - take to the next take through the queue's registered grant, at most
     - 14
   * - required limit
     - 28

A unit testbench of the bank measured from 2 to 13 cycles in the bank and from 3 to 14 from take to take. An RTL
assertion holds each insert to 28 cycles.

At 128 dimensions the worst legal pattern is every fourth vector passing with all of them in one bank (indices 0,
4, 8 and so on). A vector arrives at most every four cycles, so that bank receives a candidate at most every 16
cycles, and an insert of at most 14 cycles from take to take finishes before the next candidate arrives. With all
eight lower levels in the SRAM an insert would need 16 accesses plus dispatch, about 18 cycles, and the stream
would fall to 16/18 = 0.89 beats per cycle once the queue had filled.

Consecutive indices go to different banks, so a bank receives at most one candidate every 4B cycles at 32 lanes.
At 128 dimensions and above this is no more often than every 16 cycles, and the banks keep up with any share of
passing vectors. At 64 and 96 dimensions a bank in which a share p of its vectors passes needs more than one
insert every 14 cycles when p is above 4B/14, and the candidate queue then fills and holds the stream off. The
stream settles at no less than 4B/(14p) beats per cycle, set by the most loaded bank.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stream at 32 lanes
     - Held off after
     - Expected rate
     - Measured rate
   * - 64 dimensions, every vector passing
     - 65 cycles
     - 8/14 = 0.571
     - 0.572
   * - 96 dimensions, every fourth vector passing, all in bank 0
     - 1,102 cycles
     - 12/14 = 0.857
     - 0.857
   * - 128 dimensions, every vector passing
     - never
     - 1
     - 1.000

The rates are beats per cycle from the first stall to the last beat, measured in bench run limits at 32 lanes with
scores rising by one in each bank, so that every key sinks to the bottom row and every insert takes 14 cycles from
take to take. A read of ``STATUS`` while each of the first two streams is held off shows at least 12 entries
queued. The 96-dimension stream is held off after 1,102 cycles, before the 1,344 cycles that 16 entries at a net
gain of 1/12 - 1/14 per cycle would give, because the entries reserved for pending decisions count against the
room as well. At 16 lanes a bank receives a candidate at most every 8B cycles, so never more often than every 16
cycles, and the queue held no more than a few entries.

Drain and clear
~~~~~~~~~~~~~~~

On a drain request the bank visits nodes 1 to K in node order and sends each non-empty node as one result beat,
through a clock-gated output register. The SRAM rows are read ahead into two row buffers, and each row is written
back empty in the cycle after its read. The flop nodes are set empty. Rows above K/2 hold only empty nodes and are
not visited. A drained bank is therefore ready for the next scan.

After a core reset each bank writes all 256 rows empty, one per cycle, with ``clear_busy`` high for those 256
cycles. The stream is held off and no descriptor starts until all four banks have finished. Inserts, drains and
the clear do not overlap in a bank, because the stream is held off during the clear and a drain starts only when
the queue is empty and all banks are idle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 16 22

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Use
   * - ``u_query.u_sram.u_ram``
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - query, row k for beat k
   * - ``u_bank[0..3].u_heap_bank.u_heap.u_ram``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - heap sibling pairs, rows 4 to 255

Both macros have one read-write port, with a clock-to-output of 218 ps and setup and hold of 50 ps. Their Liberty
models exist at one typical corner only (0.7 V, 25 C), so they are derated by 10% in all modes and corners, and
timing figures that rest on them are estimates. All their signal pins are on M4 on one edge.

The simulation models of both macros are the project's own, because the kit ships an empty stub for
``fakeram7_64x256`` and a model of ``fakeram_256x128`` that ORs each write into the old word. In the project's
models a write replaces the word, a read during a write returns the old word, and the output is unknown after a
clock edge with no read. Behind the SRAM clock gates a macro sees no edge without an access, so its output holds
after the last read. The RTL uses read data only in the cycle after the read. SRAM inputs come from
flops, except the next heap read address described above.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.941 ns
     - the whole core, the vector stream, command and result ports
   * - ``clk_ring``
     - 5.0 ns
     - ``tkf_ring_node`` and the ring ports, asynchronous to ``clk``

The setup uncertainty is 28 ps on ``clk`` and 150 ps on ``clk_ring``, and the hold uncertainty is 8 ps on both.
A ring request reaches the core through a toggle handshake with held data. The ring node holds the request
(write flag, address and write data) and toggles the request phase. The core synchronizes the phase, performs the
access exactly once, holds the read data and status, and sets its acknowledge phase equal to the request phase,
which the ring node synchronizes in turn. These are the only signals that cross between the domains:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Signal
     - From
     - To
     - Crossing
   * - request phase
     - ``clk_ring``
     - ``clk``
     - ``tkf_sync``
   * - request write flag, address, write data (25 bits)
     - ``clk_ring``
     - ``clk``
     - held while the request is outstanding
   * - acknowledge phase
     - ``clk``
     - ``clk_ring``
     - ``tkf_sync``
   * - read data and error flag (17 bits)
     - ``clk``
     - ``clk_ring``
     - held until the next request
   * - core reset
     - ``clk``
     - ``clk_ring``
     - ``tkf_sync``
   * - ring reset
     - ``clk_ring``
     - ``clk``
     - ``tkf_sync``
   * - ``rst_n``, ``rst_ring_n``
     - pins
     - ``clk``, ``clk_ring``
     - ``tkf_reset_sync``

The held data is read only after the phase change has passed the two synchronizer flops. Every path between the
two clocks is bounded by a maximum delay of one ``clk`` period (941 ps) in both directions, which is shorter than
the two synchronizer stages of either clock, so the data has settled before the phase change is seen.

The request flops of the ring node (write flag, address and write data) have no reset, so that a ring reset
cannot change them under a core access that is still in progress. The core's acknowledge data is not reset by a
core reset either, and its clock gate opens only on a performed access, because the ring node may still read it
for a request that the core performed just before the reset.

The SDC gives ``rst_n`` and ``rst_ring_n`` an input delay of 50 ps and bounds their paths into registers by one
``clk`` period, without a hold check. ``ring_node_id`` is a static strap sampled only in the ring domain, and
``scan_en`` and ``test_mode`` are static in each mode.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``rst_ring_n`` for ``clk_ring``. Both are
asserted and released synchronously through ``tkf_reset_sync``, two flops on the destination clock with the clock
running, because the ASAP7 scan flops have no asynchronous reset and an asynchronous assertion would reach the D
pins of the whole domain at a random time. Every ready and valid output is the AND of its flop and the inverted
synchronized reset, so no port accepts a transfer in a cycle in which the logic behind it is in reset. The
synchronized reset is ORed into each functional clock-gate enable, so gated flops are reset too. The one exception
is the gate of the core's acknowledge data, described under Clocks and crossings.

In ``capture`` and ``shift``, ``test_mode`` bypasses the synchronizers, so each reset reaches the ready and valid
outputs of its domain through the AND gate alone. These are the only paths from an input to an output, and the SDC
times them with the reset's 50 ps input delay and the output budget of the port.

Core reset alone
~~~~~~~~~~~~~~~~

All core state returns to its reset value. The CSRs are reset, the query becomes invalid (``QUERY_ROWS`` = 0),
and queued commands, the running scan, the held descriptor and results in flight are lost. ``vec_ready``,
``cmd_ready`` and ``res_valid`` are low from the cycle in which the synchronized reset is asserted. After release
the banks run the post-reset clear. Commands are accepted during the clear, but ``vec_ready`` stays low and no
descriptor starts until it has finished, which also delays the trailer of an illegal descriptor.

The ring domain keeps running. While the ring node sees the core reset through its synchronizer it answers all
requests with ``CORE_RESET``. A request that is outstanding when the node sees the core reset is ended with
``CORE_RESET``, and the node ignores the acknowledge until the two phases agree again. This also happens to a
request that the core performed just before the reset, if the node sees the reset no later than the acknowledge.
When the node sees the reset and an acknowledge in the same cycle, the reset wins.

While the core is in reset it copies the synchronized request phase into its own phases and performs nothing, so
no request is performed twice or from reset values. The acknowledge phase changes at least one ``clk`` cycle after
the core reset that the ring node synchronizes, so the node cannot see that copy before the reset itself.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring node returns to its reset state. Words held in the node are lost and ``ring_out_valid`` is low. The core
sees the ring reset through its synchronizer, copies the request phase and performs nothing while it lasts. No CSR
changes, and the vector stream, commands and results continue undisturbed. The request phase flop of the ring node
is reset one ring cycle after the ring reset is asserted, and the core sees that reset about five ``clk`` cycles
before the phase change, so the change is not taken for a new request.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must last until the handshake has been brought back to agreeing phases on both sides. Both clocks must
run during either reset.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - core reset synchronizer, whose release can come one edge earlier than its assertion
     - 1 ``clk``, 0.9 ns
   * - core reset through the ring node's synchronizer, including the wait for a ring edge
     - 3 ``clk_ring``, 15.0 ns
   * - last request phase through the core synchronizer, and copied
     - 4 ``clk``, 3.8 ns
   * - round trip
     - 19.7 ns, about 4 ``clk_ring``
   * - minimum, with two ring cycles of margin
     - 6 ``clk_ring`` (30.0 ns), which is 32 ``clk`` (30.1 ns)

.. list-table:: ``rst_ring_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - request phase flop reset by the synchronized ring reset
     - 1 ``clk_ring``
   * - ring reset and phase through the core synchronizers, acknowledge phase copied
     - under 1 ``clk_ring`` (4 ``clk``, 3.8 ns)
   * - acknowledge phase through the ring node's synchronizer
     - 2 ``clk_ring``
   * - minimum
     - 4 ``clk_ring`` (20 ns), which is 22 ``clk`` (20.7 ns)

A reset meets its minimum length only when it has lasted both counts of cycles:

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

The same lengths apply when both resets are asserted together, and the order of their release is free.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 12 12 61

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.941 ns, ``clk_ring`` 5.0 ns
   * - ``capture``
     - 0
     - 1
     - as ``func`` (at-speed capture)
   * - ``shift``
     - 1
     - 1
     - both at 10 ns (100 MHz), setup uncertainty 150 ps

``scan_en`` is the test enable of all clock gates, so all gated flops are clocked during shift. ``test_mode``
makes both reset synchronizers pass their raw input, so the tester controls the resets directly. Scan flops
replace all flops except those of the synchronizers. They form eight chains that do not mix clock domains, chains 0
to 6 on ``clk`` with balanced lengths and chain 7 on ``clk_ring``. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and no chain ends on the first stage of a synchronizer. The chains are stitched by the flow after
placement, and the RTL ties ``scan_out`` low until then.

Clock gating and power
----------------------

Each register group sits behind a clock gate. The functional enable of each gate is ORed with the synchronized
reset of its domain, except the acknowledge gate, and its test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Register group
     - Gate
     - Enable
   * - landing data registers
     - eight LVT gates, one for each 32 flops, in the band at the pins
     - ``vec_valid`` AND the registered ``vec_ready``
   * - beat and vector counters, vector index
     - count gate, LVT
     - a transfer on the stream port, or a scan start
   * - lane operand registers
     - one gate per lane
     - a beat in S1
   * - lane product registers
     - one gate per lane
     - a beat in S2
   * - S3 carry-save rows
     - rows gate
     - a beat in S3
   * - S4 running score
     - score gate
     - a beat in S4
   * - vector index in S2 to S5
     - one gate per stage
     - the last beat of a vector in the stage before
   * - S5 candidate entry and bank
     - entry gate
     - a final score
   * - candidate queue entries
     - one gate per entry
     - write of that entry
   * - candidate queue valid bits, count and grant
     - queue control gate
     - a push, or a queue that is not empty
   * - candidate queue age matrix
     - age gate
     - a push
   * - heap copy of K and its masks
     - K gate of each bank
     - ``scan_k`` differs from the copy
   * - heap controller, cycle register, SRAM address and control
     - controller gate of each bank
     - the bank is not idle, takes a candidate or is asked to drain
   * - heap carry register and path selects
     - carry gate of each bank
     - take
   * - heap nodes 1 to 7
     - one gate per node
     - write of that node, or the clear
   * - heap row buffers
     - two gates per bank
     - read data of an insert or drain
   * - heap SRAM write data
     - write-data gate of each bank
     - a write coming up, the clear or a drain start
   * - heap drain output register
     - drain gate of each bank
     - output load
   * - query load state, row counter and ``QUERY_ROWS``
     - load gate
     - load header, data beat or row write
   * - held descriptor, lower half of a query row (shared flops)
     - stage gate
     - accepted descriptor or lower data beat
   * - upper half of a query row
     - high gate
     - upper data beat
   * - running descriptor
     - scan gate
     - scan start
   * - finish request
     - finish gate
     - the sequencer enters finish
   * - result controller and ``res_valid``
     - result control gate
     - a finish request, a drain or a beat in the buffer
   * - trailer fields
     - trailer gate
     - finish request taken
   * - result head and skid buffers
     - one gate each
     - load of that buffer
   * - ``LAST_STATUS``, ``SCRATCH`` and the counter shadows
     - one gate per register
     - trailer sent, write, or read of LO
   * - performance counters
     - one gate per counter
     - increment or clear
   * - acknowledge data of the ring handshake
     - acknowledge gate
     - performed access only
   * - heap SRAM of each bank (clock pin)
     - SRAM gate of each bank, ``ICGx4`` beside the macro
     - the bank's registered SRAM enable ``ram_ce_q``
   * - query SRAM (clock pin)
     - query SRAM gate, ``ICGx4`` beside the macro
     - the registered row write OR the registered ``vec_ready``

The acknowledge data is the held data of a qualified crossing. Its gate does not open on the core reset, so that
the ring node can still read the answer to a request that was performed just before the reset.

The SRAMs are enabled only in cycles with an access, and each is clocked only in those cycles. The macro's
Liberty model charges 1.345 pJ for every rising clock edge whatever its enable, so an enable alone saves nothing.
Each SRAM wrapper therefore holds a clock gate whose enable is the macro's own ``ce`` as the macro samples it, a
flop output (``ram_ce_q`` in each bank; in the query wrapper the registered write enable OR the registered read
enable). An enable taken from the input of that flop would pass every edge one cycle early, and the last access of
every burst would be lost: each query row write, the read of each scan's last beat, the write-back ahead of a
result-port stall, the final write of an insert and the write of row 255 after a reset. A simulation assertion in
each wrapper, on the free-running clock, checks that an edge reaches the macro exactly in the cycles in which its
``ce`` is set, or in every cycle with ``scan_en``. The register gates' ``ICGx1`` gives about 300 ps of transition
at SS into a macro clock pin, so the SRAM gates are ``ICGx4``.

Operand isolation holds the multiplier inputs of an idle lane,
so an idle lane does not toggle. The landing valid flag runs on the ungated clock, so that it falls with
``vec_valid`` and a bubble is not taken for a repeated beat. The other flops on the free-running ``clk`` are the
pipeline valid, first and last flags, ``vec_ready`` with its decision count, the state of the command unit with
``cmd_ready``, ``CONTROL``, ``ERROR``, the registered streaming flag and the insert sum of the register block, the
acknowledge phase and the synchronizers. The ring node is left ungated, and at 200 MHz its
flops cost about a fifth of what the same number costs on ``clk``.

At most about 500 flops may run ungated on ``clk``. At full rate each clocked flop costs about 1.4 fJ a cycle.
The specification's idle limit is 15% of the full-rate standard-cell power, and the release sets itself a budget
of 1.2 mW of standard cells at idle and 3.6 mW for the SRAM estimate. The budget is derived from release 1.0's
measured breakdown (``runs/clock_power_idle_r17.txt``, the idle run of run r17), in which the standard cells drew
1.80 mW, the clock tree 1.64 mW of it, and the SRAMs 14.9 mW:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part at idle
     - Release 1.0
     - Release 1.1 budget and its basis
   * - trunk from ``clk`` to the gates, without the tree builder's delay buffers
     - 0.76 mW
     - 0.76 mW, the same tree
   * - tree builder's delay buffers ahead of gates
     - 0.39 mW
     - 0.10 mW, the buffers moved behind their gates
   * - ungated leaves (55 flops) and their delay chain
     - 0.25 mW
     - 0.25 mW
   * - SRAM branches ahead of the macros
     - 0.12 mW
     - 0.04 mW, one buffer and a gate pin ahead of each SRAM gate
   * - clock gates, dummy loads, ring clock
     - 0.12 mW
     - 0.12 mW
   * - other cells (ungated flops' own clock pins, leakage)
     - 0.16 mW
     - 0.16 mW
   * - standard cells
     - 1.80 mW
     - about 1.43 mW, against a target of 1.2 mW
   * - SRAMs: the query macro clocked in each cycle of an open scan, the banks not at all, and leakage
     - 14.9 mW
     - 2.86 + 0.64 = 3.50 mW, against 3.6 mW

Runs r20 and r21 measured 1.77 mW of standard cells at idle (``runs/clock_power_idle_r20.txt``): the trunk
0.89 mW, of which 0.18 mW in the tree builder's delay buffers kept ahead of gates for their enables' setup, the ungated leaves
0.46 mW, the SRAM branches 0.06 mW, the gates, dummy loads and ring clock 0.12 mW, and the rest 0.23 mW. The
ungated leaves exceed their budget because the tree stage puts delay buffers ahead of early port registers on the
free-running net, and these switch in every cycle (Clock tree). The SRAMs drew 3.50 mW, within their budget.

The budget falls short of 1.2 mW by about 0.23 mW, which is the part of the trunk that serves the lanes' 64 gates.
A gate for all lanes ahead of the lanes' own (enabled by a beat in S1 or S2) stops that part at idle, but the tree
builder then balances every register with the lanes' deeper branch, and the mean latency rose by 80 to 92 ps at
the tree stage in both flavours that were tried, against a latency target that is already tight, so the release
keeps the lanes' gates on the trunk.

At 32 lanes the engine takes one beat per cycle, so one beat in four cycles is a quarter of its full rate, which
is the load that the limit of 40% assumes. With the lanes, the reduction and the banks gated, power at one beat in
four is about the idle floor plus a quarter of the rest of the full-rate figure. *Levanzo-TKF design review*
(finding S6) projected about 31% of the full-rate figure from this, and the power runs on the final netlist of run
r11 measured 32.5%, with idle at 9.1%. At 16 lanes the same load was half of the full rate, and the limit could
not be met there. The three power runs (``test=workload``, ``test=quarter`` and ``test=idle``) measure both ratios
on the final netlist. Idle is a scan that is open and waiting for data, with the clock running.

Floorplan
---------

Outline
~~~~~~~

The core is a 1.6:1 rectangle with its long edges at the bottom and top, at a starting utilization of 54%. The
outline is sized by ``flow/outline.tcl`` from the synthesized area, with the growth of every flop outside the
synchronizers to its scan twin and the taps counted in, and it is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Item
     - Value
   * - standard cells, synthesized at 32 lanes
     - 7,702.6 um2
   * - ``fakeram7_64x256``, 33.25 x 46.8 um, and 4 x ``fakeram_256x128``, 4 x 16.72 x 84.0 um
     - 7,174.0 um2
   * - scan growth and taps
     - 596.7 and 155.2 um2
   * - starting area
     - 15,628.6 um2
   * - core at 54%, 1.6:1
     - 215.136 x 134.460 um (starting utilization 54.03%)
   * - die, with a margin of 2.16 um
     - 219.456 x 138.780 um, 30,456 um2

The plan started from about 6,000 um2 of standard cells and a core of about 200 x 125 um. The figures in the
table come from synthesis and floorplan of runs r09 and r10, which agree.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - bottom edge
     - ``vec_*`` pins spread over the middle 150 um, with the landing registers and their clock gates in a band
       above them
   * - west
     - ``u_query`` at mid height, mirrored about its vertical axis (MY) so that its pin edge faces east
   * - centre
     - the 32 lanes, reduction tree and accumulator, between the landing band and the query pin edge
   * - centre-east
     - filter and candidate queue
   * - east
     - the four bank SRAMs upright (R0), flush with the top core edge, pins facing west, with each bank's logic in
       the channel on its pin side
   * - top edge
     - ``cmd_*`` above ``u_query``, ``ring_*`` with ``clk_ring`` and ``rst_ring_n`` in the middle, ``res_*``
       on the 15 um west of the first bank SRAM, clear of it
   * - short edges
     - ``clk`` and ``rst_n`` on the left edge below ``u_query``, next to the landing band, and the scan ports on
       both short edges, clear of the macros

Pins on the long edges are on M5 and pins on the short edges on M4. The 258 stream pins over 150 um leave a pitch
of about 0.58 um. The SRAM obstructions cover M1 to M4 over each macro, so no pin may sit on a short edge where a
macro reaches that edge.

The SRAM pins are all on M4 on one edge (521 pins on the 46.8 um edge of ``u_query``, 267 on the 84.0 um edge of
each bank). A soft placement blockage of 4 um keeps unrelated logic out of the band in front of each SRAM pin
edge, so that the pins can be reached. The floorplan check in CI holds the placed design to the utilization, the
keep-outs, the pin sides, the macro orientations, the supply points, the scan chains and the routing layers.

The global placer spreads the cells to a target density of 60% against a utilization of 54%, so about a tenth of
the core stays free, and it stays where the netlist pulls no cell. Above ``u_query`` only the command unit and the
scan ports sit, and the lower east corner is the far end of both the stream and the banks, so these two regions
stay mostly empty (``runs/placed.png``, the placed design of run r14). Pulling logic into them would only
lengthen the stream and bank paths.

Spare cells
~~~~~~~~~~~

Spare cells allow a late change of function to be made in the metal layers alone. They are grouped, and each
group holds what a change of the control logic is made of. The kit has no 2:1 mux cell, so the group's mux is an
``AO22x1`` that takes its select's complement from one of the group's inverters.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Function
     - Cell
     - Count
   * - flop
     - ``DFFHQNx1_ASAP7_75t_L``, the cell that plain registers map to
     - 1
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - AOI22, OAI22, XOR2
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``, ``XOR2x1_ASAP7_75t_R``
     - 1 each
   * - 2:1 mux
     - ``AO22x1_ASAP7_75t_R``
     - 1
   * - buffer
     - ``BUFx2_ASAP7_75t_R``, the strength that timing repair uses most (3,186 of the buffers outside the tree in
       release 1.1)
     - 1
   * - tie-low
     - ``TIELOx1_ASAP7_75t_R``
     - 1

A group is 5.35 um of one row (1.44 um2). The gates are RVT, whose leakage is the lowest of the three flavours, and
the flop is LVT like every plain register. Liberty gives about 1.7 nW of leakage for a group at TT, 1.1 nW of it
in the flop.

Every point of the standard-cell area must lie within 15 um of a group, so that a change is wired in short
nets. On a grid of square cells of pitch p, with a group at each centre, the farthest point is p/sqrt(2) away,
so the pitch must stay under 21.2 um. ``flow/spares.tcl`` divides the core into 11 columns and 7 rows of
19.56 x 19.21 um (``SPARE_PITCH`` is 20 um), which puts every point within 13.7 um of a site, with the rest left
for the group's width and legalization. A site that falls on a macro, its halo or a pin keep-out moves to the
nearest free row within half a step, and one farther in is dropped. Dropped sites alone left the row above the
query SRAM 14.6 um from a group, so four sites move off its top and bottom edges. The strips between the bank
SRAMs hold half of each bank's logic and reach the top of the core, so each of the three channels gets a column
of its own at the middle of its free rows, with a site at each grid row inside it. That makes 59 groups and 767
cells, about 1.1% of the cells and 0.3% of the core. Before legalization the farthest point of the rows lies
13.0 um from a group.

The groups are created after global placement, among the placed logic, and are legalized with it in detailed
placement. Then they are fixed. The names are ``spare_<column>_<row>_<function>``, with ``ch1`` to ``ch3`` as
the column of the channel groups (``spare_ch2_4_nand2_0``). Every input of a group, the flop's clock and data
included, is tied low by the group's tie cell, and every output is open, so a spare draws only leakage and no
spare is a clock sink. The gates, the tie cells and the tie nets are dont_touch, which keeps every repair step
off them. The flops are only fixed, because the tree builder stops on a dont_touch flop. Nothing clocks them, so
they stay out of scan, off the tree and out of every timing path.

The floorplan check counts the spare flops apart from the flops that need scan, and the placement check counts
the spares' pins apart in the timer's report of unclocked and unconstrained pins. Both fail on any other such
flop or pin, and both fail on a spare that is missing, of another cell, not fixed, untied, driving a net or on a
clock net. The floorplan check also holds each spare within 6 um of its site and checks the 15 um reach. Rows
are sampled every micron along both edges, so each sample must lie within 14.5 um of a group's bounding box.
``make spares`` repeats the checks on the final layout, where each spare must be exactly where placement left
it.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 and M6 straps over the logic and over the macros, whose supply
pins are M4 stripes across the macro, and M7, M8 and M9 straps up to the block's supply pins on M9. M8 and M9
carry only power, and signals route on M2 to M7. The block is fed from above at one point on each M9 strap per
bump row, with bump rows every 50 um. The points are written from each floorplan by
``flow/power_sources.tcl``, and the floorplan check fails if an M9 strap has none.

At 32 lanes the standard cells draw about 19 mW at full rate (twice the 10.2 mW measured at 16 lanes in run
r08, an estimate), and the macros 8.0 mW by the specification, so the block draws about 27 mW, or 39 mA at
0.7 V. The drop allowed on each rail is 14 mV, so the resistance from the supply points to the worst cell must
stay below about 0.36 ohm on each rail, averaged over the current it carries. The grid of run r08 missed this at
32 lanes in two places:

- The M9 straps were 1.6 um wide every 21.6 um. At 0.4 ohm a square a strap has 0.25 ohm per um, and the straps
  next to the bottom edge carry the current of their column for 27 um below the first bump row, which alone
  comes to about 7 mV at 32 lanes. M8 and M9 are now at the widest strap the rules allow (2 um), every 10.8 um,
  which halves the current of each strap and brings this term to about 3 mV.
- The reduction tree draws about ten times the mean current density at full rate. Each rail reaches M5 through
  one stack of single cuts (about 46 ohm from V2 to V4), so the drop in that region rests on the number of taps.
  M5 and M6 straps run every 2.7 um and M7 every 5.4 um.

Each step was judged on the placed design of the first 32-lane run with ``make ir-place``, which gives every cell
its vectorless power (activity 0.2 on the inputs) scaled to 19 mW and the macros their figures of the
specification. On the placed design of run r08 this estimate read 3.63% where sign-off on the routed layout
read 1.89%, so it overstates the drop by about a factor of two. On run r11 it read 2.20% where sign-off read
0.40%, a factor of 5.5.

Run r11 routed the grid with M5 straps every 1.35 um. Its drop was 0.40% on VDD and 0.26% on VSS, and its
detailed route took 123 minutes against 83 in run r08, most of the early violations being M3 spacing and M2
end-of-line rules next to the stacked vias from the rails to M5. From run r12 the M5 straps run every 2.7 um,
whose estimate of 3.69% projects about 0.7% at sign-off by the factor of r11.

.. list-table::
   :header-rows: 1
   :widths: 55 22 23

   * - Grid (pitch of the straps)
     - VDD, estimate
     - VSS, estimate
   * - run r08 grid with M8 and M9 2 um wide every 10.8 um
     - 6.92%
     - 5.66%
   * - and M5 every 2.7 um
     - 4.58%
     - 3.57%
   * - and M5 and M6 every 2.7 um
     - 4.04%
     - 3.05%
   * - and M5 and M6 every 2.7 um, M7 every 5.4 um (from run r12)
     - 3.69%
     - 2.72%
   * - and M5 every 1.35 um, M6 every 2.7 um, M7 every 5.4 um (runs r09 to r11)
     - 2.20%
     - 1.71%

The straps take routing resources on M5 to M7, of which the signal routes used 13%, 18% and 1% at the first
32-lane global route. The via arrays above M6 are given an explicit cut pitch, because the default arrays break
the spacing rules of the ASAP7 technology.

Clock tree
----------

The core clock reaches about 8,100 registers, 180 clock gates (five of them ahead of the SRAMs), and the ring
clock 107 registers. The tree is a trunk from ``clk`` to the gate cells and to the leaves of the ungated
registers, and leaves behind each gate. The flow's tree builder builds it from LVT ``BUFx12`` buffers with at most
100 um between trunk buffers, and balances every branch. Clock wires are estimated on M5 and routed on M4 to M7.
The leaves are clusters of at most 16 sinks within 20 um. Such a leaf is about 7 fF of clock pins and 20 to 30 um
of wire on M4 and M5, which the buffer drives with a slew of about 30 ps at SS, against the 60 ps that sign-off
allows at TT. In run r08 the stock clusters spanned up to 40 um and reached 153 ps.

The trials of run r18 built trees for one placement of the release 1.1 RTL and judged each at the tree stage, on
the global routes and by the idle power run on the global-routed netlist with its estimated wires. On release
1.0's own global-routed database that estimate reads 1.82 mW at idle against 1.80 mW at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree
     - Mean latency at the tree stage, SS
     - Worst setup after global-route repair
     - Idle standard cells
   * - ``BUFx12`` every 100 um, as in release 1.0
     - 378.8 ps
     - -21.4 ps
     - 1.68 mW
   * - the same in SLVT, with SLVT gates
     - 323.6 ps
     - +20.4 ps
     - 2.32 mW (full rate 19.68 mW against 18.38)
   * - a gate for all lanes ahead of the lanes' own gates
     - 470.8 ps (403.7 in SLVT)
     - not routed
     - not measured
   * - a ``BUFx24`` beside the clock pin
     - 414.7 to 445.4 ps
     - not routed
     - not measured
   * - ``BUFx12``, delay buffers behind the gates at a 10 ps margin
     - 375.5 ps
     - -12.4 ps
     - 1.84 mW
   * - ``BUFx16f`` every 50 um, the same (run r18)
     - 365.6 ps
     - -40.5 ps
     - not measured
   * - ``BUFx16f`` every 50 um, delay buffers behind the gates at a 50 ps margin, small free-running leaves whole
     - 365.0 ps
     - -23.0 ps
     - 2.01 mW
   * - ``BUFx12``, delay buffers behind the gates at a 50 ps margin, small free-running leaves whole (run r19)
     - 374.3 ps
     - -13.0 ps
     - 1.79 mW
   * - the same, with ``BUFx2`` in place of ``BUFx12`` as the delay buffers ahead of early port registers
     - 374.3 ps
     - -22.8 ps
     - 1.64 mW (one beat in four 5.95 mW)

The next to last row is the flow's tree, and run r19 built it. The last row was tried on run r19's placement while
that run was routing, and is not in this release: the smaller delay buffers take 0.15 mW off the ungated leaves at
idle, but the setup after the global-route repair is 9.8 ps worse, and the tree has not been routed. Moving the
delay buffers behind the gates takes 0.13 mW off the trunk, but the ungated leaves then draw 0.17 mW more, because
the tree stage adds delay buffers ahead of more early port registers on the free-running net (49 against 20), and
these switch in every cycle. The SLVT tree and the stronger trunk cost more power than they save in latency, and the
gate for all lanes adds a level that every register is balanced to.

The tree builder places a leaf buffer where the rows have room, and next to a bank SRAM that can be the far side
of the macro from its registers. After the tree is built, every buffer that drives only registers and gates is
moved to the centre of its loads with its dummy loads, and legalization puts it in the nearest free row. In the
first 32-lane run, before this step, one leaf of ``u_bank[1]`` had 33 um of wire and 161 ps of slew after
global route. Clock nets route on M4 to M7, whose resistance per micron is about half that of M2 and M3.

Each SRAM clock pin is driven by its own gate, which the tree builder balances like any other gate. After the
tree is built, a tree buffer is put at each macro clock pin behind the gate, so that the gate drives one buffer
input. An ``ICGx4`` straight into the pin would take 56 ps at SS and give 58 to 71 ps of transition there. The
goal is a macro pin 60 ps ahead of the registers' mean arrival at SS, and the lead is taken at the macro pin, so
the gate is clocked earlier by its own delay and that of the pin buffer. The gate's clock pin moves up the tree
one buffer at a time until the macro pin is two buffer steps ahead of the goal. A tree buffer is then put beside
the gate, so that the wire from the tree ends at a buffer input and the gate's clock pin keeps the slew of a leaf
(a gate moved up alone read 163 to 186 ps at SS on the global routes), and the rest of the lead is made up by
buffers between the gate and the pin, which switch only with an access. With the lead the macro inputs, which
come from flops, meet the macros' hold time at FF, and the read paths gain the same time. The stage fails if a
macro pin ends more than one step later than its goal, if any macro clock pin is not reached from a gate of its
own through buffers that drive nothing else, or if that gate is not clocked from the free-running tree of ``clk``
(``flow/sram_clocks.tcl``). ``make check-sram-clocks-fault`` hangs one macro on the net ahead of its gate, as the
tree stage of release 1.0 did, and the check must fail there.

The tree builder balances each gated branch with delay buffers ahead of its gate, where they switch in every
cycle whether the gate is open or not. In release 1.0 they were 37 of the 99 cells of the trunk and 0.39 mW of
the 1.64 mW that the tree drew at idle (``runs/clock_power_idle_r17.txt``). After the tree is built, a delay
buffer whose net drives clock gates alone is taken out, and each of those gates gets a copy of it behind its
output instead, provided that the gate's enable keeps ``GATE_DELAY_MOVE_MARGIN`` (50 ps) of setup at the earlier
clock on the placement's estimate. Chains of them move one buffer a pass. With a 10 ps margin the landing gates'
enables, which come from ``vec_valid``, read -40.5 ps on the global routes of run r18, and -23.0 ps with 50 ps. A
free-running leaf of at most eight registers is not split, since each clone would switch in every cycle.

Sign-off holds the registers on port paths within 5% of the period of the registers' mean arrival (47.05 ps) at
every corner. The estimate after the tree reads long clock nets short: in run r11 the result unit's registers
read 0 ps from the mean after the tree, +39 to +73 ps on the global routes and +50 to +76 ps at sign-off, and
groups that had been put behind buffers for reading early after the tree were late on the routes. So the port
registers are judged on a global route at the end of the tree stage (``flow/port_clock.tcl``):

- A group more than 30 ps late at either corner skips one tree buffer. The tree builder's delay buffer nearest
  to it goes, or else its clock gate moves to the input net of the tree buffer that drives the gate, provided
  that no port register behind the moved pin then reads more than 45 ps early.
- Then the port registers of one clock net that read more than 20 ps early get tree buffers in series ahead of
  them, one for each 20 ps of their mean lag at SS. This also brings back the near registers of a gated tree
  that moved for its far ones. A register whose clock path has a load 70 um or more from its net's driver gets
  no delay, because the global routes read such far loads early (below).

The changes are edits of the database, routed incrementally in the same session. The ECO stage, on the
extracted wires of the routed layout, swaps the clock buffer of a port register that is still more than 44 ps
from the mean to a slower flavour where it is early and to a faster one where it is late, and then the buffer
ahead of it (about 15 ps slower and 8 ps faster at SS for ``BUFx12``). The slew at every pin of the tree is
reported at SS after the tree and after global route.

In run r13 the routed tree had a latency of 355.6 ps at SS and a skew of 103.0 ps, the port registers lay within
33.0 ps of the mean in func, and in capture 24 control registers of bank 1 came out 63.0 ps late at FF behind two
delays that the tree stage had added for reading 39 ps early. A probe (``make clock-probe``, table in ``runs/clock_probe_r13.txt``)
compared, on r13's routed tree, each register's latency on a fresh global route of the tree stage's kind with
the latency on the extracted wires of the ECO stage (OpenRCX, whose mean of 356.0 ps at SS equals sign-off's). The global routes read the mean 33 ps high at SS (389.4
against 356.0 ps), which cancels in the offsets, but they misread single long nets: the level-2 net
``clknet_2_1__leaf_clk`` reaches a load 97 um from its driver, and its far loads arrive 120 ps after the driver's
input on the extracted wires (195 ps of slew) against 81 ps on the global routes (112 ps). Grouped by the
longest hop on the clock path, from a clock pin to the driver of its net:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Longest hop
     - Registers
     - Global-route offset less the extracted one, SS
   * - 40 to 60 um
     - 7,022
     - -37 to +50 ps, mean +1 ps
   * - 60 to 70 um
     - 856
     - -17 to +30 ps, mean +4 ps
   * - 70 to 80 um
     - 94
     - -57 to +9 ps, mean -33 ps
   * - 80 um and more
     - 117
     - -70 to +14 ps, mean -47 ps

Bank 1's control registers hang behind ``clknet_2_1__leaf_clk`` and were read 69 ps early. A delay added there
on the global routes' word makes them late, so since commit 884a948 the tree stage adds none behind a hop of
70 um or more and prints the registers that it leaves undelayed; a late one there is still advanced, which the
misreading only makes safer. The tree builder's long level-2 nets themselves are not split. In run r14 the stage
left 29 port registers undelayed for this reason, and every port register met the bound at sign-off in every mode
and corner.

A move that advances a tree buffer also advances every clock gate behind it, and each gate's enable then has that
much less setup. In run r14 one such move (54.3 ps) left the stream's count gate 1.5 ps short of setup from
``vec_valid`` at SS, on a path whose cells were all SLVT, and release 1.0 closed it with named cell swaps after the
hold stage. The tree stage now reads the setup slack of the enable of every gate behind a move, the moved gate
itself included, on the global routes at SS, and makes the move only where each keeps ``GATE_ENABLE_MARGIN``
(10 ps) after it. A refused move is printed with the gate that refused it, and the stage prints the worst enable
slack after all moves. No stage of the flow names an instance.

Timing repair
-------------

The flow repairs setup to a margin of 20 ps and hold to 15 ps, after the tree and again on the global routes,
with both corners in one session. Its hold figures on the global routes read about 2 ps below those on the
extracted wires and about 6 ps below sign-off (run r12: -13.7, -11.7 and -7.2 ps on one path), so 15 ps leaves
room for that and for the detailed routes. Setup on the global routes reads up to 25 ps below the routed
figures, and the ECO stage swaps threshold voltages on the extracted wires for the last setup and hold misses.

The ECO stage (``flow/eco.tcl``, ``flow/vt_swap.tcl``) keeps every cell's footprint and pins, so no wire changes.
After the port-register clock swaps and the hold swaps, it gives a faster flavour to every cell of the setup paths
under ``ECO_SETUP_MARGIN`` (20 ps) in its own view, and then clocks later each clock gate whose enable still keeps
less than that margin. The tree buffer ahead of such a gate gets a slower flavour, and every buffer behind the gates
that it clocks gets a faster one, so that the registers behind them keep about their arrival. This is done only
where that tree buffer clocks nothing but gates and every buffer behind them has a faster flavour. The margin is 20
ps because the ECO's view read setup 5.5 ps above sign-off in run r18 and 3.4 to 6.4 ps above it on run r19's
layout, each time at the landing gates' enables, and the release keeps release 1.0's +7.3 ps. These enables come
from ``vec_valid`` through cells that are already SLVT, and the tree stage clocks the gates early when it moves
their delay buffers behind them. On run r19's layout a margin of 0 ps (run r19) read -2.3 ps at sign-off, a margin
of 10 ps -1.9 ps, the gate clock swaps at 10 ps +3.8 ps, and both at 20 ps +7.8 ps (run r20). The input buffer of
``vec_valid`` also drives ``s1_valid``, whose hold at FF is the block's worst (+5.6 ps in run r20, +6.7 ps at 10
ps), since both are timed against the registers' mean arrival.

The resizer uses one hold buffer for the whole design, the buffer with the most delay per area (``HB4xp67``,
about 43 ps at FF and 108 ps at SS), and inserts it only where the setup slack covers its slow delay plus the
setup margin. The stream inputs have 301 ps for the port wire, the input buffer and the landing flop, so those of
a landing group clocked late have about 110 ps of setup and still need 10 to 30 ps of hold at FF. In run r12, 30
of them kept -13.7 ps on the global routes and missed by 7.2 ps at sign-off. A second hold pass on the global
routes (``flow/grt_hold.tcl``) therefore bars ``HB2xp67`` to ``HB4xp67``, so that the resizer takes a smaller
delay cell, and is routed incrementally in the same session.

Output buffers
~~~~~~~~~~~~~~

The port buffers of the outputs are moved next to their pins before the setup repair at placement, beside the
macro where a bank SRAM covers the pin. The placer had left them beside the logic, up to 64 um from the pin in
run r12, and the block's timing model leaves out the resistance of that wire times the load at the pin. The model
then read 5.2 ps at SS and 5.7 ps at FF beside flat timing at ``res_data``. With the buffer at the pin the long
wire lies ahead of it and inside the model's arcs. In run r13 the result pins still lay over bank 0's SRAM (x =
84.6 to 91 um), which reaches the top edge, so their buffers stood about 15 um away beside the macro and the
model read 5.0 ps at SS. Since commit 884a948 the result pins take the 15 um of top edge west of bank 0.

Changes in metal only
---------------------

A late change of function is made on the released layout from its spare cells, so that the base layers stay as
they are. The changed RTL is synthesized with the settings of the synthesis stage (``make change-synth``), and
``make change`` finds the registers that the change reaches, copies the logic of their next states onto spares and
proves it before any wire is drawn. The stage starts only if the start layout's base-layer digest equals the
released one.

Changed registers
~~~~~~~~~~~~~~~~~

The netlist of the start layout and the synthesized netlist of the changed RTL are simulated side by side on
32,768 random patterns. Registers, macro outputs and ports of the same name take the same values, and ``scan_en``
and ``test_mode`` are held low, as in sign-off's equivalence check. Each bit is set with a probability of 1/2 in
half of the patterns, 1/8 in a quarter and 7/8 in a quarter, so that wide decodes are met in both polarities. A
register whose data input differs, or that only the new netlist has, is a changed register. A difference at a
macro input, a clock gate, a latch or an output port stops the stage, since only next states are copied. A
register of the new netlist that is missing from the start and drives nothing is left out, such as
``u_cmd/scan_beats[6]``, which the floorplan stage removes as dead logic.

Cut and mapping
~~~~~~~~~~~~~~~

Each changed register's next state is written over nets that the start layout already has, in two ways, and the
one with fewer gates after mapping is taken. The cone is the new netlist's logic from the register's data back to
the first nets whose values equal those of nets in the start layout. The function starts from the register's old
data net and adds, one at a time, the net that settles most of the patterns on which the next state is still
open, from the cone's cut, the new registers' outputs and the nets of the register's module. It is minimized with
the input combinations that no pattern shows left free.

The result is mapped by ABC twice, onto a Liberty file that holds only the group's gates and onto generic gates
that a spare serves with pins joined. An AND2 or OR2 is then an ``AO22x1`` with both pairs of inputs on two nets,
and an AOI21 or OAI21 is an ``AOI22x1`` or ``OAI22x1`` with one pair on one net. The mapping with fewer cells is
taken.

Random patterns can miss a rare case. A write of 1 to bit 3 of ``ERROR`` is about one pattern in 8,000, and the
first patch for release 1.2.1 had no clear. The mapped patch is therefore proved by SAT (Yosys) against the new
netlist over the fan-in of both netlists, from free register and port values, together with the equality of
every start net that the stage may take for each net of the cut. A counterexample is added to the patterns with
each of its inputs flipped in turn, and the patch is found again, up to 12 times. Sign-off's ``equiv`` check then
proves the whole netlist.

Spares and clock
~~~~~~~~~~~~~~~~

``flow/change.tcl`` finds registers, nets and spares by name and query, and stops with the missing one named if
any is absent (``make change-fault`` removes a net of the cut from a copy of the start). A spare is free while
each input is on its group's tie net and each output is open. The new flop takes the free spare flop nearest the
centre of the other bits of its bus. Each net of the cut is the candidate with a pin nearest the registers that it
feeds, all candidates being proved equal. The gates are then taken in order of how many of their nets already
have a place, each on the free spare of its cell whose summed distance to those places is least.

The clock pins of the other bits of the new flop's bus are traced back through buffers and inverters to a port or
a clock gate. Below that root, a leaf is a net that drives register clock pins and no tree buffer, macro or port
register, and the leaf in phase with a pin nearest the flop takes its clock pin. Leaves of port registers are
passed over, because the tree stage tuned their arrival and one more load would move it. The new flop is in no
scan chain, so scan shift does not reach it and a scan test neither sets nor observes its state.

No instance is added, removed, moved or resized. The stage compares every instance's master, origin, orientation
and status with the start layout, and checks that every spare it did not use is still tied. The used gates are
dont_touch again. New nets are named ``change_net_<n>``. ``change_nets.txt`` lists every changed net with its
pins: the new nets, the nets that gained a pin (the cut and the clock leaf) and those that lost one (the old data
net of a changed register and the tie nets of the used groups). A net that lost a pin has its wires removed,
since they still reach that pin. A net that only gained pins keeps its wires, open at the new pins, and the new
nets have none. The routing step routes exactly these nets. ``change_spares.txt`` lists the used spares with
their connections.

Routing
~~~~~~~

Only the nets that ``change_nets.txt`` lists are routed. An incremental detailed route over the whole routed
database never came clean on this layout (run r08 crashed and then reported 1.34 million markers, runs r12 and
r13 stood at 1,320 and 1,335 violations), one pass over the unchanged database reports 1,523 M1 and M2 markers
that sign-off's DRC does not find, and the router moves neighbouring wires and clock trunks, which would undo
the tree's skew.

The changed nets are routed in a session of their own, read from the patched database's DEF, because the router
crashed when it was started on the database itself. In that session every other net is made special, and its
wires, vias and patches are copied shape for shape into special wiring, so that both routers take them as fixed
obstacles. The boxes are of type ``COREWIRE``, because the detailed router extends the ends of a box of type
``NONE`` by half its width. The changed nets lose their old wiring and are routed whole, on M2 to M7 with clock
nets on M4 to M7 as in the flow. The slow corner's libraries and the release's constraints are read so that the
global router knows the clock nets. The detailed router is given ten access points to each pin, because with
its default a spare's output on release 1.2's layout could be reached only through a held M2 wire, and the route
ended on a short with it. The stage stops if the detailed router leaves a violation on the changed nets
(``flow/change_route.tcl``).

The routed wire of each changed net is then written into the patched database step by step (paths, points,
vias, patches and pin connections), and nothing else in it is touched (``flow/change_splice.tcl``). Before the
result is kept, every other net of the result is compared with the same net of the released layout, and its
wires, vias, patches and special wiring must be equal shape for shape (``flow/change_compare.tcl``). The
comparison runs again on the final database, and ``make change-route-fault`` shows that it fails on a copy in
which one held net's wire is moved by one track. Sign-off's ``frozen`` check judges the same with every routing
and via layer listed and only the changed nets excepted.

The final outputs are made from the spliced database by the flow's own final stage in a work folder of its own
(``make change-final``), so that the GDS is streamed from a DEF in the folder where the KLayout technology
finds its LEFs. They are copied to ``build/eco/results`` as ``6_final.*``.

On release 1.2's layout (runs r24 and r25, which built the same layout) the change of release 1.2.1 was routed as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - changed nets routed
     - 20, 313 um and 537 vias on M2 to M6 (63, 120, 62, 19 and 47 um), none on M1 or M7
   * - detailed router
     - 0 violations, after 2 min 39 s at 4 threads (4.9 GB) in run r24 and 85 s in run r25
   * - held nets
     - 66,790 with 1,577,093 shapes, all equal to release 1.2's
   * - ``make change-route`` and ``make change-final``
     - 11 min 44 s, 5.1 GB at most
   * - sign-off on the result
     - ``frozen`` (20 nets rerouted, all excepted), ``routing``, ``drc`` and ``lvs`` pass, ``antenna`` N/A
   * - ``frozen`` on a copy with one buffer resized
     - fails on ``base_layers`` (``cells_resized`` 1)

Limits of the method:

- A net that only gained a pin is routed again as a whole, so its old wire is not kept, and the delay of its
  other loads changes with it. This applies to the clock leaf that the new flop joins, whose register
  ``u_csr/pause`` is clocked 1.8 ps later at SS on release 1.2's layout, mostly from the added load.
- A held wire that passes over a spare's pin leaves the router few ways in, and nothing in the session moves
  it. Ten access points were enough for the first change.
- The detailed router's count covers only the changed nets. Spacing between held wires is not checked in the
  session and is left to sign-off's ``routing`` and ``drc``.
- The comparison covers the wiring of nets. Cells, pins and fill are left to sign-off's ``frozen`` check.
- The kit has no antenna rules, so a long new net is not judged for antennas.
- Sign-off's DRC runs on a fifth of the die's 10 um windows. The changed wires cross 20 windows, and two draws
  (the default and ``--seed 7``) ran 8 of them, among them both used spare groups.

Release 1.2.1
~~~~~~~~~~~~~

The change of release 1.2.1 reaches ``u_csr/error_q[3]``, which is new, and ``u_csr/ack_rdata[3]``, whose next
state gains bit 3 of the read and write responses of ``ERROR``. The function is taken for the response bit (5
gates in place of 32 in the cone) and the cone for the error bit (3 gates), and the two share the inverter of the
new flop's output. On release 1.2's layout (run r24) the patch
holds 8 gates and one flop in two neighbouring groups and is proved on the second attempt. The new flop's clock
pin joins a leaf with one register 8.4 um away, and the error bit's other three registers hang on a leaf of their
own 14.8 um away.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Spare
     - Cell
     - Inputs
     - Output
   * - ``spare_2_5_flop``
     - ``DFFHQNx1``
     - next state of ``error_q[3]``, clock from ``port_clock_delay_net_55``
     - ``error_q[3]`` inverted
   * - ``spare_2_5_inv_1``
     - ``INVx1``
     - ``error_q[3]`` inverted
     - ``error_q[3]``
   * - ``spare_2_5_nand2_1``
     - ``NAND2x1``
     - ``req_wdata[3]``, a write of ``ERROR``
     - no clear of bit 3
   * - ``spare_2_5_aoi22``
     - ``AOI22x1``
     - ``perform``, a bad address (the data of ``ack_bad_q``), ``error_q[3]``, no clear of bit 3
     - next value of bit 3, inverted
   * - ``spare_2_5_nor2_0``
     - ``NOR2x1``
     - core reset, next value of bit 3 inverted
     - next state of ``error_q[3]``
   * - ``spare_2_5_nand2_0``
     - ``NAND2x1``
     - ``error_q[3]``, address of ``ERROR``
     - bit 3 read from ``ERROR``, inverted
   * - ``spare_1_5_mux2``
     - ``AO22x1``, pairs joined (AND2)
     - ``req_wdata[3]``, a performed write
     - a write of 1 to bit 3
   * - ``spare_1_5_inv_0``
     - ``INVx1``
     - old data of ``ack_rdata[3]``
     - old data inverted
   * - ``spare_1_5_oai22``
     - ``OAI22x1``, one pair joined
     - a write of 1 to bit 3, bit 3 read inverted, old data inverted
     - next state of ``ack_rdata[3]``

The existing nets that the patch joins are ``u_csr/perform``, ``u_csr/_0008_`` (the data of ``ack_bad_q``, a bad
address), ``u_csr/_0554_`` (a write of ``ERROR``), ``u_csr/_1151_`` (a performed write), ``u_csr/_1153_``
(address of ``ERROR``), ``u_csr/_0264_`` (the old data of ``ack_rdata[3]``), ``req_wdata[3]`` and ``net5837``,
the copy of the core reset nearest the new flop.

Limits of the stage:

- Only next states of registers are copied. A change that reaches a macro input, a clock gate's enable or an
  output port, or that removes a register, stops the stage.
- A register whose next state differs only on input combinations that the patterns never meet is not found.
  Sign-off's ``equiv`` check then fails on it.
- A new register must have registers of its bus, or of its module, on its clock in the start layout. A register
  on a new clock gate is not supported.
- The new flop has no scan, so the scan test covers neither it nor the faults of the patch.
- Spares are taken one at a time by distance, with no timing in the choice. The new paths are timed at sign-off,
  after routing.
- A net that only gained pins keeps its old wires here, but the routing step routes it again whole, so the
  clock leaf's delay does not stay exactly as it was (see Routing).
- The floorplan and placement checks run on the placed design, ahead of any change, and take every spare as
  tied. On the changed layout only the spare check runs, with the used spares of ``change_spares.txt``.

Budgets
-------

Port delays count from the mean clock arrival at the block's registers. The inputs are driven by a
``BUFx4_ASAP7_75t_R`` and the outputs drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - stream input
     - 941 - 612 - 28 = 301 ps for wire, input buffering and the setup of the landing flops, before OCV
   * - landing clock-gate check
     - the same path less the lead of the gate's clock pin over its registers (about 40 ps), and the AND with the
       registered ``vec_ready``. This leaves about 25 ps of margin in LVT and about -10 ps in RVT, so these gates
       are LVT, one for each 32 landing flops, and are placed beside their flops at the pins. At 32 lanes the
       beat counters' gate takes ``vec_valid`` too and is LVT under the same budget. The timing report of each
       stage lists every gate enable that ``vec_valid`` reaches
   * - ``vec_ready`` output
     - 301 ps for the clock-to-output, the reset AND and the wire to the pin
   * - command port
     - 941 - 423 - 28 = 490 ps in and out, and ``cmd_data`` is registered before it is decoded
   * - result port
     - 941 - 376 - 28 = 537 ps in and out
   * - ring ports
     - 5.0 - 2.0 - 0.15 = 2.85 ns in and out on ``clk_ring``
   * - register to register
     - about 750 ps of logic (see Stage budget)
   * - SRAM read data to a register
     - 941 - 28 - 240 (218 ps derated by 10%) - 30 - 45 = about 600 ps of logic
   * - SRAM read data to the heap SRAM address
     - 941 - 28 - 240 - 55 (derated SRAM setup) - 45 = 573 ps, less the hold buffers that the SRAM inputs need,
       about 500 ps of logic
   * - static IR drop
     - at most 2% of the supply on each rail, at full-rate power with 1.5 mW for each bank SRAM and 2.0 mW for the
       query SRAM added to the standard cells
   * - power
     - idle standard-cell power at most 15% of the full-rate figure, and at one beat in four at most 40%
   * - threshold voltage
     - LVT and RVT, with SLVT only where timing needs it, at most 25% of the cells
   * - setup and hold
     - met at SS with 5% OCV in all modes, hold also met at FF

The SRAM path budgets and the heap insert timing rest on the typical-only SRAM models and their 10% derate, and
the IR drop on the assumed macro power, so they remain estimates after sign-off. Power remains an estimate until
the three power runs on the final netlist.

Verification
------------

The self-checking testbench checks the ports and registers against the reference model in twelve runs, each on
its own test case. The workload, quarter and idle runs also give the activity for the power runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - ``workload``
     - 128 dimensions at full rate, at most one vector in four passing, spread over the banks, with the figures of
       the stream efficiency
   * - ``quarter``
     - one beat in four cycles, with bubbles between the beats
   * - ``idle``
     - a scan open and waiting for data
   * - ``onebank``
     - every fourth vector passing, all in bank 0, with no back-pressure
   * - ``limits``
     - 64 and 2,048 dimensions, K of 1, 2, 3, 510 and 511, extreme scores, ties, a cold heap with same-bank
       candidates in consecutive decisions, and the bank throughput at 64, 96 and 128 dimensions with every insert
       at its longest, in which the full candidate queue holds the stream off
   * - ``commands``
     - illegal descriptors, unknown opcodes, bad row counts, result back-pressure and the command orders of the
       interface document
   * - ``ring``
     - every register and its access rule during a scan, busy answers and frames for other nodes
   * - ``reset_core``, ``reset_ring``, ``reset_both``
     - each reset alone in mid-traffic and in each cycle of a ring transfer, both together from a random state,
       all at their minimum lengths, and an access in the first cycle after each reset
   * - ``random`` (seeds 1 and 2)
     - a random mix of commands, scans, back-pressure and ring traffic

The testbench prints the accepted beats and cycles of the measured streams as figures. In the throughput part of
``limits`` it also prints the cycles to the first stall and the rate from there to the last beat, fails when
that rate is below 0.570 beats per cycle at 64 dimensions, 0.855 at 96 or 1 at 128, and reads ``STATUS`` while
each of the first two streams is held off, where it expects at least 12 entries queued.

The RTL assertions check the decision latency, the insert length, the copy of K, the heap nodes above K, the queue
room and grant, the query writes, the held descriptor and the ring forwarding buffer. They are armed by three
consecutive cycles of reset with ``scan_en`` low, because the state before the first reset is random and a reset
synchronizer can start with a short false reset. ``scan_en`` disarms them at the first clock edge at which it is
high, since a shift leaves scan data in every flop, and they stay off through the capture cycles that follow until
the next such reset in ``func`` or ``capture``. The SRAM wrappers' check that a clock edge reaches a macro exactly
when its enable or ``scan_en`` is set holds in every mode and is never disarmed.

The four-state reset simulation checks that ``vec_ready``, ``cmd_ready``, ``res_valid``, ``res_last`` and
``ring_out_valid`` stay known after reset, with random inputs. It leaves ``scan_out`` out, because in
``func`` the port shows the last flop of a chain, which can hold data that no reset clears.

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 adds ``ERROR`` bit 3, ``BAD_ADDRESS`` (*Levanzo-TKF interface*, Register map), and is made in metal
only on release 1.2's layout. The register block already decides for its answer whether a performed access is
legal, so the change is one flop with its next state, set by a performed access that is not legal and cleared by a
write of 1 to bit 3 or by a core reset, and bit 3 of the read and write data of ``ERROR``.

The release also holds the RTL assertions off in shift as Verification states. This is a change to simulation code
alone, made in the five units that carry functional assertions.

The sources of release 1.2 stay as they are, so that make still rebuilds its layout. The changes are held as four
patches in ``eco/``, on the register block, the assertions of the five units, the model and the case generator. ``make eco-tree`` copies the RTL, the
model, the generator, the testbenches and the SRAM models to ``build/eco/tree``, applies the patches, and stops if
one needs fuzz or leaves a reject. It then generates the cases again with the patched generator and writes the
copy's design file, whose paths lead from the project's root into the copy. The testbench opens
``tests/cases/NAME`` from the root, so each run names its case by a path into the copy
(``+test=../../build/eco/tree/tests/cases/ring``), and sign-off still names the run after the case. The copy is
made again only when a patch or a copied source changes. ``signoff/levanzo_tkf_eco.toml`` judges release 1.2.1 on
that design file with the same locked limits. ``make eco-cases-check`` compares the copy's cases with what its
generator writes, ``make eco-reset-x`` runs the four-state reset simulation on the patched RTL, and
``make eco-faults`` shows each of these and the patch step failing on a bad input. CI runs lock, design and bench of
release 1.2.1 (``make eco-lock-design-bench``).

``make eco-shift-after-use`` runs ``tests/shift_after_use_tb.sv`` on the patched RTL with its assertions armed. Each
seed (1 to 3) runs two or three scans, a shift of 300 to 600 cycles at 10 ns with ``scan_en`` and ``test_mode``
high and random ``scan_in``, broken by two capture cycles in its middle, both resets at their minimum lengths and one or two further scans, and checks every
result against those that the bench computes. Release 1.2's RTL fails it at the heap bank's check of node 7 above
K (``make eco-shift-after-use-fault``). ``make eco-assertions-netlist`` synthesizes release 1.2's RTL with the
assertion patch alone, with the synth stage's settings, and sign-off's ``equiv`` check proves the delivered layout
against that synthesis. The synthesis differs from release 1.2's in the threshold-voltage flavour of four buffers
and the order of one gate in the candidate queue, because yosys maps that module again.

The cases of release 1.2.1 differ from those of release 1.2 in their steps alone. A read of ``ERROR`` during
traffic must show the bit, because only the ring's own accesses set it and the node performs them in order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Steps for ``BAD_ADDRESS``
   * - ``ring``
     - legal accesses that leave the bit clear, then writes to ``ID``, ``STATUS``, ``INSERTS_HI``, 0x07 and 0x80
       and reads of 0x07, 0x10 and 0xFF, each followed by a read of ``ERROR``, a write of 0x7 whose response keeps
       the bit, and a write of 0x8 that clears it
   * - ``reset_core``
     - the bit set before a scan and again while it streams, then the core reset in mid-stream, and set again
       before the core reset in mid-drain, each reset followed by a read of ``ERROR`` as 0
   * - ``reset_ring``
     - the bit set before two ring resets and the ring reset sweep during a scan, and again before a ring reset
       during a drain, each followed by reads with the bit set
   * - ``reset_both``
     - the bit set before each of the three pairs of resets, and read as 0 after it
   * - ``random`` (seeds 1 and 2)
     - reads of random addresses set the bit, and the random writes to ``ERROR`` carry four bits

The set and the clear of the bit never meet, so no case holds them in one cycle. The locked testbench sends its
``BUSY`` and dropped requests and its ring reset sweep to ``SCRATCH`` only, and probes a core reset with reads of
``ID``, so no case shows that a refused access answered ``BUSY`` or ``CORE_RESET``, or dropped, leaves the bit
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Result of release 1.2.1
   * - bench runs
     - all twelve pass on the patched RTL. With release 1.2's register block, ``ring``, ``reset_core``,
       ``reset_ring`` and both ``random`` runs fail
   * - coverage
     - 100% of lines (958), 99.5% of branches (378 of 380), the same two branches unreached
   * - mutants
     - 25 of 30 (83.3%), 17 of 20 in control logic (85%), the draw and survivors of release 1.2, none of them in
       the new logic
   * - defects of the new bit made by hand
     - nine of ten fail the bench. The tenth sets the bit for a refused request whose access a ring reset cuts,
       which the interface leaves open
   * - four-state reset
     - no control output unknown after reset on the patched RTL

``make eco-checks-final`` runs the project's own checks on the changed layout in ``build/eco/results``, with the
synthesis of the patched RTL and, wherever a check reads the RTL, the patched copy's design file. Its results and
the views of the changed layout are written to ``build/eco``. The floorplan, placement and scan chains are
release 1.2's, and the new flop joins no chain, so the scan shift simulation expects release 1.2's chain lengths.
The new flop is clocked, so the clock latency and clock power checks count it as a register and leave out one
spare flop fewer. The spare check reads the used spares from ``change_spares.txt``. A used spare must keep its
cell and place from placement and have every pin connected, and only a flop's clock pin may be on a clock net.
Every other spare must still be tied low, unclocked and with its outputs open. ``make eco-spares-fault`` shows the
check failing on an unused spare wired to a changed net, on the used flop left out of the list, and on a used
spare moved by one site or swapped to another Vt.

On the changed layout of run r25 every own check passes. The standard-cell power is 1.80, 6.13 and 18.61 mW
(idle, one beat in four, full rate), each about 2.5 uW above release 1.2. The core clock reaches 8,095 register
pins, one more than in release 1.2, with the same latencies and skew at both corners.

Measured results
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure
     - Result
     - Source
   * - bench runs
     - all twelve pass at 32 lanes, on the RTL and on the final netlist
     - sign-off bench and gate-level simulation, runs r14, r16, r17, r20 and r21
   * - stream efficiency
     - 1.00 (4,800 beats in 4,800 cycles), at least 0.99 required
     - bench run ``workload`` at 32 lanes
   * - decision latency
     - 6 cycles, at most 8 allowed
     - RTL assertion in all twelve bench runs at 32 lanes
   * - stream held off by the banks
     - 0.572 beats per cycle at 64 dimensions, 0.857 at 96, never at 128
     - bench run ``limits`` at 32 lanes
   * - coverage
     - 100% of lines, 99.5% of branches (374 of 376)
     - sign-off coverage at 32 lanes
   * - mutants
     - 26 of 30 caught (86.7%) on the RTL of 56549e0, 25 of 30 (83.3%) on the RTL of 5b365d1, whose gate
       change gives another draw, and 25 of 30 (83.3%) on the RTL of d484124; 17 of 20 in control logic (85%)
     - sign-off mutant check at 32 lanes, runs r11, r13, r14, r16 and r17, and on d484124 (runs r18 to r21)
   * - cells and registers
     - 59,600 synthesized, 8,197 registers; 55,483 logic cells and 66,738 in the final layout (release 1.1:
       59,605 synthesized and 66,382 in the final layout)
     - runs r14, r16 and r17; runs r20 and r21
   * - flops on the ungated core clock
     - 59, at most about 500 planned
     - placed database of run r08 (16 lanes)
   * - flops in the ring domain
     - 107
     - placed database
   * - setup and hold, routed
     - +7.3 ps setup at SS, +5.8 ps hold at FF, every mode (release 1.1: +7.8 ps and +5.6 ps)
     - sign-off, runs r14, r16 and r17; runs r20 and r21
   * - clock tree
     - 357.4 ps latency at SS, 96.6 ps skew, clock-pin slew 24.4 ps at TT, port registers up to 33.4 ps from
       the mean in func and 43.5 ps in capture against 47.05 ps (release 1.1: 368.5 ps, 70.5 ps, 25.9 ps, 28.0
       and 34.9 ps)
     - sign-off, runs r14, r16 and r17; runs r20 and r21
   * - static IR drop
     - 0.47% on VDD and 0.38% on VSS, at most 2% allowed (release 1.1: 0.43% on VDD)
     - sign-off, runs r14, r16 and r17; runs r20 and r21
   * - SLVT share
     - 0.86%, at most 25% allowed (release 1.1: 0.88%)
     - final database, runs r14, r16 and r17; runs r20 and r21
   * - idle and one beat in four
     - 9.7% and 32.9% of the full-rate standard-cell power (1.80 and 6.11 of 18.56 mW); release 1.1: 9.5% and
       32.8% (1.77 and 6.09 of 18.54 mW), SRAM estimate at idle 3.50 mW
     - power runs on the final netlist, runs r14, r16 and r17; runs r20 and r21

Two branches are not reached: the bypass of the reset synchronizers, which only ``test_mode`` selects and the
scan shift simulation covers, and the cycle in which the command unit would find the result unit busy when a scan
enters finish. Seven mutants survived at 32 lanes on the RTL of 56549e0, and none of them can change a port value
in a legal run. The draw of the RTL of 5b365d1 left five: the first four of the table and one that forces bit 23
of the flop pick in a heap drain to 0, which is selected only when a row reads back empty, where the pick is zero
and the output register does not load. The draw of the RTL of d484124, with the SRAM clock gates, leaves the first
four of the table again and one that sets the query SRAM's ``ce`` in every cycle (last row).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Surviving mutant
     - Why no port shows it
   * - heap carry index bit 3 stuck at 1 in the compare with an SRAM child (``u_bank[1]``)
     - A bank takes its candidates in index order and is drained empty after each scan, so the carry's index is
       always above every held index and never decides a compare.
   * - score inequality stuck at 1 in the same compare (``u_bank[0]``)
     - For the same reason a tie between the carry and a child always goes to the child.
   * - lane operand gate enable stuck at 1
     - The operands also load in idle cycles, but a product is loaded only after a valid operand load.
   * - reset value of the S3 valid flag inverted
     - The extra S4 load after reset has the last-beat flag clear, because the beat count is reset and the vector
       length register holds 0 only if it powers up so, which no port can set. The running score that it changes
       is discarded by the next first beat.
   * - ``STALLS`` counter gate enable stuck at 1
     - The counter loads its own value.
   * - heap live flags loaded in every controller cycle, not only at the drain start
     - The flop nodes and K do not change from the drain start until the flop nodes have been sent.
   * - upper pending flag of a heap row buffer left set after its entry is sent
     - The buffer is freed in the same cycle, and both pending flags are written again when it is refilled.
   * - query SRAM ``ce`` stuck at 1 (write enable in ``wr_en | rd_en``)
     - The macro reads the row of the beat counter in cycles without an access, and its contents do not change.
       The lanes take the query row only with ``s1_valid``, which follows a cycle with ``q_rd_en`` set and no
       query write. Before the SRAM gates, the check set this change aside as one on a RAM's idle pins.

``make mutant-standin``, part of ``make checks``, checks the fact on which each reason rests. The lane load order
of survivor 11 and the reset flags of survivor 12 are proved unbounded on the units that hold them, the last for
resets that begin once a scan has loaded the vector length register, and the flop pick of release 1.0's survivor
32 is still proved. The index order of takes at every bank, with no SRAM compare decided by the index (survivors 1
and 25), and the query read in the cycle before each lane load (survivor 16) are assertions bound into the
testbench over its twelve runs. ``make mutant-standin-fault`` fails on a defect for each fact. Given the design
file of a patched copy, the proofs and the bench read the copy's units, and ``make eco-standin-fault`` shows the
lane proof failing on a copy whose reduction tree loads the products in every cycle.

The README lists the current release's targets against its measured figures and the items still open, and
*Levanzo-TKF release history* gives the figures of each release and what it closed.
