Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it, working concrete cases through it. A second reading of the plan added
cases S1 to S4. Each row gives the failing case, its severity, the fix now in
the plan and the specification, and the bench run or layout run that covers
it. Bench runs are named by their ``+test`` argument (testbench README).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Synchronous resets never reach flops behind closed clock gates, so the
       windows keep their start-up contents and release phantom numbers.
     - high
     - Every gate's enable includes its domain's synchronized reset. The
       minimum reset length counts the synchronizer, the reset pipe and one
       gate cycle.
     - ``reset_core``, ``reset_both``; gate-level runs from all ones and
       random starts; the four-state reset simulation
   * - R2
     - An allocator that sees heads once a lap, between tiles 3 and 4,
       halves the usable window, so the rate falls to about 5.8 a cycle.
     - high
     - The allocator takes each head from the merge's next expected
       sequence.
     - ``workload`` (completions per kilocycle)
   * - R3
     - Token stages and lanes clocked on every beat make idle cost 35 to 39 %
       of full load and two busy tiles about 50 %.
     - high
     - S1 holds the beat for the hop and only S5 reloads, lanes clock S2 to
       S4 only for occupied windows, a root gate per tile, no SLVT in tile
       flops.
     - ``idle``, ``two_tiles`` and ``workload`` power on the placed netlist
   * - R4
     - A late resend of a released number sets a clear slot that stands for
       the number 64 later, which is then released without having run.
     - high
     - Each tile keeps the head of each window as its last pass left it and
       drops completions outside [kept head, kept head + 128).
     - ``completions``
   * - R5
     - A completion dropped for bad parity was already accepted, so it is
       never resent and its domain stops for good.
     - high
     - The block reads no completion flags. A missing completion stalls its
       domain until a core reset, and the specification says so.
     - ``completions`` (flags toggling, withheld completion and recovery)
   * - R6
     - A 2 um east strip cannot carry the 126-wire crossing from tile 3 to
       tile 4 on vertical layers.
     - high
     - A 6 um east strip.
     - top global-route congestion map; routed top with no overflow
   * - R7
     - Runs dealt against the ring order wait most of a lap, capping the rate
       near 6.6 a cycle.
     - high
     - The specification states that 8 a cycle holds for ring-order dealing
       and gives the bound for reverse order.
     - ``workload``; ``reverse`` records its rate
   * - R8
     - An injected parity error is carried on by every tile and never
       cleared, so the counts grow by 9 a lap.
     - medium
     - The origin regenerates every parity bit after checking it.
     - ``parity`` (exact counts, clean next lap)
   * - R9
     - A ring frame arriving just after a ring reset is lost without notice,
       and a read in flight over a core reset is never acknowledged.
     - medium
     - ``ring_in_ready`` is low while the ring logic is in reset. Ring nodes
       answer core-register frames with an error during a core reset, and a
       ring reset drops any handshake in flight.
     - ``ring``, ``reset_ring``, ``reset_core``
   * - R10
     - With one merge buffer per tile, a stall on one egress port stops the
       other as soon as a held descriptor reaches a buffer head.
     - medium
     - Two buffers per tile in the merge, one per port. Longer stalls still
       back up into the tile queues, and the specification says so.
     - ``backpressure``
   * - R11
     - One request of at most 8 numbers a cycle gives exactly the target rate
       and no headroom for a refusal.
     - medium
     - A request asks for 1 to 16 numbers.
     - ``workload``, ``window``
   * - R12
     - The merge's and the allocator's one-cycle loops need about 1.07 and
       1.17 ns at the slow corner.
     - medium
     - Eligibility and free counts prepared a cycle ahead, with same-domain
       forwarding.
     - placed timing at SS; ``window`` (back-to-back requests of one domain)
   * - S1
     - After a core reset, a cluster hands over a completion of a packet
       numbered before the reset. The restarted head takes it as the new
       number, which is released before its new packet has run.
     - high
     - Interface rule: clusters are reset with the core, or withdraw every
       completion of a pre-reset number before the reset ends. The block
       keeps no history across a core reset, so it cannot tell the two
       apart.
     - ``reset_core`` (no completion transfers in reset, the first one after
       ready rises is taken)
   * - S2
     - A core reset shorter than the ring side's view of it lets a
       register request raised before the reset be performed after it, while
       the node reports an error.
     - medium
     - The core side takes no new access after a reset until it has seen the
       request low, and the minimum core reset is 88 core and 20 ring cycles.
     - ``reset_core`` (reset in each ring cycle of a handshake)
   * - S3
     - A duplicate that passes the range check while S4 clears its slot sets
       the slot again, and the number 64 later is released without having
       run.
     - high
     - The range and slot checks are made in the cycle that writes the bank,
       against the kept head and slot that S4 updates on the same edge.
     - ``completions`` (duplicate at each cycle offset around a release)
   * - S4
     - A ring reset in mid-frame makes the next word look like a header, so
       the block and its neighbours fall out of step.
     - medium
     - A start-of-frame marker on the ring ports. Every node restarts its
       frame at the marker and drops words until the next one after a reset.
     - ``ring``, ``reset_ring``
