Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it, working concrete cases through it. A second reading of the plan added
cases S1 to S4, a reading of the revised clock and power sections, with
the requirements alone, added C1 to C12, and a reading of the port stage and
the second power revision added P1 to P17. Two readings of the lane head
copies, the origin's banked return register and the budget after traffic,
each with the requirements and the changed plan alone, added V1 to V15. Each row gives the failing case, its severity, the fix now in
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
     - ``idle``, ``two_tiles`` and ``workload`` power on the placed netlist;
       after traffic both ratios are missed (P17)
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
   * - C1
     - A single descriptor written into an idle merge is never judged
       eligible, because eligibility is prepared a cycle ahead and the
       merge's gates close behind the transfer.
     - high
     - The merge's control gate opens while any head is fresh or eligible
       or any link is valid. A head written into an empty FIFO is marked
       fresh on its transfer edge and judged on the next, as at the RTL
       freeze. The plan now gives the control gate's full enable.
     - ``workload``, ``window``, ``backpressure``; gate-level run of the
       routed top
   * - C2
     - With egress ready low, the port region closes while the output
       register holds a descriptor, which is then sent twice or lost.
     - high
     - The output and skid valid bits are registers of the merge's control
       gate, which stays open while an entry is held. The port region
       clocks only the output data, skid data and next-expected registers,
       which load on an issue or a skid move.
     - ``backpressure``
   * - C3
     - The allocator's free count, prepared from the merge's heads while
       the allocator is closed, is stale when the next request arrives.
     - high
     - Stage A reads the heads in the cycle of the request, so no free
       count is held across a closed gate. The plan's table names each
       gate's registers.
     - ``window``, ``workload``
   * - C4
     - The top's register-request synchronizer, under the top registers'
       region gate, gets no edge at idle, so a ring access hangs.
     - high
     - Both synchronizers of the top registers and their handshake run on
       the free clock, as the tile's do. The plan says so.
     - ``ring``, ``reset_ring``
   * - C5
     - A lane that was occupied in one pass and is empty in the next keeps
       its S2 to S4 registers, which then move a head or queue a
       descriptor again.
     - high
     - A lane loads S2 only when its window is occupied, and the lane's
       valid bit travels with the pass and opens S3 and S4. An empty lane
       has no run, and S5 and the kept head take the head from S1. This is
       the RTL freeze's rule and is unchanged.
     - ``completions``, ``workload``; the pipeline model
   * - C6
     - A lap counter below the origin's control gate counts only the
       cycles in which a beat is in the origin, about 20 of 44.
     - medium
     - The lap counter runs on the free clock, and only the measured value
       loads behind the lap gate.
     - ``workload`` (``LAP_CYCLES`` reads 44)
   * - C7
     - The flag that records the request seen low after a reset gets no
       edge once the register gate closes, so every later access is
       refused.
     - medium
     - In the top the flag is on the free clock. In a tile the register
       block is busy until the flag is set, and busy is a term of the main
       root and of the register gate.
     - ``reset_core``, ``reset_ring`` (an access in the first cycles after
       each reset)
   * - C8
     - The idle budget meets 15 % only with a cut in the tiles' registers
       and logic that no change provides.
     - high
     - The budget is now set from the measured breakdown of the revised
       build, and the idle point stays open in the specification's pending
       list with its best figure and cause.
     - ``check-power`` on the routed build (idle, two tiles, workload)
   * - C9
     - The full-load figure of the budget (13.7 mW) was not measured.
     - medium
     - All three points are measured on one routed build, at TT with the
       routed parasitics, and the absolute figures are given before and
       after each change (table of runs).
     - ``check-power``
   * - C10
     - Sums in the budget are off (4.36 mW, 5.18 mW).
     - low
     - The budget table was written again from the measured breakdown.
     - none needed
   * - C11
     - The 260 ps and 250 ps budget lines rest on trees that the revision
       replaces.
     - low
     - The lines were derived again from the routed build of the revised
       structure, with the flat insertion and skew.
     - ``check-flat`` at SS and FF
   * - C12
     - The lists of what opens each gate leave out the reset, so a core
       reset while no beat is in a tile would leave its kept heads stale.
     - medium
     - Every enable includes its domain's reset in the RTL, and the plan's
       tables now say so. ``scan_en`` opens every gate.
     - ``reset_core``; the four-state reset simulation
   * - P1
     - Read as written ("only lanes whose window is occupied clock S2 to
       S4"), each stage gate tests occupancy in its own cycle, so a window
       that fills after S2 makes S3 and S4 count and clear a stale S2.
     - high
     - None needed in the RTL: a lane samples occupancy once, on the S2
       edge, into its active flag, and only that flag opens S3 to S5. The
       plan now says so.
     - ``completions``, ``workload`` (random sets during passes); no
       directed case of a set on the S3 or S4 edge
   * - P2
     - With runs dealt out of ring order, a tile's kept head lags the true
       head by up to 56, and a check of s - h against 64 would drop a
       granted number and stall its domain.
     - high
     - None needed: the range limit is ``WINDOW_SLOTS`` + 64 (128), above
       the largest lag of 56 plus the window. The interface specification
       (Completions) now states the bound. The plan did not state it.
     - ``reverse``, last part: runs of 8 dealt in ring order turned by four
       clusters every 64 numbers on the eight domains of beat 2. The bench
       finds each tile's pass cycle from the releases and reports the largest
       lag of a judging tile's kept head (56, the bound) and 503 accepted
       completions 64 to 91 ahead of it, with none dropped and every number
       released
   * - P3
     - A 30 ps hold pad on the completion inputs in the top on top of the
       tile's 60 ps leaves negative setup on the completion feed-through.
     - high
     - The tile's pad is 30 ps and the top's 30 ps. Measured at the top on
       the routed build, completion setup keeps over 40 ps at SS and hold
       over 40 ps at FF (run record, Port paths).
     - layout run record; sign-off timing of both levels
   * - P4
     - The bank select is formed from the bank's state before the load
       edge, so a slot set on that edge is released a lap later, against
       the plan's text.
     - medium
     - None needed in the RTL: the select also loads for a completion that
       sets a slot of that bank on the load edge. The plan now says so.
     - ``completions``; no directed case
   * - P5
     - The idle budget was 15 % of a stale 13.7 mW full load, and the
       two-tile point had none.
     - medium
     - The Power section's budget is set against the measured full load
       of the revised build, for both points.
     - ``check-power``
   * - P6
     - The FF offset between the top's reference register and the tiles'
       registers also cuts hold on the token, reset and ready paths into
       the tiles, which neither level sees alone.
     - medium
     - The tile repairs hold on its token and ring inputs with a 25 ps
       margin. The ready input kept 31.5 ps without one. Flat hold at FF
       covers every path across the boundary.
     - ``check-flat``; sign-off timing of the top
   * - P7
     - Region gates at the taps clock about 265 ps ahead of the top's
       registers, so dispatch, link and ready terms in their enables lose
       that much setup.
     - medium
     - Not kept: the gates stay at the middle of their loads. Tried, the
       move saved 0.02 mW at idle and cut the ready port's setup into the
       skid gate from 60.7 to 13.7 ps.
     - layout run record (Clock and power revision)
   * - P8
     - The tile's 227 to 303 ps and the flat 65 ps skew cannot both hold.
     - medium
     - The tile figures are the flow's report, early against late derate.
       The flat check takes every register on the late derate and reports
       latest less earliest, which is the figure that the specification's
       120 ps limit is held to.
     - ``check-flat``
   * - P9
     - The reset length's margin of four times does not hold for the ring
       path (about 36 ns with the core side's view).
     - medium
     - Figures corrected: at least two times on every path.
     - ``reset_ring``, ``reset_both`` at the minimum length
   * - P10
     - One BUFx2 may not drive a free-clock group's spread under the clock
       slew limit.
     - low
     - Groups of more than 8 clock pins get a BUFx4. The routed tile's free
       registers see 27 ps at TT.
     - sign-off ``clocks`` (slew) of both levels
   * - P11
     - The claim that no input but the completion valid reaches a gate
       enable in its own cycle is false for the token and ring inputs.
     - low
     - Reworded, with the token's and ring's setup margins.
     - sign-off timing of both levels
   * - P12
     - A ring node whose root closes after its last word may hold its
       output valid high.
     - low
     - None needed: the output valid decodes the send states, and the state
       leaves them on an edge on which the root is open.
     - ``ring``, ``reset_ring``
   * - P13
     - The gate count is 29, not 27, with the merge's control gate and the
       origin's start gate.
     - low
     - Corrected.
     - none needed
   * - P14
     - The die does not follow from the parts that the plan names (0.72 um
       wide and 4.32 um high left over).
     - low
     - Not changed: the outline is the frozen one, and the floorplan check
       holds every layout to it. The remainder is not derived in the plan.
     - ``check-floorplan``
   * - P15
     - M7 runs north-south, so it cannot carry the spine's east-west wires.
     - low
     - Corrected: the spine's links run on M2, M4 and M6.
     - global route overflow of the top
   * - P16
     - The top's balance target is the middle of the tile's insertion from
       its view, not its mean.
     - low
     - Not changed. The port registers of both levels stay inside the
       sign-off's window of their own mean arrival.
     - sign-off ``clocks`` (port skew)
   * - P17
     - At the idle point every head is 0, so S1's head registers and the
       lanes' adders do not toggle. After traffic they would.
     - low, found high once measured
     - The idle run has a second window after traffic has moved every head
       apart, and the two-tile run starts from that state. Release 1.0 drew
       33.9 % idle and 61.1 % with two busy tiles there. Each lane now works
       on a copy of its head that loads only when it will start, and the
       origin's return register is banked by beat (plan, Lane heads), which
       gives 24.5 % and 52.3 %, against 15 % and 40 %. Both stand open.
     - ``check-power`` (point ``idle_after_traffic``), bench ``idle``
       (window ``after_traffic``), ``make power-parts``,
       ``runs/13_power_recovery.rst``; open

Lane head copies and the budget after traffic
---------------------------------------------

The two readings found the same faults where they overlap, and the table
merges them. Neither found a case in which the copies give a wrong result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Idle after traffic draws 3.00 mW, 24.4 % of full load, and misses
       the 1.85 mW limit by 1.15 mW (the build that the plan then gave). The
       budget that closes leaves the token's movement nothing, and no
       measure in the plan removes it.
     - high
     - Not fixed. The miss against the limit is now stated, with the
       part that is short. In the signed-off build idle after traffic is
       24.5 % (3.053 mW against 1.873 mW). It stands open.
     - ``check-power``; ``runs/13_power_recovery.rst``; open
   * - V2
     - Idle right after reset rises from 14.6 % to 15.5 % (15.8 % in the
       signed-off build), over the limit at a point that release 1.0 met.
     - high
     - Not fixed. The plan gives the cause (the copies' gates and
       ``lane_go``, about 0.01 mW a tile, and the denser tile's trees).
     - ``check-power`` (point ``idle``); open
   * - V3
     - Two busy tiles draw 6.45 mW, 52.3 %, against 4.93 mW, and the plan
       gave no budget for the top and the busy tiles.
     - high
     - Not fixed. The plan now says that the top and the busy tiles would
       have to fall from 4.59 to 4.00 mW (signed-off build, 52.3 %).
     - ``check-power`` (point ``two_tiles``); open
   * - V4
     - A busy tile at two tiles draws 1.43 mW, more than a tile at full
       load (1.14 to 1.23 mW), although both take one completion a cycle.
     - medium
     - Not resolved. Both runs give 1,000 completions per kilocycle a busy
       tile (bench figures). The plan states the difference and that its
       cause is not known.
     - bench ``workload`` and ``two_tiles``; open
   * - V5
     - The plan did not say when a lane's active flag falls. A flag left
       set would make a later beat read a stale copy.
     - medium
     - Stated: the S2 gate opens again in the output cycle of a working
       pass and clears the flag.
     - assertion ``lane_head_loaded`` (copy equal to S1 while the lane
       starts or works) in every bench run
   * - V6
     - The copies' gates and the origin's bank gates were said to open
       only on their load edges, without the reset and shift terms.
     - medium
     - Stated: they open in reset and shift like every gate.
     - ``reset_core``, ``reset_both``; ``check-scan``; the four-state
       reset simulation
   * - V7
     - ``lane_go`` reaches a gate enable from the token input and C3 in the
       cycle before the S1 edge, and the copy is clocked a gate later than
       S1. The plan gave no slack.
     - medium
     - Stated: ``lane_go`` takes the same registered terms as
       ``s1_select``, not the judgment. In the signed-off tile its worst
       path (``tok_in_beat[0]`` to lane 5's copy gate) has +31.8 ps at SS.
     - sign-off ``slack`` of the tile
   * - V8
     - What a working lane does with a head that fails parity was not
       stated.
     - medium
     - Stated: as before, the copy carries the bad parity bit, the
       predicted parity keeps the mismatch, and every later tile counts it.
     - ``parity``
   * - V9
     - The origin's four checks hold their banks for a lap, so a count taken
       at any other time than the return would count one error many times.
       Where an injection enters was not stated.
     - medium
     - Stated: the count takes the returning bank's checks once, in the
       cycle after the return, and the injection enters the output
       register's parity after the regeneration.
     - ``parity`` (``ORIGIN_PARITY_ERRORS``, ``PARITY_INJECT``)
   * - V10
     - No area was given for the change against the frozen outline.
     - medium
     - Stated: the tile's cells grow from 3,004 to 3,059 um2, at 68.9 %
       utilization in the frozen outline.
     - ``check-floorplan``
   * - V11
     - The clear mask was said to be shifted by the offset, which would
       leave slots set at the window's wrap.
     - medium
     - Wording: the mask is rotated by the offset, modulo the window, as
       before.
     - ``window``, ``workload`` (heads cross the wrap in every run)
   * - V12
     - The copy's input, the kept head of a working lane (which loads the
       adder's result, not a head compared with S1) and the kept heads at an
       idle pass were not stated.
     - low
     - Stated in the plan.
     - ``completions``, ``window`` (duplicates against released numbers)
   * - V13
     - C2's S1 operand follows the heads at idle although C2 is empty.
     - low
     - Not changed: it is one 12-bit compare behind an 8:1 mux, and the
       whole completion path, kept-head compares included, draws 0.019 mW
       a tile after traffic.
     - ``make power-parts``
   * - V14
     - Several rounded figures in the budget text did not match the table.
     - low
     - The budget was written again from the power report's figures.
     - none needed
   * - V15
     - The plan cited a file by name.
     - low
     - Cited by title and section.
     - none needed
