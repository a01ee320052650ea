Paonia-ord interface
====================

Paonia-ord releases completed packets of 32 ordering domains in sequence
order, whichever of the eight clusters ran them. The load balancer takes
sequence numbers from the allocator, each cluster reports its completions to
its own tile, and the block hands descriptors of completed runs to the egress
manager on two ports. This note gives what is seen at the ports and in the
registers, fully enough to verify the block from it.

The figures below hold for every ``WINDOW_SLOTS`` from 32 to 64, except the
rates of the Throughput section, which are given for 64 slots. Sequence
numbers are 12 bits wide and every sum and difference of them is taken
modulo 4096.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk_core``
     - core clock, 1.1 GHz (period 0.909 ns)
   * - ``clk_ring``
     - register ring clock, 250 MHz (period 4.0 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - core reset, active low, asynchronous at the port
   * - ``rst_ring_n``
     - ring reset, active low, asynchronous at the port

Each clock may run at any frequency up to its nominal one, with no relation
between the two. ``clk_ring`` may stop while no frame is inside the block and
neither reset is asserted. Both clocks must run while either reset is
asserted. In scan shift mode both clocks run at 100 MHz and ``scan_en`` is
high.

Every port that accepts transfers is tied to one reset, and accepts nothing
while the logic behind it is in reset. The reset ports are synchronized and
piped before they act, so a ready or valid output falls at most 6 cycles of
its own clock after its reset port falls. A transfer taken before that is
lost with the state that the reset clears.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - core reset alone
     - heads (all 0), allocator tails (all 0), every window and kept head,
       the tile queues, the relay stages, the merge buffers and next expected
       sequences (all 0), every core register and counter, the lap
       measurement and a pending parity injection; the token restarts from
       heads 0
     - the ring nodes, frames in flight on the register ring, ``SCRATCH``
       registers
   * - ring reset alone
     - the ring master, every ring node, frames in flight on the ring,
       ``SCRATCH`` registers, any register handshake in flight
     - all core state; completions, dispatch and release go on unaffected
   * - both together
     - everything above
     -

The minimum length of either reset is 88 ``clk_core`` cycles and 20
``clk_ring`` cycles, both clocks running, which is 80 ns at the nominal
clocks. The derivation is in the plan (Resets). A shorter reset leaves the
block in an undefined state.

After a reset ends, the ready outputs rise within a bounded time.

.. list-table::
   :header-rows: 1

   * - output
     - low while
     - rises at most this long after the reset port rises
   * - ``cplN_ready``
     - the core is in reset
     - 16 ``clk_core`` cycles
   * - ``disp_req_ready``
     - the core is in reset
     - 16 ``clk_core`` cycles
   * - ``ring_in_ready``
     - the ring logic is in reset, or the ring master's input buffer is full
     - 8 ``clk_ring`` cycles

``relP_valid``, ``disp_ans_valid`` and ``ring_out_valid`` are low while their
reset is asserted. No output is unknown once the resets have been asserted for
their minimum length.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``cplN_valid``
     - in
     - 1
     - completion of cluster N (N = 0 to 7)
   * - ``cplN_data``
     - in
     - 32
     - domain [4:0], sequence [16:5], flags [31:17]
   * - ``cplN_ready``
     - out
     - 1
     - low only while the core is in reset

A completion transfers on a rising edge of ``clk_core`` at which valid and
ready are both high. One completion per cluster can transfer every cycle.
The flags are reserved. The block never reads them, so no value of them
changes any outcome.

Each tile keeps, for each domain, the head that its last pass of the token
left (the kept head). A completion of domain d and sequence s from cluster N
is judged in the cycle in which it would set its slot, against tile N's kept
head h and its window as they stand in that cycle.

A completion that transfers in cycle n is judged in cycle n + 4 and sets its
slot on the edge at the end of that cycle. The first pass that can release it
is that of a beat which reaches tile N in cycle n + 4 or later.

.. list-table::
   :header-rows: 1

   * - condition, checked in this order
     - outcome
     - counter
   * - (s - h) >= ``WINDOW_SLOTS`` + 64 (128 with 64 slots)
     - dropped
     - ``CPL_RANGE_DROPS``
   * - the slot s mod ``WINDOW_SLOTS`` is already set
     - dropped
     - ``CPL_DUP_DROPS``
   * - otherwise
     - the slot is set
     - ``CPL_ACCEPTED``

A pass of the token clears a run's slots and loads the kept head on the same
clock edge. A completion judged in the cycle before that edge sees the slot
still set and is dropped as a duplicate. One judged after it sees the new
kept head. So a completion whose number is being released is never left set
in a cleared slot, whatever cycle it arrives in.

Between two passes of a tile, the other seven tiles can release at most seven
runs of 8, so a kept head lags the head on the token by at most 56. A granted
number lies less than ``WINDOW_SLOTS`` ahead of that head, so a completion that
follows the rules below lies at most ``WINDOW_SLOTS`` + 55 ahead of its tile's
kept head and is never dropped out of range, however the runs are dealt to the
clusters.

A completion that lies inside the range but was never granted, or that
belongs to another cluster, cannot be told from a good one, and sets its
slot. Completions must follow these rules:

* Each granted sequence number is completed exactly once, by the cluster that
  ran it, after the grant's answer has left the block.
* A completion that never arrives stalls its domain at that number. Releases
  of the other domains go on. A core reset is the only cure.
* Every cluster is reset with the core, or withdraws every completion of a
  number granted before a core reset, before that reset ends. A completion
  presented after a core reset is taken as a completion of the new number
  space, because the block keeps no history across a core reset.

Sequence allocation
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``disp_req_valid``
     - in
     - 1
     - request
   * - ``disp_req_data``
     - in
     - 10
     - count [9:5], domain [4:0]
   * - ``disp_req_ready``
     - out
     - 1
     - low only while the core is in reset
   * - ``disp_ans_valid``
     - out
     - 1
     - answer
   * - ``disp_ans_data``
     - out
     - 32
     - domain [4:0], first sequence [16:5], count [21:17], granted [22],
       [31:23] zero

The allocator keeps a tail for each domain, the next number to be granted. A
request transfers on an edge where valid and ready are high, one a cycle. Its
answer is presented with ``disp_ans_valid`` high in exactly the fourth cycle
after the transfer cycle (a request in cycle n is answered in cycle n + 4),
for exactly one cycle. Answers come in request order and cannot be held off.

A request of domain d for c numbers is granted when 1 <= c <= 16 and
(tail - head) + c <= ``WINDOW_SLOTS``, where head is the merge's next
expected sequence of d. The merge counts a descriptor no later than the
cycle in which it is first presented on ``relP``. The grant answers with the
first sequence equal to the tail and advances the tail by c. A refusal
answers granted = 0 with the tail as it stands and the requested count, and
changes nothing. A count of 0 or of 17 and more is always refused.

The head the allocator uses lags the merge by at most 4 cycles. A lagging
head can only refuse a request that a current one would grant, never the
reverse, so the window is never overfilled. Requests for one domain in
consecutive cycles are answered as if each had seen the tail that the one
before it left.

The refusal is the allocator's only flow control. ``disp_req_ready`` never
drops outside reset.

Release
-------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``relP_valid``
     - out
     - 1
     - descriptor on port P (P = 0, 1)
   * - ``relP_data``
     - out
     - 32
     - domain [4:0], first sequence [16:5], run length [20:17], cluster
       [23:21], parity [24], [31:25] zero
   * - ``relP_ready``
     - in
     - 1
     - egress manager takes the descriptor

A descriptor transfers on an edge where valid and ready are high. Once valid
is high, valid and data hold until the transfer. Domain d always leaves on
port d[0], so even domains use port 0 and odd ones port 1.

A descriptor releases the run of numbers first sequence, first sequence + 1,
up to first sequence + run length - 1, all completed by the named cluster.
The run length is 1 to 8. The parity bit is the head parity carried by the
token for the first sequence. It equals the XOR of the 12 bits of the first
sequence unless a parity error is on the token (see Token parity).

The following hold for every domain.

* Descriptors leave in sequence order with no gap and no overlap. The first
  descriptor after a core reset starts at 0, and each later one starts where
  the one before it ended, wrapping from 4095 to 0.
* No number is released before its completion has transferred.
* Once every number up to s has been completed, and both ``relP_ready``
  have been high in every cycle since, s is released within 200
  ``clk_core`` cycles when every domain's numbers are dealt in runs of 8 in
  ring order (Throughput). No bound is given for other dealing, in which a
  run can wait up to a lap for the run before it.

The order between descriptors of different domains is free, on one port and
between the ports.

Each port issues at most one descriptor a cycle. While one port is held off,
the other keeps flowing as long as no tile has more than 6 descriptors
waiting for the held port. Beyond that, that tile's queue fills and the other
port slows down too, and can stop.

Throughput
----------

A tile passes each token beat in 5 cycles and the token makes a lap in 44
cycles, so each domain is visited by each tile once a lap. A lane releases at
most 8 numbers a visit. With each domain's numbers dealt to the clusters in
runs of 8, run k of a domain to cluster k mod 8 (ring order), a domain can
release up to 64 numbers a lap and the block sustains 8 completions a cycle.
Dealing a domain's runs against the ring order (run k to cluster 7 - (k mod
8)) leaves each run waiting most of a lap, which caps the block near 6.6 a
cycle over 32 domains.

