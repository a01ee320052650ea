Paonia-ord power
================

The block's power is given at the specification's load points for the
routed build, at TT (0.70 V, 25 C) with the routed parasitics of each level.
All figures on this page come from the run of ``make check-power`` in the
sequential ``make signoff`` of commit 7fd97a9 (``runs/14_signoff.rst``),
unless a row names another run. The release run of release 1.1 (commit
41d0e3f, the same design, ``runs/16_release_1_1.rst``) gave the same table
to the microwatt. ``runs/13_power_recovery.rst`` gives the builds on
the way there.

Load points
-----------

The specification's idle point is the token circulating with no
completions, whatever traffic came before. We measure it twice in the same
bench run: right after reset, when every head is 0, and after traffic has
taken the 32 heads to non-zero values that all differ, with nothing in
flight. The target is judged at the higher of the two.

Full load is also measured twice. The workload run starts from reset with
the 32 heads together. The run ``workload_apart`` first moves every head
apart as the idle run does, lets the queues settle for 512 cycles and then
takes 2400 cycles at 8000 completions per kilocycle. Heads that are apart
cost more (Busy tiles at two tiles), so this is the block's sustained peak
and the load of the IR drop check. The ratios keep the full load from reset
as their denominator, because it is the lower and so gives the stricter
ratios. The heads-apart row below comes from the release run of release
1.3 (``runs/21_release_1_3.rst``), whose ECO design drew 13.230 mW at full
load from reset. Its share is taken to that figure.

.. list-table::
   :header-rows: 1

   * - point
     - top's own logic
     - one tile copy
     - block
     - of full load
     - limit
   * - full load (``workload``)
     - 2.918 mW
     - 1.152 to 1.241 mW
     - 12.487 mW
     - 100 %
     -
   * - full load, heads apart (``workload_apart``, ECO design)
     - 4.317 mW
     - 1.440 to 1.472 mW
     - 15.989 mW
     - 120.9 % of 13.230 mW
     -
   * - idle right after reset (``idle``)
     - 0.538 mW
     - 0.178 to 0.180 mW
     - 1.972 mW
     - 15.8 %
     - 15 %
   * - idle after traffic (``idle_after_traffic``)
     - 0.603 mW
     - 0.306 to 0.307 mW
     - 3.053 mW
     - 24.5 %
     - 15 %
   * - two tiles busy (``two_tiles``)
     - 1.696 mW
     - 1.443 and 1.451 mW busy, 0.318 to 0.341 mW idle
     - 6.527 mW
     - 52.3 %
     - 40 %

The block is the top's own logic and the eight tile copies, each copy
annotated from its own activity. Neither idle nor two busy tiles meets its
limit, and both stand open in ``signoff/pending``. Release 1.0 drew 4.113 mW
after traffic (33.9 %) and 7.412 mW with two tiles busy (61.1 %), and 1.776
mW right after reset (14.6 %).

Heads at idle
-------------

Once traffic has moved the heads apart, each of the four beats brings S1
eight other heads at every pass. In release 1.0 the lane logic behind S1
(rotator, clear mask, adder, carry chain, S5 and the descriptor inputs,
7,108 cells of the tile) switched with them although no lane was active,
0.198 mW a copy (``runs/12_idle_after_traffic.rst``). Each lane now works
on a copy of its head that loads only when the lane will start (plan, Lane
heads), and the origin keeps its return register in four banks, one a beat.
After traffic the mean tile copy fell from 0.436 to 0.306 mW and the top's
own logic from 0.626 to 0.603 mW.

What still switches with the heads is the token's movement: the input
ports' fan-out to S1 and the copies, S1's fan-out to the output ports, the
parity check of every head and the compares of every head with its kept
head. ``make power-parts`` splits the register and logic power of tile copy
0 and of the top by the part of the design that drives each cell, shared
equally where several parts drive a cell (dynamic power, mW):

