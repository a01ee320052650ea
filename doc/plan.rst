Paonia-ord implementation plan
==============================

Paonia-ord is the packet-ordering release unit of an eight-cluster network
processor. Packets of one ordering domain may run on any cluster, and the
block releases them in sequence. It is built in ASAP7 at 1.1 GHz as two
levels: one hardened tile, ``ord_tile``, placed eight times (``u_tile0`` to
``u_tile7``, one per cluster), and the top, ``paonia_ord``, whose own logic
sits in a spine between the two rows of tiles. All storage is flip-flops.
What is seen at the ports and registers is given in the interface
specification (Paonia-ord interface).

Data flow
---------

1. The load balancer asks the allocator for 1 to 16 sequence numbers of one
   domain a cycle and deals them to the clusters in runs of eight.
2. A cluster that has run a packet sends its completion to its own tile,
   which sets the slot bit of that number in the domain's window.
3. A token of four 96-bit beats carries the head of every domain round the
   tiles. As a beat passes a tile, each of eight lanes takes the run of set
   slots at its domain's head, clears it, advances the head and queues one
   descriptor.
4. Descriptors travel along the spine to the merge, which hands them to the
   egress manager in sequence for each domain.

The allocator takes each domain's head from the merge's next expected
sequence. It therefore sees a released run a few cycles after the merge
issues it, instead of once a lap at some point of the token ring, which would
halve the usable window (design review, R2).

Tile
----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``ord_cpl_in``
     - completion port register, kept heads (32 x 12 flops), range and
       duplicate checks, slot decode
   * - ``ord_bank`` (x4)
     - 8 windows of ``WINDOW_SLOTS`` flops each, with an occupied bit each
   * - ``ord_lane`` (x8)
     - lane j serves window j of the bank that the passing beat names
   * - ``ord_head_add``
     - head plus run length, parity predicted from a duplicated carry chain
   * - ``ord_desc_queue``
     - in-order queue, up to 8 writes a pass, drained 2 a cycle
   * - ``ord_ring_node``, ``ord_tile_regs``
     - ring node on ``clk_ring``, counters on ``clk_core``, joined by a
       four-phase handshake
   * - ``ord_clock_gate``, ``ord_sync``
     - wrappers of the ICG cell and of the two-flop synchronizer

Beat k carries the heads of domains 8k to 8k+7, so it always meets bank k.
The hop is a fixed pipeline of five stages.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1
     - input port register, holds the beat for the whole hop
   * - S2
     - select the bank, rotate each occupied window to its head
   * - S3
     - count the run (up to 8, or 0 when the queue has less room than a full
       pass) and form the clear mask
   * - S4
     - add the run to the head with predicted parity, clear by mask, write
       the descriptors, load the kept heads
   * - S5
     - output port register, loads the beat from S1 with the new heads

A lane samples its window's occupancy once, on the S2 edge, into its active
flag, and only that flag opens its S3 to S5 gates, so a slot set later in
the pass waits for the next lap. Only lanes whose window is occupied clock
S2 to S5. The S2 gate opens a second time in the output cycle of a working
pass, which clears the flag. An idle pass clocks S1 alone, with the kept
heads' common gate, and a kept head only where the token brings its domain
a changed head.

A completion passes four stages in ``ord_cpl_in``, one a cycle, so one that
transfers in cycle n is judged in cycle n + 4.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - port
     - takes the completion off the port, the valid bit on the free clock and
       the domain and sequence behind a leaf gate on the clock pin
   * - C1
     - holds the completion in the completion region, which the port
       stage's valid has opened
   * - C2
     - reads the domain's kept head and its head in S1 and checks the range
   * - C3
     - sets the slot and judges the completion, whose bank hits are
       registered and counted a cycle later

The port stage keeps every port input off the enables of the root and
region gates. Their clock pins lie up to 211 ps (SS) ahead of the leaf
registers from which the port budget counts, and with ``cpl_valid`` feeding
the main root's enable directly the tile had only +74.9 ps against its
395 ps input budget, and the top +7.7 ps. The completion gate, and with it
the main root, now opens from the port stage's valid, a cycle after the
transfer. The 17 data flops sit behind their own gate instead of on the free
clock, because eight tiles' worth of free-running data flops would add about
0.15 mW at idle.