The block reaches that rate only while every cluster has a completion to
present in every cycle, which is the load balancer's part. A request of 16
from a tail inside a run deals parts of three runs, and a balancer that
then waits for room at every cluster of the request can leave a cluster
without work while the block has room. A balancer that deals whole runs,
each to a cluster with room, keeps every cluster fed from any heads. The
block refuses no request in either case.

Power
-----

The power targets assume that every sender holds its data lines while their
valid is low, as a sender does that drives them from registers (a cluster's
``cplN_data``, the load balancer's ``disp_req_data``, the ring's
``ring_in_data``). The block accepts any value there, but data that changes
every idle cycle switches the port buffers and the wires to the tiles. The
idle and two-tile ratios are measured with held lines.

Token parity
------------

The token carries each head with an even-parity bit, the XOR of the head's 12
bits. Each tile checks every head of every beat that passes it and counts a
wrong one in ``PARITY_ERRORS``, whether or not it releases, and then uses the
head as it is. A lane that advances a head predicts the new parity from the
carried one and a separate copy of the adder's carries. So a wrong parity
stays wrong down the rest of the lap. The origin checks every head on its
return, counts a wrong one in ``ORIGIN_PARITY_ERRORS`` and sends every head
on with fresh parity. One parity error therefore costs exactly one count in
each of the eight tiles and one at the origin, and the descriptors of that
domain issued in that lap carry the wrong parity bit.