.. list-table::
   :header-rows: 1

   * - part
     - idle after reset
     - idle after traffic
   * - tile, token hop (ports, S1, hop, parity)
     - 0.055
     - 0.138
   * - tile, lanes
     - 0.000
     - 0.015
   * - tile, completion path (kept heads and their compares)
     - 0.002
     - 0.019
   * - tile, core reset (its share of S1's reset gating)
     - 0.005
     - 0.014
   * - tile, ring node and counters
     - 0.007
     - 0.007
   * - top, origin
     - 0.073
     - 0.118
   * - top, reset pipe
     - 0.014
     - 0.034
   * - top, other units
     - 0.010
     - 0.011

The core reset's share is logic that it drives together with S1, such as
the reset gating at S1's inputs, so the token's share is a lower bound.

Budget after traffic
--------------------

The budget is set against the present full load, 12.487 mW, which gives
1.873 mW at idle and 4.995 mW with two tiles busy. The measured column is
the build above, with the tile figures the mean of the eight copies.

.. list-table::
   :header-rows: 1

   * - part at idle after traffic, mW
     - measured
     - budget that closes
     - rests on
   * - top, trunk and tree above the first gates
     - 0.334
     - 0.334
     - clock classes, measured
   * - top, gates and trees below them, ``clk_ring`` network, leakage
     - 0.104
     - 0.104
     - clock classes and leakage, measured
   * - top, origin, registers and logic
     - 0.118
     - 0.073
     - the origin right after reset
   * - top, other units, registers and logic
     - 0.047
     - 0.027
     - right after reset
   * - tile, tree above and between the gates
     - 0.080
     - 0.062
     - release 1.0's tile
   * - tile, leaf gates, ``clk_ring`` network, leakage
     - 0.033
     - 0.033
     - measured
   * - tile, token hop and its share of the core reset, registers and logic
     - 0.152
     - 0.060
     - right after reset
   * - tile, lanes, completion path and the rest
     - 0.042
     - 0.010
     - right after reset
   * - block (top and eight tiles)
     - 3.053
     - 1.858
     -

The budget that closes sums to 1.858 mW, 0.015 mW (0.8 %) under the limit,
and only if the passing heads cost nothing, as when every head is 0, and
the tile's trees come back to release 1.0's figure. The always-on clock
alone, the top's trunk and tree above its first gates and each tile's trees
above and between its gates, takes 0.97 mW, over half the limit.

Idle misses the limit by 1.18 mW. The part that is short is the tile's
token hop: 0.152 mW a copy against 0.060, 0.74 mW over eight copies. The
tile's other registers and logic (0.26 mW over eight copies), its trees
(0.14 mW) and the top's units (0.07 mW) make up the rest of the 1.20 mW by
which it misses the budget. A head has to pass every tile, so the token hop
can only come down by moving fewer bits at each beat (the token's format is
fixed by the interface), and the trees only with a clock structure that we
have not found (``runs/13_power_recovery.rst``, A4).

With two tiles busy, the top draws 1.696 mW and the busy tiles 1.443 and
1.451 mW, 4.590 mW together. That leaves 0.405 mW of the limit for the six
idle tiles, 0.068 mW each, against 0.179 mW for a tile right after reset and
0.318 to 0.341 mW measured. The two-tile point misses by 1.53 mW. With the
idle tiles at the budget above (0.165 mW), the top and the busy tiles would
have to fall from 4.59 to 4.00 mW at the full completion rate, which no
attempt so far touches. A busy tile there draws more than a tile at full
load (1.152 to 1.241 mW), although both take 1,000 completions per
kilocycle, because the two-tile point starts from heads that are apart and
the full-load point from heads together (Busy tiles at two tiles).

Busy tiles at two tiles
-----------------------

A busy tile copy draws 1.443 and 1.451 mW at the two-tile point and 1.152 to
1.241 mW at full load. The load on the copy is the same. Copy 0 takes 44
completions a lap at both points, the token laps 22.7 times a kilocycle at
both (44 cycles a lap), and each pass of a beat through copy 0 releases 11
slots on average. Only the heads' progress differs. Over all copies they
advance 351 numbers a lap at full load and 88 at two tiles, 11.0 and 2.75 a
domain.

What differs between the two windows is the heads. The full-load run starts
right after reset, and its 32 heads move together from 0. The two-tile run
first moves every head apart (Load points). We ran both tests again from a
copy of the testbench with the heads in three states (``runs/17_busy_tile.rst``), with the check's
seeds, windows and power script, and read copy 0:

.. list-table:: Tile copy 0, mW
   :header-rows: 1

   * - heads
     - full load
     - two tiles busy
   * - together, as after reset
     - 1.152 (power check)
     - 1.134
   * - apart, on multiples of 8
     - 1.350
     - 1.303
   * - apart, as in the power check
     - 1.374
     - 1.443 (power check)

With the heads in the same state, a busy copy at two tiles draws 1.6 % and
3.5 % less than at full load, or 5.0 % more with the check's heads. Moving
the heads apart adds 0.22 mW to copy 0 at full load and 0.31 mW at two
tiles. With the check's spread the full-load run reaches only 7,675
completions per kilocycle against the bench's 8,000, so that cell carries 5 %
fewer completions. With the heads on multiples of 8 it reaches 8,000. The
idle copies at two tiles behave in the same way. Copy 7 draws 0.207 mW with
the heads together and 0.318 mW in the check.

Heads that are apart cost a busy copy in two ways, both seen in the activity
of copy 0 (tables below):

* Values. Each beat brings S1 eight heads that differ from those of the beat
  before, 169 bits a lap against 23, about as many as in the idle window
  after traffic (163). The token output switches 284 bits a lap against 47,
  and every head-copy load now changes the copy. The token hop with the core
  reset's share rises from 0.121 to 0.224 mW, the completion path (kept
  heads and their compares) by 0.049 mW and the descriptor queue by
  0.023 mW. This is the token's movement that the budget after traffic
  already counts.
