Last-drop ECO on release 1.1
============================

Every tile gains ``LAST_DROP`` (0x15) and ``LAST_DROP_SEQUENCE`` (0x16).
The change is a scripted ECO on release 1.1's routed tile (plan, Last-drop
ECO): ``make eco`` applies the patches of ``eco/`` to copies of the
sources, synthesizes the patched RTL with release 1.1's script, copies the
changed registers' cones into the routed tile, routes the change and runs
the release's final, GDS and view scripts on it. The whole ECO of both
levels takes about two minutes, and the tile's own stage 12 s.

The patch
---------

``eco/cones.py`` found 51 new registers (49 flops and two clock gates) and
the 17 changed registers that ``eco/ord_tile_changed.txt`` names (the
response data and error, whose read multiplexer gains two addresses). It
copied 167 gates of their cones from the patched netlist, taking the input
of synthesis's own buffers in their place, and 58 gates of the old read
multiplexer fell dead. Both the patched netlist and the ECO tile's final
netlist are proved equal to the patched RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
        assuming inputs held at constants: scan_en=0

Attempts
--------

Each was judged on the ECO stage's own extracted timing, at SS for setup
and FF for hold, against release 1.1's +36.6 and +14.9 ps in the same
reading, and on the flat timing check.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, hold (ps)
     - flat ``clk_core`` skew (SS)
     - finding
   * - E1
     - cones copied as synthesized
     - +11.4, +12.3
     -
     - the copied reset buffers (two BUFx24 and an INVx5) hung on the core
       reset register's output, 15.2 fF and 241 ps of slew into the kept
       heads' range compare
   * - E2
     - synthesis's buffers skipped; new inputs take the nearest buffer of
       their signal's tree
     - +36.5, +13.2
     - 125.9 ps (limit 120)
     - the judge gate sat on a buffered net of the completion region and
       drove its 17 flops 33 ps late
   * - E3
     - a new clock gate takes its siblings' net nearest its tree's start
     - +23.0, +12.7
     - 125.9 ps
     - the completion gate's output went from 5.8 to 22.9 fF (the wire to
       the judge gate, placed by its data 18 um away), and C3's leaf buffer
       from 22 to 34 flops: the whole region 35 ps later
   * - E4
     - each new gate placed beside its clock source; new flops of an
       existing leaf on a copy of that leaf's buffer
     - +36.5, +14.2
     - 97.4 ps
     - met
   * - E5
     - RTL patch: the last-drop registers hold on an edge with neither a
       drop nor a clearing write (the bench found that with the gate
       forced open they cleared on every edge)
     - +22.4, +14.3
     -
     - the range-drop register's output now fed nine cells, 137 ps of slew
       into the range-drop counter
   * - E6
     - an existing signal that feeds two or more new cells feeds them
       through a buffer of its own beside its driver (43 signals)
     - +36.5, +14.2
     - 97.3 ps (release 1.1: 92.5)
     - kept

Results
-------

Sign-off of the ECO tile's configuration on the layout of E6, and release
1.1's tile from its release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup, func SS / FF
     - +25.2 / +213.6 ps
     - +24.3 / +213.4 ps
   * - setup, shift SS / FF
     - +100.2 / +265.0 ps
     - +96.1 / +263.0 ps
   * - hold, func and shift, FF / SS
     - +14.6 / +38.0 ps
     - +13.3 / +38.8 ps
   * - clock latency, skew (SS); slew (TT)
     - 313, 47 ps; 30.8 ps
     - 314, 50 ps; 30.8 ps
   * - cell area, utilization
     - 3,378 um2, 76.6 %
     - 3,412 um2, 77.3 %
   * - registers
     - 3,687
     - 3,736
   * - sign-off power at its own workload
     - 1.034 mW
     - 1.098 mW
   * - IR drop, worst rail
     - 0.19 %
     - 0.19 %

The frozen check against release 1.1's routed DEF passed on ports, pins,
pin order and outline, with these figures against the goals of
``signoff/ord_tile_eco.toml``:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - bound
   * - cells added (218 of the patch, 43 signal buffers, one leaf buffer
       copy, 24 hold buffers)
     - 286
     - 360
   * - cells removed
     - 58
     - 75
   * - cells resized
     - 16
     - 30
   * - cells moved
     - 14
     - 30
   * - nets rerouted
     - 684
     - 900

The 49 new flops joined the tile's core chain (3,680 flops), and the scan
shift check traced and shifted all 12 chains of the ECO tile and the top
with it. The other project checks on the ECO design (clock gating, SLVT,
hop, four-state reset, flat timing) passed, with ``clk_core`` insertion
614.7 ps and skew 97.3 ps at SS. The top with the ECO tile's views passed
slack, clocks, electrical, macros, grid and routing.

What was not checked here
-------------------------

These figures come from the working build of the ECO. The release run of
release 1.2 (``runs/19_release_1_2.rst``) rebuilt the ECO in a fresh clone
and gave the same sign-off figures of the ECO tile to the last digit. The
17 hand-made mutants of the new logic (``tests/cases/eco_hand_mutants.py``)
were run again on the final patches, and every one fails at least one of
the three new runs. The new flops' clock pins in the tile are timed by the
sign-off, but the top's flat timing with the ECO tile was read only at SS
and FF in the flat check, not per port group. The top's frozen table cannot
hold placement, pins, pin order or outline, because the sign-off refuses a
start layout equal to the final one, so ``make eco-top-unchanged`` holds
the top's DEF to release 1.1's byte for byte instead, and fails, as it
should, on a copy with one cell moved (``eco-top-unchanged-fault``).
