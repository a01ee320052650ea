Paonia-ord power
================

The block's power is given at the specification's three load points for the
routed build, at TT (0.70 V, 25 C) with the routed parasitics of each level.
All figures on this page come from one run of ``make check-power`` on the
build of the clock structure recorded in the run records (Idle and two-tile
power, build C). The IR drop point at 1.25 times full load comes from the
sign-off runs of that build through ``make check-ir``.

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
     - 2.852 mW
     - 1.152 to 1.192 mW
     - 12.221 mW
     - 100 %
     -
   * - idle (``idle``)
     - 0.652 mW
     - 0.194 to 0.196 mW
     - 2.211 mW
     - 18.1 %
     - 15 %
   * - two tiles busy (``two_tiles``)
     - 1.285 mW
     - 1.111 mW busy, 0.242 mW idle
     - 4.948 mW
     - 40.5 %
     - 40 %
   * - IR drop point
     - 3.565 mW
     - 1.490 mW
     - 15.276 mW
     - 125 %
     -

The block is the top's own logic and the eight tile copies, each copy
annotated from its own activity. The IR drop point scales full load by 1.25
at both levels. Idle and two busy tiles miss their limits, and both stay open
in the specification's pending list.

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
     - 0.138
     - 0.138
     - 0.138
     - 0
     - 0
   * - clock tree above the first gates
     - 0.296
     - 0.296
     - 0.296
     - 0.048
     - 0.048
   * - clock gates and tree between gates
     - 0.125
     - 0.016
     - 0.050
     - 0.136
     - 0.023
   * - leaf clock gates and their trees
     - 0.315
     - 0.022
     - 0.128
     - 0.161
     - 0.017
   * - ``clk_ring`` network
     - 0.049
     - 0.049
     - 0.049
     - 0.013
     - 0.013
   * - registers
     - 0.711
     - 0.100
     - 0.293
     - 0.388
     - 0.032
   * - combinational logic
     - 1.203
     - 0.015
     - 0.315
     - 0.400
     - 0.056
   * - leakage
     - 0.014
     - 0.016
     - 0.015
     - 0.006
     - 0.007

At idle the top's trunk and the spine trees to its region gates (0.43 mW),
each tile's tree above its two roots and its registers and logic as the
beats pass are most of what is left.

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
about 854,000 at full load over all copies, gets its activity by propagation
through the cell functions. Glitches on propagated nets are not counted.

What was not measured
---------------------

* Power at SS or FF. Leakage at SS is several times that at TT.
* Corner-specific parasitics: the three SPEF files of the flow carry one
  extraction, so TT reads the same RC as the other corners.
* Dynamic IR drop. Only static drop is measured.
