Release 1.4
===========

Release 1.4 is commit 71d6dfd. Its design is that of release 1.3 with the
top's ``WINDOW_SLOTS`` passed to every tile (``eco/window_slots.patch``,
``runs/23_window_slots.rst``). At 64 slots the elaborated design is
unchanged, so both levels keep their layouts: the tile is release 1.3's ECO
tile, and the top keeps release 1.1's routed netlist, now proved equal to
the patched top. The bench has the new run ``window_range``, run at 32 and
64 slots outside the sign-off, and three new fault cases.

Two release runs came first. The run of commit 16cfc6a was stopped once
the tile's design check had refused the top's passing of the parameter
(``bench/parameters: 8 overrides of the design's parameters: ...
paonia_ord.v:138 ord_tile #``). Commit 2551b6c listed that item as a
'tool:' row, and its run then failed the tile's gatesim, power, IR drop and
mutants, because the sign-off builds the tile's bench, the top, around the
tile's netlists and mutants, which have no parameters::

    ERROR gatesim      0 of 2 items passed, 162 s
            error synth/build: the bench does not build: %Error-PINNOTFOUND:
            build/eco/src/rtl/paonia_ord.v:139:10: Parameter not found: 'WINDOW_SLOTS'

The design check was right, so the row was wrong. Commit 71d6dfd gives the
tile's bench release 1.1's top, which instantiates the tiles without a
parameter and elaborates as the patched top at 64 slots (``make
eco-tile-params``), and drops the row.

We cloned commit 71d6dfd into an empty folder, linked ``build/`` to an
empty folder under ``/var/cache``, and ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` with an empty ``HOME``::

    SIGNOFF PASS ord_tile_eco: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS paonia_ord_eco: 31 passed; not applicable: antenna, faults, record

The layout of both levels and the ECO took about 10 minutes, the tile's
sign-off 34 and the top's 72, with the project's checks and, later, a CI
run beside them. The top passed ``frozen`` (0 changes to ports, netlist,
clock tree and logic), ``rebuilt`` (the committed views equal the built
ones), ``levels`` (the tile's report says PASS) and its four goals. Every
figure equals release 1.3's release run:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO tile
     - top with the ECO tile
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
    PASS: 14 runs show the same ports, cycle by cycle, with every region and root gate open
    PASS: all 12 chains wired as listed and shifting as traced, flop by flop, at tile and top level
    PASS: no negative register-to-register slack (func SS, func FF, shift SS, shift FF), clk_core insertion at most 650 ps and skew at most 120 ps
    PASS: the ECO top's layout, netlist and parasitics are release 1.1's
    PASS pin order: doc/pin_order.rst matches the layout, 272 completion pins of 8 clusters
    PASS: every tile of the top is ord_tile at its own defaults
    PASS: tile within 0.6% and top within 1.8% on each rail at full load, and their sum within 3.0% at 1.25 times full load

The 32-slot build of ``window_range`` passed on its four seeds, and the
region gate check now runs ``window_range`` as its fourteenth run::

    test=window_range,seed=16                       26.46 s  15fcfadacdb1cb9a  BENCH PASS
    test=window_range,seed=17                       26.99 s  e07396292ee40baf  BENCH PASS
    test=window_range,seed=18                       26.89 s  09c9c795627903b7  BENCH PASS
    test=window_range,seed=19                       25.68 s  5c98dee9a5f0a30c  BENCH PASS

Every fault case failed as it should, the three new ones among them::

    eco-window-range-fault: 64-slot tiles under a 32-slot top failed window_range, as they should
    fault seen: tiles of a 32-slot top
    fault seen: the 64-slot top proved against the 32-slot RTL

Power, flat timing and the clock tree gave release 1.3's figures: idle
23.2 % of full load after traffic and 15.0 % right after reset, two tiles
50.9 % (full load 13.230 mW from reset, 15.989 mW from heads apart), flat
``clk_core`` insertion 614.7 ps and skew 97.3 ps at SS, register-to-register
setup +53.3 ps and hold +14.2 ps, gated flops 99.7 %, SLVT 0 %.
The IR drop check took the full load from heads apart, as in release 1.3:
tile 0.374 % and 0.274 %, top 0.955 % and 1.110 % at full load (VDD, VSS),
1.662 % and 1.729 % summed at 1.25 times. The proof of the top's routed
netlist against the patched top passed in ``make eco`` (``EQUIVALENT
(exit 0)``, eight tiles compared at their pins).

Port paths
----------

``make port-paths PORT_PATHS_BUILD=build/eco`` on this run's build (70 s,
beside the release bar) gave release 1.3's tables. The least setup is
18.4 ps (top, release ready) and the least hold 18.1 ps (top, scan in), each
level against its own registers' mean clock arrival. The flat design's
dispatch input reads -11.6 ps against the whole block's reference, as in
release 1.3 (integration notes, Clocks).

Release bars
------------

The tile's release bar ran on the same build once its sign-off had passed,
beside the top's sign-off, and the top's after its sign-off::

    signoff 1.6d: ord_tile_eco (block, asap7); logs in /var/cache/paonia-r14/signoff-release/ord_tile_eco
    SIGNOFF PASS ord_tile_eco: 30 passed; not applicable: macros, antenna, levels, faults
    signoff 1.6d: paonia_ord_eco (block, asap7); logs in /var/cache/paonia-r14/signoff-release/paonia_ord_eco
    SIGNOFF PASS paonia_ord_eco: 32 passed; not applicable: antenna, faults

Nothing held either configuration back. The bars judge only the sign-off
command's checks, and the two power rows of ``signoff/pending`` belong to
the project's power check, so the command's PASS does not sign the block
off.

Pictures
--------

Neither layout changed, so ``runs/paonia_ord.png`` and
``runs/ord_tile_eco.png`` stand.

What failed or was not checked
------------------------------

* The power check fails on idle and on two busy tiles, as in release 1.3.
  Both items stand in ``signoff/pending``.
* Only ``window_range`` runs at 32 slots. No 32-slot layout, timing, power
  or sign-off was made (``runs/23_window_slots.rst``).
* The tile's sign-off bench holds release 1.1's top, not the patched one.
  They are equal at 64 slots by proof and by ``make eco-tile-params``.
* Release 1.1's own configurations were not run again. Its release run
  (commit 41d0e3f) signed them off.
* CI (``.ci/run``) passed on fresh clones of 2551b6c (34 minutes) and of
  71d6dfd (41 minutes), each beside the release run. Later commits change
  only the records and documents.
