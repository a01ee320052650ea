Paonia-ord releases
===================

Each release names its commit. The fresh-clone ``make signoff`` of that
commit is its release run, and the records in ``runs/`` hold its figures.
Release 1.0 was signed off with its power measured from reset only.
Measured after traffic, every release misses the limits of idle power and
two busy tiles, so releases 1.1 to 1.4 are not signed off. Release 1.4 is
the current one (README).

Release 1.4
-----------

Release 1.4 is commit 71d6dfd, the design of release 1.3 with the top's
``WINDOW_SLOTS`` passed to every tile (``eco/window_slots.patch``), so that
a build of 32 to 64 slots gives the tiles the top's window and range limit.
Synthesis and the equivalence proofs of both levels take the Makefile's
``WINDOW_SLOTS``. At 64 slots the elaborated design is unchanged, so the
layouts of release 1.3 stand, and the top's routed netlist is proved equal
to the patched top (``runs/23_window_slots.rst``). The patched bench has
the run ``window_range``, which checks the range drops from ``WINDOW_SLOTS``
+ 64 to 143 ahead of the kept head, at 32 slots in ``make eco-window-range``
and at 64 in ``eco/runs``. The tile's sign-off bench holds release 1.1's top,
whose tiles take no parameter, because the sign-off builds that bench around
the tile's netlists. Its release run (``runs/24_release_1_4.rst``):

* ``ord_tile_eco``: SIGNOFF PASS, 29 checks.
* ``paonia_ord_eco``: SIGNOFF PASS, 31 checks.
* Every sign-off figure equals release 1.3's.
* The project's checks: all pass but the power check, and every fault case
  fails as it should, the three new ones among them.
* The release bars on the same build: SIGNOFF PASS for both (30 and 32
  checks).

Like the releases before it, release 1.4 is not signed off, because idle
power and two busy tiles miss their limits.

Release 1.3
-----------

Release 1.3 is commit ec7765f, the design of release 1.2 with the sustained
rate after traffic measured in the bench, the full load from heads apart in
the power and IR drop checks, the last two test gaps of the ECO closed and
the ECO's views committed. Its release run, ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone (``runs/21_release_1_3.rst``),
signed off the ECO tile and the top with it:

* ``ord_tile_eco``: SIGNOFF PASS, 29 checks, ``rebuilt`` and ``frozen``
  among them.
* ``paonia_ord_eco``: SIGNOFF PASS, 31 checks, ``goals`` (the rate from
  heads apart among them), ``rebuilt``, ``frozen`` and ``levels`` among
  them.
* The project's checks: all pass but the power check, as in release 1.2.
* ``make -j 2 release`` on the same build: SIGNOFF PASS for both (30 and 32
  checks).

The rate from heads apart is 8000 per kilocycle with a load balancer that
deals whole runs, each to a cluster with room. With the workload's own
balancer the same run reaches 7,662 to 7,985 and fails, because that
balancer starves clusters while the block has room
(``runs/20_rate_after_traffic.rst``). No design change was made. Like the
releases before it, release 1.3 is not signed off, because idle power and
two busy tiles miss their limits.

Releases 1.0 to 1.2
-------------------

