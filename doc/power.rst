Paonia-ord power
================

The block's power is given at the specification's load points for the
routed build, at TT (0.70 V, 25 C) with the routed parasitics of each level.
All figures on this page come from the run of ``make check-power`` in the
sequential ``make signoff`` of commit fa4f0ff in a clean clone
(``runs/12_idle_after_traffic.rst``), whose layout equals that of release
1.0 (commit b2b0930), unless a row names another run.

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
     - 2.803 mW
     - 1.118 to 1.208 mW
     - 12.137 mW
     - 100 %
     -
   * - idle right after reset (``idle``)
     - 0.521 mW
     - 0.156 to 0.158 mW
     - 1.776 mW
     - 14.6 %
     - 15 %
   * - idle after traffic (``idle_after_traffic``)
     - 0.626 mW
     - 0.412 to 0.443 mW
     - 4.113 mW
     - 33.9 %
     - 15 %
   * - two tiles busy (``two_tiles``)
     - 1.682 mW
     - 1.471 and 1.510 mW busy, 0.448 to 0.476 mW idle
     - 7.412 mW
     - 61.1 %
     - 40 %
   * - IR drop point
     - 3.504 mW
     - 1.510 mW
     - 15.171 mW
     - 125 %
     -

The block is the top's own logic and the eight tile copies, each copy
annotated from its own activity. The IR drop point scales full load by 1.25
at both levels.
Idle power meets its limit only right after reset, and two busy tiles miss
theirs. Both are open (``signoff/pending``).

Release 1.0 gave 14.6 % idle and 38.7 % for two busy tiles (4.693 mW). Its
two-tile run started from heads at 0, and its idle window was the one right
after reset, so neither figure holds for a block that has carried traffic.

Idle after traffic
------------------

After reset every beat carries eight heads of 0, so S1's head registers in
each tile load the same value at every pass. Once the heads differ, each of
the four beats brings eight other heads, and S1 loads new values at every
beat pass even though no lane is active. The toggles in the idle run's two
windows (2127 cycles after reset, 2024 after traffic), counted over the
activity files by ``make power-head-cone`` and summed over the eight tile
copies, show this:

.. list-table::
   :header-rows: 1

   * - register bits
     - toggles after reset
     - toggles after traffic
   * - ``s1_head`` (each tile)
     - 768
     - 61,120
   * - ``tok_in_head``, ``tok_out_head`` (tile ports)
     - 768 each
     - 61,120 each
   * - ``s1_parity`` and the token parity ports
     - 64 each
     - 4,480 each
   * - ``u_origin.return_head``, ``u_origin.tok_out_head``
     - 96 each
     - 7,640 each

No other register, clock gate or port toggles more often after traffic.
Those driven by the clocks toggle in proportion to the windows' lengths, and
the ring node's registers less, because the window after reset holds the
register read of ``LAP_CYCLES``. The fan-out of the S1 head and parity registers through logic, up
to the next register, is 7,108 cells of the tile. For tile copy 0,
``make power-head-cone`` gives (dynamic power, mW):

.. list-table::
   :header-rows: 1

   * - group
     - idle after reset
     - idle after traffic
   * - fan-out of the S1 heads
     - 0.000
     - 0.198
   * - registers
     - 0.034
     - 0.060
   * - all other cells, the clock network included
     - 0.118
     - 0.148

So about four fifths of each tile's rise is logic that the S1 heads drive
while no lane is active, and most of the rest is the S1 registers
themselves and the logic ahead of them on the token ports. The top's own
logic rises by 0.105 mW (the origin's head registers and the relay wires).
Glitches are not counted, so these are lower bounds for a given activity.
The 40 largest contributors at this point are listed in the run record; they
are clock cells as after reset, because the rise is spread over thousands of
small logic cells.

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
     - 0.129
     - 0.129
     - 0.129
     - 0.129
     - 0
     - 0
     - 0
     - 0
   * - clock tree above the first gates
     - 0.205
     - 0.205
     - 0.205
     - 0.205
     - 0.036
     - 0.036
     - 0.036
     - 0.036
   * - clock gates and tree between gates
     - 0.123
     - 0.017
     - 0.017
     - 0.058
     - 0.128
     - 0.026
     - 0.026
     - 0.026
   * - leaf clock gates and their trees
     - 0.411
     - 0.025
     - 0.025
     - 0.194
     - 0.202
     - 0.019
     - 0.021
     - 0.022
   * - ``clk_ring`` network
     - 0.040
     - 0.040
     - 0.040
     - 0.040
     - 0.006
     - 0.006
     - 0.006
     - 0.006
   * - registers
     - 0.725
     - 0.067
     - 0.083
     - 0.401
     - 0.408
     - 0.033
     - 0.060
     - 0.067
   * - combinational logic
     - 1.157
     - 0.022
     - 0.111
     - 0.640
     - 0.332
     - 0.030
     - 0.257
     - 0.288
   * - leakage
     - 0.014
     - 0.016
     - 0.016
     - 0.015
     - 0.006
     - 0.006
     - 0.006
     - 0.006

The tile columns are copy 0 (busy at two tiles) and, for two tiles, copy 7.
Right after reset, the top's trunk and spine trees (0.33 mW) and each tile's
token tree as the beats pass are most of what is left, and most of it is
wire. After traffic, each tile's logic and registers add 0.25 mW, eight
times over, which is more than the clock network of the whole block at
idle.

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
tiles' port pins (41,418 pins in all). Every other pin, about 859,000 at full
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
     - 0.369 %
     - 0.839 %
     - 1.510 %
     - 3 %
   * - ``VSS``
     - 0.406 %
     - 0.979 %
     - 1.731 %
     - 3 %

What was not measured
---------------------

* Power at SS or FF. Leakage at SS is several times that at TT.
* Corner-specific parasitics: the three SPEF files of the flow carry one
  extraction, so TT reads the same RC as the other corners.
* Dynamic IR drop. Only static drop is measured.
* Idle after the worst traffic. The check's window after traffic holds one
  set of heads (seed 2); four random sets gave 32.8 to 34.5 % idle and 60.0
  to 61.6 % with two tiles busy (``runs/12_idle_after_traffic.rst``, Other
  heads after traffic). Heads that differ in more bits from beat to beat
  switch more of the S1 fan-out.
* Glitch power. Activity is propagated through the cells without delays.
