Levanzo-TKF interface
=====================

Levanzo-TKF is driven over four interfaces. Vectors arrive on a 256-bit stream from the DRAM controller, queries
and scan descriptors on a 128-bit command port, and candidates leave on a 64-bit result stream. These three run on
``clk`` with valid/ready handshakes, and a transfer takes place in each cycle in which valid and ready are both
high. Control and status registers are reached over the chip's 16-bit register ring on ``clk_ring``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 16 42

   * - Port
     - Dir
     - Width
     - Clock
     - Outside delay
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 0.941 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 50 ps
     - core reset, active low, asynchronous
   * - ``vec_data``
     - in
     - 256
     - ``clk``
     - 612 ps
     - vector beat
   * - ``vec_valid``
     - in
     - 1
     - ``clk``
     - 612 ps
     - beat offered
   * - ``vec_ready``
     - out
     - 1
     - ``clk``
     - 612 ps
     - beat accepted
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - 423 ps
     - command beat
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - 423 ps
     - command beat offered
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - 423 ps
     - command beat accepted
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - 376 ps
     - candidate or trailer beat
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - 376 ps
     - 1 on the trailer beat
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - 376 ps
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - 376 ps
     - result beat accepted
   * - ``clk_ring``
     - in
     - 1
     -
     -
     - ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``rst_ring_n``
     - in
     - 1
     - ``clk_ring``
     - 50 ps
     - ring reset, active low, asynchronous
   * - ``ring_in_data``
     - in
     - 16
     - ``clk_ring``
     - 2.0 ns
     - ring word in
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - 2.0 ns
     - ring word in is valid
   * - ``ring_node_id``
     - in
     - 6
     - ``clk_ring``
     - 2.0 ns
     - ring address of this node, a static strap
   * - ``ring_out_data``
     - out
     - 16
     - ``clk_ring``
     - 2.0 ns
     - ring word out
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - 2.0 ns
     - ring word out is valid
   * - ``scan_en``
     - in
     - 1
     -
     - static in each mode
     - test enable of all clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - static in each mode
     - bypass of the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``clk_ring``
     - 30% of the period
     - chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``clk_ring``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``clk_ring``
     - 30% of the period
     - chain outputs, tied low in the RTL until the chains are stitched

