Paonia-ord power
================

The block's power is given at the specification's three load points for the
routed build, at TT (0.70 V, 25 C) with the routed parasitics of each level.
All figures on this page come from the run of ``make check-power`` and
``make check-ir`` that followed the sign-off runs of commit b2b0930, in a
clean clone of that commit (build K of the run record Idle and two-tile
power, second round).

Load points
-----------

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
   * - idle (``idle``)
     - 0.521 mW
     - 0.156 to 0.158 mW
     - 1.776 mW
     - 14.6 %
     - 15 %
   * - two tiles busy (``two_tiles``)
     - 1.193 mW
     - 1.144 mW busy, 0.204 mW idle
     - 4.693 mW
     - 38.7 %
     - 40 %
   * - IR drop point
     - 3.504 mW
     - 1.510 mW
     - 15.171 mW
     - 125 %
     -

The block is the top's own logic and the eight tile copies, each copy
annotated from its own activity. The IR drop point scales full load by 1.25
at both levels. Idle and two busy tiles are within their limits.

Where the power goes
--------------------

Each cell is sorted by its place in the clock network (Project checks,
Power). In mW:

.. list-table::
   :header-rows: 1

   * - class
     - top, full load
     - top, idle
     - top, two tiles
     - tile, full load
     - tile, idle
   * - clock trunk, port to tile pins
     - 0.129
     - 0.129
     - 0.129
     - 0
     - 0
   * - clock tree above the first gates
     - 0.205
     - 0.205
     - 0.205
     - 0.036
     - 0.036
   * - clock gates and tree between gates
     - 0.123
     - 0.017
     - 0.050
     - 0.128
     - 0.026
   * - leaf clock gates and their trees
     - 0.411
     - 0.025
     - 0.157
     - 0.202
     - 0.019
   * - ``clk_ring`` network
     - 0.040
     - 0.040
     - 0.040
     - 0.006
     - 0.006
   * - registers
     - 0.725
     - 0.067
     - 0.270
     - 0.408
     - 0.033
   * - combinational logic
     - 1.157
     - 0.022
     - 0.327
     - 0.332
     - 0.030
   * - leakage
     - 0.014
     - 0.016
     - 0.015
     - 0.006
     - 0.006

At idle the top's trunk and spine trees (0.33 mW) and each tile's token
tree as the beats pass are most of what is left, and most of it is wire.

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
     - steady window
     - activity file
   * - full load
     - ``+test=workload +seed=1``
     - 383 to 2564 ns (2400 cycles)
     - ``build/checks/power/workload/window.vcd``
   * - idle
     - ``+test=idle +seed=2``
     - 118 to 2051 ns (2000 cycles)
     - ``build/checks/power/idle/window.vcd``
   * - two tiles busy
     - ``+test=two_tiles +seed=3``
     - 296 to 2477 ns (2400 cycles)
     - ``build/checks/power/two_tiles/window.vcd``

``make power-tables`` rebuilds the three activity files from the bench runs
and the power tables from them. Only the steady window of each run is kept.
The dump annotates, for each tile copy, the outputs of its 3565 flops, its
131 clock gates and its 345 ports (4041 pins), and for the top its own flops,
clock gates and ports and the tiles' port pins (6165 pins). Every other pin,
about 856,000 at full load over all copies, gets its activity by propagation
through the cell functions. Glitches on propagated nets are not counted.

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
