Paonia-ord integration
======================

Paonia-ord is placed in the chip as one hard block, ``paonia_ord``, 281.280 um
wide and 185.760 um high. Inside it, eight copies of the hardened tile
``ord_tile`` (62.640 x 75.600 um) stand in two rows around a spine that holds
the top's own logic. Both outlines are frozen (README, section RTL freeze). The chip
reaches the block only at its edge pins, and its supply only through bumps on
the block's M9 straps.

This note is for release 1.4, which is release 1.1 with the last-drop ECO in
every tile (section The last-drop ECO) and the top's window depth passed to
its tiles (section Window depth). Every figure below names the run or check
that produced it, and those of release 1.1 hold for release 1.4 where the
ECO section does not name others.

Placement and pins
------------------

The block is drawn, signed off and fed in R0, and should be placed in R0.
Tiles 0 to 3 stand in R0 in the north row, west to east. Tiles 4 to 7 stand in
R180 in the south row, east to west, so that every tile's outer edge faces its
cluster. The spine runs between y = 77.784 um and y = 108.000 um.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
   * - north
     - M5
     - ``cpl0`` to ``cpl3`` (``valid``, ``data[31:0]``, ``ready``), each
       group over the completion pins of its own tile
     - x 34.284 to 246.972
   * - south
     - M5
     - ``cpl4`` to ``cpl7``, in the same way
     - x 34.332 to 247.020
   * - east
     - M4
     - ``disp_req_*``, ``disp_ans_*``, ``rel0_*``, ``rel1_*``,
       ``scan_in[5:2]``, ``scan_out[5:2]``
     - y 81.372 to 104.412
   * - west
     - M4
     - ``rst_core_n``, ``rst_ring_n``, ``clk_ring``, ``ring_in_*``,
       ``ring_out_*``, ``scan_en``, ``scan_in[9:6]``, ``scan_in[1:0]``,
       ``scan_out[9:6]``, ``scan_out[1:0]``
     - y 87.804 to 97.980
   * - west
     - M4
     - ``clk_core``, near the southwest corner
     - y 1.068

Signal pins stand 0.192 um apart (four tracks). Cluster N reports to tile N,
so clusters 0 to 3 belong north of the block and clusters 4 to 7 south of it.
The load balancer and the egress manager belong east, and the chip's register
ring and test access west. The spans are read from the top's abstract.

Hand-off views
--------------

``make views`` writes the views of both levels, each level into its own
folder. ``make views-ord_tile`` and ``make views-paonia_ord`` write one level,
and ``make views-LEVEL-CORNER`` one timing view. LEVEL is ``ord_tile`` or
``paonia_ord`` in the table, and paths are under ``build/``.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
     - built from
     - corner or mode
   * - layout (GDS)
     - ``views-LEVEL``
     - ``LEVEL/views/LEVEL.gds``
     - the final DEF filled with the kit's cell layouts, and at the top with
       the tile's GDS (stage ``gds-LEVEL``)
     - all
   * - abstract (LEF)
     - ``views-LEVEL-SS``
     - ``LEVEL/views/LEVEL.lef``
     - the routed database
     - all
   * - timing (Liberty)
     - ``views-LEVEL-SS``, ``-TT``, ``-FF``
     - ``LEVEL/views/LEVEL_CORNER.lib``
     - the routed database, that corner's SPEF and kit libraries, the
       functional SDC without its ``set_driving_cell`` lines, and at the top
       the tile's timing view of the same corner
     - SS, TT, FF
   * - netlist
     - ``views-LEVEL``
     - ``LEVEL/views/LEVEL.v``
     - the final stage, with the scan chains stitched and the repair buffers
       in
     - all
   * - parasitics (SPEF)
     - ``views-LEVEL``
     - ``LEVEL/views/LEVEL_CORNER.spef``
     - extraction in the final stage
     - SS, TT, FF
   * - constraints (SDC)
     - ``views-LEVEL``
     - ``LEVEL/views/LEVEL_MODE.sdc``
     - ``constraints/LEVEL_MODE.sdc``, the files that sign-off reads
     - func, shift
   * - routed database
     - ``views-LEVEL``
     - ``LEVEL/views/LEVEL.odb``
     - the final stage
     - all
   * - scan chain list
     - ``views-LEVEL``
     - ``LEVEL/views/scan_chains.txt``
     - the clock tree stage, which stitches the chains
     - all
   * - manifest
     - ``views-LEVEL``
     - ``LEVEL/views/MANIFEST.txt``
     - ``flow/manifest.py`` over every file above
     -

