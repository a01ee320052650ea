Release 1.3
===========

Release 1.3 is commit ec7765f. Its design is that of release 1.2, release
1.1 with the last-drop ECO (``runs/18_eco_last_drop.rst``), and the bench,
checks and views around it changed:

* the run ``workload_apart`` measures the sustained rate after traffic has
  moved the heads apart (``runs/20_rate_after_traffic.rst``), joined to
  ``reset_ring`` in the ECO's sign-off runs, and the top's new goal reads
  its figure;
* the power check measures the full load from heads apart as a fifth
  point, and the IR drop check scales to the higher of the two full loads;
* the region gate check forces the ECO's judge and last-drop gates open and
  runs the ECO's four runs, with a fault case of its own;
* ``last_drop`` times counter writes into the cycle of a drop;
* the ECO levels' abstracts and timing views are committed and compared at
  sign-off.

``make signoff`` now signs off the ECO tile (``signoff/ord_tile_eco.toml``)
and the top with it (``signoff/paonia_ord_eco.toml``). Release 1.1's levels
are built as the ECO's start and frozen reference, and release 1.1's own
configurations were signed off by its release run (commit 41d0e3f).

We cloned commit ec7765f into an empty folder, linked ``build/`` to an
empty folder under ``/var/cache``, and ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` with an empty ``HOME``. The layout of
both levels and the ECO took 4 minutes, the tile's sign-off 22 minutes and
the top's 51, and the project's checks ran beside them::

    SIGNOFF PASS ord_tile_eco: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS paonia_ord_eco: 31 passed; not applicable: antenna, faults, record

Both configurations now pass ``rebuilt`` (the committed ECO views equal the
built ones), and the top's ``goals`` include
``bench_completions_after_traffic_per_kcycle`` at 8000. Every other figure
equals release 1.2's release run to the last digit, and the run added the
two new bench figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO tile
     - top with the ECO tile
   * - frozen
     - ports, pins, pin order, outline against release 1.1's DEF
     - ports, netlist, clock tree, logic against release 1.1's netlist
   * - change against release 1.1
     - 286 cells added, 58 removed, 16 resized, 14 moved, 684 nets
       rerouted
     - none
   * - setup, func SS / FF
     - +24.3 / +213.4 ps
     - +21.5 / +217.0 ps
   * - setup, shift SS / FF
     - +96.1 / +263.0 ps
     - +585.4 / +745.9 ps
   * - hold, FF and SS
     - +13.3 and +38.8 ps
     - +13.9 and +36.0 ps
   * - clock latency, skew (SS); slew (TT)
     - 314, 50 ps; 30.8 ps
     - 526, 56 ps; 47.0 ps
   * - utilization
     - 77.3 %
     - 84.1 %
   * - bench: rate from reset, from heads apart; domains granted
     - 8000, 8000; 32
     - 8000, 8000; 32
   * - mutants (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage (lines, branches)
     - 99.5 %, 96.3 %
     - 99.5 %, 96.1 %
   * - sign-off power at its own workload; IR drop
     - 1.098 mW; 0.19 %
     - 11.420 mW; 0.57 %

Project checks
--------------

The checks ran beside the two sign-off runs (``make -k`` of every check and
fault case), and the IR drop check after them. ``make signoff`` ended with
exit 2, from the power check alone::

    FAIL: idle power is 23.2% of full load at idle_after_traffic, at most 15% allowed
    FAIL: two-tile power is 50.9% of full load, at most 40% allowed
    PASS: at least 90% of flops gated at every level and in all
    PASS: at most 28% SLVT cells at every level and in all
    PASS: hop 5 cycles (at most 5), lap 44 cycles (at most 44)
    PASS: no control output unknown in 617 clk_core cycles after the ready rise time
    PASS: 13 runs show the same ports, cycle by cycle, with every region and root gate open
    PASS: all 12 chains wired as listed and shifting as traced, flop by flop, at tile and top level
    PASS: no negative register-to-register slack (func SS, func FF, shift SS, shift FF), clk_core insertion at most 650 ps and skew at most 120 ps
    PASS: the ECO top's layout, netlist and parasitics are release 1.1's
    PASS pin order: doc/pin_order.rst matches the layout, 272 completion pins of 8 clusters
    PASS: tile within 0.6% and top within 1.8% on each rail at full load, and their sum within 3.0% at 1.25 times full load

Every fault case failed as it should, the three new ones among them: the
power table with idle between 15 % of the two full loads, the drop table
that passes at the workload and fails with the heads apart, and the
last-drop registers that rely on their gate (``fault seen: last-drop
registers that rely on their gate``). The region gate check now forces the
ECO's judge and last-drop gates open and runs 13 runs, the ECO's four among
them.

Flat ``clk_core`` insertion 614.7 ps and skew 97.3 ps at SS, 335.5 and
58.3 ps at FF, and register-to-register setup +53.3 ps and hold +14.2 ps, as
in release 1.2. The IR drop check took the full load from heads apart
(15.989 mW, factor 1.957): tile 0.374 % and 0.274 %, top 0.955 % and
1.110 % at full load (VDD, VSS), 1.662 % and 1.729 % summed at 1.25 times.
Gated flops 99.7 % (worst level 99.5 %), SLVT 0 %.

Power at TT with the routed parasitics
(``build/eco/checks/power/check.log``):

.. list-table::
   :header-rows: 1

   * - point
     - window (ns)
     - top's own logic
     - tile copies
     - block
     - of full load from reset
   * - full load from reset (``workload``)
     - 383 to 2564
     - 2.918 mW
     - 1.244 to 1.334 mW
     - 13.230 mW
     - 100 %
   * - full load from heads apart (``workload_apart``)
     - 3168 to 5350
     - 4.317 mW
     - 1.440 to 1.472 mW
     - 15.989 mW
     - 120.9 %
   * - idle right after reset
     - 118 to 2051
     - 0.538 mW
     - 0.179 to 0.181 mW
     - 1.980 mW
     - 15.0 %
   * - idle after traffic
     - 6671 to 8511
     - 0.603 mW
     - 0.307 to 0.309 mW
     - 3.068 mW
     - 23.2 %
   * - two tiles busy
     - 2405 to 4586
     - 1.696 mW
     - 1.550 busy, 0.320 idle (extremes)
     - 6.738 mW
     - 50.9 %

The four points of release 1.2 gave its figures again. From heads apart the
block draws 21 % more than from reset. The tile copies draw 1.44 to
1.47 mW, as the busy tiles analysis found for heads apart, and the top's
own logic 48 % more, since the bench's balancer then sends almost one
request a cycle of mostly single runs to the allocator. The IR drop check
therefore took ``workload_apart``. Both power targets stay open.

Port paths
----------

``make port-paths`` on this run's ECO build (``PORT_PATHS_BUILD=build/eco``,
33 s) gave tables equal to those of release 1.2's build. Every group of
both levels meets its budget at SS and FF in both modes. The least setup is
18.4 ps (top, release ready) and the least hold 18.1 ps (top, scan in,
18.4 ps at release 1.1). Through the tile pins of the flat design the
least setup is 46.2 ps and the least hold 34.3 ps, both on scan inputs. The
flat design's figure at the top's own dispatch port (-11.6 ps of setup,
-7.9 ps at release 1.1) is not a port budget, because the flat design counts
budgets from a register in a tile copy (``runs/15_port_paths.rst``, Notes).

Release bars
------------

``make -j 2 release`` ran both configurations' release bars side by side on
the same build, each into its own folder, while the checks of ``make
signoff`` were still running (each top reads its tile's report from ``make
signoff``, which both runs had written)::

    signoff 1.6d: ord_tile_eco (block, asap7); logs in /var/cache/paonia-r13/signoff-release/ord_tile_eco
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS ord_tile_eco: 30 passed; not applicable: macros, antenna, levels, faults
    signoff 1.6d: paonia_ord_eco (block, asap7); logs in /var/cache/paonia-r13/signoff-release/paonia_ord_eco
    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS paonia_ord_eco: 32 passed; not applicable: antenna, faults

Nothing held either configuration back. As for the earlier releases, the
bars judge only the sign-off command's checks, and the two power rows of
``signoff/pending`` belong to the project's power check, so the command's
PASS does not sign the block off.

Pictures
--------

``runs/paonia_ord.png`` is the routed top, which the ECO leaves as release
1.1 drew it. ``runs/ord_tile_eco.png`` is the routed ECO tile, drawn from
this run's build by ``make eco-picture``.

What failed or was not checked
------------------------------

* The power check fails on idle (23.2 % after traffic, 15.0 % right after
  reset, limit 15 %) and on two busy tiles (50.9 %, limit 40 %), as in
  release 1.2. Both items stand in ``signoff/pending``.
* The IR drop check scales the top's drop by the tile copies' rise to the
  full load from heads apart (1.19 times), while the top's own logic rose
  1.48 times (``doc/power.rst``, IR drop).
* Power is read at TT only, from one extraction.
* Release 1.1's own configurations were not run again; its release run
  signs them off.
