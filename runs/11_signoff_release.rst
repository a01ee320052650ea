Sign-off of commit b2b0930 and release 1.0
==========================================

We cloned commit b2b0930 into an empty folder, with ``build/`` linked to an
empty cache folder, and ran ``make signoff SIGNOFF_ARGS=--record``. It built
both levels from the committed files to GDS and the views, ran the tile's
sign-off, then the top's once the tile's report existed, then the project's
checks and their fault cases. It took 95 minutes::

    SIGNOFF PASS ord_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS paonia_ord: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run recorded its figures in ``runs/signoff.csv``. Commits 33b7704 and
4dae8b8 add them, tile and top, and change nothing else that a build reads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ord_tile``
     - ``paonia_ord``
   * - setup slack (SS)
     - +24.7 ps
     - +36.4 ps
   * - hold slack (FF)
     - +13.7 ps
     - +13.2 ps
   * - clock latency, skew (SS)
     - 268 ps, 43 ps
     - 494 ps, 63 ps
   * - clock slew at TT
     - 43.2 ps
     - 41.5 ps
   * - IR drop, worst rail, sign-off's own activity
     - 0.23 %
     - 0.55 %
   * - mutants (all, control)
     - 28 of 30, 17 of 20
     - 27 of 30, 19 of 20
   * - coverage (lines, branches)
     - 99.4 %, 96.6 %
     - 99.5 %, 96.2 %
   * - synthesized cells
     - 18,386
     - 22,027 (own logic)

The worst paths (sign-off's ``timing/func/*/setup.rpt`` and ``hold.rpt``)::

    ord_tile   setup SS  rel_ready -> u_desc_queue.out_data[6]                                +24.7 ps
    ord_tile   hold  FF  u_desc_queue.g_entry[8].entry_q[11] -> g_entry[5].entry_q[11]         +13.7 ps
    paonia_ord setup SS  rel1_ready -> u_merge.g_port[1].out_data[27]                          +36.4 ps
    paonia_ord hold  FF  u_origin.return_head[45] -> u_origin.return_head[0]                   +13.2 ps

The completion inputs, the worst paths of the sign-off of d0d1746, are no
longer among them (Port paths and the top's clock slew). The survivors of
both draws are listed with their reasons in ``tb/README.rst``: tile 0, 6,
105, 106 and 109, top 9, 14, 30 and 104.

The project's checks that followed::

    PASS: idle 14.6% (at most 15%), two tiles 38.7% (at most 40%) of full load
    PASS: at least 90% of flops gated at every level and in all
    PASS: at most 28% SLVT cells at every level and in all
    PASS: hop 5 cycles (at most 5), lap 44 cycles (at most 44)
    PASS: no control output unknown in 617 clk_core cycles after the ready rise time
    PASS: 9 runs show the same ports, cycle by cycle, with every region and root gate open
    PASS: all 12 chains wired as listed and shifting as traced, flop by flop, at tile and top level
    PASS: no negative register-to-register slack (func SS, func FF, shift SS, shift FF), clk_core insertion at most 650 ps and skew at most 120 ps
    PASS: tile within 0.6% and top within 1.8% on each rail at full load, and their sum within 3.0% at 1.25 times full load

Each fault case then failed as it should. Full load was 12.137 mW, idle
1.776 mW and two busy tiles 4.693 mW at TT. Flat ``clk_core`` insertion and
skew were 577 and 98 ps at SS, 309 and 60 ps at FF, and the summed IR drop
at 1.25 times full load 1.51 % on ``VDD`` and 1.73 % on ``VSS``.

Layout pictures: ``runs/paonia_ord.png`` and ``runs/ord_tile.png``, drawn
from the routed databases of the same commit in the working checkout, whose
stages had been built from the committed files.

Release run
-----------

``signoff run --release`` ran at both levels in a second clean clone, whose
layout ``make signoff-ord_tile`` had built from commit b2b0930. Its first
tile run, on b2b0930 itself, failed ``record``, since the recorded figures
were still those of d0d1746 (setup 52.6 against 24.7 ps, power 0.976
against 1.000 mW). After the figures were committed, the clone was moved to
33b7704 for the tile and to 4dae8b8 for the top; neither commit changes
an input of the layout::

    SIGNOFF PASS ord_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS paonia_ord: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars, with nothing open, so commit 4dae8b8 is
release 1.0.

Not run or not measured: power at SS or FF; corner-specific parasitics (the
three SPEF corners carry one extraction); the idle point after traffic.
