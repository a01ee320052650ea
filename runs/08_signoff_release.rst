Sequential sign-off of commit d0d1746
=====================================

We ran ``make signoff SIGNOFF_ARGS=--record`` at commit d0d1746, in a
checkout whose layout stages had been built from the same committed files
(the stage stamps hash every input). The tile ran first, the top once the
tile's report existed, and the project's checks after. A clean clone of the
same commit passed CI in 25 minutes, rebuilding both levels to GDS.

::

    SIGNOFF PASS ord_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL paonia_ord (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
        fail slew/func/TT: 79.858 ps (at most 60), u_merge.g_port[0].skid_data[4]$_SDFF_PP0_/CLK; 157 of 5451 pins over

``levels`` passed at the top, since its run started after the tile's report
was written. The runs' figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ord_tile``
     - ``paonia_ord``
   * - setup slack (SS)
     - +52.6 ps
     - +7.7 ps
   * - hold slack (FF)
     - +13.0 ps
     - +1.5 ps
   * - clock latency, skew
     - 260 ps, 33 ps
     - 493 ps, 55 ps
   * - clock slew at TT
     - 32.8 ps
     - 79.9 ps (limit 60)
   * - IR drop, worst rail, sign-off's own activity
     - 0.15 %
     - 0.53 %
   * - mutants (all, control)
     - 28 of 30, 17 of 20
     - 27 of 30, 19 of 20
   * - coverage (lines, branches)
     - 99.4 %, 96.6 %
     - 99.5 %, 96.7 %
   * - gate-level runs, DRC, LVS, equivalence
     - pass
     - pass

The top's worst setup path at SS (sign-off's ``timing/func/SS/setup.rpt``)
runs from ``cpl2_valid`` into tile 2, and its worst hold path at FF from
``cpl3_valid`` into tile 3. Both count from the register nearest the mean
clock arrival (493 ps at SS).

The project's checks then gave::

    FAIL: idle power is 18.6% of full load, at most 15% allowed
    FAIL: two-tile power is 41.7% of full load, at most 40% allowed
    PASS: at least 90% of flops gated at every level and in all
    PASS: at most 28% SLVT cells at every level and in all
    PASS: hop 5 cycles (at most 5), lap 44 cycles (at most 44)
    PASS: no control output unknown in 617 clk_core cycles after the ready rise time
    PASS: 9 runs show the same ports, cycle by cycle, with every region and root gate open
    PASS: all 12 chains wired as listed and shifting as traced, flop by flop, at tile and top level
    PASS: no negative register-to-register slack (func SS, func FF, shift SS, shift FF), clk_core insertion at most 650 ps and skew at most 120 ps
    PASS: tile within 0.6% and top within 1.8% on each rail at full load, and their sum within 3.0% at 1.25 times full load

Every fault case (``make checks-faults``) failed as it should.

Full load fell from 12.22 to 11.88 mW between build C and this run, with
the same layout, because the testbench's load balancer model now asks up to
the full window. Idle and two tiles are unchanged in mW (2.21 and 4.95), so
their ratios rose to 18.6 % and 41.7 %.

The clock slew miss
-------------------

The top's balance step (``runs/07_clock_power.rst``, change C) puts a BUFx4
ahead of every register group that comes early, and in the merge ports a
group is a gate's 32 output or skid registers. Those 157 clock pins see up to
80 ps at TT. Three repairs were tried on a copy of the build and dropped:

* balance buffers sized by their load at the tree stage (BUFx8 above 6
  loads, BUFx12f above 16): 590 buffers, and sign-off's slack then missed
  by 20 ps on ``cpl5_valid`` into tile 5;
* the same sizing by ECO on the routed database, before the repair, with the
  constraints read again: setup -1.3 and hold -5.7 ps, then -2.7 ps setup;
* only the buffers above 24 loads sized up (6 cells): setup -11.9 ps.

Each moved the register that the port budgets count from, and the
completion inputs into the tiles, which have little margin either way,
missed. The miss stays in ``signoff/pending``. The next step is to split the
32-register groups behind two buffers at the tree stage, so that no buffer
changes size, and to give the tile inputs a few picoseconds more by placing
their input buffers at the pins.

Release
-------

Idle power, two-tile power and the top's clock slew are open, so
``signoff run --release`` was not run and the block is not signed off.

``tb/README.rst`` lists the top's mutant 113 from the draw made before the
allocator's tail regions. In this run's draw the top's only control survivor
is 103, and the all-mutant survivors are 9, 13 and 30, each with its row.