S1 loads the one-hot bank select (``s1_select``) only for a beat whose bank
holds a set slot in some window, or in which a completion sets one on the
load edge, and loads zero otherwise. The slot set on the load edge counts,
because S2 reads the windows one edge later. An idle pass therefore leaves the select and the select inputs
of every lane's bank mux (4 x 64 a lane) still. The select holds from S1 to
S5 like the rest of S1, so an active lane keeps its inputs even when its
window empties at the write edge.

Lane heads
~~~~~~~~~~

S1 is the pass register. It carries every head of the beat from the input
port to the output of an idle lane, to the parity check and to the
completion path. Each lane also keeps a copy of its own head and parity bit
(``head_q``, ``parity_q``, 13 flops), behind a gate of its own below S1's
gate, which opens on the load edge. The copy takes the head from the token
input, as S1 does, on the S1 edge, and only when the lane will start on that
beat: its window in the beat's bank holds a set slot, or a completion sets a
slot of that window on the same edge (``lane_go``, the per-lane form of the
rule for ``s1_select``). ``lane_go`` is formed from the token input's beat
and valid, the banks' occupied bits and C3's registered set, the same terms
as ``s1_select``. Like every gate, the copy's gate also opens in reset and
in shift. The lane's datapath reads only the copy: the rotator's offset, the
placing of the clear mask (a rotation by the offset, modulo the window, as
before), the adder and its duplicated carry chain, S5, the kept head after a
run and the descriptor. An idle
lane's copy holds, so none of these switch while the heads of other beats,
or changed heads of its own, pass through S1. A lane that works has loaded
its copy on that beat's edge, so the copy equals S1 from S2 to S5. An
assertion in the tile (``lane_head_loaded``) checks this in every bench run.

Three paths stay on S1, because they must see every passing head:

* the parity check on the S1 head (12-input XOR and the parity bit), one
  for each head of every beat, registered on the tile's check gate in the
  beat's first cycle and counted in the next, as before;
* the completion path, whose C2 stage reads the domain's head in S1, and
  whose kept heads compare with the heads in S1, so that a kept head loads
  when other tiles have moved its domain's head;
* an idle lane's output and the head that its kept head then loads.

A working lane's kept head loads the adder's result whenever its run is not
empty, as before. A head that fails parity is handled as before: the copy
takes the bad parity bit along, the predicted parity keeps the mismatch on
the output and in the descriptor, and every later tile counts it again.

The copies cost 104 flops and 8 clock gates a tile, which clock only for
working lanes. Synthesized with scan flops, the tile's cells grew from
3,004 to 3,059 um2, which the frozen outline takes at 68.9 % utilization
instead of 67.6 %.

The origin's return register is kept in four banks, one a beat (4 x 104
flops), each behind a gate that opens when its beat returns, and in reset
and shift. A beat's heads are the same from lap to lap while nothing is
released, so at idle no return flop changes, and the parity check and
regeneration behind each bank hold still. The output register loads from
the bank of the returning beat through a 4:1 mux on the beat. The origin
counts the returning beat's parity errors once, in the cycle after it
returns, from the checks of its bank, and an injected error enters the
output register's parity as before, after the regeneration.

A completion is judged in the cycle in which it would set its slot, against
the kept head and the slot as they stand in that cycle. S4 clears a run and
loads the kept head on one edge. A duplicate that arrives while its number is
being released therefore either finds the slot still set or finds the kept
head already moved, and is dropped either way. A check made one stage earlier
would let it through and leave a stale bit that aliases the number 64 later.