``PARITY_INJECT`` inverts one domain's parity bit once, on the origin's next
injection of the beat that carries that domain.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``ring_in_valid``
     - in
     - 1
     - word
   * - ``ring_in_start``
     - in
     - 1
     - the word is the first of a frame
   * - ``ring_in_data``
     - in
     - 16
     - word
   * - ``ring_in_ready``
     - out
     - 1
     - low while the ring logic is in reset or its input is full
   * - ``ring_out_valid``, ``ring_out_start``, ``ring_out_data``
     - out
     - 1, 1, 16
     - as the inputs
   * - ``ring_out_ready``
     - in
     - 1
     - the next node takes the word

Words transfer on edges of ``clk_ring`` where valid and ready are both high. A
frame is two words, the header (start high) and the data word (start low).
Once ``ring_out_valid`` is high, valid, start and data hold until the word
transfers, unless a ring reset cuts the frame.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - [15:12]
     - node: 0 to 7 for tile 0 to 7, 8 for the top, 9 to 15 for nodes outside
       the block
   * - [11]
     - write (1) or read (0)
   * - [10]
     - response (1) or request (0)
   * - [9]
     - error in a response, ignored in a request
   * - [8]
     - zero in a response, ignored in a request
   * - [7:0]
     - register address

Every frame that enters the block leaves it, in the order it entered. A
request for node 0 to 8 leaves as that node's response, with bit 10 set,
bit 9 the error, bit 8 zero and every other bit as in the request. A write's
data word carries the value to write, and its response carries the
register's value after the write. A read's response carries the value read.
A response with the error bit set carries data 0 and has changed nothing.
Any other frame (a response, or a request for node 9 to 15) passes through
unchanged.

A frame enters the block when its data word transfers on ``ring_in``, and
leaves it when its data word transfers on ``ring_out``. With
``ring_out_ready`` high and no other frame inside the block, the response
leaves within 25 ``clk_ring`` plus 8 ``clk_core`` cycles of the request's
data word entering, which is 26 ``clk_ring`` cycles at the nominal clocks
(run record Register ring timing and release cases).

A request gets an error response when its address is not in the map, or when
it names a core register during a core reset, as given below. The access then
has no effect. A write to a read-only register (``TILE_ID``, ``BLOCK_ID``,
``LAP_CYCLES``) is ignored and answered without error with the register's
value.

