Power recovery after traffic
============================

Release 1.0 drew 4.113 mW at idle once traffic had moved the heads apart
(33.9 % of full load) and 7.412 mW with two tiles busy (61.1 %), against
15 % and 40 % (``runs/12_idle_after_traffic.rst``). The cause was the lane
logic behind S1, which switched at every beat pass although no lane was
active. This record gives each attempt at the cause, in the order in which
we made them, with the power check's own runs, seeds and windows.

We judged each attempt at the clock tree stage, on the placed databases of
both levels with parasitics estimated from placement (``make
power-estimate``, marked "estimate" below), and routed the ones that the
estimate supported. The routed figures are from ``make check-power`` on the
routed build of the same commit. The router takes about a minute a level,
so some attempts were routed along with their estimate. For every attempt
that changed the RTL (all but A4 and A6), each of the twelve runs of
``tb/run.sh`` ended in ``BENCH PASS`` with the port digest of commit
718cc8c, so none changed what the block does at its ports in those runs.

Attempts
--------

Attempts that did not land are kept as patches in
``runs/13_power_recovery/``, each against the commit that the table names.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - full load
     - idle after reset
     - idle after traffic
     - two tiles busy
   * - 718cc8c, estimate
     - release 1.0's design
     - 10.939 mW
     - 1.445 mW, 13.2 %
     - 3.640 mW, 33.3 %
     - 6.655 mW, 60.8 %
   * - A1, eff4b8e, estimate
     - lane head copies with their gates on the token clock; parity
       checked on S1; each passing head compared once with its beat's kept
       head through a 4:1 mux
     - 11.080 mW
     - 1.696 mW, 15.3 %
     - 2.810 mW, 25.4 %
     - 5.907 mW, 53.3 %
   * - A2, ``beat_banks.patch`` on eff4b8e, estimate
     - A1 with S1 in four banks, one a beat, the 32 compares and parity
       checks on the banks, and the origin's return register banked
     - 11.621 mW
     - 1.965 mW, 16.9 %
     - 2.785 mW, 24.0 %
     - 6.042 mW, 52.0 %
   * - A3, ``compares_as_before.patch`` on eff4b8e, estimate
     - A1 with the kept heads compared with S1 as in release 1.0, and the
       origin's return register banked
     - 11.054 mW
     - 1.583 mW, 14.3 %
     - 2.615 mW, 23.7 %
     - 5.746 mW, 52.0 %
   * - A4, ``gates_near_taps.patch`` on eff4b8e, estimate
     - A1 with the top's 30 first gates moved within 10 um of their taps
     - 11.117 mW
     - 1.723 mW, 15.5 %
     - 2.837 mW, 25.5 %
     - 5.944 mW, 53.5 %
   * - A5, 80c5ffc, estimate
     - A3 with the copies' gates below S1's gate
     - 11.086 mW
     - 1.558 mW, 14.1 %
     - 2.592 mW, 23.4 %
     - 5.736 mW, 51.7 %