Head parity follows the adder with duplicated carry and parity check
(D. E. Popescu, "Contribuții la testarea și creșterea fiabilității unui sistem
de calcul și sinteza testabilă a echipamentelor de calcul cu fiabilitate
sporită", Timișoara 1998, section 3.1.8.1). The parity of a sum is the XOR of
the operands' parities and the parity of the carries, and the carries are
taken from a second carry chain kept apart from the adder's own, so that a
fault in one chain shows as a parity error.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - job
   * - ``ord_reset``
     - west
     - synchronizes both resets and pipes them to the tiles and units
   * - ``ord_origin``
     - west
     - injects the beats, checks and regenerates parity, measures the lap
   * - ``ord_ring_master``, ``ord_top_regs``
     - west
     - the block's node on the chip ring and the top's registers
   * - ``ord_relay``
     - spine
     - registered valid/ready stages of the tile release links
   * - ``ord_merge``
     - east
     - two buffers per tile (one per egress port), per-domain next expected
       sequence, issue in order
   * - ``ord_alloc``
     - east
     - 32 tails, grants against the merge's heads

The merge's and the allocator's per-domain loops (read, compare, pick,
update) do not fit one cycle at the slow corner as plain chains (design
review, R12). Both prepare the next cycle's eligibility or free count a cycle
ahead and forward results of the same domain.

Lap and hop
-----------

Each tile passes a beat in exactly 5 cycles, port to port, and the origin
takes 4 cycles from tile 7's output to tile 0's input. A lap is therefore

  8 x 5 + 4 = 44 cycles,

which is the specification's limit. The origin injects the four beats 11
cycles apart, so every tile sees a beat every 11 cycles and no two beats are
closer than 10, which lets S1 hold a beat for the whole hop.

With runs of eight dealt in ring order, run k of a domain goes to cluster k
mod 8, and one lap can release 8 runs of 8, or 64 numbers, per domain. The
block needs 8 numbers a cycle, so a domain must be released at 8 x 44 / 32 =
11 numbers a lap on average, well inside the 64 that one lap can take.

Throughput
----------

With runs of eight dealt in ring order, a domain's runs are released in
sequence as a beat passes the tiles, and the block sustains 8 completions a
cycle as long as every cluster has work. That needs every cluster's queue
fed without a gap, since each of the eight clusters then completes one
number every cycle. The block's own resources keep a wide margin at that
rate: the allocator refuses nothing, the windows hold about a quarter of
their 2048 slots, and the egress ports carry about 1.2 descriptors a cycle
between them.

From heads that traffic has moved apart, a load balancer that asks for 16
numbers from any tail deals parts of three runs a request. If it also asks
every cluster of the request for room, a domain waits whenever either of
its clusters is full, and a cluster can starve while every domain that
would feed it is held back by another cluster. The bench's workload then
reached 7,662 to 7,985 completions per kilocycle over 12 seeds. From reset
this does not arise, because every request deals two whole runs to a fixed
pair of clusters.

The bench's run from heads apart (``workload_apart``) therefore deals whole
runs, each to a cluster with room: a request takes the rest of the tail's
run and, where the next run's cluster has room too, that run as well. It
reaches 8000 on every seed with every domain granted numbers. The load
balancer of the chip must feed its clusters in the same way, which we state
in the integration notes (Load balancer).

Size
----

The tile is dominated by its 2048 window flops (4 banks x 8 windows x 64
slots), their set and clear logic and the lanes' rotate muxes. The first
synthesis at ``WINDOW_SLOTS`` = 64 sets the tile outline. The counts are in
the table of runs.

Floorplan
---------

Two rows of four tiles lie around an east-west spine. Tiles 0 to 3 form the
north row in orientation R0, tile 0 in the west. Tiles 4 to 7 form the south
row in orientation R180, tile 4 in the east column, so that every tile's
outer edge faces its cluster, its inner edge faces the spine and its token
and ring inputs face upstream.

* The tile outline is set from its synthesized cell area at 68 %
  utilization and an aspect of about 1:1.2 (width to height). The first
  synthesis (2,736 um2 of cells) gives a tile of 61.344 x 73.440 um and a
  die of 276.096 x 181.440 um, with a 30.24 um spine.
* Channels between tiles are 6 um, within the 10 um limit.
* The west strip (6 um) holds the clock entry, pin buffers and the tile 7 to
  origin to tile 0 crossing. The east strip (6 um) carries the 126-wire tile 3
  to tile 4 crossing on vertical layers (design review, R6).
* The spine height is set by its east-west wires. Up to eight release links
  of 47 wires each (44 data, 2 valid, 1 ready) reach the merge, 376 wires in
  all, on M2, M4 and M6 inside
  the spine. The first congestion map checks it.

The scan ports of the tiles in the two east columns (chains 2 to 5) sit on
the east edge, the other scan ports on the west edge. From the west edge,
the 240 um to tiles 3 and 4 left the chains' first and last flops no setup
in the functional mode.

The outlines were frozen with the RTL. From then on they are limits, and the
floorplan check fails a layout whose die differs from them.

.. list-table::
   :header-rows: 1

   * - level
     - die width
     - die height
     - die area
   * - ``ord_tile``
     - 62.640 um
     - 75.600 um
     - 4,735.6 um2
   * - ``paonia_ord``
     - 281.280 um
     - 185.760 um
     - 52,250.6 um2

The tile's die grew from the first outline because the scan flops and the
kept registers added area, and the floorplan keeps the 68 % utilization and
the aspect (1:1.21). The top's die follows from the tiles, the 6 um channels
and the spine.

Inside a tile, eight lane columns each hold the four windows that their lane
reads and the lane logic. Completions enter from the outer edge, the token
runs across the lane row, and the queue sits at the inner edge.

Clocks
------

``clk_core`` enters at the southwest corner, runs up the west strip to the
spine and along it to a root at the middle of the spine. A balanced tree
leads from there to a tap under each column, which feeds the two tile clock
pins of that column (middle of the inner edge) and the local spine flops.

.. list-table::
   :header-rows: 1

   * - budget at SS
     - insertion
     - skew
   * - top tree, port to tile pin
     - 240 ps
     - 30 ps between tile pins
   * - tile tree, pin to flop, with its gates
     - 310 ps
     - 80 ps inside a tile
   * - margin
     - 100 ps
     - 10 ps
   * - limit
     - 650 ps
     - 120 ps

The tile's budget was first set at 200 ps, before its gates were placed. Its
deepest branches pass three gates (main root, region and leaf gate, or token
root, lanes gate and stage gate) at about 40 ps each, and its clock gates
are held at ICGx5 or smaller for power, so the split follows the routed
trees of the revised structure instead.

.. list-table::
   :header-rows: 1

   * - measured, routed build of the second revision
     - SS
     - FF
   * - top tree, port to tile pin
     - 220 ps
     - 126 ps
   * - tile tree, pin to flop (earliest to latest)
     - 232 to 325 ps
     - 124 to 165 ps
   * - flat ``clk_core`` insertion and skew, every register
     - 577 ps, 98 ps
     - 309 ps, 60 ps

The tile figures are the flow's clock report of the routed tile, early
against late derate, and the top figure that of the routed top. The flat
figures come from the project's flat timing check, which reads both routed
netlists with their parasitics and takes every register on the late derate,
latest less earliest. The flat skew grew from 65 to 98 ps with the
second revision: the top's registers reach 479 to 552 ps and the tiles'
525 to 577 ps at SS. The tile's latest register, at 325 ps, is 15 ps over its
budget of 310 ps, because its light buffers and delay line added to the
tree; the top's tree is 20 ps under its own, and the flat insertion keeps
73 ps to the limit.

Clock gates come in levels, and the enable of every gate that has gates
below it is the OR of their enables, formed in the same cycle. A gate below
therefore gets an edge exactly when its own enable asks for one, as it would
hanging from the free clock, and a region adds no cycle of latency. The first
edge after a region wakes is the edge on which its first leaf enable is high.
Every enable includes its domain's synchronized reset, so a synchronous reset
reaches every flop (design review, R1), and ``scan_en`` opens every level in
shift.

In a tile, two root gates hang from the clock pin. Each opens for the
terms below or the core reset.

.. list-table::
   :header-rows: 1

   * - root
     - gates and registers below
     - opens for
   * - token root
     - the hop register, S1, the parity check and count, the kept heads and
       the lanes' gate, below which each lane has its S2 to S5 gates
     - the input valid, any hop cycle
   * - main root
     - the completion, queue, register and bank gates
     - a completion in the port stage or in flight, a queued descriptor, a run in
       its write or leave cycle, a bank set or clear, a register request or
       any handshake or count state of the register block, a ring reset

An idle pass therefore clocks the token root's tree alone, and a completion
clocks the main root's tree alone, from the cycle after its transfer. Of the
cluster-facing inputs, only the completion valid reaches a gate enable in
its own cycle, and only that of the port stage's leaf gate. The token input
opens the token root and each ring input its node's root in their own
cycle, with 160 ps (token, at the top) and over 1 ns (ring) to spare.

The free clock carries the core reset register, the two synchronizers
(register request and ring reset), the completion port's valid bit and the
clock pin of its data gate. They must meet the gated registers, which lie
two or three gates down, and a chain of about ten BUFx4 from the tree
builder held them level at a third of the tile's idle clock power. They
hang instead on a line of hold buffers (HB4xp67, about 100 ps a stage at SS
for a sixth of a BUFx4's energy) from the net of the root gates, and each
group of them (the registers, and the data gate on its own) gets a BUFx2 of
its own at its middle, whose edge the slow hold buffers cannot give. Finer
steps of HB1xp67 bring each group's mean arrival at SS to within one step
under its target: the gated registers' mean for registers, and that less
the gate's own insertion for the data gate.

In the top, each region of the spine has a region gate on the spine net of
its column, so that the tree below a region stops with it. Each opens for
the terms below or the core reset.

.. list-table::
   :header-rows: 1

   * - region
     - gates below
     - opens for
   * - merge FIFOs of tile u (8)
     - 16 entry gates (both ports)
     - a transfer on link u, a pop of either FIFO
   * - merge port p (2)
     - 16 next-expected gates, output data and skid data
     - an issue on port p, a held skid entry
   * - allocator valid bits
     - stage A, B and C gates and the answer gate
     - an accepted request, a valid stage, a valid answer
   * - allocator tails (2)
     - 16 tail gates each
     - a grant in its half of the domains
   * - origin control
     - return, output and lap gates
     - a returning beat, a beat in the return stages, an output valid, a
       start beat
   * - relay stage (12)
     - main and skid gates
     - a valid input, a held entry, ready low
   * - top registers
     - capture, counter and response gates
     - an access starting or in its write or read phase, a count step, a
       ring reset

In the allocator, the origin and the relay stages the existing control gate
already opens for every load below it, so it becomes the region gate, and
its own registers (valid bits, ready) sit directly behind it. The origin's
start gate, which runs only until the four beats have started, hangs from
the spine net beside it.

The merge's control gate holds the eligibility, the FIFO counts, the output
and skid valid bits and the link ready bits. It hangs straight from the
spine net and opens while any link is valid, any head is fresh or eligible,
any output or skid entry is held, or any ready is low. A head written into
an empty FIFO is marked fresh on the edge of its transfer, so its
eligibility is computed on the next edge.

The reset synchronizers, the top registers' two synchronizers and the
origin's lap counter run on the free clock. The reset pipe, the register
handshake and the parity injection registers each have a gate that hangs
from the spine net and opens whenever one of its registers would change:
for the pipe, while the synchronized reset is low or any stage differs from
the one ahead of it, for the handshake, for a reset, a request, an access in
flight, an acknowledge not yet taken back or the arming after a reset, and
for the injection, for a reset, a write to it or the origin's clear. Idle
tiles leave their merge FIFOs and relay stages still, so the top's power
falls with the number of busy tiles.

The top's registers on the free clock are few (37, most of them in the
west column) but the tree builder and the balance held them level with the
tiles' registers by trees of BUFx8 and BUFx12f along the spine that ran in
every cycle. Each column's are cut into clusters of at most 16 by place and
hung on a delay line from the spine net, as in the tile, with a BUFx4 for
each cluster of more than 8. Above the first gates of both clocks, at both
levels, every buffer of BUFx8 or larger that drives under 10 fF becomes a
BUFx6f, which at such loads takes about 4 ps more than a BUFx12f and 9 ps
less than a BUFx8 at SS, for half a BUFx12f's energy (Liberty).

Each gate level adds one ICG delay, about 40 ps at SS. The top's registers
sit behind none, one or two gates, and the tree builder balances its sinks
only up to the first gate. The clock-tree stage therefore buffers each net
that clocks registers of the top until their mean arrival at SS meets the
mean of the tiles' registers (the tile pins' arrival plus the middle of the
tile's insertion, from its timing view). A net of more than 16
registers gets a buffer for each cluster of at most 16, by place, because a
BUFx4 reaches 40 ps of slew at TT at about 15 fF (Liberty), which is what 16
clock pins and their local wire come to, and the clock pins may see 60 ps.
One BUFx4 over a whole gate's 32 registers gave up to 80 ps. Clock gates
stay at ICGx5 or smaller, because the DC gates take 6.2 fF at their clock
pin against 2.3 fF, and sized up to them the gates were most of the load of
the trees above.

The port budgets count from the mean arrival of each level's registers, but
at FF a tile's registers clock up to 60 ps after the top's reference
register, while at SS they meet it. Hold into the inputs is therefore
repaired against an input that comes early: in the tile by 30 ps on the
completion inputs and 25 ps on the token, ready and ring inputs, in the top
by 30 ps on the completion, dispatch and ring inputs. The constraints keep
the budgets. Only the repair sees the margin. With the completion's setup
endpoint now at a leaf gate, the completion inputs have the setup to spare.

In the top, the egress ready likewise steers only the data inputs of each
merge port's output and skid registers. Their gates open for an issue or a
held skid entry, and every issue loads the skid entry, which counts only
when the output was held, since no issue comes while it is valid. With the
ready in their enables, the skid gate's clock pin, two gates ahead of the
registers, had left the ready port 10 ps of setup or less.

``clk_ring`` enters on the west edge and has its own small tree through the
ring nodes. Each node has a root gate at the top of its branch, and the ring
master has one more for its return buffer. Below them the gates follow the
same rule as on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - ring gate
     - registers and gates below
     - opens for
   * - node root (each tile's node and node 8)
     - frame state, request, frame and scratch gates
     - a word offered at ``ring_in``, any state but the header wait, a ring
       reset
   * - node frame
     - header and data word
     - a header or data word taken, a response, a ring reset
   * - node scratch
     - ``SCRATCH``
     - a write to ``SCRATCH``, a ring reset
   * - master return root
     - return state, return frame gate
     - a word from tile 7, any state but the header wait, a ring reset
   * - master return frame
     - header and data word of the returning frame
     - a header or data word taken, a ring reset

An idle node therefore clocks only its two synchronizers (core reset and
acknowledge), which stay on the free ring clock, as do the ring reset
synchronizer and pipe in the top. We worked through these cases:

* A word offered on the first edge after a root closes opens it for that
  edge, because the valid enters the enable directly rather than through a
  register.
* A ring reset opens every root for as long as it is low, and the state
  leaves reset through a state other than the header wait, so the release
  edge is clocked too.
* The request, the acknowledge and the core reset are read only in the
  access state, where the root is open. A core reset or an acknowledge that
  changes while a node is closed moves only its synchronizers, and the next
  access reads their current value. An acknowledge left high by a ring reset
  in mid access is still seen, so the next request waits for it to fall.
* The request is high only in the access state, so it needs no term.
* In shift, ``scan_en`` opens every ring gate as it opens the core gates.

Power
-----

The specification bounds idle power at 15 % and two busy tiles at 40 % of
full load. The first budget counted flop clocks alone (about 11 % at idle)
and missed by about 2.5 times, because the clock network above the gates
runs in every cycle. The budget below is split by component instead and is
set against the measured full load of the second revision, 12.14 mW, which
gives 1.82 mW at idle and 4.85 mW with two tiles busy. The columns are the
routed builds at the RTL freeze (14.95 mW at full load), after the first
revision (11.88 mW) and after the second (12.14 mW), all at TT with the
routed parasitics (Idle and two-tile power, second round, builds d0d1746
and K). A saving that also acts at full load lowers the idle limit by 15 %
of itself.

.. list-table::
   :header-rows: 1

   * - component at idle, mW
     - RTL freeze
     - first revision
     - second revision
     - budget
   * - top, trunk from the port to the tile pins
     - 0.15
     - 0.14
     - 0.13
     - 0.13
   * - top, tree above the first gates
     - 1.88
     - 0.30
     - 0.21
     - 0.21
   * - top, region and leaf gates and their trees
     - 0.18
     - 0.04
     - 0.04
     - 0.04
   * - top, registers, logic, ``clk_ring`` network and leakage
     - 0.19
     - 0.18
     - 0.15
     - 0.16
   * - tile, tree above the root gates
     - 0.031
     - 0.048
     - 0.036
     - 0.036
   * - tile, root and region gates and the tree between them
     - 0.080
     - 0.023
     - 0.026
     - 0.026
   * - tile, leaf gates and their trees
     - 0.024
     - 0.017
     - 0.019
     - 0.019
   * - tile, registers and logic
     - 0.094
     - 0.088
     - 0.063
     - 0.064
   * - tile, ``clk_ring`` network and leakage
     - 0.016
     - 0.020
     - 0.012
     - 0.012
   * - block (top and eight tiles)
     - 4.34
     - 2.21
     - 1.78
     - 1.80

The first revision put region gates in the top, two root gates in each
tile and held clock gates at ICGx5 or smaller. The second revision, from a
list of the largest contributors at idle, took the rest that ran in every
cycle:

* each level's free-clock sinks on delay lines of hold buffers, in place of
  the chains of BUFx4 to BUFx12f that held them level;
* buffers of BUFx8 and up on light loads made BUFx6f, above and below the
  tile's gates and above the top's first gates;
* gates on the top's reset pipe, register handshake and parity injection;
* the lanes' bank select loaded only for a beat whose bank holds a set slot;
* a root gate on every ring node and on the ring master's return.

What is left at idle is mostly wire that runs in every cycle, the top's
trunk and spine trees and each tile's token tree as the beats pass. The
trunk and root gates are kept small, and SLVT stays out of the tile flops,
windows and token path.

The table above is for idle right after reset, with every head at 0. After
traffic the heads differ and every beat brings S1 new heads. In the build
of release 1.0 the lane logic behind S1 then switched although no lane was
active, and idle drew 4.11 mW, 33.9 % of full load, with two busy tiles at
61.1 %. The lane head copies and the origin's banked return register
(Tile, Lane heads) hold that logic still. The budget after traffic is set
against the full load of the changed design, 12.49 mW, which gives 1.87 mW
at idle and 4.99 mW with two tiles busy. The figures are the routed build of
the change at TT (power report, Budget after traffic).

.. list-table::
   :header-rows: 1

   * - part at idle after traffic, mW
     - release 1.0
     - changed design
     - budget that closes
   * - top, trunk and tree above the first gates
     - 0.33
     - 0.33
     - 0.33
   * - top, gates below, ``clk_ring`` network and leakage
     - 0.10
     - 0.10
     - 0.10
   * - top, registers and logic (the origin's return path most of the rise)
     - 0.19
     - 0.16
     - 0.10
   * - tile, tree above and between the gates
     - 0.062
     - 0.080
     - 0.062
   * - tile, leaf gates, ``clk_ring`` network and leakage
     - 0.033
     - 0.033
     - 0.033
   * - tile, registers and logic (token hop, lanes, completion path)
     - 0.341
     - 0.194
     - 0.070
   * - block (top and eight tiles)
     - 4.11
     - 3.05
     - 1.86

The budget that closes gives the top its figures right after reset, each
tile's trees release 1.0's figure and each tile's registers and logic their
figure right after reset, which sums to 1.86 mW, 0.015 mW under the limit.
It closes only if the passing heads cost nothing, as when every head is 0.
The always-on clock (the top's trunk and trees above its first gates and
each tile's trees above and between its gates) takes 0.97 mW of it, over
half the limit, and leakage and the gated networks another 0.37 mW.

The changed design misses the limit by 1.18 mW and this budget by 1.20 mW.
The tile's registers and logic are the part that is short, by 0.124 mW a
copy, 0.99 mW over the eight copies, and the tile's trees (0.14 mW over
eight copies) and the top's registers and logic (0.06 mW) make up the rest.
What is left in the tile is the token's movement itself: S1 loads new heads
at every beat, the input and output ports switch with them, and every
passing head is checked for parity and compared with its kept head. The
copies cost a tile about 0.01 mW right after reset (their gates and
``lane_go``), and the denser tile's free-clock and token trees and its
low-threshold cells another 0.01 mW, so idle right after reset rose from
14.6 % to 15.8 % and misses its limit too.

With two tiles busy the top draws 1.70 mW and the busy tiles 1.44 and
1.45 mW, 4.59 mW together. That leaves 0.40 mW of the 4.99 mW limit for the
six idle tiles, 0.068 mW each, against 0.179 mW for an idle tile right after
reset and 0.318 to 0.341 mW measured. The two-tile point is short by
1.53 mW. With the idle tiles at the budget above (0.165 mW), the top and the
busy tiles would have to fall from 4.59 to 4.00 mW. A busy tile draws more
there than a tile at full load (1.15 to 1.24 mW), although both take 1,000
completions per kilocycle, because the two-tile point starts from heads
that are apart and the full-load point from heads together. With the heads
in the same state the busy tile draws within 4 % of a tile at full load
(power report, Busy tiles at two tiles).

Power is read at TT with each level's routed SPEF. The flow writes SPEF for
SS, TT and FF from one extraction, so no corner has its own RC. That leaves
out the RC spread between corners, in the timing of every corner as in power.

The specification bounds static IR drop at 3 % at 1.25 times the full-load
power, which is 3 / 1.25 = 2.4 % at the workload's power. Drops of the two
levels add, so the tile gets 0.6 % and the top 1.8 %.

Resets
------

Every flop is a scan flop with a synchronous reset. ``ord_reset``
synchronizes each reset port in its own clock and pipes it to the units. The
minimum reset length must cover, with both clocks running:

* the core path: two synchronizer stages, the reset pipe to the far tiles and
  one cycle for the clock gates to open, under 16 ``clk_core`` cycles;
* the register handshake: the ring side sees a core reset through a
  two-flop synchronizer on ``clk_ring`` (up to 3 ring cycles, 12 ns), drops
  its request in the next cycle, and the core side sees the request fall
  two core cycles later, about 16 ns in all;
* the ring path: two synchronizer stages and the pipe, under 8 ``clk_ring``
  cycles, then the core side's view of the ring reset.

The specification asks for 88 ``clk_core`` and 20 ``clk_ring`` cycles, 80 ns
at the nominal clocks, which covers each of these with a margin of at least
two times: the ring path with the core side's view of it takes about 36 ns,
the handshake about 18 ns and the core path under 15 ns. The core side of
the handshake also takes no new access after a reset until it has seen the
request low, so a request left over from before the reset is never
performed.

Test
----

Every flop is swapped for its scan twin after the floorplan, and chains are
stitched by location after placement. Chains never mix clocks. Each tile has
one ``clk_core`` chain and one ``clk_ring`` chain. The top has ten chains:
one through each tile's ``clk_core`` flops, one through its own ``clk_core``
flops, and one ``clk_ring`` chain through the tiles in ring order and then
the top.

Last-drop ECO
-------------

After release 1.1 every tile gains ``LAST_DROP`` and ``LAST_DROP_SEQUENCE``
(interface specification, Tile registers). The change is made as a
functional ECO on release 1.1's routed tile, so that the top keeps its
layout. The RTL, model and bench of release 1.1 stay in ``rtl/``,
``model/`` and ``tb/``, and the change is three patches in ``eco/`` that
``make eco-sources`` applies to copies in ``build/eco/src``.

* RTL. The judge stage of ``ord_cpl_in`` learns the domain and sequence
  of the completion that it judges: the sequence joins C3 (12 flops behind
  C3's gate) and a new stage behind a gate of its own holds both (17 flops),
  in step with the counters' steps. ``ord_tile_regs`` holds the last drop
  in 20 flops behind a gate that opens on a drop, a clearing write or core
  reset, and the read multiplexer gains the two addresses. That is 49 flops
  and two clock gates in a tile.
* Layout. The patched RTL is synthesized with release 1.1's script and
  settings. ``eco/cones.py`` takes the new registers and the registers
  whose next state changed (``eco/ord_tile_changed.txt``) from that
  netlist and copies their fan-in cones into the routed tile, back to
  registers and ports, which it finds by name. ``eco/ord_tile.tcl`` then
  builds the cells, sweeps the old read multiplexer, places each new cell
  at the centre of what it connects to (each new gate beside its clock
  source), feeds existing signals to two or more new cells through a
  buffer of their own, hangs new flops of an existing leaf on a copy of
  that leaf's buffer, puts the new flops on the tile's core chain behind
  their nearest chain flop, repairs timing with only new and resized cells
  free to move, and routes the changed nets again. The release's final,
  GDS and view scripts then run on the result in ``build/eco``.
* The tile keeps its ports, pin shapes, pin order and outline, so the top
  keeps its netlist and layout. The top's GDS is merged again with the ECO
  tile's GDS, and its views are written again against the ECO tile's views.
* Sign-off. ``signoff/ord_tile_eco.toml`` and ``signoff/paonia_ord_eco.toml``
  include the same locked limits. The tile's frozen table holds ports,
  pins, pin order and outline against release 1.1's routed DEF, and its
  goals bound the cells added, removed, resized and moved and the nets
  rerouted. The top's frozen table holds ports, netlist, clock tree and
  logic against release 1.1's netlist, and ``make eco-top-unchanged`` holds
  its DEF, netlist and parasitics to release 1.1's byte for byte. The
  equivalence check proves the ECO tile's netlist equal to the patched RTL
  (``make eco``).

Protocol models
---------------

Two Murphi models (``model/murphi``, ``make model``) check the ordering
protocol at the smallest sizes at which requests collide.

* The message model has two tiles, 4-slot windows, runs of up to two and a
  16-number sequence space, with one domain (and a second configuration with
  two domains, 2-slot windows and an 8-number space). It checks slot
  ownership, heads, per-domain order, the cluster of each release, no double
  release and that every granted number can still be released.
* The pipeline model has one tile cycle by cycle (port register, S1 to S5,
  bank, kept head, a 3-entry queue). It checks that no completion is lost,
  none is set after its run was cleared, and the queue never overflows.

They leave out parity, resets, the register ring, the origin, the drop
counters and the relay latency, and the pipeline model has no liveness
check. A two-domain message model at the full small size did not finish in
five minutes and was cut down as above. The models settled these rules,
which the specification and the RTL follow: the kept head loads on the S4
edge for every lane of the beat, occupied or not; a completion is judged in
the cycle it would set its slot; the queue room is all or nothing for a pass
and the queue holds at least 8 entries (16 in the RTL); the clear comes no
later than the descriptor's queue write; and each tile needs one merge
buffer per egress port, since a shared one deadlocks. Eleven seeded faults
(``run.sh --bad``) are each caught.