* Split runs. Copy 0 releases its 44 slots a lap in 11.0 lane starts instead
  of 6.3. Of these, 3.0 release nothing, and a start with a run releases 5.6
  slots against 6.9. In every start with run 0 the head stood in a block
  dealt to cluster 1 while copy 0 held a later block of the same domain. Set
  slots stay in the banks more than twice as long (56 held on average
  against 24), so the idle lanes' window muxes switch 47 bits a lap against
  16, the run registers 78 against 15 and S5 50 against 7. The lanes rise
  from 0.057 to 0.156 mW.

At full load with the check's heads the runs split less (7.3 starts a lap,
1.5 of them with run 0, lanes 0.102 mW). That difference in the lanes,
0.054 mW, is most of the 0.069 mW by which the busy copy at two tiles
exceeds full load with the same heads. We take the cause to be the order of
the blocks against the ring. At full load a run that stops at a block
boundary goes on in the next copy in the same lap. At two tiles, a block
that copy 0 holds while the head still waits in a block of cluster 1 is
released a lap later at the earliest, and its lane starts at every pass of
its beat until then. With the heads together no lane started with run 0 in
either test, which fits every domain's requests of 16 numbers then beginning
on a block of cluster 0. This explanation is inferred from the counts, and
no single domain was traced.

The clock network is not the cause. It rises by 0.018 mW. The root,
completion and registers gates are open in every cycle at both points,
because a completion arrives every cycle, and the token, S1 and bank gates
keep their duty. The gates that open more often are those that follow the
extra starts: the lanes' gate, the lanes' S2 gates, the head copies' gates
and the queue's gate.

