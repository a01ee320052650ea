Release 1.2
===========

Release 1.2 is commit 339e76d: release 1.1 with the last-drop ECO
(``runs/18_eco_last_drop.rst``). Release 1.1's RTL, scripts and
constraints are unchanged in it, and ``make signoff`` builds both designs
and signs off four configurations: release 1.1's tile and top, the ECO
tile (``signoff/ord_tile_eco.toml``) and the top with it
(``signoff/paonia_ord_eco.toml``).

We cloned commit 339e76d into an empty folder, linked ``build/`` to an
empty folder under ``/var/cache``, and ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` with an empty ``HOME``. Every
layout was built first (15 minutes), then each pair of levels signed off
side by side::

    SIGNOFF PASS ord_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS ord_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS paonia_ord: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS paonia_ord_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.1's two configurations gave the figures of its own release run.
The ECO tile gave the figures of the working build of the ECO to the last
digit, and the run recorded the ECO configurations' figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO tile
     - top with the ECO tile
   * - frozen
     - ports, pins, pin order, outline against release 1.1's DEF
     - ports, netlist, clock tree, logic against release 1.1's netlist
   * - change
     - 286 cells added, 58 removed, 16 resized, 14 moved, 684 nets
       rerouted
     - none (0 cells added or removed)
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
   * - mutants (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage (lines, branches)
     - 99.5 %, 96.3 %
     - 99.5 %, 96.1 %
   * - sign-off power at its own workload; IR drop
     - 1.098 mW (1.034 before); 0.19 %
     - 11.420 mW (10.904 before); 0.57 %

The top's timing with the ECO tile's views is that of release 1.1 to the
tenth of a ps: the ECO changed no path that ends at a tile pin.

Project checks
--------------

The checks step of the run (the third of ``make signoff``) ran while the
machine's disk filled, and its logs broke off with ``No space left on
device``. We freed space by deleting old build folders of earlier work,
outside the clone, and ran that step again in the same clone, ``make -j 2 -k
signoff-release-checks signoff-eco-checks``, on the unchanged build. It
ended with exit 2, from the two power checks alone.

Release 1.1's checks gave the lines of its own release run
(``runs/16_release_1_1.rst``), the pin order check passed, and every fault
case failed as it should. The ECO design's checks::

    FAIL: idle power is 23.2% of full load at idle_after_traffic, at most 15% allowed
    FAIL: two-tile power is 50.9% of full load, at most 40% allowed
    PASS: at least 90% of flops gated at every level and in all
    PASS: at most 28% SLVT cells at every level and in all
    PASS: hop 5 cycles (at most 5), lap 44 cycles (at most 44)
    PASS: no control output unknown in 617 clk_core cycles after the ready rise time
    PASS: 9 runs show the same ports, cycle by cycle, with every region and root gate open
    PASS: all 12 chains wired as listed and shifting as traced, flop by flop, at tile and top level
    PASS: no negative register-to-register slack (func SS, func FF, shift SS, shift FF), clk_core insertion at most 650 ps and skew at most 120 ps
    PASS: tile within 0.6% and top within 1.8% on each rail at full load, and their sum within 3.0% at 1.25 times full load
    PASS: the ECO top's layout, netlist and parasitics are release 1.1's
    eco-top-unchanged-fault: the moved cell failed the check, as it should

Flat ``clk_core`` insertion 614.7 ps and skew 97.3 ps at SS (release 1.1:
610.0 and 92.5), 335.5 and 58.3 ps at FF. IR drop at 1.25 times full load
1.51 % (VDD) and 1.57 % (VSS).

Power at TT with the routed parasitics (``build/eco/checks/power/power.rpt``):

.. list-table::
   :header-rows: 1

   * - point
     - top's own logic
     - tile copy
     - block
     - of full load
     - release 1.1
   * - full load
     - 2.918 mW
     - 1.244 to 1.334 mW
     - 13.230 mW
     - 100 %
     - 12.487 mW
   * - idle right after reset
     - 0.538 mW
     - 0.179 to 0.181 mW
     - 1.980 mW
     - 15.0 %
     - 1.972 mW, 15.8 %
   * - idle after traffic
     - 0.603 mW
     - 0.307 to 0.309 mW
     - 3.068 mW
     - 23.2 %
     - 3.053 mW, 24.5 %
   * - two tiles busy
     - 1.696 mW
     - 1.550 busy, 0.320 idle (extremes)
     - 6.738 mW
     - 50.9 %
     - 6.527 mW, 52.3 %

The ratios fall only because full load rose by 0.74 mW (0.09 mW a tile):
the sequence in C3 and the judge stage load on every completion. Both
power targets stay open.


Release bars
------------

The release bars of all four configurations ran on the same build, each
into its own folder, release 1.1's tile right after its sign-off and the
other three again after the disk had filled under their first runs (which
ended in ``OSError: [Errno 28] No space left on device``)::

    signoff 1.6d: ord_tile (block, asap7); logs in /var/cache/paonia-r12/signoff-release/ord_tile
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS ord_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    signoff 1.6d: ord_tile_eco (block, asap7); logs in /var/cache/paonia-r12/signoff-release/ord_tile_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS ord_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff 1.6d: paonia_ord (block, asap7); logs in /var/cache/paonia-r12/signoff-release/paonia_ord
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS paonia_ord: 31 passed; not applicable: frozen, antenna, faults
    signoff 1.6d: paonia_ord_eco (block, asap7); logs in /var/cache/paonia-r12/signoff-release/paonia_ord_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS paonia_ord_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every check passed in every configuration, ``record`` among them, and
nothing held any of them back. As for release 1.1, the bars judge only the
sign-off command's checks, and the two open power rows belong to the
project's power check, so the command's PASS does not sign the block off.

Release 1.2 is named at commit 339e76d, not signed off for idle power and
two busy tiles.