An access is in flight from the cycle its node takes its data word. A core
reset that begins while a core register access is in flight ends that access
in one of two ways: it completes before the reset, with its normal response,
or it gets an error response. The nodes see the core reset through a
synchronizer on ``clk_ring``, and at the ports this gives the following
windows:

* A core register access that enters and leaves the block between 6
  ``clk_core`` plus 3 ``clk_ring`` cycles after ``rst_core_n`` falls and the
  rise of ``rst_core_n`` gets an error response.
* One that enters 6 ``clk_core`` plus 3 ``clk_ring`` cycles or more after the
  rise, or leaves before the fall, is made normally, on the registers as they
  then stand.
* Any other core register access near a core reset can end either way.

A register never changes under an access that answers with an error, except
that the core reset itself clears it. A ring reset drops any access in flight
without a response, and whether a write cut off in this way was made is not
defined.

Each node restarts its frame at every word with start high. A word with start
low where a header is expected is dropped, and so is a header followed by
another header. After a ring reset, each node drops words until the next word
with start high. The block emits only whole frames, except that a ring reset
can cut a frame that was leaving ``ring_out``.

Registers
---------

Registers are 16 bits wide. Counters saturate at 65535 and can be written
with any value, usually 0. A write and an increment in the same cycle leave
the written value. The ring clock domain holds the ID and ``SCRATCH``
registers, so they answer during a core reset. Every other register is in
the core domain.

Tile registers (node N for tile N):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - ``TILE_ID``
     - read
     - tile number 0 to 7
   * - 0x01
     - ``SCRATCH``
     - read, write
     - no function
   * - 0x10
     - ``CPL_ACCEPTED``
     - counter
     - completions that set a slot
   * - 0x11
     - ``CPL_RANGE_DROPS``
     - counter
     - completions dropped out of range
   * - 0x12
     - ``CPL_DUP_DROPS``
     - counter
     - completions dropped because the slot was set
   * - 0x13
     - ``PARITY_ERRORS``
     - counter
     - heads with wrong parity on passing beats
   * - 0x14
     - ``DESC_QUEUED``
     - counter
     - descriptors queued by the lanes
   * - 0x15
     - ``LAST_DROP``
     - read, write
     - the last dropped completion: [4:0] domain, [13] out of range, [14]
       duplicate, [15] a drop is held, [12:5] read as 0
   * - 0x16
     - ``LAST_DROP_SEQUENCE``
     - read, write
     - [11:0] sequence of the last dropped completion, [15:12] read as 0

A dropped completion is one that ``CPL_RANGE_DROPS`` or ``CPL_DUP_DROPS``
counts. It overwrites both last-drop registers on the edge on which its
counter steps, which ends cycle n + 5 for a completion that transferred in
cycle n. This holds also where the counter is saturated or written in that
cycle. A write of any value to either register clears both and is answered
with 0. A drop in the cycle of that write is held instead, so both registers
hold the drop and the write's response carries it.

Top registers (node 8):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - ``BLOCK_ID``
     - read
     - 0x4F52
   * - 0x01
     - ``SCRATCH``
     - read, write
     - no function
   * - 0x10
     - ``LAP_CYCLES``
     - read
     - ``clk_core`` cycles between the origin's last two injections of beat
       0, 0 until two have been made
   * - 0x11
     - ``ORIGIN_PARITY_ERRORS``
     - counter
     - heads with wrong parity returning to the origin
   * - 0x12
     - ``PARITY_INJECT``
     - read, write
     - [4:0] domain, [15] armed, [14:5] read as 0 and ignored on write; the
       origin clears [15] when it has inverted the bit
   * - 0x13
     - ``ALLOC_GRANTS``
     - counter
     - granted requests
   * - 0x14
     - ``ALLOC_REFUSALS``
     - counter
     - refused requests
   * - 0x15
     - ``REL0_ISSUED``
     - counter
     - descriptors transferred on port 0
   * - 0x16
     - ``REL1_ISSUED``
     - counter
     - descriptors transferred on port 1

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - chain k (0 to 7) runs through tile k's ``clk_core`` flops, chain 8
       through the top's own ``clk_core`` flops, chain 9 through every
       ``clk_ring`` flop (tiles 0 to 7 in ring order, then the top)

Each chain holds flops of one clock only.