.. list-table:: Activity of tile copy 0, per lap unless noted
   :header-rows: 1

   * - figure
     - full load (check)
     - two tiles busy (check)
     - two tiles, heads together
   * - completions taken
     - 44.0
     - 44.0
     - 44.0
   * - heads' advance, all copies
     - 351
     - 88
     - 89
   * - slots cleared (runs released)
     - 44.0
     - 44.3
     - 44.0
   * - set slots held, mean
     - 24
     - 56
     - 24
   * - lane starts
     - 6.3
     - 11.0
     - 6.3
   * - lane starts with run 0
     - 0
     - 3.0
     - 0
   * - head-copy loads
     - 6.4
     - 11.0
     - 6.3
   * - head-copy bits changed
     - 5.6
     - 53.9
     - 5.2
   * - S1 head bits changed
     - 23
     - 169
     - 24
   * - token output head bits changed
     - 47
     - 284
     - 47
   * - window mux bits of idle lanes
     - 16
     - 47
     - 15
   * - rotator output bits
     - 101
     - 116
     - 98
   * - clear mask bits
     - 88
     - 89
     - 88
   * - run register bits
     - 15
     - 78
     - 15
   * - S5 head bits
     - 7
     - 50
     - 7
   * - kept-head bits
     - 24
     - 36
     - 24
   * - toggles, token hop
     - 123
     - 434
     - 124
   * - toggles, lanes
     - 135
     - 304
     - 134
   * - toggles, completion path
     - 809
     - 973
     - 807
   * - toggles, banks
     - 88
     - 88
     - 88
   * - toggles, descriptor queue
     - 145
     - 262
     - 144
   * - toggles, registers and ring node
     - 93
     - 94
     - 93
   * - toggles, output ports
     - 134
     - 447
     - 133
   * - toggles, clock gate outputs
     - 1,114
     - 1,178
     - 1,113
   * - lanes' gate open, % of cycles
     - 19.0
     - 25.6
     - 18.8
   * - lane S2 gates open, %
     - 3.6
     - 6.3
     - 3.6
   * - head-copy gates open, %
     - 1.8
     - 3.1
     - 1.8
   * - queue gate open, %
     - 19.6
     - 23.8
     - 19.5
   * - bank gates open, %
     - 25.4
     - 25.7
     - 25.4
   * - token gate open, %
     - 54.6
     - 54.5
     - 54.5
   * - S1 gate open, %
     - 9.1
     - 9.1
     - 9.1
   * - root, completion and registers gates open, %
     - 100
     - 100
     - 100

The toggles are grouped as ``make power-parts`` groups the drivers
(``checks/power/parts.tcl``), with the output ports and clock gates apart.

.. list-table:: Power of tile copy 0 by part, registers and logic, mW
   :header-rows: 1

   * - part
     - full load (check)
     - full load, heads apart
     - two tiles busy (check)
     - two tiles, heads together
   * - token hop (ports, S1, hop, parity)
     - 0.090
     - 0.177
     - 0.175
     - 0.090
   * - core reset, its share
     - 0.030
     - 0.049
     - 0.049
     - 0.030
   * - lanes
     - 0.057
     - 0.102
     - 0.156
     - 0.059
   * - completion path
     - 0.341
     - 0.381
     - 0.390
     - 0.333
   * - banks
     - 0.135
     - 0.135
     - 0.135
     - 0.127
   * - descriptor queue
     - 0.058
     - 0.075
     - 0.080
     - 0.056
   * - registers and ring node
     - 0.049
     - 0.047
     - 0.049
     - 0.049
   * - clock network (all classes)
     - 0.385
     - 0.401
     - 0.402
     - 0.384
   * - leakage
     - 0.007
     - 0.007
     - 0.007
     - 0.007
   * - tile copy
     - 1.152
     - 1.374
     - 1.443
     - 1.134