The abstract, the three timing views and the manifest of each level are also
committed, in ``views/ord_tile`` and ``views/paonia_ord``, so that integration
can take them from the repository at the release commit. The GDS, netlist,
parasitics and routed database are not committed. The committed manifest holds
their SHA-256, and every build of the release commit writes them again with the
same checksums, because the flow runs with a fixed thread count and the GDS is
written without timestamps. The sign-off command's ``rebuilt`` check compares
the committed files with the ones just built at every sign-off, and
``make views-commit`` copies them after a change that moves them.

Each abstract and timing view is written in a session that loads only its own
corner's libraries, because with a second corner loaded the fast view takes
the slow corner's clock to output. The driving cells are left out, since the
chip drives the clock pins from its own tree and the model would otherwise
count a port buffer into every arc.

The manifest lists each view with its SHA-256, its size, the stage that made
it, the file that it copies and its corner or mode. The step that writes it
fails, and writes nothing, when a copy differs from its source, when a
constraints file is not the one that sign-off reads for its mode, when the
abstract and the timing views name different pins, or when a clock-to-output
arc is not faster at each faster corner. ``make views-fault`` shows the first
and the last of these on a bad case (``tests/cases/views_fault``).

Note the following about the views:

* The corners are the kit's, SS at 0.63 V and 100 °C, TT at 0.70 V and
  25 °C, and FF at 0.77 V and 0 °C.
* The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same parasitics.
* The timing views carry no power. The sign-off power figures of both levels
  are in ``runs/signoff.csv``.
* The timing models leave out path exceptions that name ``-through`` or
  ``-to`` points, such as the bounds on the clock crossings, so an arc can be
  tighter than in the level's own sign-off.
* The constraints source the sign-off command's ``sdc.tcl``. Its
  ``at_mean_arrival`` places each port budget against the register nearest
  the mean clock arrival. The files show the budgets as signed off, and chip
  timing should use the timing views.
* The routed database is in the format of the place-and-route tool
  (``tools/README.rst``). The open tools read the DEF, which stays in
  ``build/LEVEL/final``.
* The top's chain list holds the top's own flops. The tile flops of chains 0
  to 7 and 9 are in the tile's list.

Layers and blockages
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - clock nets
     - supply pins
     - abstract obstructs
   * - ``ord_tile``
     - M2 to M6
     - M4 to M6
     - M6 straps
     - M1 to M6 over the whole die
   * - ``paonia_ord``
     - M2 to M7
     - M6 and M7 for clock nets without register or tile pins (the trunk),
       M2 to M7 otherwise
     - M9 straps
     - M1 to M9 over the whole die

The top routes signals up to M7 and keeps M8 and M9 for its power grid. Its
abstract obstructs every metal layer across the die, so the chip cannot route
over the block. Sign-off holds the top to M7 for signals and M9 for supply
(``signoff/paonia_ord.limits.toml``).

Power
-----

The block has one supply pair (``VDD`` and ``VSS``) and no power switch. Its bumps
stand on a 50 um grid (``bump_pitch`` in ``flow/paonia_ord/settings.tcl``),
six columns by four rows, centred on the die:

* Columns stand at x = 15.616 + 50k um (k = 0 to 5) and rows at
  y = 17.880 + 50j um (j = 0 to 3).
* A bump is ``VDD`` where k + j is even and ``VSS`` where it is odd, so the
  two nets alternate in both directions.
* Each bump lands on the M9 strap of its own net beside its column centre,
  ``VSS`` 1.8 um west of it and ``VDD`` 1.8 um east.

