Paonia-ord power
================

The block's power is given at the specification's three load points for the
routed build, at TT (0.70 V, 25 C) with the routed parasitics of each level.
All figures on this page come from the run of ``make check-power`` and
``make check-ir`` that followed the sign-off runs of commit d0d1746 (build C
of the run records, Idle and two-tile power, with the testbench's load
balancer model asking up to the full window).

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
     - 2.809 mW
     - 1.089 to 1.170 mW
     - 11.876 mW
     - 100 %
     -
   * - idle (``idle``)
     - 0.652 mW
     - 0.194 to 0.196 mW
     - 2.211 mW
     - 18.6 %
     - 15 %
   * - two tiles busy (``two_tiles``)
     - 1.285 mW
     - 1.111 mW busy, 0.242 mW idle
     - 4.948 mW
     - 41.7 %
     - 40 %
   * - IR drop point
     - 3.511 mW
     - 1.463 mW
     - 14.845 mW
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
     - 0.123
     - 0.016
     - 0.050
     - 0.136
     - 0.023
   * - leaf clock gates and their trees
     - 0.328
     - 0.022
     - 0.128
     - 0.160
     - 0.017
   * - ``clk_ring`` network
     - 0.049
     - 0.049
     - 0.049
     - 0.013
     - 0.013
   * - registers
     - 0.713
     - 0.100
     - 0.293
     - 0.381
     - 0.032
   * - combinational logic
     - 1.147
     - 0.015
     - 0.315
     - 0.345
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
     - 0.261 %
     - 0.900 %
     - 1.451 %
     - 3 %
   * - ``VSS``
     - 0.270 %
     - 0.947 %
     - 1.522 %
     - 3 %

What was not measured
---------------------

* Power at SS or FF. Leakage at SS is several times that at TT.
* Corner-specific parasitics: the three SPEF files of the flow carry one
  extraction, so TT reads the same RC as the other corners.
* Dynamic IR drop. Only static drop is measured.