Release 1.2 is commit 339e76d: release 1.1 with the last-drop ECO, which
gives every tile ``LAST_DROP`` (0x15) and ``LAST_DROP_SEQUENCE`` (0x16)
(``doc/interface.rst``, Tile registers). The ECO is a scripted stage on
release 1.1's routed tile, whose patches stand in ``eco/`` and whose
record is ``runs/18_eco_last_drop.rst``: 286 cells added, 58 removed, 16
resized and 14 moved, 684 nets routed again, in the frozen outline and
pins, so that the top keeps its layout. Like release 1.1 it is not signed
off, because idle power and two busy tiles miss their limits. Its release
run, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 339e76d
(``runs/19_release_1_2.rst``), gave SIGNOFF PASS in all four
configurations:

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off
     - setup (SS), hold (FF)
     - release bars
   * - ``ord_tile`` (release 1.1)
     - SIGNOFF PASS, 28 checks
     - +25.2 ps, +14.6 ps
     - SIGNOFF PASS, 29 checks
   * - ``paonia_ord`` (release 1.1)
     - SIGNOFF PASS, 30 checks
     - +21.5 ps, +13.9 ps
     - SIGNOFF PASS, 31 checks
   * - ``ord_tile_eco``
     - SIGNOFF PASS, 28 checks, frozen and goals among them
     - +24.3 ps, +13.3 ps
     - SIGNOFF PASS, 29 checks
   * - ``paonia_ord_eco``
     - SIGNOFF PASS, 30 checks, frozen and levels among them
     - +21.5 ps, +13.9 ps
     - SIGNOFF PASS, 31 checks

The project's checks on the ECO design all pass but the power check (the
scan shift now follows the 49 new flops through the tile's core chain), and
``make eco-top-unchanged`` shows the top's DEF, netlist and parasitics equal
to release 1.1's. The power check of the ECO design (TT, routed), against
release 1.1's:

.. list-table::
   :header-rows: 1

   * - point
     - release 1.1
     - release 1.2
   * - full load
     - 12.487 mW
     - 13.230 mW
   * - idle right after reset
     - 1.972 mW, 15.8 %
     - 1.980 mW, 15.0 %
   * - idle after traffic
     - 3.053 mW, 24.5 %
     - 3.068 mW, 23.2 %
   * - two tiles busy
     - 6.527 mW, 52.3 %
     - 6.738 mW, 50.9 %

The ratios fall only because full load rose by 0.74 mW: the sequence
carried into C3 and the judge stage switch on every completion. Idle and
two busy tiles draw slightly more than in release 1.1, and both still miss
their limits.

Release 1.1 is commit 41d0e3f, the design of commit 7fd97a9 with the
hand-off views committed and compared at sign-off. It is not signed off,
because idle power and two busy tiles miss their limits: idle is 24.5 % of
full load after traffic and 15.8 % right after reset against 15 %, and two
busy tiles 52.3 % against 40 %, each after three attempts at its cause
(``runs/13_power_recovery.rst``), limited by the token's movement and the
always-on clock (Status). Every other target is met in the sign-off and the
project's checks. ``make release`` on the release run's build gave:

* ``ord_tile``: SIGNOFF PASS, 29 checks passed.
* ``paonia_ord``: SIGNOFF PASS, 31 checks passed, ``record`` among them.

Nothing held either level back. The release bars judge only the sign-off
command's checks, and the two open rows in ``signoff/pending`` belong to the
project's power check, which the command does not run. The command's PASS
therefore does not sign the block off: the power check fails on both rows.

Release 1.0 is commit 4dae8b8, which records the sign-off figures of the
sign-off of commit b2b0930 in ``runs/signoff.csv``. ``signoff run --release``
then gave SIGNOFF PASS at ``ord_tile`` (28 checks) and at ``paonia_ord`` (30
checks), with nothing open (``runs/11_signoff_release.rst``). Its 14.6 %
idle holds only right after reset, and its 38.7 % with two tiles busy only
from heads at 0. Measured after traffic, its design draws 33.9 % idle and
61.1 % with two tiles busy, so release 1.0 meets neither power target.

The hand-off views of release 1.1 are built by ``make views``, committed in
``views/`` and described in ``doc/integration.rst``.

Size: at release 1.1 the tile synthesizes to 19,559 cells and the top's
own logic to 22,829, about 179,300 for the block, against the requirements'
estimate of 35,000 a tile and 305,000 in all. ``WINDOW_SLOTS`` stays at 64,
the largest value allowed (``runs/synthesis_first.rst``).
Status at release 1.2
---------------------

Release 1.2 (the last-drop ECO, see Release) signs off like release 1.1 in
all four configurations, and the figures below are release 1.1's unless
they name release 1.2.