The sign-off runs feed each bump at points 2 um apart along 14 um of its
strap, for a pad about 16 um across (``flow/paonia_ord/power_sources.toml``,
written by ``make power-sources`` from the top's grid). A bump pattern that
differs from this one must be judged again.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - serves
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - rails of the top's rows
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - the top's rows
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - the top's rows
   * - M7
     - vertical
     - 0.544
     - 0.48
     - 10.8
     - the whole die, meeting the tiles' M6 supply pins
   * - M8
     - horizontal
     - 1.6
     - 2.0
     - 25
     - a pair on every bump row and halfway between rows
   * - M9
     - vertical
     - 1.6
     - 2.0
     - 50
     - a pair on every bump column, the block's supply pins

The widths and pitches are those of ``flow/paonia_ord/pdn.tcl``, and the tile
uses the same rails and M5 and M6 straps (``flow/ord_tile/pdn.tcl``). In every
pair of straps ``VSS`` comes first, west of ``VDD`` on vertical layers and
south of it on horizontal ones, and the core's lowest rail (y = 1.08 um) is
``VSS``. The top's M5 and M6 straps stop 0.2 um short of each tile
(``runs/03_top_grid_halo.rst``).

The block's standard-cell power at the load points, at TT with the routed
parasitics of release 1.1 (``make check-power`` in the release run,
``runs/16_release_1_1.rst``; activity and method in the power report,
``doc/power.rst``):

.. list-table::
   :header-rows: 1

   * - point
     - activity
     - block
     - of full load
     - limit
   * - full load
     - 8,000 completions per kilocycle over all eight clusters, heads
       together from reset
     - 12.487 mW (top 2.918, tiles 1.152 to 1.241 each)
     - 100 %
     -
   * - idle right after reset
     - token circulating, no completions, every head at 0
     - 1.972 mW
     - 15.8 %
     - 15 %, not met
   * - idle after traffic
     - token circulating, no completions, the 32 heads apart after traffic
     - 3.053 mW
     - 24.5 %
     - 15 %, not met
   * - two tiles busy
     - clusters 0 and 1 at 1,000 completions per kilocycle each, heads
       apart
     - 6.527 mW (busy tiles 1.443 and 1.451)
     - 52.3 %
     - 40 %, not met

Power is measured at TT only, with one extraction for all corners. Leakage
at SS is about seven times that at TT. The busy tiles at two tiles draw more
than a tile at full load because that point starts from heads that are
apart (power report, Busy tiles at two tiles).

The requirements bound static IR drop at 3 % of the supply at 1.25 times the
full-load power. The plan (Power) splits the 2.4 % that this leaves at full
load into 0.6 % for the tile and 1.8 % for the top. The drops are measured
from the bump feed points to the cells, so the bumps, the package and the
board ahead of them are not counted. The sign-off runs of release 1.1's
release run, scaled to full load by ``check-ir`` (``runs/16_release_1_1.rst``),
gave:

.. list-table::
   :header-rows: 1

   * - rail
     - tile, full load
     - top, full load
     - block at 1.25 times full load
     - left of the 3 %
   * - ``VDD``
     - 0.33 %
     - 0.87 %
     - 1.50 %
     - 1.50 %
   * - ``VSS``
     - 0.25 %
     - 0.99 %
     - 1.55 %
     - 1.45 %

The scaling takes the run to draw nothing outside the workload's steady
window and the hungriest tile copy for every tile, so it is an upper bound
(Project checks, IR drop). Only static drop has been measured.

Clocks
------

``clk_core`` (1.1 GHz) enters at the west edge near the southwest corner, runs
up the west strip to the spine and along it to a root at the middle of the
spine. A balanced trunk leads from there to a tap under each of the four tile
columns, and each tap feeds the clock pins of its two tiles and the top's own
region gates and registers of that column (plan, Clocks, and
``runs/02_top_clock_trunk.rst``). ``clk_ring`` (250 MHz, asynchronous to
``clk_core``) enters on the west edge at y = 88.188 um and has its own small
tree through the ring nodes.

The flat timing check (``check-flat``) links the routed netlists of both
levels, with each tile copy annotated from the tile's parasitics, and takes
the arrival of the rising edge at every flop of both levels with sign-off's
5 % late derate. Insertion is the latest arrival after the clock pin, and skew
the latest less the earliest.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - limit
   * - ``clk_core``
     - SS
     - 610
     - 93
     - 650 and 120
   * - ``clk_core``
     - FF
     - 333
     - 56
     - 650 and 120
   * - ``clk_ring``
     - SS
     - 437
     - 58
     - not judged
   * - ``clk_ring``
     - FF
     - 247
     - 33
     - not judged

All four rows come from ``check-flat`` in release 1.1's release run
(``runs/16_release_1_1.rst``), which the README's table of targets also
gives.

In the flat run every endpoint is timed. The first stages of the reset
synchronizers (``u_reset.u_sync_core.stage1``, ``u_reset.u_sync_ring.stage1``)
are timed only by the top's 909 ps bound from the asynchronous reset ports,
as in the top's own sign-off, and keep over 830 ps of slack. The timer lists
such endpoints as unconstrained because no clock reaches their start, so the
check counts them apart.

The port budgets below count from the top's own reference register, not from
the clock pin. For each clock this is the register of the top's own logic
nearest the clock's mean arrival over the top's own registers, since the
tiles are macros in the top's sign-off and their registers are left out. The
register nearest the mean over every register of the block is a tile
register, which ``clk_core`` reaches 28 ps after the top's own reference at
SS in release 1.1's build (run record Port paths of release 1.1, Notes).
Counted from it, the dispatch input had -7.9 ps of setup in that build,
against +19.9 ps from the top's own reference, and -11.6 ps in release 1.3's
release run (run record Release 1.3, Port paths). Release ready, with 18.4
ps from the top's own reference, has less than that shift to spare. The
registers on the chip's side of each port should therefore be clocked at the
top's own mean arrival, not at the block's, to keep the budgets as signed
off. The timing views already count from the clock pins, and carry each
tree's latency (``min_clock_tree_path`` and ``max_clock_tree_path``), so a
chip-level timing run on the views sees the same margins.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - synchronized in
     - clears
   * - ``rst_core_n``
     - ``clk_core``
     - the core state (heads, windows, queues, merge, core registers)
   * - ``rst_ring_n``
     - ``clk_ring``
     - the register ring and the ``SCRATCH`` registers

Either reset must be held for at least 88 ``clk_core`` cycles and 20
``clk_ring`` cycles, with both clocks running, which is 80 ns at the nominal
clocks. The full lists of what each reset clears and keeps, and the times
after which the ready outputs rise, are in the interface specification
(Paonia-ord interface, section Clocks and resets). The derivation of the
length is in the plan (Resets).

Both resets are active low and asynchronous at the pins. The top synchronizes
and pipes them itself (``ord_reset``), so the chip needs no synchronizer. The
constraints bound each reset pin's path to its first synchronizer stage to
909 ps, with no hold check.

Port budgets
------------

The constraints of both modes give every port the same budget. The input
budget is what the chip may take before the pin, and the output budget what
it may take after it, both from the top's own reference register (section
Clocks). Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - output load (fF)
   * - ``cplN_valid``, ``cplN_data``, ``cplN_ready``
     - ``clk_core``
     - 365
     - 365
     - 2
   * - ``disp_req_*``, ``disp_ans_*``
     - ``clk_core``
     - 410
     - 410
     - 4
   * - ``relP_valid``, ``relP_data``, ``relP_ready``
     - ``clk_core``
     - 455
     - 455
     - 4
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 2000
     - 2000
     - 4
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk_core``
     - 455
     - 455
     - 4
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_ring``
     - 455
     - 455
     - 4

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_ring``
     - ``scan_en``
   * - ``func``
     - 909 ps
     - 4000 ps
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Sign-off drives every input with ``BUFx2_ASAP7_75t_R``
(``signoff/paonia_ord.limits.toml``) and times with 27 ps of setup and 10 ps
of hold uncertainty and derates of 0.95 and 1.05 on cells and nets. Paths
between the two clocks are bounded to 909 ps in every mode, with no hold
check. ``scan_en`` is held by case analysis in each mode and has no budget,
so its transitions are not timed. The chip should change it only while the
clocks are stopped, or time that path itself.