The outside delay is the part of the period spent outside the block, for inputs and outputs alike, counted from
the mean clock arrival at the block's registers. The inputs are driven by a ``BUFx4_ASAP7_75t_R`` and the outputs
drive 10 fF. The scan ports are timed on the clock of their chain, with 3.0 ns outside in ``shift``. The resets
may change at any time, and their paths into registers are bounded by one ``clk`` period. Each output comes from a
flop, at most through an AND with the inverted synchronized reset, so in ``func`` no path runs from an input to an
output through logic alone. In ``capture`` and ``shift``, ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` reaches ``vec_ready``, ``cmd_ready`` and ``res_valid``, and ``rst_ring_n`` reaches ``ring_out_valid``,
through that AND alone.

Vector stream
-------------

Beat k of a vector holds elements 32k to 32k+31, with element 32k+j as a signed INT8 in ``vec_data[8j+7:8j]``. A
scan with N vectors of B beats takes exactly N x B beats, vector after vector. The port carries no vector marker,
so vector boundaries follow from the beat count alone.

``vec_ready`` is high only while a scan is streaming (from the second cycle after its descriptor starts until all
last beats of its vectors have been accepted), the post-reset clear has finished, ``CONTROL.PAUSE`` is 0 and the candidate queue has
room under the credit rule of the specification. The engine takes a beat in each cycle in which ``vec_valid`` and
``vec_ready`` are both high, and it places no other rule on ``vec_valid``. ``vec_ready`` can fall without a
transfer. Beats offered outside a scan wait until the next scan streams.

``vec_ready`` is a flop, and its value for the next cycle is formed before ``vec_valid`` is known. In a cycle in
which it is high for the final beat of a scan, the engine must assume that the beat is taken, so ``vec_ready`` is
low in the next cycle. If the beat was not offered, ``vec_ready`` can rise again in the cycle after that, and it
alternates in this way until the final beat is taken.

Throughput
~~~~~~~~~~

The engine has 32 lanes, so each beat passes the lane array once and ``vec_ready`` can be high in every cycle
(34.0 GB/s). While a scan streams without a pause and the source offers a beat in every cycle, ``vec_ready``
falls only when the candidate queue has no room under the credit rule.

The queue fills when a bank receives candidates faster than it can insert them. A bank receives only the vectors
whose index mod 4 is its number, so at full rate its candidates arrive at most once every 4B cycles. An insert
takes at most 14 cycles from take to take, which is its length when the new key sinks to the bottom row of the
heap. With B of 4 or more (128 dimensions and up) the banks therefore keep up with any share of passing vectors,
and the queue never holds the stream off. With B of 2 or 3, a bank in which a share p of its vectors passes fills
the queue when p is above 4B/14. The stream is then held off and runs at no less than 4B/(14p) beats a cycle. The
queue is shared by the banks, and the most loaded bank sets the rate of the whole stream.

.. list-table:: Back-pressure from the banks
   :header-rows: 1
   :widths: 40 18 21 21

   * - Stream
     - Held off after
     - Rate while held off
     - Measured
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

The rates are in beats per cycle, measured in bench run limits at 32 lanes with scores that rise by one in each
bank, so that every insert takes its longest time. An insert is shorter when its key stops above the bottom row or
no longer beats the root, and the rate is then higher. The onset depends on the queue's 16 entries and on the
decisions still pending, and it is given for these streams only.

Commands
--------

A command beat is 128 bits, and the opcode is in ``cmd_data[127:124]``.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Opcode
     - Command
     - Beats
   * - ``4'h1``
     - query load
     - a header, then 2 x ROWS data beats
   * - ``4'h2``
     - scan descriptor
     - one beat
   * - any other
     - none
     - the beat is consumed alone, ``ERROR.BAD_OPCODE`` is set and no result is produced

Query load
~~~~~~~~~~

.. list-table:: Query load header
   :header-rows: 1
   :widths: 15 15 20 50

   * - Bits
     - Field
     - Legal range
     - Meaning
   * - 127:124
     - opcode
     - ``4'h1``
     -
   * - 6:0
     - ROWS
     - 2 to 64
     - query rows, D/32
   * - all others
     - reserved
     -
     - ignored

Data beat 2k carries bits 127:0 of query row k, and data beat 2k+1 carries bits 255:128. Element 32k+j of the query
is in row bits [8j+7:8j], as in a vector beat. The data beats carry no opcode. Rows are written in order from 0 to
ROWS-1, each in the cycle after its second beat. ``QUERY_ROWS`` keeps its old value during the load and changes to
ROWS in the cycle in which the last row is written. Rows from ROWS upwards keep their old contents, and no scan
reads them.

A header with ROWS outside 2 to 64 is consumed alone. It sets ``ERROR.BAD_QUERY``, produces no result and leaves
the query and ``QUERY_ROWS`` unchanged. The beats that follow are decoded as commands, so the host must not send the
data beats of a rejected load.

Scan descriptor
~~~~~~~~~~~~~~~

.. list-table:: Scan descriptor
   :header-rows: 1
   :widths: 15 15 25 45

   * - Bits
     - Field
     - Legal range
     - Meaning
   * - 127:124
     - opcode
     - ``4'h2``
     -
   * - 123:115
     - K
     - 1 to 511
     - heap size of each bank
   * - 114:108
     - B
     - 2 to 64, and at most ``QUERY_ROWS``
     - beats per vector, D/32
   * - 107:96
     - reserved
     -
     - ignored
   * - 95:64
     - BASE
     - any
     - index of the first vector
   * - 63:32
     - THRESHOLD
     - any, signed
     - lowest score that can pass
   * - 31:0
     - N
     - 1 to 2^32-1, with BASE + N - 1 at most ``32'hFFFF_FFFF``
     - vector count

Vector i of the scan (i from 0 to N-1) has index BASE + i and belongs to bank ``index[1:0]``. A scan with B below
``QUERY_ROWS`` uses query rows 0 to B-1 only. The descriptor checks and their status codes are listed under Error
and status codes. An illegal descriptor consumes no vector beats, sets ``ERROR.BAD_SCAN`` and produces a trailer
only, with count 0, vectors scored 0 and its status code.

Order and acceptance
~~~~~~~~~~~~~~~~~~~~

Commands execute in the order in which they are accepted. At most one scan is running (streaming, finishing or
draining), and at most one further descriptor is held.

* A descriptor is accepted when no descriptor is held, and it is held until it starts. It starts in the latest of
  these cycles: the second cycle after its acceptance, the cycle after the trailer of the running scan (if any) has
  been accepted at the result port, and the second cycle after the last cycle of the post-reset clear.
  ``vec_ready`` can rise from the third cycle after the start.
* A descriptor offered while one is held waits at the port, and the commands behind it wait too. It is accepted at
  the earliest in the second cycle after the trailer of the running scan has been accepted.
* An illegal descriptor keeps its place in this order, so its trailer follows the trailers of all earlier scans.
  It also waits for the end of the post-reset clear.
* A query load (its header and data beats) is accepted only when no descriptor is held and the final beat of the
  running scan, if any, has been counted. The query row of that beat has then been read, and the query SRAM can be
  written from the next cycle. Until then the header waits at the port, and the commands behind it wait too. The
  header is accepted at the earliest in the second cycle after the transfer of the final beat. A header with an
  illegal row count waits under the same rule.
* A beat with an unknown opcode is consumed as soon as it reaches the port, also while a descriptor is held or a
  scan streams, at the cost of at most one cycle.
* ``ERROR.BAD_OPCODE`` and ``ERROR.BAD_QUERY`` are set in the second cycle after the beat is accepted, and
  ``ERROR.BAD_SCAN`` in the third cycle after the descriptor is accepted. An error bit can therefore be set before
  the trailers of earlier scans, and before the trailer of the illegal descriptor itself.
* ``cmd_ready`` is a flop. It can be low for a cycle in which a beat could have been accepted, and it is not high
  when the beat at the port would have to be refused. A descriptor offered while a scan streams can lose one cycle
  at the port in this way.
* ``cmd_ready`` resets high, so it is high in the first cycle out of a core reset. It is ANDed with the inverted
  synchronized reset at the port, so no beat is taken while the reset lasts.

Result stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Beat
     - Bits
     - Contents
   * - candidate
     - 63:32
     - score, signed
   * -
     - 31:0
     - vector index
   * - trailer
     - 15:0
     - candidates sent for this scan (0 to 2,044)
   * -
     - 23:16
     - status code
   * -
     - 31:24
     - zero
   * -
     - 63:32
     - vectors scored (N for a scan with status OK, 0 for an illegal descriptor)

``res_last`` is 1 on the trailer beat only. ``res_valid``, ``res_data`` and ``res_last`` hold their values until
the beat is accepted, and only a core reset withdraws a beat. Each scan ends with one trailer, and each result beat
belongs to an accepted scan. The results of two scans never interleave, because a scan starts only after the
trailer of the scan before it has been accepted.

Candidates are sent bank by bank (0, 1, 2, 3). Inside a bank they follow node order (heap order) with empty nodes
skipped, so a checker compares each bank's candidates as a set, not in order. For each bank the set is the K best
keys among the vectors of that bank whose score is at least THRESHOLD, or all of them if fewer pass. A key beats
another when its score is higher, or when the scores are equal and its index is lower. An empty heap slot ranks
below every real key and is never sent, because no score reaches ``0x8000_0000``. The set is exact and does not
depend on timing or back-pressure.

Register ring
-------------

Frames
~~~~~~

A frame is exactly two consecutive valid words, a header and then a data word, and frames may follow each other
without a gap. A valid word that is not the second word of a frame is a header.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 15:10
     - node id
     - target node of a request, or the answering node of a response
   * - 9:8
     - kind
     - 0 read request, 1 write request, 2 response, 3 reserved
   * - 7:0
     - address or status
     - register address of a request, status of a response

The data word of a write request carries the write data, and that of a read request is ignored. The data word of a
response carries the read data for a read, the register contents after the write for a write, and 0 for any
status other than OK.

Node behaviour
~~~~~~~~~~~~~~

* A read or write request whose node id equals ``ring_node_id`` is taken off the ring, and its two slots go out
  idle. The access is performed once, and a response frame with ``ring_node_id``, kind 2 and the status
  is sent.
* All other frames (other node ids, responses, kind 3) are forwarded unchanged and in order, one cycle later, or
  later while the forwarding buffer holds words.
* A response starts only in a cycle in which the ring input is idle and the forwarding buffer is empty. Its header
  takes that idle slot, so at most one arriving word is displaced, by its data word. That word waits in a one-word
  forwarding buffer, and the words behind it are forwarded one cycle later than usual until an idle slot empties
  the buffer. No word is lost, reordered or merged.
* One request may be outstanding, from the cycle it is taken off until its response has been sent. A request that
  arrives while one is outstanding is answered ``BUSY``.
* While the node sees the core in reset, all requests are answered ``CORE_RESET``.
* A ``BUSY`` or ``CORE_RESET`` answer waits in a single slot. A request that arrives while that slot is still
  waiting to be sent is dropped, so the ring master must wait for each answer before it sends the next request to
  this node.

With an idle ring the response to a request leaves a few ring cycles after the request's data word, because the
request and its acknowledge each pass a two-flop synchronizer.

Register map
------------

Registers are 16 bits wide at 8-bit word addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4C54
     - constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - [0] ``PAUSE``, which holds ``vec_ready`` low. Other bits read 0
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0011
     - [0] post-reset clear busy, [1] scan streaming, [2] scan finishing or draining, [3] descriptor held,
       [4] queue empty, [12:8] queue occupancy. Other bits read 0
   * - 0x03
     - ``ERROR``
     - W1C
     - 0x0000
     - [0] ``BAD_OPCODE``, [1] ``BAD_QUERY``, [2] ``BAD_SCAN``, [3] ``BAD_ADDRESS`` (from release 1.2.1 on,
       0 in earlier releases), sticky. Other bits read 0
   * - 0x04
     - ``LAST_STATUS``
     - RO
     - 0x0000
     - [7:0] status code of the last trailer sent
   * - 0x05
     - ``QUERY_ROWS``
     - RO
     - 0x0000
     - [6:0] rows of the loaded query, 0 when no query is loaded
   * - 0x06
     - ``SCRATCH``
     - RW
     - 0x0000
     - no effect
   * - 0x08, 0x09
     - ``SCANS_LO``, ``SCANS_HI``
     - RO, a write to LO clears
     - 0
     - trailers sent
   * - 0x0A, 0x0B
     - ``VECTORS_LO``, ``VECTORS_HI``
     - RO, a write to LO clears
     - 0
     - vectors decided
   * - 0x0C, 0x0D
     - ``INSERTS_LO``, ``INSERTS_HI``
     - RO, a write to LO clears
     - 0
     - candidates inserted into a bank
   * - 0x0E, 0x0F
     - ``STALLS_LO``, ``STALLS_HI``
     - RO, a write to LO clears
     - 0
     - cycles in which a scan is streaming and ``vec_ready`` is low

``STATUS`` reads 0x0011 after a core reset while the post-reset clear runs, and 0x0010 once it has finished. Bit 1
is registered, so it shows whether the scan was streaming in the previous cycle. Bit 2 is set while a descriptor is
running and bit 1 is clear. It is therefore also set in the two cycles after a scan starts and while the trailer of
an illegal descriptor is pending. From the cycle after its start, a running scan always shows bit 1 or bit 2. Bit 3
is set from the cycle after a descriptor is accepted up to and including the cycle in which it starts.

A write of 1 to an ``ERROR`` bit clears it, and the response to a write of ``ERROR`` carries the register after the
write. Each counter is 32 bits wide. A read of LO returns bits 15:0 and captures bits 31:16 in a shadow of that
counter, which the next read of HI returns. The shadow changes only on a read of LO and is 0 after a core reset. A
write to LO clears the counter whatever the data, and leaves the shadow unchanged.

``INSERTS`` counts exactly the inserts that a bank performs. In index order within a bank, a vector whose score
reaches THRESHOLD is inserted when fewer than K entries are held or when its key beats the K-th best key held, so
the count at the end of a scan does not depend on timing. The inserts of a cycle are added one cycle later.

``STALLS`` depends on timing, so a checker can only bound it. It counts the cycles from the second cycle after each scan
starts until ``vec_ready`` first rises (one cycle when nothing else holds it low), the cycles held off by ``CONTROL.PAUSE``, the cycles in which the full
candidate queue holds the stream off at the rates given under Throughput, and the cycles in which ``vec_ready`` is
low after the final beat of a scan was not offered. In bench run limits at 32 lanes, the 64-dimension scan with
every vector passing took 1,600 beats in 2,747 cycles and stalled in 1,147 of them, and the 128-dimension scan with
every vector passing never stalled after its first beat.

A write to an RO register and any access to an address not listed (0x07, 0x10 to 0xFF) is answered ``BAD_ADDRESS``
with data 0. It changes no register but ``ERROR.BAD_ADDRESS``, which is set in the cycle in which the core performs
the access, so a read of ``ERROR`` that follows its answer returns the bit set. Requests answered ``BUSY`` or
``CORE_RESET`` and dropped requests are not performed and leave the bit unchanged. Before release 1.2.1 such an
access changes no register. A core reset returns all registers to their reset values, ``BAD_ADDRESS`` included, and
a ring reset changes none.

Error and status codes
----------------------

.. list-table:: Trailer status
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Condition, checked in this order
   * - 0
     - ``OK``
     - legal descriptor
   * - 1
     - ``BAD_K``
     - K = 0
   * - 2
     - ``BAD_BEATS``
     - B < 2 or B > 64
   * - 3
     - ``BAD_COUNT``
     - N = 0
   * - 4
     - ``BAD_RANGE``
     - BASE + N - 1 exceeds ``32'hFFFF_FFFF``
   * - 5
     - ``NO_QUERY``
     - B > ``QUERY_ROWS`` (0 after a core reset)

.. list-table:: Ring response status
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - access performed
   * - 1
     - ``BUSY``
     - another request to this node is outstanding, nothing performed
   * - 2
     - ``CORE_RESET``
     - the core is in reset or was reset while the request was outstanding
   * - 3
     - ``BAD_ADDRESS``
     - address not listed, or a write to an RO register. Only ``ERROR.BAD_ADDRESS`` is set

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as listed here. Where the order is free, a
checker must accept either outcome.

.. list-table:: Commands, scans and results
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - query SRAM write and scan read
     - Not in the same cycle. A query load waits at its header until no descriptor is held and the final beat of
       the running scan has been counted, after which the scan reads no further row.
   * - load Q1, scan A, scan B, load Q2, scan C
     - A and B are scored with Q1 and C with Q2. The header of Q2 waits while B is held, and then until the final
       beat of B has been counted. C waits behind Q2.
   * - scan A, load Q2, scan B sent back to back with ``res_ready`` low
     - Q2 is accepted once the final beat of A has been counted, before any result of A is read. B is then held
       until the trailer of A is accepted.
   * - a descriptor while another is held
     - It waits at the port, with every command behind it, until the held descriptor starts.
   * - a command during a scan
     - A descriptor is held if the hold register is free, and otherwise waits at the port. A query load follows
       the rule above. An unknown opcode is consumed at once, and it sets ``ERROR.BAD_OPCODE`` before a held
       descriptor starts.
   * - a command during the post-reset clear
     - A descriptor is accepted and held until it starts, and the commands behind it wait as behind
       any held descriptor. The trailer of an illegal descriptor waits for the same. A query load ahead of any
       descriptor proceeds.
   * - a command during a drain
     - A query load proceeds. A descriptor is accepted and held until it starts.
   * - vector beats of the next scan while the running scan finishes or drains
     - They wait at the port until the next scan starts, after the trailer of the running scan has been accepted.
       A host that holds ``res_ready`` low therefore also holds off the stream.
   * - ``CONTROL.PAUSE`` set during a scan
     - ``vec_ready`` is low from the third cycle after the core performs the write, so beats can still be taken
       in the cycle of the write and in the two after it. The stalled cycles count in ``STALLS``. Commands, the
       drain and results go on, but the scan does not finish, and a query load behind it waits, until ``PAUSE``
       is cleared and the final beat has been taken.
   * - ``CONTROL.PAUSE`` cleared during a scan
     - ``vec_ready`` can rise from the third cycle after the core performs the write. A change of ``PAUSE``
       reaches ``vec_ready`` before the response to the write leaves the node.
   * - heap SRAM insert, drain and clear
     - They do not overlap. The stream is held off during the post-reset clear, and a drain starts only when all
       vectors of the scan have been decided, the queue is empty and all banks are idle.
   * - a result beat held by ``res_ready``
     - The drain waits for as long as ``res_ready`` is low, and nothing is lost.
   * - two vectors with equal scores
     - The lower index wins, in the filter, in the bank and at the K-th place of the result. The indices of a scan
       are distinct, so no two keys are equal and every tie has one outcome.
   * - a trailer and a ring read of ``LAST_STATUS`` or ``SCANS``
     - Both registers change in the second cycle after the trailer is accepted. A request that the node takes at
       a ``clk_ring`` edge after the ``clk`` edge of the trailer transfer reads the new values, because a request
       needs at least two ``clk`` edges to reach the core. An earlier request can read either value.
   * - an illegal descriptor, its ``ERROR`` bit and its trailer
     - ``ERROR.BAD_SCAN`` is set soon after the descriptor is accepted, as given under Order and acceptance, which
       can be before the trailers of earlier scans. The trailer keeps the descriptor's place in the command order.

.. list-table:: Registers
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a ring read and a core update of the same register
     - The read returns the register as it stands in the core cycle in which the access is performed, which the
       ports cannot see, so the order is free. This covers ``STATUS``, ``ERROR``, ``LAST_STATUS``, the counters,
       and ``QUERY_ROWS`` during a query load, which reads the old or the new row count until the last row is
       written.
   * - a read of a counter's LO in a cycle in which the counter increments
     - The read returns bits 15:0 of the value before the increment, and the shadow takes bits 31:16 of the same
       value.
   * - a counter read as LO and then HI while it counts
     - HI returns the shadow captured by the LO read, so the pair is one consistent 32-bit value.
   * - a ring clear and an increment of one counter in the same cycle
     - The clear wins and the counter reads 0. ``INSERTS`` adds the inserts of a cycle one cycle later, so its
       clear discards the inserts of the cycle before it, and those of the cycle of the clear are counted after
       it.
   * - a core set and a ring clear of one ``ERROR`` bit in the same cycle
     - The set wins and the bit stays 1. The response to the write returns ``ERROR`` with that bit set. This
       holds for bits 0 to 2. ``BAD_ADDRESS`` is set only by an access that is answered ``BAD_ADDRESS``, the core
       performs one access in a cycle, and a write to ``ERROR`` is legal, so its set and clear never meet.
   * - a ring read of ``ERROR`` after an access answered ``BAD_ADDRESS``
     - The read returns ``BAD_ADDRESS`` set, unless a write of 1 to bit 3 or a core reset came between. The node
       performs its accesses one at a time in the order in which it takes them, so this order is fixed.
   * - two ring writes to ``CONTROL`` or ``SCRATCH``
     - Only the ring writes these registers, and the node performs one request at a time in the order in which it
       takes them, so no two writes meet. A read returns the value of the last write performed.

.. list-table:: Register ring
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a ring response and an arriving frame
     - The response starts only in an idle input cycle with the forwarding buffer empty. The one word that its data
       word displaces waits in the one-word forwarding buffer.
   * - two requests to this node
     - The second is answered ``BUSY`` while the first is outstanding, and a third is dropped while that answer
       also waits. The ``BUSY`` answer can leave before or after the response to the first request, so the order
       of the two responses is free.
   * - a request and a reset of either domain
     - As listed under Resets at the ports.

Resets at the ports
-------------------

The specification states what a reset of each domain does inside the block and gives the minimum length of each
reset. At the ports a reset shows as follows.

* ``rst_n`` takes effect two ``clk`` edges after it falls (three if the first synchronizer flop is metastable).
  From that cycle ``vec_ready``, ``cmd_ready`` and ``res_valid`` are low. Beats accepted before that cycle are part
  of the state that the reset discards. A result beat that has not been accepted is withdrawn, and the scan in
  progress sends no trailer.
* A query load cut by the core reset is lost, and the command port expects a header in the first cycle out of
  reset, so the host must not send the rest of its data beats.
* The core leaves reset two or three ``clk`` edges after ``rst_n`` rises. ``cmd_ready`` is high in the first cycle
  out of reset, ``vec_ready`` stays low until the post-reset clear has finished (256 cycles) and a scan is
  streaming, and ``QUERY_ROWS`` is 0, so a scan must follow a new query load.
* The ring node sees the core reset through a synchronizer, up to three ``clk_ring`` cycles later than the core.
  Requests that arrive in that window after ``rst_n`` rises can still be answered ``CORE_RESET``, and they are then
  not performed. A request that is outstanding when ``rst_n`` falls is answered once. The answer is ``CORE_RESET``
  whenever the node sees the reset no later than the acknowledge, even if the core performed the access just
  before the reset, and the normal response otherwise. A ``CORE_RESET`` answer thus leaves open whether the access
  was performed, but the reset returns every register to its reset value, so no effect of the access remains.
* ``rst_ring_n`` takes effect two or three ``clk_ring`` edges after it falls. ``ring_out_valid`` is then low, and
  words held in the node or arriving during the reset are lost. A request that is outstanding when the ring reset
  arrives gets no response, and it is performed at most once. If it is a write to an RO register or an
  access to an address not listed, ``ERROR.BAD_ADDRESS`` can therefore be set or not.
* The node leaves reset two or three ``clk_ring`` edges after ``rst_ring_n`` rises. The ring master must send no
  word to the node until three ``clk_ring`` cycles after ``rst_ring_n`` rises, because a frame whose header arrived
  during the reset would have its data word taken for a header.