Routed, at TT with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - build
     - full load
     - idle after reset
     - idle after traffic
     - two tiles busy
   * - release 1.0 (sign-off run of fa4f0ff)
     - 12.137 mW
     - 1.776 mW, 14.6 %
     - 4.113 mW, 33.9 %
     - 7.412 mW, 61.1 %
   * - A1, eff4b8e
     - 12.554 mW
     - 2.138 mW, 17.0 %
     - 3.310 mW, 26.4 %
     - 6.727 mW, 53.6 %
   * - A5, 80c5ffc (tile 63.504 um wide)
     - 12.509 mW
     - 1.942 mW, 15.5 %
     - 3.033 mW, 24.2 %
     - 6.500 mW, 52.0 %
   * - A6, eb59695 (A5 in the frozen outline)
     - 12.329 mW
     - 1.916 mW, 15.5 %
     - 3.004 mW, 24.4 %
     - 6.450 mW, 52.3 %
   * - A7, ``bank_gates_below_return.patch`` on eb59695
     - 12.352 mW
     - 1.941 mW, 15.7 %
     - 3.029 mW, 24.5 %
     - 6.479 mW, 52.5 %
   * - A8, 7fd97a9 (A6 with the tile's free-clock registers on two drive
       cells, and the top's unloaded buffers deleted)
     - 12.487 mW
     - 1.972 mW, 15.8 %
     - 3.053 mW, 24.5 %
     - 6.527 mW, 52.3 %

The estimate reads about 10 % less than the routed build at full load and
at idle, so the ratios of the two methods differ by a point or so. Each
attempt is compared with the others by the same method.

What each attempt showed
------------------------

*A1, lane head copies.* The copies hold the rotator, the clear mask, the
adder with its carry chain, S5 and the descriptor still for an idle lane.
The mean tile copy after traffic fell from 0.395 to 0.289 mW (estimate)
and from 0.436 to 0.333 mW (routed), so this is the change that moves the
figure. Right after reset, however, a copy rose by 0.04 mW routed. The
eight new gates hung on the token clock, whose tree runs 6 of every 11
cycles, and the token region's tree (class between gates) grew from 0.026
to 0.049 mW a copy.

*A2, S1 in four banks.* With each beat loading only its own bank, no S1 flop
changes at idle and the compares and parity checks behind the banks hold
still. The tile copy after traffic did not fall (0.289 to 0.290 mW,
estimate), because the output now needs a 4:1 mux on the beat, whose
selects change at every beat, and each input bit drives five flops. Right
after reset a copy rose by 0.032 mW, and the tile came out 7.8 % larger
than release 1.0's.
The origin's banks took 0.032 mW off the top after traffic. We kept the
origin's part and dropped the tile's.

*A3, compares as before.* A1's beat mux of the kept heads switched at every
beat, which cost more than the 32 compares with S1 of release 1.0 (tile
copy after traffic 0.289 to 0.268 mW, after reset 0.162 to 0.146 mW,
estimate).

*A4, first gates near the taps.* The tree above the top's first gates was
0.157 mW (estimate). With the 30 first gates moved within 10 um of their
taps it grew to 0.180 mW, and the top rose by 0.027 mW at idle. The
free-clock registers (the lap counter, the synchronizers) stay where they
are, so the tree still reaches them, and we did not find why the rest of
the tree grew. Setup held (+29.4 ps top) and the insertion delay was 571 ps
at SS. Dropped.

*A5, copies' gates below S1's.* S1's gate opens only on the load edge, so
the copies' gates add little to the clock network. The token tree went back
to 0.024 mW a copy (estimate), and with A3's compares idle right after reset
fell from A1's 1.696 to 1.558 mW.

*A6, frozen outline.* A5's cells made the tile 0.864 um wider, which the
outline frozen with the RTL does not allow (``check-floorplan``). The tile's
core is now held at the frozen size, and the utilization rose from 67.6 to
68.9 %. Timing holds in the flow's reports (setup +28.4 ps tile, +8.8 ps
top; hold +15.1, +14.5 ps).

*A7, bank gates below the return gate.* The origin's bank gates moved from
the control gate to the return gate, which opens only on the return edge.
The top's gated classes fell by 0.003 mW, but its tree above the first
gates and its ring network came out 0.027 mW higher in this layout, so the
top drew more. The effect is smaller than the spread from one layout of the
top to the next. Dropped.

*A8, free-clock registers in clusters.* The sign-off of A6 failed the
tile's clock slew: the six registers on the free clock lay up to 90 um
apart in the denser tile, and the one BUFx2 that drove them gave the core
reset register 83.4 ps at TT (limit 60). Registers within 20 um of each
other now share a drive cell, which gives two, and the sign-off's clock
check passes on the tile. The tile's tree above its gates rose from 0.043
to 0.047 mW, and the top, laid out again around the new tile views, drew
0.02 mW more in its tree above the first gates. The top's sign-off of that
build failed on a chain of two unloaded buffers that hold repair had left,
which commit 7fd97a9 deletes. That commit is the build that is signed off
(``runs/14_signoff.rst``), and the routed figures of A8 are its own.

Where the power of A6 goes
--------------------------

Each tile copy after traffic (mean of the eight copies, routed, mW):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - A6
   * - clock tree above and between the gates
     - 0.062
     - 0.077
   * - leaf gates and their trees, ``clk_ring`` network, leakage
     - 0.033
     - 0.033
   * - registers
     - 0.060
     - 0.059
   * - logic
     - 0.281
     - 0.135
   * - copy
     - 0.436
     - 0.303

The copy's logic fell by half, but it still draws 0.10 mW more than right
after reset. That is the token's movement: the input port's fan-out to S1
and the copies, S1's fan-out to the output port, the parity check and the
kept-head compares, which see a new head at every beat. Right after reset a
copy of A6 draws 0.175 mW against release 1.0's 0.157 mW. The copies' gates
and ``lane_go`` account for about 0.01 mW (A5 against A3, estimate). The
rest is the denser tile's layout: its six free-clock registers lie up to
90 um apart (release 1.0: 36 um), the tree above the gates drew 0.008 mW
more, and repair used 3,124 low-threshold cells against 1,939.

Neither point is met. ``doc/power.rst`` gives the budget after traffic part
by part and the part that is short, and ``signoff/pending`` holds both with
A6's figures.

Not done
--------

* A2's banks were tried only with A1's compares in the tile. Banks with the
  output taken from a register of its own were not tried.
* No attempt changed the always-on clock of the tiles, 0.077 mW a copy. The
  free-clock registers of the tile were not moved together.
* The spread from one layout to the next (about 0.02 mW on the top's trees)
  was not measured with several seeds of the placer, so differences below
  that are not told apart.