Scan
----

Every flop is a scan flop, and chains never mix clocks. The top has ten
chains, each with its own ``scan_in`` and ``scan_out`` bit.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - path
   * - 0 to 7
     - ``clk_core``
     - 3509 each
     - the core flops of tile k
   * - 8
     - ``clk_core``
     - 5349
     - the top's own core flops
   * - 9
     - ``clk_ring``
     - 550
     - the 56 ring flops of each tile in ring order, then the top's 102

The lengths are those of the chain lists (Project checks, Scan shift). Both
clocks shift at 100 MHz with ``scan_en`` high. Position 0 of each list is the
flop next to ``scan_in``. The scan flops have only an inverted output, so
every stage inverts and a chain of odd length delivers its input inverted at
``scan_out`` (chains 0 to 8). The flow inserts no lockup latches, and none is
needed since no chain changes clock. ``scan_in[8]`` and ``scan_out[8]`` are
unused in the RTL, and the flow stitches the top's own chain to them.

``check-scan`` shifts every chain of the routed netlists, without delays, and
found no mismatch (README, Targets). Shift timing is covered by the ``shift``
mode of sign-off and of ``check-flat``. No test patterns have been generated
for the block.

Window depth
------------

The views of this release are for ``WINDOW_SLOTS`` = 64, the top's default.
The top passes its ``WINDOW_SLOTS`` to every tile, and the Makefile's
``WINDOW_SLOTS`` is given to synthesis and the equivalence proof of both
levels, so a hardened tile has the top's window. The design accepts 32 to
64 slots, but another depth needs a layout run of its own from the patched
sources, with its own views and sign-off, and none has been made. At 32
slots the tile synthesizes to 13,978 cells against 19,269 at 64 (run record
Window depth at the tiles).