The two-tile excess is therefore not a property of busy tiles. It is the
cost of heads that are apart, which the two-tile point pays and the
full-load point, as measured, does not. The full-load reference is the low
case for the same reason. With the heads apart a copy at full load draws
1.350 to 1.399 mW (copies 0 and 7, both spreads), against 1.152 to
1.241 mW in the check. The block at full load with the heads apart is now
the fifth point of the check (Load points).

Next candidate
~~~~~~~~~~~~~~

The split runs point to the lanes' start. A lane starts when its window in
the beat's bank holds any set slot. Starting it only when the slot at its
head is set would remove the 3.0 starts a lap that release nothing. Run-0
hops carry 24 % of the S2 to S5 register toggles of copy 0 at two tiles and
28 % of those stages' gate pulses. Applied to the lanes' register and logic
power (0.156 mW), this gives at most 0.037 mW a busy copy, because the head
copies and rotators that the change keeps are in that figure. The start
would then wait for the rotator's output in the S1 cycle, which the S2
gates' enables do not see today, so timing is a risk.

For the token's movement we estimated, in the same way, the variant that
``runs/13_power_recovery.rst`` left untried: S1 in four banks, one a beat,
with S1 itself kept for the output ports. The banks would take over S1's
fan-out other than the output path and the completion path's head read
(``checks/power/s1_fanout.tcl``), whose power falls with the bits that the
banks change (none after traffic, 22 % of S1's at two tiles). The banks'
clock pins take S1's power right after reset, their data scales like the
fan-out, and their D pins cost four times what the lanes' 104 unclocked
head-copy flops cost after traffic (0.002 mW). At two tiles the fan-out
also holds cells that other inputs switch, so the saving there is high.
The banks' gates and tree, and 416 more flops in the frozen outline, are
not in the estimate.

.. list-table:: Estimated saving of the block, mW (``checks/power/bank_estimate.py``)
   :header-rows: 1

   * - change
     - idle after traffic
     - two tiles busy
     - full load
   * - lanes start only on a set head slot
     - 0 (no lane starts)
     - 0.074 at most (6.453 mW, 51.7 %)
     - not estimated
   * - S1 in four beat banks, S1 kept for the output
     - 0.120 (2.933 mW, 23.5 %)
     - 0.044 (6.483 mW, 51.9 %)
     - -0.169

Neither change closes a limit. Idle after traffic misses by 1.18 mW and the
two-tile point by 1.53 mW.

What was measured and what was inferred:

* Measured: every figure in the first three tables. The counts come from
  the check's windows and from our runs' windows, cut by
  ``checks/power/activity.py``. The window mux, rotator output and clear mask
  are evaluated per cycle from the registers that feed them
  (``checks/power/busy_compare.py``). The power comes from the check's own
  scripts on the routed tile at TT, with the other pins' activity propagated
  through the cells as in the check.
* Inferred: the order of the blocks against the ring as the reason for the
  split runs, and both estimates, which scale measured power by measured
  activity.
* The extra runs use a bench option that ``checks/power/heads.patch`` adds to a copy of the testbench (``+heads=together``,
  ``+heads=aligned`` and, for the workload, ``+heads=apart``). The full-load
  run with the check's spread ended in ``BENCH FAIL`` on its rate alone
  (7,675 of 8,000 per kilocycle), and its window was cut with
  ``activity.py``'s functions without the pass check. Every other run ended
  in ``BENCH PASS``. The rebuilt bench gave the sign-off's port digests for
  both tests, and the same two-tile window byte for byte.
* Not measured: the top and the block in our runs, copies other than 0
  and 7, and other seeds.

Where the power goes
--------------------

Each cell is sorted by its place in the clock network (Project checks,
Power). In mW:

.. list-table::
   :header-rows: 1

   * - class
     - top, full load
     - top, idle after reset
     - top, idle after traffic
     - top, two tiles
     - tile, full load
     - tile, idle after reset
     - tile, idle after traffic
     - idle tile, two tiles
   * - clock trunk, port to tile pins
     - 0.133
     - 0.133
     - 0.133
     - 0.133
     - 0
     - 0
     - 0
     - 0
   * - clock tree above the first gates
     - 0.201
     - 0.201
     - 0.201
     - 0.201
     - 0.047
     - 0.047
     - 0.047
     - 0.047
   * - clock gates and tree between gates
     - 0.126
     - 0.019
     - 0.019
     - 0.061
     - 0.145
     - 0.033
     - 0.033
     - 0.033
   * - leaf clock gates and their trees
     - 0.458
     - 0.030
     - 0.030
     - 0.217
     - 0.185
     - 0.016
     - 0.018
     - 0.019
   * - ``clk_ring`` network
     - 0.040
     - 0.040
     - 0.040
     - 0.040
     - 0.008
     - 0.008
     - 0.008
     - 0.008
   * - registers
     - 0.729
     - 0.067
     - 0.076
     - 0.397
     - 0.408
     - 0.032
     - 0.059
     - 0.066
   * - combinational logic
     - 1.218
     - 0.033
     - 0.089
     - 0.633
     - 0.353
     - 0.037
     - 0.135
     - 0.139
   * - leakage
     - 0.014
     - 0.015
     - 0.015
     - 0.014
     - 0.007
     - 0.007
     - 0.007
     - 0.007

The tile columns are copy 0 (busy at two tiles) and, for two tiles, copy 7.
Right after reset a tile copy draws 0.179 mW against release 1.0's 0.157
mW. The copies' gates and ``lane_go`` add about 0.01 mW. The denser tile
(68.9 % in the frozen outline against 67.6 %) has more low-threshold cells,
and its free-clock registers lie far apart and now have two drive cells, so
its tree above the gates draws 0.047 mW against 0.036. Idle right after reset
is therefore 15.8 % of full load, over its limit too.

Activity
--------

Each point is a testbench run built in Verilator under
``checks/power/paonia_ord_power.sv``, which dumps the design under test,
with ``+idle_data=hold`` (senders hold their data lines while valid is low,
as the interface specification's section Power assumes).

.. list-table::
   :header-rows: 1

   * - point
     - run and seed
     - window
     - activity file
   * - full load
     - ``+test=workload +seed=1``
     - ``steady``, 383 to 2564 ns (2400 cycles)
     - ``build/checks/power/workload/window.vcd``
   * - full load, heads apart
     - ``+test=workload_apart +seed=5``
     - ``steady``, 3168 to 5350 ns (2400 cycles)
     - ``build/checks/power/workload_apart/window.vcd``
   * - idle right after reset
     - ``+test=idle +seed=2``
     - ``steady``, 118 to 2051 ns (2127 cycles, one register read of
       ``LAP_CYCLES`` inside)
     - ``build/checks/power/idle/window.vcd``
   * - idle after traffic
     - ``+test=idle +seed=2``
     - ``after_traffic``, 6671 to 8511 ns (46 laps, 2024 cycles)
     - ``build/checks/power/idle_after_traffic/window.vcd``
   * - two tiles busy
     - ``+test=two_tiles +seed=3``
     - ``steady``, 2405 to 4586 ns (2400 cycles)
     - ``build/checks/power/two_tiles/window.vcd``

Before the window ``after_traffic``, the idle run deals runs in ring order
until each domain's head reaches a target of its own, drawn between 64 and
1023 numbers past its head so that no two targets are equal and none is 0,
and then drains. The bench asserts that the 32 heads are non-zero and all
differ (figure ``heads_apart``) and that nothing transfers on the core ports
in the window. The two-tile run moves its heads apart in the same way before
its clusters 0 and 1 start.

``make power-tables`` rebuilds the five activity files from the bench runs
and the power tables from them. Only the named window of each run is kept.
The dump annotates, for each tile copy, the outputs of its flops, clock gates
and ports, and for the top its own flops, clock gates and ports and the
tiles' port pins (42,630 pins in all). Every other pin, about 893,000 at full
load over all copies, gets its activity by propagation through the cell
functions. Glitches on propagated nets are not counted.

IR drop
-------

``check-ir`` scales the static drop of each level's sign-off run to full
load, with the hungriest tile copy for every tile, and adds the levels,
whose rails are in series. It is an upper bound. Full load is the point with
the higher block total of the two full-load points, for both levels. The
table below is the sign-off run of commit 7fd97a9, which took the full load
from reset.

.. list-table::
   :header-rows: 1

   * - rail
     - tile, full load
     - top, full load
     - block, 1.25 times full load
     - limit
   * - ``VDD``
     - 0.334 %
     - 0.867 %
     - 1.501 %
     - 3 %
   * - ``VSS``
     - 0.245 %
     - 0.991 %
     - 1.545 %
     - 3 %

In the release run of release 1.3, ``check-ir`` took ``workload_apart``
(15.989 mW against 13.230 mW). The factor was 1.957 (window 1.654, copy
1.183 from copy 4's 1.472 mW over copy 0's 1.244 mW at the workload).

.. list-table::
   :header-rows: 1

   * - rail
     - tile, full load
     - top, full load
     - block, 1.25 times full load
     - limit
   * - ``VDD``
     - 0.374 %
     - 0.955 %
     - 1.662 %
     - 3 %
   * - ``VSS``
     - 0.274 %
     - 1.110 %
     - 1.729 %
     - 3 %

Note that the top's own logic rises more than the tile copies with the
heads apart (4.317 against 2.918 mW, 1.48 times), while the factor follows
the copies. Scaled by 1.48 instead, the top's ``VSS`` drop would be 1.39 %
and the block's 2.08 % at 1.25 times full load, still within both limits.
The top's logic rises this much because the bench's balancer then sends
almost one request a cycle, mostly of single runs (Sustained rate after
traffic, run record).

Other heads after traffic
-------------------------

The check's runs hold one set of heads after traffic (seed 2 for the idle
run, seed 3 for the two-tile run). The same check was run for seeds 4, 5
and 6 in both runs, on a working build of commit 7fd97a9 whose routed DEF
and SPEF files equal those of the sign-off clone, each into a folder of its
own::

    make check-power CHECKS_BUILD=build/checks-seedN power_seed_idle=N power_seed_two_tiles=N

Every run moved all 32 heads apart (``FIGURE heads_apart 32`` in both bench
logs) and ended in ``BENCH PASS``. The full load is the workload's (seed 1)
in all four, 12.487 mW.

.. list-table::
   :header-rows: 1

   * - seed
     - idle after reset
     - idle after traffic
     - two tiles busy
   * - 2 / 3 (sign-off run)
     - 1.972 mW, 15.8 %
     - 3.053 mW, 24.5 %
     - 6.527 mW, 52.3 %
   * - 4
     - 1.974 mW, 15.8 %
     - 2.998 mW, 24.0 %
     - 6.468 mW, 51.8 %
   * - 5
     - 1.972 mW, 15.8 %
     - 3.043 mW, 24.4 %
     - 6.437 mW, 51.6 %
   * - 6
     - 1.973 mW, 15.8 %
     - 3.065 mW, 24.5 %
     - 6.498 mW, 52.0 %

All four miss both limits, and the spread is under a point.

What was not measured
---------------------

* Power at SS or FF. Leakage at SS is several times that at TT.
* Corner-specific parasitics: the three SPEF files of the flow carry one
  extraction, so TT reads the same RC as the other corners.
* Dynamic IR drop. Only static drop is measured.
* Idle after the worst traffic. Four random sets of heads gave 24.0 to
  24.5 % idle and 51.6 to 52.3 % with two tiles busy (Other heads after
  traffic). Heads that differ in more bits from beat to beat switch more of
  the token hop.
* Glitch power. Activity is propagated through the cells without delays.