Both levels are signed off by the sign-off command, and two of the block's
power targets are not met. The release run of release 1.1, ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 41d0e3f with ``build/``
linked to an empty folder (``runs/16_release_1_1.rst``), gave:

* ``ord_tile``: SIGNOFF PASS, 28 checks passed.
* ``paonia_ord``: SIGNOFF PASS, 30 checks passed, ``levels`` and
  ``rebuilt`` among them.
* The project's checks: all pass but ``check-power``, which fails on idle
  power (24.5 % of full load after traffic and 15.8 % right after reset,
  limit 15 %) and on two busy tiles (52.3 %, limit 40 %). The pin order
  check passes, and every fault case fails as it should.

Each lane works on a copy of its head that loads only when the lane will
start, and the origin keeps its return register in four banks, one a beat
(``doc/plan.rst``, Lane heads). After traffic this took idle from 33.9 % to
24.5 % and two busy tiles from 61.1 % to 52.3 %. Of the attempts at the
cause, these are the ones that helped; S1 in four banks and the top's first
gates near the taps did not (``runs/13_power_recovery.rst``).
``signoff/pending`` lists both power items with their best figures and what
limits them. What is left at idle after traffic is the token's movement
through every tile (S1, the ports, the parity check and the kept-head
compares, 0.15 mW a tile against 0.06 right after reset) and an always-on
clock of 0.97 mW, over half the 1.87 mW limit. With two tiles busy, the top
and the busy tiles alone draw 4.59 mW of the 4.99 mW limit
(``doc/power.rst``, Budget after traffic). The busy tiles there draw more
than a tile at full load only because that point starts from heads that
are apart (``doc/power.rst``, Busy tiles at two tiles). The copies also
raised idle right after reset from 14.6 % to 15.8 %, so that point misses
too.

Weaknesses that stay: power is read at TT only, and the three SPEF corners
carry one extraction; the idle point after traffic was measured for four
random sets of heads (24.0 to 24.5 %, two tiles 51.6 to 52.3 %;
``doc/power.rst``, Other heads after traffic), not for the worst; the full
load is measured from heads together, which is its low case (a tile copy
draws 1.35 to 1.40 mW there from heads apart), so both ratios rest on the
lower full-load figure; an analysis run at full load from heads spread as
in the two-tile run reached 7,675 completions per kilocycle, short of
8,000, for a reason not found (``runs/17_busy_tile.rst``); differences
between layouts of about 0.02 mW on the top's clock trees were not measured
over several placements; the reasons given for surviving mutants
(``tb/README.rst``) are argued over the RTL, not proven. For the ECO: the
region-gate check does not force the last-drop gate open (that was run by
hand on the new runs only); a drop in the cycle in which its counter is
written is not tested; the sign-off's draws of mutants fell on none of the
new logic, which rests on 17 hand-made mutants instead; and the top's
frozen placement, pins, pin order and outline are held by
``make eco-top-unchanged``, because the sign-off refuses a start layout
equal to the final one.


RTL freeze
----------

The RTL was frozen at commit e1e75f5. Later RTL changes need a reason from a
report, a review or a failing test. The clock gating was changed after it,
with the power breakdown as its reason (``runs/07_clock_power.rst``), and the
lanes' head copies and the origin's banked return register were added with
the power report after traffic as their reason
(``runs/12_idle_after_traffic.rst``, ``runs/13_power_recovery.rst``). The
outlines became limits with the freeze, and the floorplan check holds each
die to them. The head copies raised the tile's utilization inside its
outline from 67.6 to 68.9 %:

.. list-table::
   :header-rows: 1

   * - level
     - die width
     - die height
     - die area
   * - ``ord_tile``
     - 62.640 um
     - 75.600 um
     - 4,735.6 um2
   * - ``paonia_ord``
     - 281.280 um
     - 185.760 um
     - 52,250.6 um2