The last-drop ECO
-----------------

Release 1.2 adds two registers to every tile by a functional ECO on release
1.1's routed tile (plan, Last-drop ECO). The tile keeps its ports, pins, pin
order and outline, and the top keeps its netlist, DEF and parasitics. What
integration must take again:

* the tile's views: GDS, abstract, the three timing views, netlist and
  parasitics, from ``build/eco/ord_tile/views`` and ``build/eco/ord_tile/final``
  (``make eco-layout``);
* the top's GDS, merged with the ECO tile's GDS, and the top's three
  timing views and abstract, written against the ECO tile's views, from
  ``build/eco/paonia_ord``.

The top's netlist, DEF, parasitics and constraints are release 1.1's, and
the pin order note is unchanged. The ECO levels' abstracts and timing views
are committed in ``views/ord_tile_eco`` and ``views/paonia_ord_eco``
(``make eco-views-commit``), beside release 1.1's, and the ECO's sign-off
compares them with the ones it builds. They carry no manifest.

Load balancer
-------------

The block sustains 8 completions a cycle only while every cluster has work
every cycle, and the load balancer decides that. With runs of eight dealt
in ring order, run k of a domain (numbers 8k to 8k + 7) goes to cluster k
mod 8. From heads that traffic has moved apart, a request of 16 numbers from
a tail off a run boundary deals parts of three runs, and a balancer that
then waits for room at every cluster of the request starves clusters: the
bench measured 7,662 to 7,985 completions per kilocycle this way (plan,
Throughput). We recommend that the load balancer deals whole runs, each to
a cluster with room: a request takes the rest of the tail's run when that
run's cluster has room, and the next run as well when its cluster has room
too, up to 16 numbers.

With this rule the bench's run from heads apart reaches 8000 on every seed,
with every domain granted numbers. The block itself refuses no request
there and keeps about three quarters of its window slots free.

Status
------

This note is for release 1.4, commit 71d6dfd. Its release run, ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone
(``runs/24_release_1_4.rst``), gave SIGNOFF PASS at ``ord_tile_eco`` (29
checks) and at ``paonia_ord_eco`` (31 checks, ``goals``, ``rebuilt`` and
``levels`` among them), with every figure equal to release 1.3's. Every
project check passed but the power check, and the pin order check passed.
The block is not signed off for two power
targets, which stand in ``signoff/pending``:

* idle: 23.2 % of full load after traffic (3.068 mW) and 15.0 % right after
  reset (1.980 mW), against 15 % of the full load from reset (13.230 mW);
* two tiles busy: 50.9 % of full load (6.738 mW), against 40 %.

The full load from heads apart is 15.989 mW, and the IR drop at 1.25 times
that load is within the limit (README, Targets).

The top's abstract and timing views are checked by the sign-off's
``rebuilt`` check against the committed copies (release 1.1's by the
manifest step too), but nothing
judges their timing beyond the top's own sign-off, and no chip-level run
has read them yet.
