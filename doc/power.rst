Paonia-ord power
================

The block's power is given at the specification's load points for the
routed build, at TT (0.70 V, 25 C) with the routed parasitics of each level.
All figures on this page come from the run of ``make check-power`` in the
sequential ``make signoff`` of commit 7fd97a9 (``runs/14_signoff.rst``),
unless a row names another run. ``runs/13_power_recovery.rst`` gives the builds on
the way there.

Load points
-----------

The specification's idle point is the token circulating with no
completions, whatever traffic came before. We measure it twice in the same
bench run: right after reset, when every head is 0, and after traffic has
taken the 32 heads to non-zero values that all differ, with nothing in
flight. The target is judged at the higher of the two.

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
kilocycle, and we have not found why.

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

``make power-tables`` rebuilds the four activity files from the bench runs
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
whose rails are in series. It is an upper bound.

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
